// Pulse crossing between two clock domains by a toggle handshake.
module fde_toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,   // source reset, already combined with the far reset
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
  fde_sync u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_level)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_seen <= 1'b0;
    end else begin
      dst_seen <= dst_level;
    end
  end

  assign dst_pulse = dst_level ^ dst_seen;

endmodule
