// Engine node of the configuration ring with the engine registers.
module fde_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,        // port, asynchronous
  input  logic       clk,
  input  logic       core_rst_n,        // synchronized core reset of the spine
  input  logic       scan_mode,
  // ring
  input  logic       ring_din_valid,
  input  logic [7:0] ring_din,
  output logic       lane_ring_valid,   // to the first lane
  output logic [7:0] lane_ring_byte,
  output logic       lane_ring_rst_n,
  // engine state, clk domain
  input  logic       error_stored,
  input  logic       queue_empty,
  input  logic       lanes_idle,
  output logic       alarm_clear
);

  localparam logic [7:0] ENG_STATUS  = 8'h00;
  localparam logic [7:0] ALARM_CLEAR = 8'h01;
  localparam logic [7:0] ENG_ID      = 8'h02;
  localparam logic [7:0] ENG_ID_VALUE = 8'h5E;

  // RESETS
  logic ring_local_rst_n;
  logic ring_rst_core_n;

  fde_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_local_rst_n)
  );

  fde_reset_sync u_ring_reset_in_core (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_core_n)
  );

  always_ff @(posedge ring_clk) begin
    lane_ring_rst_n <= ring_local_rst_n;
  end

  // RING NODE
  logic       reg_we;
  logic [7:0] reg_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  // ALARM_CLEAR uses bit 0 only.
  logic [7:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] reg_rdata;
  logic [2:0] status_ring;

  /* verilator lint_off PINCONNECTEMPTY */
  // The engine node has no tables, so its table outputs are left open.
  fde_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_local_rst_n),
    .node_dest        (4'd0),
    .accept_broadcast (1'b0),
    .in_valid         (ring_din_valid),
    .in_byte          (ring_din),
    .out_valid        (lane_ring_valid),
    .out_byte         (lane_ring_byte),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .tbl_valid        (),
    .tbl_fetch        (),
    .tbl_target       (),
    .tbl_addr         (),
    .tbl_data         (),
    .hold_data        ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ENGINE REGISTERS
  fde_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_local_rst_n),
    .d     ({lanes_idle, queue_empty, error_stored}),
    .q     (status_ring)
  );

  always_comb begin
    case (reg_addr)
      ENG_STATUS: reg_rdata = {5'd0, status_ring};
      ENG_ID:     reg_rdata = ENG_ID_VALUE;
      default:    reg_rdata = 8'd0;
    endcase
  end

  // ALARM CLEAR CROSSING
  // Only the ring reset clears the ring end. The clk end, reset by either
  // reset, follows the toggle through its reset and drops every step that
  // arrives during it. The ring end's toggle therefore steps only on a written
  // clear or inside ring_rst_n, never after rst_n, even with ring_clk stopped.
  fde_toggle_sync u_clear_sync (
    .src_clk   (ring_clk),
    .src_rst_n (ring_local_rst_n),
    .src_pulse (reg_we && reg_addr == ALARM_CLEAR && reg_wdata[0]),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n && ring_rst_core_n),
    .dst_pulse (alarm_clear)
  );

endmodule
