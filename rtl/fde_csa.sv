// Carry-save adder: three addends in, a sum row and a carry row out, modulo 2^WIDTH.
module fde_csa #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry   // already shifted up by one place
);

  assign sum   = first ^ second ^ third;
  assign carry = ((first & second) | (first & third) | (second & third)) << 1;

endmodule
