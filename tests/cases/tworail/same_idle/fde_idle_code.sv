// Faulty idle code source that gives every idle check the bit 0 pattern.
module fde_idle_code (
  input  logic           clk,
  input  logic           rst_n,
  output logic [3:1][1:0] pattern
);

  logic count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 1'b0;
    end else begin
      count <= ~count;
    end
  end

  assign pattern[1] = {~count, count};
  assign pattern[2] = {~count, count};
  assign pattern[3] = {~count, count};

endmodule
