// Lane registers, enable and kernel-register load, drain detection and cycle statistics.
module fde_lane_ctrl (
  input  logic       ring_clk,
  input  logic       ring_rst_n,          // lane registers
  input  logic       ring_end_rst_n,      // ring end of the crossings
  input  logic [2:0] lane_id,
  input  logic       reg_we,
  input  logic [7:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] reg_wdata,           // bits 7:4 and 1 name no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] reg_rdata,
  input  logic       hold_valid,
  input  logic       xfer_busy,
  input  logic       cut_short_set,
  input  logic       refused_set,
  output logic       drained_ring,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_end_rst_n,       // core end of the crossings
  input  logic       core_idle,
  input  logic       queue_empty,
  input  logic       lane_quiet,          // no queued start, patch write or descriptor
  input  logic       disp_busy,
  input  logic       xfer_active,
  input  logic       kreg_loaded,
  output logic       kreg_load,
  input  logic       kp_done,
  input  logic [7:0] kp_cycles,
  output logic       lane_ready,
  output logic       enable_core,
  output logic       drained
);

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_KP_MAX = 8'h02;
  localparam logic [7:0] ADDR_ID     = 8'h03;

  // RING REGISTERS
  logic       enable;
  logic       cut_short;
  logic       refused;
  logic [7:0] kp_max_ring;
  logic       clear_toggle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable    <= 1'b0;
      cut_short <= 1'b0;
      refused   <= 1'b0;
    end else begin
      if (reg_we && reg_addr == ADDR_CTRL) begin
        enable <= reg_wdata[0];
      end
      if (cut_short_set) begin
        cut_short <= 1'b1;
      end else if (reg_we && reg_addr == ADDR_STATUS && reg_wdata[2]) begin
        cut_short <= 1'b0;
      end
      if (refused_set) begin
        refused <= 1'b1;
      end else if (reg_we && reg_addr == ADDR_STATUS && reg_wdata[3]) begin
        refused <= 1'b0;
      end
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:   reg_rdata = {7'b0, enable};
      ADDR_STATUS: reg_rdata = {3'b0, xfer_busy, refused, cut_short, hold_valid, drained_ring};
      ADDR_KP_MAX: reg_rdata = kp_max_ring;
      ADDR_ID:     reg_rdata = {5'b0, lane_id};
      default:     reg_rdata = 8'h00;
    endcase
  end

  fde_sync u_drained_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (drained),
    .q     (drained_ring)
  );

  // ENABLE AND KERNEL LOAD
  logic enable_seen;
  logic load_pending;
  logic load_issue;

  fde_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_core)
  );

  // The load waits for an idle core, an empty start queue and a finished table transfer, so that
  // the kernel table port is free and no keypoint starts while the kernel registers change.
  assign load_issue = load_pending && core_idle && queue_empty && !xfer_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen  <= 1'b0;
      load_pending <= 1'b0;
      kreg_load    <= 1'b0;
      lane_ready   <= 1'b0;
    end else begin
      enable_seen  <= enable_core;
      load_pending <= enable_core && (load_pending || !enable_seen) && !load_issue;
      kreg_load    <= load_issue;
      lane_ready   <= enable_core && kreg_loaded && !load_pending && !kreg_load;
    end
  end

  // DRAIN
  logic [4:0] quiet_count;
  logic       quiet;

  assign quiet   = !enable_core && core_idle && lane_quiet && !disp_busy;
  assign drained = quiet_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet) begin
      quiet_count <= '0;
    end else if (!quiet_count[4]) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // KP_CYCLES_MAX IN THE CORE DOMAIN
  logic [7:0] kp_max;
  logic       clear_in_core;
  logic       clear_seen;
  logic       clear_event;
  logic       send_toggle;
  logic       send_ack;
  logic [7:0] send_value;
  logic       send_tag;
  logic       send_ack_ring;

  fde_sync u_clear_sync (
    .clk   (clk),
    .rst_n (clk_end_rst_n),
    .d     (clear_toggle),
    .q     (clear_in_core)
  );

  assign clear_event = clear_in_core != clear_seen;

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      kp_max     <= '0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_in_core;
      if (clear_event) begin
        kp_max <= '0;
      end else if (kp_done && kp_cycles > kp_max) begin
        kp_max <= kp_cycles;
      end
    end
  end

  // The value is sent with the clear count it belongs to, so a copy that was under way when the
  // register was cleared is dropped at the ring end.
  fde_sync u_send_ack_sync (
    .clk   (clk),
    .rst_n (clk_end_rst_n),
    .d     (send_ack_ring),
    .q     (send_ack)
  );

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      send_toggle <= 1'b0;
      send_value  <= '0;
      send_tag    <= 1'b0;
    end else if (send_toggle == send_ack) begin
      send_toggle <= !send_toggle;
      send_value  <= kp_max;
      send_tag    <= clear_seen;
    end
  end

  // KP_CYCLES_MAX IN THE RING DOMAIN
  logic send_in_ring;

  fde_sync u_send_sync (
    .clk   (ring_clk),
    .rst_n (ring_end_rst_n),
    .d     (send_toggle),
    .q     (send_in_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_end_rst_n) begin
      send_ack_ring <= 1'b0;
      kp_max_ring   <= '0;
      clear_toggle  <= 1'b0;
    end else begin
      if (send_in_ring != send_ack_ring) begin
        send_ack_ring <= send_in_ring;
      end
      if (reg_we && reg_addr == ADDR_KP_MAX) begin
        kp_max_ring  <= '0;
        clear_toggle <= !clear_toggle;
      end else if (send_in_ring != send_ack_ring && send_tag == clear_toggle) begin
        kp_max_ring <= send_value;
      end
    end
  end

endmodule
