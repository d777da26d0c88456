// Lane datapath: two sampling passes per keypoint, orientation and the 512-bit descriptor.
module fde_lane_core (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start_valid,
  input  logic [1:0]         start_slot,
  input  logic [47:0]        start_kp,
  output logic               start_ready,
  input  logic               kreg_load,
  output logic               kreg_loaded,
  output logic [7:0]         bank_ren,
  output logic [7:0][5:0]    bank_raddr,
  input  logic [7:0][63:0]   bank_rdata,
  output logic               st_ren,
  output logic [7:0]         st_raddr,
  input  logic [127:0]       st_rdata,
  output logic               kt_ren,
  output logic [6:0]         kt_raddr,
  input  logic [63:0]        kt_rdata,
  output logic               kreg_chk_valid,
  output logic [127:0]       kreg_chk_bytes,
  output logic               stride_chk_valid,
  output logic [2:0]         stride_chk_bits,
  output logic               rel_valid,
  output logic [1:0]         rel_slot,
  output logic               desc_valid,
  output logic [511:0]       desc_bits,
  output logic [4:0]         desc_angle,
  output logic [47:0]        desc_kp,
  input  logic               desc_taken,
  output logic               kp_done,
  output logic [7:0]         kp_cycles,
  output logic               idle
);

  // SEQUENCER
  logic        pop;
  logic        active;
  logic [1:0]  slot;
  logic        kreg_busy;
  logic        angle_valid;
  logic [4:0]  angle;
  logic [2:0]  stride_kernel;
  logic [1:0]  stride_code;
  logic        stride_read;
  logic        point_valid;
  logic        point_ready;
  logic [4:0]  point_x0;
  logic [4:0]  point_y0;
  logic [1:0]  point_stride;
  logic [2:0]  point_kernel;
  logic        point_pass;
  logic [5:0]  point_index;
  logic        tap_valid;
  logic        tap_pass;
  logic [5:0]  tap_point;
  logic        v_valid;
  logic        v_pass;
  logic [5:0]  v_point;
  logic [7:0]  v_value;
  logic        desc_load;

  fde_lane_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_valid   (start_valid),
    .start_slot    (start_slot),
    .start_kp      (start_kp),
    .start_ready   (start_ready),
    .pop           (pop),
    .kreg_busy     (kreg_busy),
    .kreg_loaded   (kreg_loaded),
    .active        (active),
    .slot          (slot),
    .st_ren        (st_ren),
    .st_raddr      (st_raddr),
    .st_rdata      (st_rdata),
    .angle_valid   (angle_valid),
    .angle         (angle),
    .stride_kernel (stride_kernel),
    .stride_code   (stride_code),
    .stride_read   (stride_read),
    .point_valid   (point_valid),
    .point_ready   (point_ready),
    .point_x0      (point_x0),
    .point_y0      (point_y0),
    .point_stride  (point_stride),
    .point_kernel  (point_kernel),
    .point_pass    (point_pass),
    .point_index   (point_index),
    .tap_valid     (tap_valid),
    .tap_pass      (tap_pass),
    .tap_point     (tap_point),
    .v_valid       (v_valid),
    .v_pass        (v_pass),
    .v_point       (v_point),
    .desc_load     (desc_load),
    .desc_valid    (desc_valid),
    .desc_angle    (desc_angle),
    .desc_kp       (desc_kp),
    .desc_taken    (desc_taken),
    .kp_done       (kp_done),
    .kp_cycles     (kp_cycles),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .idle          (idle)
  );

  // KERNEL REGISTERS
  logic        kreg_kt_ren;
  logic [6:0]  kreg_kt_raddr;
  logic [7:0]  read_kernel;

  fde_kernel_regs u_kernel_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_request     (kreg_load),
    .hold_off         (active),
    .busy             (kreg_busy),
    .loaded           (kreg_loaded),
    .kt_ren           (kreg_kt_ren),
    .kt_raddr         (kreg_kt_raddr),
    .kt_rdata         (kt_rdata),
    .stride_kernel    (stride_kernel),
    .stride_read      (stride_read),
    .stride_code      (stride_code),
    .stride_chk_valid (stride_chk_valid),
    .stride_chk_bits  (stride_chk_bits),
    .weight_kernel    (read_kernel),
    .weights          (kreg_chk_bytes)
  );

  // ADDRESS GENERATOR
  logic            sel_valid;
  logic            sel_final;
  logic [3:0][3:0] sel_column;
  logic [3:0][1:0] sel_row;
  logic [3:0]      sel_column_load;
  logic [3:0]      sel_row_load;
  logic [2:0]      sel_kernel;
  logic            sel_pass;
  logic [5:0]      sel_point;

  fde_addr_gen u_addr_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .in_valid        (point_valid),
    .in_ready        (point_ready),
    .in_x0           (point_x0),
    .in_y0           (point_y0),
    .in_stride       (point_stride),
    .in_kernel       (point_kernel),
    .in_pass         (point_pass),
    .in_point        (point_index),
    .bank_ren        (bank_ren),
    .bank_raddr      (bank_raddr),
    .sel_valid       (sel_valid),
    .sel_final       (sel_final),
    .sel_column      (sel_column),
    .sel_row         (sel_row),
    .sel_column_load (sel_column_load),
    .sel_row_load    (sel_row_load),
    .sel_kernel      (sel_kernel),
    .sel_pass        (sel_pass),
    .sel_point       (sel_point)
  );

  // CROSSBAR
  logic [15:0][6:0] taps;

  fde_xbar u_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .sel_valid       (sel_valid),
    .sel_final       (sel_final),
    .sel_column      (sel_column),
    .sel_row         (sel_row),
    .sel_column_load (sel_column_load),
    .sel_row_load    (sel_row_load),
    .sel_kernel      (sel_kernel),
    .sel_pass        (sel_pass),
    .sel_point       (sel_point),
    .bank_rdata      (bank_rdata),
    .read_kernel     (read_kernel),
    .tap_valid       (tap_valid),
    .tap_pass        (tap_pass),
    .tap_point       (tap_point),
    .taps            (taps)
  );

  // SMOOTHING MAC
  logic [15:0][6:0] weights;

  for (genvar tap = 0; tap < 16; tap++) begin : g_weight
    assign weights[tap] = kreg_chk_bytes[8*tap +: 7];
  end

  assign kreg_chk_valid = tap_valid;

  fde_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tap_valid),
    .in_pass   (tap_pass),
    .in_point  (tap_point),
    .taps      (taps),
    .weights   (weights),
    .out_valid (v_valid),
    .out_pass  (v_pass),
    .out_point (v_point),
    .out_value (v_value)
  );

  // ORIENTATION
  logic        orient_kt_ren;
  logic [6:0]  orient_kt_raddr;

  fde_orient u_orient (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pop),
    .start_bin   (start_kp[30:29]),
    .v_valid     (v_valid),
    .v_pass      (v_pass),
    .v_point     (v_point),
    .v_value     (v_value),
    .kt_ren      (orient_kt_ren),
    .kt_raddr    (orient_kt_raddr),
    .kt_rdata    (kt_rdata),
    .angle_valid (angle_valid),
    .angle       (angle)
  );

  // The kernel load runs only while no keypoint is active, so the two kernel-table
  // requesters never meet.
  assign kt_ren   = kreg_kt_ren || orient_kt_ren;
  assign kt_raddr = kreg_kt_ren ? kreg_kt_raddr : orient_kt_raddr;

  // SAMPLES AND COMPARATORS
  logic [59:0][7:0] sample_true;
  logic [59:0][7:0] sample_inverted;

  fde_sample_regs u_sample_regs (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (v_valid && v_pass),
    .point   (v_point),
    .value   (v_value),
    .sample_true     (sample_true),
    .sample_inverted (sample_inverted)
  );

  fde_compare u_compare (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (desc_load),
    .sample_true     (sample_true),
    .sample_inverted (sample_inverted),
    .desc_bits (desc_bits)
  );

endmodule
