module fde_pairs_dump;
  import fde_pairs_pkg::*;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int FIRST = pair_a(pair);
    localparam int SECOND = pair_b(pair);

    initial $display("PAIR %0d %0d %0d", pair, FIRST, SECOND);
  end

endmodule
