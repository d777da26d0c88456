// Engine two-rail checker tree with the patch-bus check and the stored error.
module fde_alarm_tree
  import fde_alarm_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    force_idle,   // scan or MBIST mode
  input  logic [N_LANES-1:0][1:0] lane_alarm,   // lane alarm_out, no register in between
  input  logic                    pb_valid,
  input  logic [255:0]            pb_data,
  input  logic                    clear,        // pulse, clears the stored error
  output logic                    error_stored,
  output logic [1:0]              alarm
);

  // Lane i must be tied to idle_sel_of(i, N_LANES), which gives 2 3 3 2 3 2 2 2 for lanes
  // 0 to 7. The labels below assume that the lanes' idle counters run in phase with this one,
  // so the lanes and this tree must leave reset in the same cycle, and lane_alarm must pass
  // the same even number of register stages in every lane (none as built).

  localparam int PB_GROUPS = 8;
  localparam int LEAVES    = top_leaves(N_LANES);

  logic [31:0][7:0]          pb_byte;
  logic                      pb_take;
  logic [3:1][1:0]           pattern;
  logic [PB_GROUPS-1:0][1:0] pb_root;
  logic [PB_GROUPS-1:0][1:0] pb_q;
  logic [LEAVES-1:0][1:0]    top_leaf;
  logic [1:0]                root;
  logic                      root_noncode;
  logic                      error_next;

  // Label that patch-bus group g must carry out of its register.
  function automatic logic [1:0] pb_group_label(input int g);
    logic [1:0] label;
    if (g < N_LANES) begin
      label = lane_output_label(idle_sel_of(g, N_LANES)) ^ top_leaf_label(g, N_LANES);
    end else begin
      label = rotate(top_leaf_label(N_LANES + (g - N_LANES) / 2, N_LANES), 1 + (g - N_LANES) % 2);
    end
    return label;
  endfunction

  // PATCH-BUS CHECK
  assign pb_byte = pb_data;
  assign pb_take = pb_valid & rst_n & ~force_idle;

  fde_idle_code u_idle (
    .clk     (clk),
    .rst_n   (rst_n),
    .pattern (pattern)
  );

  for (genvar g = 0; g < PB_GROUPS; g++) begin : g_group
    localparam logic [1:0] GROUP_LABEL = delayed(pb_group_label(g));

    logic [3:0][1:0] data_pair;
    logic [3:0][1:0] leaf_pair;

    for (genvar j = 0; j < 4; j++) begin : g_byte
      localparam logic [1:0] BYTE_LABEL = heap_label(GROUP_LABEL, 3 + j);

      fde_parity_pair u_pair (
        .data (pb_byte[4*g+j]),
        .pair (data_pair[j])
      );

      assign leaf_pair[j] = pb_take ? data_pair[j] : pattern[BYTE_LABEL];
    end

    fde_tworail_tree #(.LEAVES(4)) u_tree (
      .leaf (leaf_pair),
      .root (pb_root[g])
    );
  end

  always_ff @(posedge clk) begin
    pb_q <= pb_root;
  end

  // LANE CELLS
  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    fde_tworail_cell u_cell (
      .a (lane_alarm[i]),
      .b (pb_q[i]),
      .z (top_leaf[i])
    );
  end

  // With six lanes the last four patch-bus groups pair up among themselves.
  for (genvar m = N_LANES; m < LEAVES; m++) begin : g_spare
    fde_tworail_cell u_cell (
      .a (pb_q[2*m-N_LANES]),
      .b (pb_q[2*m-N_LANES+1]),
      .z (top_leaf[m])
    );
  end

  fde_tworail_tree #(.LEAVES(LEAVES)) u_tree (
    .leaf (top_leaf),
    .root (root)
  );

  // STORED ERROR
  // Test modes clear the stored error, because scan shift leaves arbitrary values in it and
  // the alarm must return to a code word after scan mode.
  assign root_noncode = ~(root[1] ^ root[0]);
  assign error_next   = (error_stored & ~clear) | root_noncode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_stored <= 1'b0;
      alarm        <= 2'b01;
    end else if (force_idle) begin
      error_stored <= 1'b0;
      alarm        <= root;
    end else begin
      error_stored <= error_next;
      alarm        <= error_next ? 2'b00 : root;
    end
  end

endmodule
