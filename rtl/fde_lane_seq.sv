// Keypoint sequencer: sampling-table fetch, point issue for both passes and descriptor load.
module fde_lane_seq (
  input  logic         clk,
  input  logic         rst_n,
  // keypoint start
  input  logic         start_valid,
  input  logic [1:0]   start_slot,
  input  logic [47:0]  start_kp,
  output logic         start_ready,
  output logic         pop,
  input  logic         kreg_busy,
  input  logic         kreg_loaded,
  output logic         active,
  output logic [1:0]   slot,
  // sampling table
  output logic         st_ren,
  output logic [7:0]   st_raddr,
  input  logic [127:0] st_rdata,
  // angle
  input  logic         angle_valid,
  input  logic [4:0]   angle,
  // point issue
  output logic [2:0]   stride_kernel,
  input  logic [1:0]   stride_code,
  output logic         stride_read,
  output logic         point_valid,
  input  logic         point_ready,
  output logic [4:0]   point_x0,
  output logic [4:0]   point_y0,
  output logic [1:0]   point_stride,
  output logic [2:0]   point_kernel,
  output logic         point_pass,
  output logic [5:0]   point_index,
  // progress
  input  logic         tap_valid,
  input  logic         tap_pass,
  input  logic [5:0]   tap_point,
  input  logic         v_valid,
  input  logic         v_pass,
  input  logic [5:0]   v_point,
  // descriptor register
  output logic         desc_load,
  output logic         desc_valid,
  output logic [4:0]   desc_angle,
  output logic [47:0]  desc_kp,
  input  logic         desc_taken,
  output logic         kp_done,
  output logic [7:0]   kp_cycles,
  output logic         rel_valid,
  output logic [1:0]   rel_slot,
  output logic         idle
);

  // KEYPOINT CONTEXT
  logic [47:0] keypoint;
  logic [4:0]  keypoint_angle;
  logic [1:0]  bin;
  logic [7:0]  cycle_count;
  logic        samples_full;

  assign start_ready = rst_n && !active && !kreg_busy && kreg_loaded;
  assign pop         = start_valid && start_ready;
  assign bin         = keypoint[30:29];
  assign idle        = !active && !kreg_busy;
  assign desc_load   = samples_full && (!desc_valid || desc_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      samples_full <= 1'b0;
      cycle_count  <= '0;
    end else begin
      if (pop) begin
        active      <= 1'b1;
        cycle_count <= 8'd1;
      end else if (active && cycle_count != 8'd255) begin
        cycle_count <= cycle_count + 8'd1;
      end

      if (v_valid && v_pass && v_point == 6'd59)
        samples_full <= 1'b1;
      else if (desc_load)
        samples_full <= 1'b0;

      if (desc_load)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot     <= start_slot;
      keypoint <= start_kp;
    end
    if (angle_valid)
      keypoint_angle <= angle;
  end

  // TABLE FETCH
  // A read is issued whenever the two word registers will have room for its data.
  // The first word of each pass is read in the cycle of the pop or of the angle.
  logic       fetch_on;
  logic [2:0] fetch_word;
  logic [2:0] fetch_angle;
  logic       arrive;
  logic       occupied_low;
  logic       issue;
  logic       extract;
  logic       extract_last;
  logic       word_valid;
  logic       next_valid;
  // Parity bits and the zero field are checked by the shell, not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign occupied_low = 3'(word_valid) + 3'(next_valid) + 3'(arrive) + 3'(st_ren)
                      <= 3'd1 + 3'(extract_last);
  assign issue        = pop || angle_valid || (fetch_on && occupied_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on   <= 1'b0;
      fetch_word <= '0;
      st_ren     <= 1'b0;
      arrive     <= 1'b0;
    end else begin
      st_ren <= issue;
      arrive <= st_ren;
      if (pop || angle_valid) begin
        fetch_on   <= 1'b1;
        fetch_word <= 3'd1;
      end else if (issue) begin
        fetch_word <= fetch_word + 3'd1;
        if (fetch_word == 3'd7)
          fetch_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_angle <= 3'd0;
      st_raddr    <= {start_kp[30:29], 6'd0};
    end else if (angle_valid) begin
      fetch_angle <= angle[2:0];
      st_raddr    <= {bin, angle[2:0], 3'd0};
    end else if (issue) begin
      st_raddr    <= {bin, fetch_angle, fetch_word};
    end
  end

  // POINT WORDS
  // The current word shifts down by one point per issue, so the point in use
  // is always in bits 15:0.
  logic [5:0] point_count;
  logic       pass;

  assign extract      = word_valid && (!point_valid || point_ready);
  assign extract_last = extract && (point_count[2:0] == 3'd7 || point_count == 6'd59);

  fde_word_buffer #(
    .WIDTH (128)
  ) u_point_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .arrive     (arrive),
    .rdata      (st_rdata),
    .shift      (extract),
    .shift_last (extract_last),
    .word_valid (word_valid),
    .next_valid (next_valid),
    .word       (word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_count <= '0;
      pass        <= 1'b0;
    end else if (pop) begin
      point_count <= '0;
      pass        <= 1'b0;
    end else if (extract) begin
      if (point_count == 6'd59) begin
        point_count <= '0;
        pass        <= !pass;
      end else begin
        point_count <= point_count + 6'd1;
      end
    end
  end

  // WINDOW ORIGIN
  logic signed [4:0] offset_x;
  logic signed [4:0] offset_y;
  logic [1:0]        quadrant;
  logic [4:0]        rotated_x;
  logic [4:0]        rotated_y;
  logic [1:0]        stride;
  logic [4:0]        half_span;

  assign offset_x      = word[4:0];
  assign offset_y      = word[12:8];
  assign stride_kernel = {word[13], word[6:5]};
  assign stride_read   = extract;
  assign quadrant      = pass ? keypoint_angle[4:3] : 2'd0;
  assign stride        = stride_code == 2'd0 ? 2'd1 : stride_code;

  always_comb begin
    case (stride)
      2'd2:    half_span = 5'd3;
      2'd3:    half_span = 5'd4;
      default: half_span = 5'd1;
    endcase
  end

  always_comb begin
    case (quadrant)
      2'd1: begin
        rotated_x = -offset_y;
        rotated_y = offset_x;
      end
      2'd2: begin
        rotated_x = -offset_x;
        rotated_y = -offset_y;
      end
      2'd3: begin
        rotated_x = offset_y;
        rotated_y = -offset_x;
      end
      default: begin
        rotated_x = offset_x;
        rotated_y = offset_y;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else if (extract) begin
      point_valid <= 1'b1;
    end else if (point_ready) begin
      point_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      point_x0     <= (rotated_x ^ 5'd16) - half_span;
      point_y0     <= (rotated_y ^ 5'd16) - half_span;
      point_stride <= stride;
      point_kernel <= stride_kernel;
      point_pass   <= pass;
      point_index  <= point_count;
    end
  end

  // DESCRIPTOR REGISTER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      kp_done    <= 1'b0;
      rel_valid  <= 1'b0;
    end else begin
      if (desc_load)
        desc_valid <= 1'b1;
      else if (desc_taken)
        desc_valid <= 1'b0;
      kp_done   <= desc_load;
      rel_valid <= tap_valid && tap_pass && tap_point == 6'd59;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_angle <= keypoint_angle;
      desc_kp    <= keypoint;
      kp_cycles  <= cycle_count;
    end
    if (tap_valid)
      rel_slot <= slot;
  end

endmodule
