// Product of an unsigned sample and a signed coefficient, left as two carry-save rows.
module fde_grad_product (
  input  logic [7:0]  value,
  input  logic [6:0]  coefficient,   // two's complement
  output logic [21:0] sum,
  output logic [21:0] carry
);

  // PARTIAL PRODUCTS
  // The sign row is -value*64, formed as its complement with the +1 placed in
  // the empty bit 0 of the last carry row. Rows are modulo 2^22.
  logic [6:0][21:0] row;

  for (genvar index = 0; index < 6; index++) begin : g_row
    assign row[index] = 22'(value & {8{coefficient[index]}}) << index;
  end

  assign row[6] = coefficient[6] ? ~(22'(value) << 6) : 22'd0;

  // REDUCTION
  logic [21:0] sum_low;
  logic [21:0] carry_low;
  logic [21:0] sum_high;
  logic [21:0] carry_high;
  logic [21:0] sum_mid;
  logic [21:0] carry_mid;
  logic [21:0] sum_top;
  logic [21:0] carry_top;
  logic [21:0] carry_last;

  fde_csa #(.WIDTH(22)) u_csa_low (
    .first  (row[0]),
    .second (row[1]),
    .third  (row[2]),
    .sum    (sum_low),
    .carry  (carry_low)
  );

  fde_csa #(.WIDTH(22)) u_csa_high (
    .first  (row[3]),
    .second (row[4]),
    .third  (row[5]),
    .sum    (sum_high),
    .carry  (carry_high)
  );

  fde_csa #(.WIDTH(22)) u_csa_mid (
    .first  (sum_low),
    .second (carry_low),
    .third  (sum_high),
    .sum    (sum_mid),
    .carry  (carry_mid)
  );

  fde_csa #(.WIDTH(22)) u_csa_top (
    .first  (carry_high),
    .second (row[6]),
    .third  (sum_mid),
    .sum    (sum_top),
    .carry  (carry_top)
  );

  fde_csa #(.WIDTH(22)) u_csa_last (
    .first  (carry_mid),
    .second (sum_top),
    .third  (carry_top),
    .sum    (sum),
    .carry  (carry_last)
  );

  assign carry = carry_last | 22'(coefficient[6]);

endmodule
