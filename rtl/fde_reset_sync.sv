// Reset synchronizer giving a synchronous active-low reset in its clock domain.
module fde_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    sync <= meta;
  end

  // scan takes the reset straight from its port, so capture can control it
  assign rst_n = scan_mode ? rst_n_async : sync;

endmodule
