// Odd-parity byte turned into a two-rail pair by two half-parity trees.
module fde_parity_pair (
  input  logic [7:0] data,   // seven data bits and odd parity
  output logic [1:0] pair    // 01 or 10 for a good byte
);

  assign pair[0] = ^data[3:0];
  assign pair[1] = ^data[7:4];

endmodule
