// Patch writer that spreads each patch-bus row over two bank writes.
module fde_patch_writer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          lane_id,
  input  logic                pb_valid,
  input  logic [2:0]          pb_lane,
  input  logic [1:0]          pb_slot,
  input  logic [4:0]          pb_row,
  input  logic [255:0]        pb_data,
  output logic [7:0]          bank_wen,
  output logic [7:0][5:0]     bank_waddr,
  output logic [7:0][63:0]    bank_wdata,
  output logic                busy
);

  // FIRST HALF
  logic       beat;
  logic [5:0] first_addr;

  assign beat       = pb_valid && pb_lane == lane_id;
  assign first_addr = {pb_slot, pb_row[4:2], 1'b0};

  // SECOND HALF, ONE CYCLE LATER
  logic         second_valid;
  logic [1:0]   second_pair;
  logic [5:0]   second_addr;
  logic [127:0] second_data;
  logic         second_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_pair  <= '0;
      second_addr  <= '0;
    end else begin
      second_valid <= beat;
      second_pair  <= pb_row[1:0];
      second_addr  <= {pb_slot, pb_row[4:2], 1'b1};
    end
  end

  fde_icg u_second_icg (
    .clk     (clk),
    .en      (beat),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= pb_data[255:128];
  end

  // BANK WRITES
  // Rows that follow each other differ in y mod 4, so a bank never gets both halves in one cycle.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic first_hit;
    logic second_hit;

    assign first_hit      = beat && pb_row[1:0] == 2'(k / 2);
    assign second_hit     = second_valid && second_pair == 2'(k / 2);
    assign bank_wen[k]    = first_hit || second_hit;
    assign bank_waddr[k]  = first_hit ? first_addr : second_addr;
    assign bank_wdata[k]  = first_hit ? pb_data[64*(k % 2) +: 64] : second_data[64*(k % 2) +: 64];
  end

  assign busy = beat || second_valid;

endmodule
