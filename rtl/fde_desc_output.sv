// Descriptor output: return grants, beat gathering and the AXI4-Stream port.
module fde_desc_output #(
  parameter int N_LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // grant, into the last column stage
  input  logic [N_LANES-1:0] dr_req,
  output logic               gr_valid,
  output logic [2:0]         gr_lane,
  // descriptor return from the last column stage
  input  logic               dr_valid,
  input  logic [63:0]        dr_data,
  input  logic [6:0]         dr_side,
  input  logic               dr_last,
  // AXI4-Stream
  output logic               desc_tvalid,   // registered; the top gates it with the reset synchronizer
  input  logic               desc_tready,
  output logic [255:0]       desc_tdata,
  output logic               desc_tlast,
  output logic [52:0]        desc_tuser,
  output logic               idle
);

  logic       waiting;      // granted, eighth beat not yet in
  logic       full;         // a whole descriptor is gathered
  logic       second_half;  // the next AXI beat is beat 1
  logic [2:0] beat;
  logic [2:0] last_lane;

  // GRANT
  logic       grant_found;
  logic [2:0] grant_lane;
  logic       grant_now;

  always_comb begin
    logic [3:0] index;
    grant_found = 1'b0;
    grant_lane  = last_lane;
    for (int step = 1; step <= N_LANES; step++) begin
      index = {1'b0, last_lane} + 4'(step);
      if (index >= 4'(N_LANES)) begin
        index = index - 4'(N_LANES);
      end
      if (!grant_found && dr_req[index[2:0]]) begin
        grant_found = 1'b1;
        grant_lane  = index[2:0];
      end
    end
  end

  // A grant waits for room for both AXI beats, because the lane cannot be
  // stopped once it sends.
  assign grant_now = grant_found && !waiting && !full && !gr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid  <= 1'b0;
      gr_lane   <= '0;
      last_lane <= 3'(N_LANES - 1);
    end else begin
      gr_valid <= grant_now;
      if (grant_now) begin
        gr_lane   <= grant_lane;
        last_lane <= grant_lane;
      end
    end
  end

  // GATHER
  logic [7:0][63:0] gather_data;
  logic [52:0]      gather_user;
  logic [7:0]       gather_clk;

  for (genvar k = 0; k < 8; k++) begin : g_gather
    fde_icg u_icg (
      .clk     (clk),
      .en      ((dr_valid && beat == 3'(k)) || !rst_n),
      .test_en (scan_en),
      .gclk    (gather_clk[k])
    );

    logic [63:0] data_word;

    always_ff @(posedge gather_clk[k]) begin
      data_word <= dr_data;
    end

    assign gather_data[k] = data_word;

    if (k < 7) begin : g_side
      logic [6:0] side_word;

      always_ff @(posedge gather_clk[k]) begin
        side_word <= dr_side;
      end

      assign gather_user[7*k+6 -: 7] = side_word;
    end else begin : g_side_top
      logic [3:0] side_word;

      always_ff @(posedge gather_clk[k]) begin
        side_word <= dr_side[3:0];
      end

      assign gather_user[52:49] = side_word;
    end
  end

  // OUTPUT REGISTER
  // The gathered descriptor and this register together hold the two AXI
  // beats, so desc_tready only reaches the output gate and a few flags.
  logic out_load;
  logic out_clk;

  assign out_load = full && (!desc_tvalid || desc_tready);

  fde_icg u_out_icg (
    .clk     (clk),
    .en      (out_load || !rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_tdata <= second_half ? gather_data[7:4] : gather_data[3:0];
    desc_tlast <= second_half;
    desc_tuser <= gather_user;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      full        <= 1'b0;
      second_half <= 1'b0;
      beat        <= '0;
      desc_tvalid <= 1'b0;
    end else begin
      if (gr_valid) begin
        waiting <= 1'b1;
      end else if (dr_valid && dr_last) begin
        waiting <= 1'b0;
      end

      if (dr_valid) begin
        beat <= beat + 3'd1;
      end

      if (dr_valid && dr_last) begin
        full <= 1'b1;
      end else if (out_load && second_half) begin
        full <= 1'b0;
      end

      if (out_load) begin
        second_half <= !second_half;
        desc_tvalid <= 1'b1;
      end else if (desc_tready) begin
        desc_tvalid <= 1'b0;
      end
    end
  end

  assign idle = !waiting && !full && !desc_tvalid && !gr_valid;

endmodule
