// Two table words read ahead, the current one shifting out 16 bits per point.
module fde_word_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arrive,        // rdata holds a table word this cycle
  input  logic [WIDTH-1:0] rdata,
  input  logic             shift,         // one point of the current word is used
  input  logic             shift_last,    // the last point of the current word is used
  output logic             word_valid,
  output logic             next_valid,
  output logic [WIDTH-1:0] word
);

  logic [WIDTH-1:0] next_word;
  logic             take_next;
  logic             take_read;

  assign take_next = shift_last && next_valid;
  assign take_read = arrive && (!word_valid || (shift_last && !next_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (shift_last)
        word_valid <= next_valid || arrive;
      else if (arrive)
        word_valid <= 1'b1;
      next_valid <= (next_valid && !take_next) || (arrive && !take_read);
    end
  end

  always_ff @(posedge clk) begin
    if (take_next)
      word <= next_word;
    else if (take_read)
      word <= rdata;
    else if (shift)
      word <= {16'd0, word[WIDTH-1:16]};
    if (arrive && !take_read)
      next_word <= rdata;
  end

endmodule
