// Pulse crossing between two clock domains by a toggle handshake.
module fde_toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,   // source reset
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,   // destination reset, already combined with the far reset
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_level;
  logic dst_seen;

  // SOURCE END
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  // DESTINATION END
  // The destination follows the toggle through its own reset instead of clearing its copy.
  // A source that was not reset with it, as with its clock stopped, then leaves no stale
  // step that would be taken as a pulse after the release.
  fde_sync u_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (src_toggle),
    .q     (dst_level)
  );

  always_ff @(posedge dst_clk) begin
    dst_seen <= dst_level;
  end

  assign dst_pulse = dst_rst_n && (dst_level ^ dst_seen);

endmodule
