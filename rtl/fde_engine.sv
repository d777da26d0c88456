// Mythen-FDE engine: the spine around N_LANES descriptor lanes.
module fde_engine #(
  parameter int N_LANES = 6   // 6 or 8
) (
  input  logic                 clk,
  /* verilator lint_off SYNCASYNCNET */
  // The TAP end of the MBIST handshake is cleared asynchronously by rst_n.
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 kp_valid,
  input  logic [47:0]          kp_data,
  output logic                 kp_ready,
  output logic                 pyr_req_valid,
  output logic [28:0]          pyr_req_addr,
  input  logic                 pyr_req_ready,
  input  logic                 pyr_rsp_valid,
  input  logic [255:0]         pyr_rsp_data,
  output logic                 desc_tvalid,
  input  logic                 desc_tready,
  output logic [255:0]         desc_tdata,
  output logic                 desc_tlast,
  output logic [52:0]          desc_tuser,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_din,
  input  logic                 ring_din_valid,
  output logic [7:0]           ring_dout,
  output logic                 ring_dout_valid,
  input  logic                 tap_tck,
  input  logic                 tap_trst_n,
  input  logic                 tap_tms,
  input  logic                 tap_tdi,
  output logic                 tap_tdo,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The spine chains are stitched after synthesis, so their inputs are open here.
  input  logic [8*N_LANES+3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*N_LANES+3:0] scan_out,
  output logic [1:0]           alarm
);

  // Lanes are mirrored in pairs about the spine: lane i sits in column
  // i mod N_COLUMNS, in the north row when i < N_COLUMNS.
  localparam int N_COLUMNS = N_LANES / 2;

  // TEST MODES
  // The test-mode bits are written over the TAP while the core is idle and
  // stay constant for the whole test, so they enter the clk and ring_clk
  // domains without synchronizers. The tap mode times these paths.
  logic scan_mode;
  logic mbist_mode;
  logic start_toggle;
  logic ack_toggle;
  logic mbist_done;
  logic [10*N_LANES-1:0] mbist_fail;

  fde_tap #(
    .N_LANES (N_LANES)
  ) u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .mbist_mode   (mbist_mode),
    .start_toggle (start_toggle),
    .ack_toggle   (ack_toggle),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // CORE RESET
  // The synchronized reset passes two registers on every route, so the
  // lanes, the column stages and the spine leave reset in the same cycle.
  // The alarm tree takes one more, to match the local reset register inside
  // each lane, so that its idle counter runs in phase with the lanes' ones.
  logic rst_sync_n;
  logic rst_mid_n;
  logic rst_west_n;
  logic rst_east_n;
  logic rst_test_n;
  logic rst_alarm_early_n;
  logic rst_alarm_n;

  fde_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_mid_n         <= rst_sync_n;
    rst_west_n        <= rst_mid_n;
    rst_east_n        <= rst_mid_n;
    rst_test_n        <= rst_mid_n;
    rst_alarm_early_n <= rst_mid_n;
    rst_alarm_n       <= rst_alarm_early_n;
  end

  // KEYPOINT QUEUE
  logic        queue_ready;
  logic        head_valid;
  logic [47:0] head_kp;
  logic        queue_pop;
  logic        queue_empty;

  fde_kp_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_west_n),
    .scan_en    (scan_en),
    .kp_valid   (kp_valid),
    .kp_data    (kp_data),
    .kp_ready   (queue_ready),
    .head_valid (head_valid),
    .head_kp    (head_kp),
    .pop        (queue_pop),
    .empty      (queue_empty)
  );

  // Ready, request valid and stream valid are closed by the synchronizer
  // output, two cycles before the queue, the fetch and the descriptor output
  // enter reset, so no port takes a transfer while the logic behind it is
  // cleared. All three change only at clk edges.
  assign kp_ready = queue_ready && rst_sync_n;

  // COLUMN BUSES
  // Index 0 is the west source of an eastbound bus and index N_COLUMNS the
  // east source of a westbound one. Stage c drives eastbound index c+1 and
  // westbound index c.
  logic                                pb_valid   [N_COLUMNS+1];
  logic [2:0]                          pb_lane    [N_COLUMNS+1];
  logic [1:0]                          pb_slot    [N_COLUMNS+1];
  logic [4:0]                          pb_row     [N_COLUMNS+1];
  logic [255:0]                        pb_data    [N_COLUMNS+1];
  logic                                cmd_valid  [N_COLUMNS+1];
  logic [2:0]                          cmd_lane   [N_COLUMNS+1];
  logic [1:0]                          cmd_slot   [N_COLUMNS+1];
  logic [47:0]                         cmd_kp     [N_COLUMNS+1];
  logic                                bist_valid [N_COLUMNS+1];
  logic                                bist_we    [N_COLUMNS+1];
  logic [7:0]                          bist_addr  [N_COLUMNS+1];
  logic                                bist_data  [N_COLUMNS+1];
  logic                                bist_clear [N_COLUMNS+1];
  /* verilator lint_off UNUSEDSIGNAL */
  // After the last stage only each lane's own bit is read.
  logic [N_LANES-1:0]                  disp_busy  [N_COLUMNS+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_LANES-1:0]                  dr_req     [N_COLUMNS+1];
  logic                                gr_valid   [N_COLUMNS+1];
  logic [2:0]                          gr_lane    [N_COLUMNS+1];
  logic [N_LANES-1:0]                  lane_ready [N_COLUMNS+1];
  logic [N_LANES-1:0]                  rel_valid  [N_COLUMNS+1];
  logic [N_LANES-1:0][1:0]             rel_slot   [N_COLUMNS+1];
  logic                                ret_valid  [N_COLUMNS+1];
  logic [63:0]                         ret_data   [N_COLUMNS+1];
  logic [6:0]                          ret_side   [N_COLUMNS+1];
  logic                                ret_last   [N_COLUMNS+1];
  logic                                column_rst_n [N_COLUMNS];

  // DISPATCHER
  logic        fetch_ready;
  logic        fetch_valid;
  logic [2:0]  fetch_lane;
  logic [1:0]  fetch_slot;
  logic [47:0] fetch_kp;
  logic        slots_free;

  fde_dispatcher #(
    .N_LANES (N_LANES)
  ) u_dispatcher (
    .clk         (clk),
    .rst_n       (rst_west_n),
    .head_valid  (head_valid),
    .head_kp     (head_kp),
    .pop         (queue_pop),
    .lane_ready  (lane_ready[0]),
    .rel_valid   (rel_valid[0]),
    .rel_slot    (rel_slot[0]),
    .fetch_ready (fetch_ready),
    .fetch_valid (fetch_valid),
    .fetch_lane  (fetch_lane),
    .fetch_slot  (fetch_slot),
    .fetch_kp    (fetch_kp),
    .disp_busy   (disp_busy[0]),
    .all_free    (slots_free)
  );

  // PYRAMID FETCH
  logic req_valid;

  fde_pyr_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_west_n),
    .scan_en       (scan_en),
    .fetch_ready   (fetch_ready),
    .fetch_valid   (fetch_valid),
    .fetch_lane    (fetch_lane),
    .fetch_slot    (fetch_slot),
    .fetch_kp      (fetch_kp),
    .pyr_req_valid (req_valid),
    .pyr_req_addr  (pyr_req_addr),
    .pyr_req_ready (pyr_req_ready),
    .pyr_rsp_valid (pyr_rsp_valid),
    .pyr_rsp_data  (pyr_rsp_data),
    .pb_valid      (pb_valid[0]),
    .pb_lane       (pb_lane[0]),
    .pb_slot       (pb_slot[0]),
    .pb_row        (pb_row[0]),
    .pb_data       (pb_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_lane      (cmd_lane[0]),
    .cmd_slot      (cmd_slot[0]),
    .cmd_kp        (cmd_kp[0])
  );

  assign pyr_req_valid = req_valid && rst_sync_n;

  // MBIST CONTROLLER
  logic [N_LANES-1:0][9:0] lane_fail;

  fde_mbist_ctrl #(
    .N_LANES (N_LANES)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_test_n),
    .rst_start_n  (rst_sync_n),
    .mbist_mode   (mbist_mode),
    .start_toggle (start_toggle),
    .ack_toggle   (ack_toggle),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_valid   (bist_valid[0]),
    .bist_we      (bist_we[0]),
    .bist_addr    (bist_addr[0]),
    .bist_data    (bist_data[0]),
    .bist_clear   (bist_clear[0]),
    .lane_fail    (lane_fail)
  );

  // COLUMN STAGES
  logic [N_LANES-1:0]      lane_ready_own;
  logic [N_LANES-1:0]      rel_valid_own;
  logic [N_LANES-1:0][1:0] rel_slot_own;
  logic [N_LANES-1:0]      dr_req_own;
  logic [N_LANES-1:0]      dr_valid_own;
  logic [N_LANES-1:0][63:0] dr_data_own;
  logic [N_LANES-1:0][6:0] dr_side_own;
  logic [N_LANES-1:0]      dr_last_own;

  assign dr_req[0]               = '0;
  assign lane_ready[N_COLUMNS]   = '0;
  assign rel_valid[N_COLUMNS]    = '0;
  assign rel_slot[N_COLUMNS]     = '0;
  assign ret_valid[0]            = 1'b0;
  assign ret_data[0]             = '0;
  assign ret_side[0]             = '0;
  assign ret_last[0]             = 1'b0;

  for (genvar c = 0; c < N_COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = c + N_COLUMNS;

    fde_column_stage #(
      .N_LANES   (N_LANES),
      .N_COLUMNS (N_COLUMNS),
      .COLUMN    (c)
    ) u_stage (
      .clk            (clk),
      .scan_en        (scan_en),
      .rst_n_in       (rst_mid_n),
      .rst_n_out      (column_rst_n[c]),
      .pb_valid_in    (pb_valid[c]),
      .pb_lane_in     (pb_lane[c]),
      .pb_slot_in     (pb_slot[c]),
      .pb_row_in      (pb_row[c]),
      .pb_data_in     (pb_data[c]),
      .pb_valid_out   (pb_valid[c+1]),
      .pb_lane_out    (pb_lane[c+1]),
      .pb_slot_out    (pb_slot[c+1]),
      .pb_row_out     (pb_row[c+1]),
      .pb_data_out    (pb_data[c+1]),
      .cmd_valid_in   (cmd_valid[c]),
      .cmd_lane_in    (cmd_lane[c]),
      .cmd_slot_in    (cmd_slot[c]),
      .cmd_kp_in      (cmd_kp[c]),
      .cmd_valid_out  (cmd_valid[c+1]),
      .cmd_lane_out   (cmd_lane[c+1]),
      .cmd_slot_out   (cmd_slot[c+1]),
      .cmd_kp_out     (cmd_kp[c+1]),
      .bist_valid_in  (bist_valid[c]),
      .bist_we_in     (bist_we[c]),
      .bist_addr_in   (bist_addr[c]),
      .bist_data_in   (bist_data[c]),
      .bist_clear_in  (bist_clear[c]),
      .bist_valid_out (bist_valid[c+1]),
      .bist_we_out    (bist_we[c+1]),
      .bist_addr_out  (bist_addr[c+1]),
      .bist_data_out  (bist_data[c+1]),
      .bist_clear_out (bist_clear[c+1]),
      .disp_busy_in   (disp_busy[c]),
      .disp_busy_out  (disp_busy[c+1]),
      .dr_req_in      (dr_req[c]),
      .dr_req_out     (dr_req[c+1]),
      .gr_valid_in    (gr_valid[c+1]),
      .gr_lane_in     (gr_lane[c+1]),
      .gr_valid_out   (gr_valid[c]),
      .gr_lane_out    (gr_lane[c]),
      .lane_ready_in  (lane_ready[c+1]),
      .rel_valid_in   (rel_valid[c+1]),
      .rel_slot_in    (rel_slot[c+1]),
      .lane_ready_out (lane_ready[c]),
      .rel_valid_out  (rel_valid[c]),
      .rel_slot_out   (rel_slot[c]),
      .own_lane_ready ({lane_ready_own[SOUTH], lane_ready_own[NORTH]}),
      .own_rel_valid  ({rel_valid_own[SOUTH], rel_valid_own[NORTH]}),
      .own_rel_slot   ({rel_slot_own[SOUTH], rel_slot_own[NORTH]}),
      .own_dr_req     ({dr_req_own[SOUTH], dr_req_own[NORTH]})
    );

    fde_return_stage u_return (
      .clk         (clk),
      .rst_n       (column_rst_n[c]),
      .up_valid    (ret_valid[c]),
      .up_data     (ret_data[c]),
      .up_side     (ret_side[c]),
      .up_last     (ret_last[c]),
      .north_valid (dr_valid_own[NORTH]),
      .north_data  (dr_data_own[NORTH]),
      .north_side  (dr_side_own[NORTH]),
      .north_last  (dr_last_own[NORTH]),
      .south_valid (dr_valid_own[SOUTH]),
      .south_data  (dr_data_own[SOUTH]),
      .south_side  (dr_side_own[SOUTH]),
      .south_last  (dr_last_own[SOUTH]),
      .out_valid   (ret_valid[c+1]),
      .out_data    (ret_data[c+1]),
      .out_side    (ret_side[c+1]),
      .out_last    (ret_last[c+1])
    );
  end

  // LANES
  logic [N_LANES:0]        ring_valid;
  logic [N_LANES:0][7:0]   ring_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  // The last lane's ring reset output has no successor.
  logic [N_LANES:0]        ring_rst_chain_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_LANES-1:0][1:0] lane_alarm;

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    localparam int COLUMN = i % N_COLUMNS;

    fde_lane u_lane (
      .clk            (clk),
      .rst_n          (column_rst_n[COLUMN]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_chain_n[i]),
      .ring_rst_out_n (ring_rst_chain_n[i+1]),
      .lane_id        (3'(i)),
      .idle_sel       (fde_alarm_pkg::idle_sel_of(i, N_LANES)),
      .scan_mode      (scan_mode),
      .mbist_mode     (mbist_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[8*i+7 -: 8]),
      .scan_out       (scan_out[8*i+7 -: 8]),
      .pb_valid       (pb_valid[COLUMN+1]),
      .pb_lane        (pb_lane[COLUMN+1]),
      .pb_slot        (pb_slot[COLUMN+1]),
      .pb_row         (pb_row[COLUMN+1]),
      .pb_data        (pb_data[COLUMN+1]),
      .cmd_valid      (cmd_valid[COLUMN+1]),
      .cmd_lane       (cmd_lane[COLUMN+1]),
      .cmd_slot       (cmd_slot[COLUMN+1]),
      .cmd_kp         (cmd_kp[COLUMN+1]),
      .disp_busy      (disp_busy[COLUMN+1][i]),
      .lane_ready     (lane_ready_own[i]),
      .rel_valid      (rel_valid_own[i]),
      .rel_slot       (rel_slot_own[i]),
      .dr_req         (dr_req_own[i]),
      .gr_valid       (gr_valid[COLUMN]),
      .gr_lane        (gr_lane[COLUMN]),
      .dr_valid       (dr_valid_own[i]),
      .dr_data        (dr_data_own[i]),
      .dr_side        (dr_side_own[i]),
      .dr_last        (dr_last_own[i]),
      .ring_in_valid  (ring_valid[i]),
      .ring_in        (ring_byte[i]),
      .ring_out_valid (ring_valid[i+1]),
      .ring_out       (ring_byte[i+1]),
      .bist_valid     (bist_valid[COLUMN+1]),
      .bist_we        (bist_we[COLUMN+1]),
      .bist_addr      (bist_addr[COLUMN+1]),
      .bist_data      (bist_data[COLUMN+1]),
      .bist_clear     (bist_clear[COLUMN+1]),
      .bist_fail      (lane_fail[i]),
      .alarm_out      (lane_alarm[i])
    );
  end

  // Spine chains are inserted after synthesis.
  assign scan_out[8*N_LANES+3 -: 4] = '0;

  // DESCRIPTOR OUTPUT
  logic stream_valid;
  logic output_idle;

  fde_desc_output #(
    .N_LANES (N_LANES)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .scan_en     (scan_en),
    .dr_req      (dr_req[N_COLUMNS]),
    .gr_valid    (gr_valid[N_COLUMNS]),
    .gr_lane     (gr_lane[N_COLUMNS]),
    .dr_valid    (ret_valid[N_COLUMNS]),
    .dr_data     (ret_data[N_COLUMNS]),
    .dr_side     (ret_side[N_COLUMNS]),
    .dr_last     (ret_last[N_COLUMNS]),
    .desc_tvalid (stream_valid),
    .desc_tready (desc_tready),
    .desc_tdata  (desc_tdata),
    .desc_tlast  (desc_tlast),
    .desc_tuser  (desc_tuser),
    .idle        (output_idle)
  );

  assign desc_tvalid = stream_valid && rst_sync_n;

  // CONFIGURATION RING
  logic error_stored;
  logic alarm_clear;
  logic status_empty;
  logic status_idle;

  // Status bits cross to ring_clk from registers, since a gate ahead of a
  // synchronizer can glitch while its inputs change.
  always_ff @(posedge clk) begin
    if (!rst_test_n) begin
      status_empty <= 1'b1;
      status_idle  <= 1'b1;
    end else begin
      status_empty <= queue_empty;
      status_idle  <= slots_free && !(|dr_req[N_COLUMNS]) && output_idle;
    end
  end

  fde_ring_master u_ring_master (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .core_rst_n      (rst_test_n),
    .scan_mode       (scan_mode),
    .ring_din_valid  (ring_din_valid),
    .ring_din        (ring_din),
    .lane_ring_valid (ring_valid[0]),
    .lane_ring_byte  (ring_byte[0]),
    .lane_ring_rst_n (ring_rst_chain_n[0]),
    .error_stored    (error_stored),
    .queue_empty     (status_empty),
    .lanes_idle      (status_idle),
    .alarm_clear     (alarm_clear)
  );

  // Every node registers the ring once, so the last lane drives the port.
  assign ring_dout       = ring_byte[N_LANES];
  assign ring_dout_valid = ring_valid[N_LANES];

  // ALARM
  fde_alarm_tree #(
    .N_LANES (N_LANES)
  ) u_alarm (
    .clk          (clk),
    .rst_n        (rst_alarm_n),
    .force_idle   (scan_mode || mbist_mode),
    .lane_alarm   (lane_alarm),
    .pb_valid     (pb_valid[N_COLUMNS]),
    .pb_data      (pb_data[N_COLUMNS]),
    .clear        (alarm_clear),
    .error_stored (error_stored),
    .alarm        (alarm)
  );

endmodule
