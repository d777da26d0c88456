// Register stage of the spine buses at one lane column.
module fde_column_stage #(
  parameter int N_LANES   = 8,
  parameter int N_COLUMNS = 4,
  parameter int COLUMN    = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  // reset pipeline
  input  logic                    rst_n_in,
  output logic                    rst_n_out,        // this column's lanes and stages
  // patch bus, eastbound
  input  logic                    pb_valid_in,
  input  logic [2:0]              pb_lane_in,
  input  logic [1:0]              pb_slot_in,
  input  logic [4:0]              pb_row_in,
  input  logic [255:0]            pb_data_in,
  output logic                    pb_valid_out,
  output logic [2:0]              pb_lane_out,
  output logic [1:0]              pb_slot_out,
  output logic [4:0]              pb_row_out,
  output logic [255:0]            pb_data_out,
  // command bus, eastbound
  input  logic                    cmd_valid_in,
  input  logic [2:0]              cmd_lane_in,
  input  logic [1:0]              cmd_slot_in,
  input  logic [47:0]             cmd_kp_in,
  output logic                    cmd_valid_out,
  output logic [2:0]              cmd_lane_out,
  output logic [1:0]              cmd_slot_out,
  output logic [47:0]             cmd_kp_out,
  // MBIST commands, eastbound
  input  logic                    bist_valid_in,
  input  logic                    bist_we_in,
  input  logic [7:0]              bist_addr_in,
  input  logic                    bist_data_in,
  input  logic                    bist_clear_in,
  output logic                    bist_valid_out,
  output logic                    bist_we_out,
  output logic [7:0]              bist_addr_out,
  output logic                    bist_data_out,
  output logic                    bist_clear_out,
  // dispatcher state, eastbound
  input  logic [N_LANES-1:0]      disp_busy_in,
  output logic [N_LANES-1:0]      disp_busy_out,
  // descriptor requests, eastbound, joined by this column's lanes
  /* verilator lint_off UNUSEDSIGNAL */
  // The bits of this column's own lanes are replaced, not passed on.
  input  logic [N_LANES-1:0]      dr_req_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [N_LANES-1:0]      dr_req_out,
  // grant, westbound
  input  logic                    gr_valid_in,
  input  logic [2:0]              gr_lane_in,
  output logic                    gr_valid_out,
  output logic [2:0]              gr_lane_out,
  // lane status, westbound, joined by this column's lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_LANES-1:0]      lane_ready_in,
  input  logic [N_LANES-1:0]      rel_valid_in,
  input  logic [N_LANES-1:0][1:0] rel_slot_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [N_LANES-1:0]      lane_ready_out,
  output logic [N_LANES-1:0]      rel_valid_out,
  output logic [N_LANES-1:0][1:0] rel_slot_out,
  // this column's lanes, north then south
  input  logic [1:0]              own_lane_ready,
  input  logic [1:0]              own_rel_valid,
  input  logic [1:0][1:0]         own_rel_slot,
  input  logic [1:0]              own_dr_req
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + N_COLUMNS;

  logic rst_n;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

  assign rst_n_out = rst_n;

  // PATCH BUS
  logic pb_clk;

  fde_icg u_pb_icg (
    .clk     (clk),
    .en      (pb_valid_in || !rst_n),
    .test_en (scan_en),
    .gclk    (pb_clk)
  );

  always_ff @(posedge pb_clk) begin
    pb_lane_out <= pb_lane_in;
    pb_slot_out <= pb_slot_in;
    pb_row_out  <= pb_row_in;
    pb_data_out <= pb_data_in;
  end

  // COMMAND, MBIST AND GRANT DATA
  always_ff @(posedge clk) begin
    cmd_lane_out  <= cmd_lane_in;
    cmd_slot_out  <= cmd_slot_in;
    cmd_kp_out    <= cmd_kp_in;
    bist_we_out   <= bist_we_in;
    bist_addr_out <= bist_addr_in;
    bist_data_out <= bist_data_in;
    gr_lane_out   <= gr_lane_in;
  end

  // VALIDS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_valid_out   <= 1'b0;
      cmd_valid_out  <= 1'b0;
      bist_valid_out <= 1'b0;
      bist_clear_out <= 1'b0;
      gr_valid_out   <= 1'b0;
      disp_busy_out  <= '0;
      dr_req_out     <= '0;
      lane_ready_out <= '0;
      rel_valid_out  <= '0;
      rel_slot_out   <= '0;
    end else begin
      pb_valid_out   <= pb_valid_in;
      cmd_valid_out  <= cmd_valid_in;
      bist_valid_out <= bist_valid_in;
      bist_clear_out <= bist_clear_in;
      gr_valid_out   <= gr_valid_in;
      disp_busy_out  <= disp_busy_in;
      for (int i = 0; i < N_LANES; i++) begin
        if (i == NORTH) begin
          dr_req_out[i]     <= own_dr_req[0];
          lane_ready_out[i] <= own_lane_ready[0];
          rel_valid_out[i]  <= own_rel_valid[0];
          rel_slot_out[i]   <= own_rel_slot[0];
        end else if (i == SOUTH) begin
          dr_req_out[i]     <= own_dr_req[1];
          lane_ready_out[i] <= own_lane_ready[1];
          rel_valid_out[i]  <= own_rel_valid[1];
          rel_slot_out[i]   <= own_rel_slot[1];
        end else begin
          dr_req_out[i]     <= dr_req_in[i];
          lane_ready_out[i] <= lane_ready_in[i];
          rel_valid_out[i]  <= rel_valid_in[i];
          rel_slot_out[i]   <= rel_slot_in[i];
        end
      end
    end
  end

endmodule
