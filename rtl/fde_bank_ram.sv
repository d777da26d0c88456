// Patch bank of 64 words of 64 bits, one write and one read port on the core clock.
module fde_bank_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Whole words are always written, so the bit mask is tied high
  fakeregfile_64x64 u_ram (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
