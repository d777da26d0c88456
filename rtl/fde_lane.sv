// Hardened lane partition: patch banks, tables, datapath core and the lane's ring node.
module fde_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic         ring_rst_out_n,
  input  logic [2:0]   lane_id,
  input  logic [1:0]   idle_sel,
  input  logic         scan_mode,
  input  logic         mbist_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         pb_valid,
  input  logic [2:0]   pb_lane,
  input  logic [1:0]   pb_slot,
  input  logic [4:0]   pb_row,
  input  logic [255:0] pb_data,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_lane,
  input  logic [1:0]   cmd_slot,
  input  logic [47:0]  cmd_kp,
  input  logic         disp_busy,
  output logic         lane_ready,
  output logic         rel_valid,
  output logic [1:0]   rel_slot,
  output logic         dr_req,
  input  logic         gr_valid,
  input  logic [2:0]   gr_lane,
  output logic         dr_valid,
  output logic [63:0]  dr_data,
  output logic [6:0]   dr_side,
  output logic         dr_last,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [9:0]   bist_fail,
  output logic [1:0]   alarm_out
);

  assign scan_out = '0;

  // LOCAL RESETS
  logic local_rst_n;
  logic ring_local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_local_rst_n <= ring_rst_n;
  end

  assign ring_rst_out_n = ring_local_rst_n;

  // MBIST MODE
  // The TAP bit can change at any point of a clk cycle, so it is synchronized once here. The table
  // transfer logic then decides when the collars change hands (collar_bist), and every collar and
  // the checks follow that one register.
  logic mbist_sync;
  logic collar_bist;

  fde_sync u_mbist_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_mode),
    .q     (mbist_sync)
  );

  // INPUT REGISTERS
  logic         pb_valid_q;
  logic [2:0]   pb_lane_q;
  logic [1:0]   pb_slot_q;
  logic [4:0]   pb_row_q;
  logic [255:0] pb_data_q;
  logic         cmd_valid_q;
  logic [2:0]   cmd_lane_q;
  logic [1:0]   cmd_slot_q;
  logic [47:0]  cmd_kp_q;
  logic         disp_busy_q;
  logic         gr_valid_q;
  logic [2:0]   gr_lane_q;
  logic         bist_valid_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clear_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pb_valid_q   <= 1'b0;
      cmd_valid_q  <= 1'b0;
      disp_busy_q  <= 1'b0;
      gr_valid_q   <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      pb_valid_q   <= pb_valid;
      cmd_valid_q  <= cmd_valid;
      disp_busy_q  <= disp_busy;
      gr_valid_q   <= gr_valid;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    pb_lane_q   <= pb_lane;
    pb_slot_q   <= pb_slot;
    pb_row_q    <= pb_row;
    pb_data_q   <= pb_data;
    cmd_lane_q  <= cmd_lane;
    cmd_slot_q  <= cmd_slot;
    cmd_kp_q    <= cmd_kp;
    gr_lane_q   <= gr_lane;
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // CORE
  logic               start_valid;
  logic [1:0]         start_slot;
  logic [47:0]        start_kp;
  logic               start_ready;
  logic               kreg_load;
  logic               kreg_loaded;
  logic [7:0]         core_bank_ren;
  logic [7:0][5:0]    core_bank_raddr;
  logic [7:0][63:0]   bank_rdata;
  logic               core_st_ren;
  logic [7:0]         core_st_raddr;
  logic [127:0]       st_rdata;
  logic               core_kt_ren;
  logic [6:0]         core_kt_raddr;
  logic [63:0]        kt_rdata;
  logic               kreg_chk_valid;
  logic [127:0]       kreg_chk_bytes;
  logic               stride_chk_valid;
  logic [2:0]         stride_chk_bits;
  logic               core_rel_valid;
  logic [1:0]         core_rel_slot;
  logic               desc_valid;
  logic [511:0]       desc_bits;
  logic [4:0]         desc_angle;
  logic [47:0]        desc_kp;
  logic               desc_taken;
  logic               kp_done;
  logic [7:0]         kp_cycles;
  logic               core_idle;

  fde_lane_core u_core (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_kp       (start_kp),
    .start_ready    (start_ready),
    .kreg_load      (kreg_load),
    .kreg_loaded    (kreg_loaded),
    .bank_ren       (core_bank_ren),
    .bank_raddr     (core_bank_raddr),
    .bank_rdata     (bank_rdata),
    .st_ren         (core_st_ren),
    .st_raddr       (core_st_raddr),
    .st_rdata       (st_rdata),
    .kt_ren         (core_kt_ren),
    .kt_raddr       (core_kt_raddr),
    .kt_rdata       (kt_rdata),
    .kreg_chk_valid (kreg_chk_valid),
    .kreg_chk_bytes (kreg_chk_bytes),
    .stride_chk_valid (stride_chk_valid),
    .stride_chk_bits  (stride_chk_bits),
    .rel_valid      (core_rel_valid),
    .rel_slot       (core_rel_slot),
    .desc_valid     (desc_valid),
    .desc_bits      (desc_bits),
    .desc_angle     (desc_angle),
    .desc_kp        (desc_kp),
    .desc_taken     (desc_taken),
    .kp_done        (kp_done),
    .kp_cycles      (kp_cycles),
    .idle           (core_idle)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rel_valid <= 1'b0;
      rel_slot  <= '0;
    end else begin
      rel_valid <= core_rel_valid;
      rel_slot  <= core_rel_slot;
    end
  end

  // START QUEUE
  logic queue_empty;

  fde_start_queue u_start_queue (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .lane_id     (lane_id),
    .cmd_valid   (cmd_valid_q),
    .cmd_lane    (cmd_lane_q),
    .cmd_slot    (cmd_slot_q),
    .cmd_kp      (cmd_kp_q),
    .start_valid (start_valid),
    .start_slot  (start_slot),
    .start_kp    (start_kp),
    .start_ready (start_ready),
    .empty       (queue_empty)
  );

  // PATCH WRITER
  logic [7:0]       bank_wen;
  logic [7:0][5:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic             writer_busy;

  fde_patch_writer u_patch_writer (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .lane_id    (lane_id),
    .pb_valid   (pb_valid_q),
    .pb_lane    (pb_lane_q),
    .pb_slot    (pb_slot_q),
    .pb_row     (pb_row_q),
    .pb_data    (pb_data_q),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata),
    .busy       (writer_busy)
  );

  // BANKS
  logic [7:0] bank_check;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        ram_wen;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic        ram_ren;
    logic [5:0]  ram_raddr;

    fde_bank_collar u_collar (
      .clk         (clk),
      .rst_n       (local_rst_n),
      .mbist_mode  (collar_bist),
      .bist_valid  (bist_valid_q),
      .bist_we     (bist_we_q),
      .bist_addr   (bist_addr_q),
      .bist_data   (bist_data_q),
      .bist_clear  (bist_clear_q),
      .func_wen    (bank_wen[k]),
      .func_waddr  (bank_waddr[k]),
      .func_wdata  (bank_wdata[k]),
      .func_ren    (core_bank_ren[k]),
      .func_raddr  (core_bank_raddr[k]),
      .ram_wen     (ram_wen),
      .ram_waddr   (ram_waddr),
      .ram_wdata   (ram_wdata),
      .ram_ren     (ram_ren),
      .ram_raddr   (ram_raddr),
      .ram_rdata   (bank_rdata[k]),
      .check_valid (bank_check[k]),
      .fail        (bist_fail[k])
    );

    fde_bank_ram u_bank (
      .clk   (clk),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (bank_rdata[k])
    );
  end

  // RING NODE
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [7:0]   reg_wdata;
  logic [7:0]   reg_rdata;
  logic         tbl_valid;
  logic         tbl_fetch;
  logic         tbl_target;
  logic [7:0]   tbl_addr;
  logic [127:0] tbl_data;
  logic [127:0] hold_data;

  // The node's output register is the lane's only ring stage, so that a byte takes one ring_clk
  // cycle per node. Ring inputs therefore reach that register without an extra input stage.
  fde_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_local_rst_n),
    .node_dest        ({1'b0, lane_id} + 4'd1),
    .accept_broadcast (1'b1),
    .in_valid         (ring_in_valid),
    .in_byte          (ring_in),
    .out_valid        (ring_out_valid),
    .out_byte         (ring_out),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .tbl_valid        (tbl_valid),
    .tbl_fetch        (tbl_fetch),
    .tbl_target       (tbl_target),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .hold_data        (hold_data)
  );

  // CROSSING RESETS
  logic clk_end_rst_n;
  logic ring_end_rst_n;
  logic ring_cut;

  fde_cross_reset u_cross_reset (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_local_rst_n),
    .clk_end_rst_n  (clk_end_rst_n),
    .ring_end_rst_n (ring_end_rst_n),
    .ring_cut       (ring_cut)
  );

  // TABLE TRANSFER
  logic         drained_ring;
  logic         hold_valid;
  logic         xfer_busy;
  logic         cut_short_set;
  logic         refused_set;
  logic         enable_core;
  logic         drained;
  logic         xfer_active;
  logic         xfer_st_ce;
  logic         xfer_kt_ce;
  logic         xfer_we;
  logic [7:0]   xfer_addr;
  logic [127:0] xfer_wdata;

  fde_table_xfer u_table_xfer (
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_local_rst_n),
    .ring_end_rst_n (ring_end_rst_n),
    .ring_cut       (ring_cut),
    .tbl_valid      (tbl_valid),
    .tbl_fetch      (tbl_fetch),
    .tbl_target     (tbl_target),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .drained_ring   (drained_ring),
    .hold_data      (hold_data),
    .hold_valid     (hold_valid),
    .xfer_busy      (xfer_busy),
    .cut_short_set  (cut_short_set),
    .refused_set    (refused_set),
    .clk            (clk),
    .clk_end_rst_n  (clk_end_rst_n),
    .mbist_mode     (mbist_sync),
    .allow          (drained && !enable_core),
    .xfer_active    (xfer_active),
    .collar_bist    (collar_bist),
    .st_ce          (xfer_st_ce),
    .kt_ce          (xfer_kt_ce),
    .tbl_we         (xfer_we),
    .tbl_waddr      (xfer_addr),
    .tbl_wdata      (xfer_wdata),
    .st_rdata       (st_rdata),
    .kt_rdata       (kt_rdata)
  );

  // TABLE PORTS
  // A ring transfer runs only while the lane is drained, so it never meets a core read.
  logic         st_func_ce;
  logic         st_func_we;
  logic [7:0]   st_func_addr;
  logic         st_ram_ce;
  logic         st_ram_we;
  logic [7:0]   st_ram_addr;
  logic [127:0] st_ram_wdata;
  logic         st_check;
  logic         kt_func_ce;
  logic         kt_func_we;
  logic [6:0]   kt_func_addr;
  logic         kt_ram_ce;
  logic         kt_ram_we;
  logic [6:0]   kt_ram_addr;
  logic [63:0]  kt_ram_wdata;
  logic         kt_check;

  assign st_func_ce   = xfer_st_ce || core_st_ren;
  assign st_func_we   = xfer_st_ce && xfer_we;
  assign st_func_addr = xfer_st_ce ? xfer_addr : core_st_raddr;
  assign kt_func_ce   = xfer_kt_ce || core_kt_ren;
  assign kt_func_we   = xfer_kt_ce && xfer_we;
  assign kt_func_addr = xfer_kt_ce ? xfer_addr[6:0] : core_kt_raddr;

  fde_table_collar #(
    .WIDTH     (128),
    .ADDR_BITS (8)
  ) u_sample_collar (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .mbist_mode  (collar_bist),
    .bist_valid  (bist_valid_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_clear  (bist_clear_q),
    .func_ce     (st_func_ce),
    .func_we     (st_func_we),
    .func_addr   (st_func_addr),
    .func_wdata  (xfer_wdata),
    .ram_ce      (st_ram_ce),
    .ram_we      (st_ram_we),
    .ram_addr    (st_ram_addr),
    .ram_wdata   (st_ram_wdata),
    .ram_rdata   (st_rdata),
    .check_valid (st_check),
    .fail        (bist_fail[8])
  );

  fde_sample_table_ram u_sample_table (
    .clk   (clk),
    .ce    (st_ram_ce),
    .we    (st_ram_we),
    .addr  (st_ram_addr),
    .wdata (st_ram_wdata),
    .rdata (st_rdata)
  );

  fde_table_collar #(
    .WIDTH     (64),
    .ADDR_BITS (7)
  ) u_kernel_collar (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .mbist_mode  (collar_bist),
    .bist_valid  (bist_valid_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_clear  (bist_clear_q),
    .func_ce     (kt_func_ce),
    .func_we     (kt_func_we),
    .func_addr   (kt_func_addr),
    .func_wdata  (xfer_wdata[63:0]),
    .ram_ce      (kt_ram_ce),
    .ram_we      (kt_ram_we),
    .ram_addr    (kt_ram_addr),
    .ram_wdata   (kt_ram_wdata),
    .ram_rdata   (kt_rdata),
    .check_valid (kt_check),
    .fail        (bist_fail[9])
  );

  fde_kernel_table_ram u_kernel_table (
    .clk   (clk),
    .ce    (kt_ram_ce),
    .we    (kt_ram_we),
    .addr  (kt_ram_addr),
    .wdata (kt_ram_wdata),
    .rdata (kt_rdata)
  );

  // DESCRIPTOR RETURN
  logic desc_busy;

  fde_lane_desc_out u_desc_out (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .lane_id    (lane_id),
    .desc_valid (desc_valid),
    .desc_bits  (desc_bits),
    .desc_angle (desc_angle),
    .desc_kp    (desc_kp),
    .desc_taken (desc_taken),
    .gr_valid   (gr_valid_q),
    .gr_lane    (gr_lane_q),
    .dr_req     (dr_req),
    .dr_valid   (dr_valid),
    .dr_data    (dr_data),
    .dr_side    (dr_side),
    .dr_last    (dr_last),
    .busy       (desc_busy)
  );

  // LANE CONTROL
  fde_lane_ctrl u_ctrl (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_local_rst_n),
    .ring_end_rst_n (ring_end_rst_n),
    .lane_id        (lane_id),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .hold_valid     (hold_valid),
    .xfer_busy      (xfer_busy),
    .cut_short_set  (cut_short_set),
    .refused_set    (refused_set),
    .drained_ring   (drained_ring),
    .clk            (clk),
    .rst_n          (local_rst_n),
    .clk_end_rst_n  (clk_end_rst_n),
    .core_idle      (core_idle),
    .queue_empty    (queue_empty),
    .lane_quiet     (queue_empty && !writer_busy && !desc_busy && !kreg_load),
    .disp_busy      (disp_busy_q),
    .xfer_active    (xfer_active),
    .kreg_loaded    (kreg_loaded),
    .kreg_load      (kreg_load),
    .kp_done        (kp_done),
    .kp_cycles      (kp_cycles),
    .lane_ready     (lane_ready),
    .enable_core    (enable_core),
    .drained        (drained)
  );

  // CHECKS
  fde_lane_alarm u_alarm (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .force_idle (scan_mode || collar_bist),
    .idle_sel   (idle_sel),
    .bank_valid (bank_check),
    .bank_word  (bank_rdata),
    .st_valid   (st_check),
    .st_word    (st_rdata),
    .kt_valid   (kt_check),
    .kt_word    (kt_rdata),
    .kreg_valid (kreg_chk_valid),
    .kreg_word  (kreg_chk_bytes),
    .stride_valid (stride_chk_valid),
    .stride_word  (stride_chk_bits),
    .alarm_out  (alarm_out)
  );

endmodule
