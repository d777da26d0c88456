// The 512 fixed-pair sample comparators and the descriptor register.
module fde_compare
  import fde_pairs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [59:0][7:0]  sample_true,
  input  logic [59:0][7:0]  sample_inverted,
  output logic [511:0]      desc_bits
);

  // COMPARATORS
  // Bit n is the carry out of A + ~B, a row of eight majority gates. The
  // minuend comes from the true sample copy and the subtrahend from the inverted
  // copy, so every sample bit drives about nine comparators on each copy.
  logic [511:0] result;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [7:0] first;
    logic [7:0] second_inverted;
    logic [8:0] carry;

    localparam int FIRST  = pair_a(pair);
    localparam int SECOND = pair_b(pair);

    assign first           = sample_true[FIRST];
    assign second_inverted = sample_inverted[SECOND];
    assign carry[0]        = 1'b0;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign carry[bit_index+1] = (first[bit_index] & second_inverted[bit_index])
                                | (first[bit_index] & carry[bit_index])
                                | (second_inverted[bit_index] & carry[bit_index]);
    end

    assign result[pair] = carry[8];
  end

  // DESCRIPTOR REGISTER
  logic gclk;

  fde_icg u_icg (
    .clk     (clk),
    .en      (load || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    desc_bits <= result;
  end

endmodule
