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
      kt_raddr <= {3'd2 + {1'b0, start_bin}, 4'd0};
    end else if (issue) begin
      kt_raddr <= {3'd2 + {1'b0, bin}, fetch_word};
    end
  end

  // COEFFICIENT WORDS
  fde_word_buffer #(
    .WIDTH (64)
  ) u_coefficient_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .arrive     (arrive),
    .rdata      (kt_rdata),
    .shift      (consume),
    .shift_last (consume_last),
    .word_valid (word_valid),
    .next_valid (next_valid),
    .word       (word)
  );

  // GRADIENT PRODUCTS
  logic [21:0] row_x_sum;
  logic [21:0] row_x_carry;
  logic [21:0] row_y_sum;
  logic [21:0] row_y_carry;
  logic [21:0] product_x_sum;
  logic [21:0] product_x_carry;
  logic [21:0] product_y_sum;
  logic [21:0] product_y_carry;
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  fde_grad_product u_product_x (
    .value       (v_value),
    .coefficient (word[6:0]),
    .sum         (row_x_sum),
    .carry       (row_x_carry)
  );

  fde_grad_product u_product_y (
    .value       (v_value),
    .coefficient (word[14:8]),
    .sum         (row_y_sum),
    .carry       (row_y_carry)
  );

  always_ff @(posedge clk) begin
    product_x_sum   <= row_x_sum;
    product_x_carry <= row_x_carry;
    product_y_sum   <= row_y_sum;
    product_y_carry <= row_y_carry;
    product_first   <= v_point == 6'd0;
    product_last    <= v_point == 6'd59;
  end

  // GRADIENT ACCUMULATORS
  logic signed [21:0] gradient_x;
  logic signed [21:0] gradient_y;
  logic               gradient_done;
  logic [21:0]        base_x;
  logic [21:0]        base_y;
  logic [21:0]        next_x_sum;
  logic [21:0]        next_x_carry;
  logic [21:0]        next_y_sum;
  logic [21:0]        next_y_carry;

  assign base_x = product_first ? 22'd0 : gradient_x;
  assign base_y = product_first ? 22'd0 : gradient_y;

  fde_csa #(.WIDTH(22)) u_csa_x (
    .first  (base_x),
    .second (product_x_sum),
    .third  (product_x_carry),
    .sum    (next_x_sum),
    .carry  (next_x_carry)
  );

  fde_csa #(.WIDTH(22)) u_csa_y (
    .first  (base_y),
    .second (product_y_sum),
    .third  (product_y_carry),
    .sum    (next_y_sum),
    .carry  (next_y_carry)
  );

  always_ff @(posedge clk) begin
    if (product_valid) begin
      gradient_x <= next_x_sum + next_x_carry;
      gradient_y <= next_y_sum + next_y_carry;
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
  logic [31:0]        first_u_wide;
  logic [31:0]        sum_106;
  logic [31:0]        carry_106;
  logic [31:0]        sum_106_final;
  logic [31:0]        carry_106_final;

  // Multi-operand sums go through explicit carry-save rows, so that synthesis
  // builds one fast carry-propagate adder and not a chain of full adders.
  assign first_u_wide = 32'(first_u);

  fde_csa #(.WIDTH(32)) u_csa_106 (
    .first  (first_u_wide << 6),
    .second (first_u_wide << 5),
    .third  (first_u_wide << 3),
    .sum    (sum_106),
    .carry  (carry_106)
  );

  fde_csa #(.WIDTH(32)) u_csa_106_final (
    .first  (sum_106),
    .second (carry_106),
    .third  (first_u_wide << 1),
    .sum    (sum_106_final),
    .carry  (carry_106_final)
  );

  always_ff @(posedge clk) begin
    second_quadrant <= first_quadrant;
    second_u        <= first_u;
    second_v        <= {first_v, 8'd0};
    second_v_less   <= $signed({4'd0, first_v, 8'd0}) - $signed({3'd0, first_u, 9'd0});
    second_zero     <= first_u == 21'd0;
    at_least_4      <= first_v >= first_u;
    product_106     <= sum_106_final + carry_106_final;
  end

  logic               third_valid;
  logic [1:0]         third_quadrant;
  logic [28:0]        third_v;
  logic               third_zero;
  logic               third_at_least_4;
  logic               odd_half;
  logic [1:0][31:0]   product_low;    // sum and carry rows
  logic [1:0][31:0]   product_high;
  logic [31:0]        u_wide;
  logic [31:0]        u_signed_term;
  logic signed [32:0] half_operand;

  assign u_wide        = 32'(second_u);
  assign u_signed_term = u_wide ^ {32{at_least_4}};
  assign half_operand  = at_least_4 ? second_v_less : $signed({4'd0, second_v});

  // Low side 383 = 256 + 128 - 1 or 51 = 32 + 16 + 2 + 1, high side
  // 1287 = 1024 + 256 + 8 - 1 or 171 = 128 + 32 + 8 + 2 + 1. The -u term is ~u
  // with its +1 placed in the empty bit 0 of the last carry row.
  logic [31:0] low_sum_first;
  logic [31:0] low_carry_first;
  logic [31:0] low_sum;
  logic [31:0] low_carry;
  logic [31:0] high_sum_first;
  logic [31:0] high_carry_first;
  logic [31:0] high_sum_second;
  logic [31:0] high_carry_second;
  logic [31:0] high_sum;
  logic [31:0] high_carry;

  fde_csa #(.WIDTH(32)) u_csa_low_first (
    .first  (at_least_4 ? u_wide << 8 : u_wide << 5),
    .second (at_least_4 ? u_wide << 7 : u_wide << 4),
    .third  (at_least_4 ? 32'd0 : u_wide << 1),
    .sum    (low_sum_first),
    .carry  (low_carry_first)
  );

  fde_csa #(.WIDTH(32)) u_csa_low (
    .first  (low_sum_first),
    .second (low_carry_first),
    .third  (u_signed_term),
    .sum    (low_sum),
    .carry  (low_carry)
  );

  fde_csa #(.WIDTH(32)) u_csa_high_first (
    .first  (at_least_4 ? u_wide << 10 : u_wide << 7),
    .second (at_least_4 ? u_wide << 8 : u_wide << 5),
    .third  (u_wide << 3),
    .sum    (high_sum_first),
    .carry  (high_carry_first)
  );

  fde_csa #(.WIDTH(32)) u_csa_high_second (
    .first  (high_sum_first),
    .second (high_carry_first),
    .third  (at_least_4 ? 32'd0 : u_wide << 1),
    .sum    (high_sum_second),
    .carry  (high_carry_second)
  );

  fde_csa #(.WIDTH(32)) u_csa_high (
    .first  (high_sum_second),
    .second (high_carry_second),
    .third  (u_signed_term),
    .sum    (high_sum),
    .carry  (high_carry)
  );

  always_ff @(posedge clk) begin
    third_quadrant   <= second_quadrant;
    third_v          <= second_v;
    third_zero       <= second_zero;
    third_at_least_4 <= at_least_4;
    odd_half         <= half_operand >= $signed({1'b0, product_106});
    product_low      <= {low_carry | 32'(at_least_4), low_sum};
    product_high     <= {high_carry | 32'(at_least_4), high_sum};
  end

  // The last product stays in carry-save form. With P = sum + carry modulo 2^32,
  // P - 256v - 1 fits in 32 signed bits, and its sign bit is set exactly when
  // 256v >= P.
  logic [1:0][31:0] last_product;
  logic [31:0]      compare_sum;
  logic [31:0]      compare_carry;
  logic             odd_step;

  assign last_product = odd_half ? product_high : product_low;

  fde_csa #(.WIDTH(32)) u_csa_compare (
    .first  (last_product[0]),
    .second (last_product[1]),
    .third  (~32'(third_v)),
    .sum    (compare_sum),
    .carry  (compare_carry)
  );

  assign odd_step = 1'((compare_sum + compare_carry) >> 31);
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
