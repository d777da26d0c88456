// Descriptor return of one lane, eight 64-bit beats after each grant.
module fde_lane_desc_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,
  input  logic         desc_valid,
  input  logic [511:0] desc_bits,
  input  logic [4:0]   desc_angle,
  input  logic [47:0]  desc_kp,
  output logic         desc_taken,
  input  logic         gr_valid,
  input  logic [2:0]   gr_lane,
  output logic         dr_req,
  output logic         dr_valid,
  output logic [63:0]  dr_data,
  output logic [6:0]   dr_side,
  output logic         dr_last,
  output logic         busy
);

  logic        grant;
  logic        sending;
  logic [2:0]  beat;
  logic [55:0] side;

  assign grant = dr_req && gr_valid && gr_lane == lane_id;
  assign side  = {3'b0, desc_angle, desc_kp};

  // The core drops desc_valid one cycle after desc_taken, so no request is raised while it is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_req     <= 1'b0;
      sending    <= 1'b0;
      beat       <= '0;
      desc_taken <= 1'b0;
    end else begin
      desc_taken <= sending && beat == 3'd7;
      if (grant) begin
        dr_req  <= 1'b0;
        sending <= 1'b1;
        beat    <= '0;
      end else if (sending) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          sending <= 1'b0;
        end
      end else if (desc_valid && !desc_taken) begin
        dr_req <= 1'b1;
      end
    end
  end

  // RETURN BEATS
  always_ff @(posedge clk) begin
    if (!rst_n || !sending) begin
      dr_valid <= 1'b0;
      dr_data  <= '0;
      dr_side  <= '0;
      dr_last  <= 1'b0;
    end else begin
      dr_valid <= 1'b1;
      dr_data  <= desc_bits[64*beat +: 64];
      dr_side  <= side[7*beat +: 7];
      dr_last  <= beat == 3'd7;
    end
  end

  assign busy = desc_valid || dr_req || sending || desc_taken;

endmodule
