// Two-rail checker cell made of two kit AND-OR cells that synthesis keeps.
module fde_tworail_cell (
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic [1:0] z
);

  // The cell is the two-variable two-rail checker of "Design of Sufficiently Strongly
  // Self-Checking Embedded Checkers for Systematic and Separable Codes" (Jha), section 3.B,
  // and the totally self-checking match detector in the section "Self Checking Checkers" of
  // "Concurrent Checking and Self-Checking Checkers". Code inputs give a code output, a
  // non-code input gives a non-code output, and the four input code words test every stuck-at.

  // z0 = a0 b0 + a1 b1
  AO22x1_ASAP7_75t_R u_rail0 (
    .A1 (a[0]),
    .A2 (b[0]),
    .B1 (a[1]),
    .B2 (b[1]),
    .Y  (z[0])
  );

  // z1 = a0 b1 + a1 b0
  AO22x1_ASAP7_75t_R u_rail1 (
    .A1 (a[0]),
    .A2 (b[1]),
    .B1 (a[1]),
    .B2 (b[0]),
    .Y  (z[1])
  );

endmodule
