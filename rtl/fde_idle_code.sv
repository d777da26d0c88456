// Free-running two-bit counter giving the three idle code patterns.
module fde_idle_code (
  input  logic           clk,
  input  logic           rst_n,
  output logic [3:1][1:0] pattern   // indexed by label: 1 bit 0, 2 bit 1, 3 their XOR
);

  logic [1:0] count;
  logic       count_xor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'd1;
    end
  end

  assign count_xor = count[0] ^ count[1];

  // PAIRS {~b, b}
  assign pattern[1] = {~count[0], count[0]};
  assign pattern[2] = {~count[1], count[1]};
  assign pattern[3] = {~count_xor, count_xor};

endmodule
