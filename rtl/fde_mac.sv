// Sixteen-tap smoothing multiply-accumulate, one sample per cycle in three stages.
module fde_mac (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_pass,
  input  logic [5:0]        in_point,
  input  logic [15:0][6:0]  taps,
  input  logic [15:0][6:0]  weights,
  output logic              out_valid,
  output logic              out_pass,
  output logic [5:0]        out_point,
  output logic [7:0]        out_value
);

  // The sixteen products are not formed one by one. All 784 partial-product bits
  // go into one column-wise carry-save tree, with registers after levels
  // FIRST_CUT and SECOND_CUT. The tree stops at three rows, because below that a
  // lone column of three only ripples upwards one level at a time, and the last
  // stage adds the three rows. Columns above
  // bit 13 are dropped because only bits 13:6 of the total are used.
  localparam int WIDTH      = 14;
  localparam int FIRST_CUT  = 4;
  localparam int SECOND_CUT = 8;

  // TREE SHAPE
  // HEIGHT[l][c] is the number of bits in column c after l levels, and
  // OFFSET[l][c] the position of the column in that level's bit vector.
  localparam int MAX_LEVELS = 12;

  typedef logic [MAX_LEVELS:0][WIDTH:0][9:0] shape_t;

  function automatic int product_bits(int column);
    int count;
    count = 0;
    for (int pixel_bit = 0; pixel_bit < 7; pixel_bit++) begin
      if (column - pixel_bit >= 0 && column - pixel_bit < 7)
        count++;
    end
    return count;
  endfunction

  function automatic shape_t shape_heights();
    shape_t result;
    for (int index = 0; index <= WIDTH; index++)
      result[0][index] = index < WIDTH ? 10'(16 * product_bits(index)) : 10'd0;
    for (int level = 1; level <= MAX_LEVELS; level++) begin
      for (int index = 0; index <= WIDTH; index++) begin
        result[level][index] = result[level-1][index] / 10'd3 + result[level-1][index] % 10'd3;
        if (index > 0 && index < WIDTH)
          result[level][index] = result[level][index] + result[level-1][index-1] / 10'd3;
      end
    end
    return result;
  endfunction

  localparam shape_t HEIGHT = shape_heights();

  function automatic shape_t shape_offsets();
    shape_t result;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      result[level][0] = '0;
      for (int index = 1; index <= WIDTH; index++)
        result[level][index] = result[level][index-1] + HEIGHT[level][index-1];
    end
    return result;
  endfunction

  localparam shape_t OFFSET = shape_offsets();

  function automatic int level_total();
    int levels;
    levels = MAX_LEVELS;
    for (int level = MAX_LEVELS; level >= 0; level--) begin
      logic [9:0] tallest;
      tallest = '0;
      for (int index = 0; index < WIDTH; index++)
        if (HEIGHT[level][index] > tallest)
          tallest = HEIGHT[level][index];
      if (tallest <= 10'd3)
        levels = level;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  // PARTIAL PRODUCTS AND TREE LEVELS
  // Column c of a level holds its sum bits, then the bits passed through, then
  // the carries from column c-1.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int TOTAL = int'(OFFSET[level][WIDTH]);
    logic [TOTAL-1:0] bits;

    if (level == 0) begin : g_products
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int COUNT = product_bits(column);
        localparam int FIRST = column > 6 ? column - 6 : 0;
        for (genvar tap = 0; tap < 16; tap++) begin : g_tap
          for (genvar term = 0; term < COUNT; term++) begin : g_term
            assign bits[int'(OFFSET[0][column]) + COUNT*tap + term] =
              taps[tap][FIRST+term] & weights[tap][column-FIRST-term];
          end
        end
      end
    end else begin : g_compress
      logic [TOTAL-1:0] bits_next;

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int BELOW   = int'(HEIGHT[level-1][column]);
        localparam int GROUPS  = BELOW / 3;
        localparam int PASSED  = BELOW % 3;
        localparam int SOURCE  = int'(OFFSET[level-1][column]);
        localparam int TARGET  = int'(OFFSET[level][column]);
        localparam int ABOVE   = int'(HEIGHT[level-1][column+1]);
        localparam int CARRY   = int'(OFFSET[level][column+1]) + ABOVE / 3 + ABOVE % 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic first;
          logic second;
          logic third;

          assign first  = g_level[level-1].bits[SOURCE + 3*group];
          assign second = g_level[level-1].bits[SOURCE + 3*group + 1];
          assign third  = g_level[level-1].bits[SOURCE + 3*group + 2];
          assign bits_next[TARGET + group] = first ^ second ^ third;

          if (column + 1 < WIDTH) begin : g_carry
            assign bits_next[CARRY + group] = (first & second) | (first & third) | (second & third);
          end
        end

        for (genvar rest = 0; rest < PASSED; rest++) begin : g_pass
          assign bits_next[TARGET + GROUPS + rest] = g_level[level-1].bits[SOURCE + 3*GROUPS + rest];
        end
      end

      if (level == FIRST_CUT || level == SECOND_CUT) begin : g_register
        always_ff @(posedge clk) begin
          bits <= bits_next;
        end
      end else begin : g_wire
        assign bits = bits_next;
      end
    end
  end

  // FIRST STAGE CONTROL
  logic       first_valid;
  logic       first_pass;
  logic [5:0] first_point;

  always_ff @(posedge clk) begin
    first_pass  <= in_pass;
    first_point <= in_point;
  end

  // SECOND STAGE CONTROL
  logic       second_valid;
  logic       second_pass;
  logic [5:0] second_point;

  always_ff @(posedge clk) begin
    second_pass  <= first_pass;
    second_point <= first_point;
  end

  // FINAL ADD
  logic [2:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]      last_sum;
  logic [WIDTH-1:0]      last_carry;
  logic [7:0]            total;

  for (genvar column = 0; column < WIDTH; column++) begin : g_row
    localparam int LAST  = int'(HEIGHT[LEVELS][column]);
    localparam int START = int'(OFFSET[LEVELS][column]);
    for (genvar row = 0; row < 3; row++) begin : g_bit
      if (row < LAST) begin : g_used
        assign rows[row][column] = g_level[LEVELS].bits[START + row];
      end else begin : g_empty
        assign rows[row][column] = 1'b0;
      end
    end
  end

  fde_csa #(.WIDTH(WIDTH)) u_last_csa (
    .first  (rows[0]),
    .second (rows[1]),
    .third  (rows[2]),
    .sum    (last_sum),
    .carry  (last_carry)
  );

  assign total = 8'((last_sum + last_carry) >> 6);

  always_ff @(posedge clk) begin
    out_value <= total;
    out_pass  <= second_pass;
    out_point <= second_point;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
      out_valid    <= second_valid;
    end
  end

endmodule
