// Combinational tree of two-rail checker cells over any number of pairs.
module fde_tworail_tree #(
  parameter int LEAVES = 8
) (
  input  logic [LEAVES-1:0][1:0] leaf,
  output logic [1:0]             root
);

  // Heap order: node n has children 2n+1 and 2n+2, and leaf i is node LEAVES-1+i.
  logic [1:0] node [2*LEAVES-1];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    assign node[LEAVES-1+i] = leaf[i];
  end

  for (genvar n = 0; n < LEAVES-1; n++) begin : g_cell
    fde_tworail_cell u_cell (
      .a (node[2*n+1]),
      .b (node[2*n+2]),
      .z (node[n])
    );
  end

  assign root = node[0];

endmodule
