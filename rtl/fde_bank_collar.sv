// MBIST collar of one two-port patch bank.
module fde_bank_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        func_wen,
  input  logic [5:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [5:0]  func_raddr,
  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic        ram_ren,
  output logic [5:0]  ram_raddr,
  input  logic [63:0] ram_rdata,
  output logic        check_valid,    // a functional read returns data this cycle
  output logic        fail
);

  logic in_range;
  logic bist_read;
  logic compare;
  logic expect_bit;

  assign in_range  = bist_addr[7:6] == 2'b00;
  assign bist_read = mbist_mode && bist_valid && !bist_we && in_range;

  // PORT SELECT
  assign ram_wen   = mbist_mode ? bist_valid && bist_we && in_range : func_wen;
  assign ram_waddr = mbist_mode ? bist_addr[5:0] : func_waddr;
  assign ram_wdata = mbist_mode ? {64{bist_data}} : func_wdata;
  assign ram_ren   = mbist_mode ? bist_read : func_ren;
  assign ram_raddr = mbist_mode ? bist_addr[5:0] : func_raddr;

  // COMPARE AND FAIL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare     <= 1'b0;
      expect_bit  <= 1'b0;
      check_valid <= 1'b0;
      fail        <= 1'b0;
    end else begin
      compare     <= bist_read;
      expect_bit  <= bist_data;
      check_valid <= !mbist_mode && func_ren;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (compare && ram_rdata != {64{expect_bit}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
