// Gradient accumulation over the orientation pass and the 32-step keypoint angle.
module fde_orient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // keypoint popped
  input  logic [1:0]  start_bin,
  input  logic        v_valid,
  input  logic        v_pass,
  input  logic [5:0]  v_point,
  input  logic [7:0]  v_value,
  output logic        kt_ren,
  output logic [6:0]  kt_raddr,
  input  logic [63:0] kt_rdata,
  output logic        angle_valid,    // combinational, last angle stage
  output logic [4:0]  angle
);

  // COEFFICIENT FETCH
  // Kernel-table word 32+16b+m holds the coefficients of points 4m to 4m+3.
  logic       fetch_on;
  logic [3:0] fetch_word;
  logic [1:0] bin;
  logic       arrive;
  logic       occupied_low;
  logic       issue;
  logic       consume;
  logic       consume_last;
  logic       word_valid;
  logic       next_valid;
  // Parity bits are checked by the shell, not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] next_word;

  assign consume      = v_valid && !v_pass;
  assign consume_last = consume && v_point[1:0] == 2'd3;
  assign occupied_low = 3'(word_valid) + 3'(next_valid) + 3'(arrive) + 3'(kt_ren)
                      <= 3'd1 + 3'(consume_last);
  assign issue        = start || (fetch_on && occupied_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on   <= 1'b0;
      fetch_word <= '0;
      kt_ren     <= 1'b0;
      arrive     <= 1'b0;
    end else begin
      kt_ren <= issue;
      arrive <= kt_ren;
      if (start) begin
        fetch_on   <= 1'b1;
        fetch_word <= 4'd1;
      end else if (issue) begin
        fetch_word <= fetch_word + 4'd1;
        if (fetch_word == 4'd14)
          fetch_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bin      <= start_bin;
      kt_raddr <= 7'd32 + {1'b0, start_bin, 4'd0};
    end else if (issue) begin
      kt_raddr <= 7'd32 + {1'b0, bin, 4'd0} + {3'd0, fetch_word};
    end
  end

  // COEFFICIENT WORDS
  logic take_next;
  logic take_read;

  assign take_next = consume_last && next_valid;
  assign take_read = arrive && (!word_valid || (consume_last && !next_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (consume_last)
        word_valid <= next_valid || arrive;
      else if (arrive)
        word_valid <= 1'b1;
      next_valid <= (next_valid && !take_next) || (arrive && !take_read);
    end
  end

  always_ff @(posedge clk) begin
    if (take_next)
      word <= next_word;
    else if (take_read)
      word <= kt_rdata;
    else if (consume)
      word <= {16'd0, word[63:16]};
    if (arrive && !take_read)
      next_word <= kt_rdata;
  end

  // GRADIENT PRODUCTS
  logic signed [14:0] product_x;
  logic signed [14:0] product_y;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk) begin
    product_x     <= 15'($signed({1'b0, v_value}) * $signed(word[6:0]));
    product_y     <= 15'($signed({1'b0, v_value}) * $signed(word[14:8]));
    product_first <= v_point == 6'd0;
    product_last  <= v_point == 6'd59;
  end

  // GRADIENT ACCUMULATORS
  logic signed [21:0] gradient_x;
  logic signed [21:0] gradient_y;
  logic               gradient_done;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        gradient_x <= 22'(product_x);
        gradient_y <= 22'(product_y);
      end else begin
        gradient_x <= gradient_x + 22'(product_x);
        gradient_y <= gradient_y + 22'(product_y);
      end
    end
  end

  // QUADRANT
  logic x_positive;
  logic x_negative;
  logic y_positive;
  logic y_negative;
  logic [20:0] negated_x;
  logic [20:0] negated_y;
  logic [1:0]  quadrant_next;
  logic [20:0] u_next;
  logic [20:0] v_next;

  assign x_negative = gradient_x[21];
  assign y_negative = gradient_y[21];
  assign x_positive = !gradient_x[21] && gradient_x != 22'sd0;
  assign y_positive = !gradient_y[21] && gradient_y != 22'sd0;
  assign negated_x  = -gradient_x[20:0];
  assign negated_y  = -gradient_y[20:0];

  always_comb begin
    quadrant_next = 2'd0;
    u_next        = '0;
    v_next        = '0;
    if (x_positive && !y_negative) begin
      u_next = gradient_x[20:0];
      v_next = gradient_y[20:0];
    end else if (!x_positive && y_positive) begin
      quadrant_next = 2'd1;
      u_next        = gradient_y[20:0];
      v_next        = negated_x;
    end else if (x_negative && !y_positive) begin
      quadrant_next = 2'd2;
      u_next        = negated_x;
      v_next        = negated_y;
    end else if (!x_negative && y_negative) begin
      quadrant_next = 2'd3;
      u_next        = negated_y;
      v_next        = gradient_x[20:0];
    end
  end

  logic        first_valid;
  logic [1:0]  first_quadrant;
  logic [20:0] first_u;
  logic [20:0] first_v;

  always_ff @(posedge clk) begin
    first_quadrant <= quadrant_next;
    first_u        <= u_next;
    first_v        <= v_next;
  end

  // ANGLE SEARCH
  // f counts the k with 256v >= u*T[k], and the conditions fall off in order of k,
  // so a binary search of three comparisons gives f. The step for k = 6 uses
  // 256v - 512u >= 106u, so that one product serves both k = 2 and k = 6, and the
  // last step switches the shifted terms of one product per side on f[2].
  // The zero vector compares true everywhere and is forced to f = 0.
  logic               second_valid;
  logic [1:0]         second_quadrant;
  logic [20:0]        second_u;
  logic [28:0]        second_v;
  logic signed [32:0] second_v_less;
  logic               second_zero;
  logic               at_least_4;
  logic [31:0]        product_106;

  always_ff @(posedge clk) begin
    second_quadrant <= first_quadrant;
    second_u        <= first_u;
    second_v        <= {first_v, 8'd0};
    second_v_less   <= $signed({4'd0, first_v, 8'd0}) - $signed({3'd0, first_u, 9'd0});
    second_zero     <= first_u == 21'd0;
    at_least_4      <= first_v >= first_u;
    product_106     <= (32'(first_u) << 6) + (32'(first_u) << 5)
                     + (32'(first_u) << 3) + (32'(first_u) << 1);
  end

  logic               third_valid;
  logic [1:0]         third_quadrant;
  logic [28:0]        third_v;
  logic               third_zero;
  logic               third_at_least_4;
  logic               odd_half;
  logic [31:0]        product_low;
  logic [31:0]        product_high;
  logic [31:0]        u_wide;
  logic [31:0]        u_signed_term;
  logic signed [32:0] half_operand;

  assign u_wide        = 32'(second_u);
  assign u_signed_term = u_wide ^ {32{at_least_4}};
  assign half_operand  = at_least_4 ? second_v_less : $signed({4'd0, second_v});

  // Low side 383 = 256 + 128 - 1 or 51 = 32 + 16 + 2 + 1, high side
  // 1287 = 1024 + 256 + 8 - 1 or 171 = 128 + 32 + 8 + 2 + 1.
  always_ff @(posedge clk) begin
    third_quadrant   <= second_quadrant;
    third_v          <= second_v;
    third_zero       <= second_zero;
    third_at_least_4 <= at_least_4;
    odd_half         <= half_operand >= $signed({1'b0, product_106});
    product_low      <= (at_least_4 ? u_wide << 8 : u_wide << 5)
                      + (at_least_4 ? u_wide << 7 : u_wide << 4)
                      + (at_least_4 ? 32'd0 : u_wide << 1)
                      + u_signed_term + 32'(at_least_4);
    product_high     <= (at_least_4 ? u_wide << 10 : u_wide << 7)
                      + (at_least_4 ? u_wide << 8 : u_wide << 5)
                      + (u_wide << 3)
                      + (at_least_4 ? 32'd0 : u_wide << 1)
                      + u_signed_term + 32'(at_least_4);
  end

  logic odd_step;

  assign odd_step    = 32'(third_v) >= (odd_half ? product_high : product_low);
  assign angle_valid = third_valid;
  assign angle       = third_zero ? 5'd0
                                  : {third_quadrant, third_at_least_4, odd_half, odd_step};

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      gradient_done <= 1'b0;
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
      third_valid   <= 1'b0;
    end else begin
      product_valid <= consume;
      gradient_done <= product_valid && product_last;
      first_valid   <= gradient_done;
      second_valid  <= first_valid;
      third_valid   <= second_valid;
    end
  end

endmodule
