// MBIST collar of one single-port table SRAM.
module fde_table_collar #(
  parameter int WIDTH     = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [WIDTH-1:0]     func_wdata,
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0]     ram_wdata,
  input  logic [WIDTH-1:0]     ram_rdata,
  output logic                 check_valid,    // a functional read returns data this cycle
  output logic                 fail
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic in_range;
  logic bist_read;
  logic compare;
  logic expect_bit;

  assign in_range  = int'(bist_addr) < DEPTH;
  assign bist_read = mbist_mode && bist_valid && !bist_we && in_range;

  // PORT SELECT
  assign ram_ce    = mbist_mode ? bist_valid && in_range : func_ce;
  assign ram_we    = mbist_mode ? bist_we : func_we;
  assign ram_addr  = mbist_mode ? bist_addr[ADDR_BITS-1:0] : func_addr;
  assign ram_wdata = mbist_mode ? {WIDTH{bist_data}} : func_wdata;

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
      check_valid <= !mbist_mode && func_ce && !func_we;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (compare && ram_rdata != {WIDTH{expect_bit}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
