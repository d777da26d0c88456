// Reset handshake that holds both ends of the ring and core crossings in reset together.
module fde_cross_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic clk_end_rst_n,     // core end of every crossing handshake
  output logic ring_end_rst_n,    // ring end of every crossing handshake
  output logic ring_cut           // the ring end is held by a core reset
);

  logic core_request;             // core reset waits for the ring end
  logic core_seen_by_ring;
  logic ring_ack;
  logic ring_ack_in_core;
  logic ring_request;             // ring reset waits for the core end
  logic ring_seen_by_core;
  logic core_ack;
  logic core_ack_in_ring;
  logic clk_end_live;
  logic ring_end_live;

  // Each request is held until the other end has echoed it, and each end stays in reset until the
  // echo has gone again. Neither end can then leave reset while the other still holds an old toggle.
  // An end enters reset in the cycle in which it first sees the far request, because the far end
  // clears its toggles one cycle after raising it and those can pass their synchronizers together
  // with the request. A cleared toggle is then never taken as a handshake step.

  // CORE SIDE
  always_ff @(posedge clk) begin
    core_request  <= !rst_n || (core_request && !ring_ack_in_core);
    core_ack      <= ring_seen_by_core;
    clk_end_live  <= rst_n && !core_request && !ring_ack_in_core && !ring_seen_by_core;
  end

  assign clk_end_rst_n = clk_end_live && !ring_seen_by_core;

  fde_sync u_ring_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (ring_seen_by_core)
  );

  fde_sync u_ring_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_ack),
    .q     (ring_ack_in_core)
  );

  // RING SIDE
  always_ff @(posedge ring_clk) begin
    ring_request   <= !ring_rst_n || (ring_request && !core_ack_in_ring);
    ring_ack       <= core_seen_by_ring;
    ring_end_live  <= ring_rst_n && !ring_request && !core_ack_in_ring && !core_seen_by_ring;
  end

  assign ring_end_rst_n = ring_end_live && !core_seen_by_ring;
  assign ring_cut       = core_seen_by_ring;

  fde_sync u_core_request_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_request),
    .q     (core_seen_by_ring)
  );

  fde_sync u_core_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_in_ring)
  );

endmodule
