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
  // go into one column-wise carry-save tree, cut by a register after CUT levels,
  // and a single carry-propagate add follows in the last stage. Columns above
  // bit 13 are dropped because only bits 13:6 of the total are used.
  localparam int WIDTH = 14;
  localparam int CUT   = 6;

  // TREE SHAPE
  function automatic int product_bits(int column);
    int count;
    count = 0;
    for (int pixel_bit = 0; pixel_bit < 7; pixel_bit++) begin
      if (column - pixel_bit >= 0 && column - pixel_bit < 7)
        count++;
    end
    return count;
  endfunction

  function automatic int height(int level, int column);
    int current [WIDTH];
    int next [WIDTH];
    int result;
    for (int index = 0; index < WIDTH; index++)
      current[index] = 16 * product_bits(index);
    for (int step = 0; step < level; step++) begin
      for (int index = 0; index < WIDTH; index++) begin
        next[index] = current[index] / 3 + current[index] % 3;
        if (index > 0)
          next[index] = next[index] + current[index-1] / 3;
      end
      current = next;
    end
    result = 0;
    for (int index = 0; index < WIDTH; index++)
      if (index == column)
        result = current[index];
    return result;
  endfunction

  function automatic int offset(int level, int column);
    int sum;
    sum = 0;
    for (int index = 0; index < column; index++)
      sum = sum + height(level, index);
    return sum;
  endfunction

  function automatic int level_total();
    int level;
    int tallest;
    level = 0;
    tallest = 3;
    while (tallest > 2) begin
      tallest = 0;
      for (int index = 0; index < WIDTH; index++)
        if (height(level, index) > tallest)
          tallest = height(level, index);
      if (tallest > 2)
        level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_total();

  // PARTIAL PRODUCTS AND TREE LEVELS
  // Column c of a level holds its sum bits, then the bits passed through, then
  // the carries from column c-1.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int TOTAL = offset(level, WIDTH);
    logic [TOTAL-1:0] bits;

    if (level == 0) begin : g_products
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int COUNT = product_bits(column);
        localparam int FIRST = column > 6 ? column - 6 : 0;
        for (genvar tap = 0; tap < 16; tap++) begin : g_tap
          for (genvar term = 0; term < COUNT; term++) begin : g_term
            assign bits[offset(0, column) + COUNT*tap + term] =
              taps[tap][FIRST+term] & weights[tap][column-FIRST-term];
          end
        end
      end
    end else begin : g_compress
      logic [TOTAL-1:0] bits_next;

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int BELOW   = height(level - 1, column);
        localparam int GROUPS  = BELOW / 3;
        localparam int PASSED  = BELOW % 3;
        localparam int SOURCE  = offset(level - 1, column);
        localparam int TARGET  = offset(level, column);

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic first;
          logic second;
          logic third;

          assign first  = g_level[level-1].bits[SOURCE + 3*group];
          assign second = g_level[level-1].bits[SOURCE + 3*group + 1];
          assign third  = g_level[level-1].bits[SOURCE + 3*group + 2];
          assign bits_next[TARGET + group] = first ^ second ^ third;

          if (column + 1 < WIDTH) begin : g_carry
            localparam int ABOVE = height(level - 1, column + 1);
            assign bits_next[offset(level, column + 1) + ABOVE / 3 + ABOVE % 3 + group] =
              (first & second) | (first & third) | (second & third);
          end
        end

        for (genvar rest = 0; rest < PASSED; rest++) begin : g_pass
          assign bits_next[TARGET + GROUPS + rest] = g_level[level-1].bits[SOURCE + 3*GROUPS + rest];
        end
      end

      if (level == CUT) begin : g_register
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

  // SECOND STAGE
  logic [1:0][WIDTH-1:0] rows_next;
  logic [1:0][WIDTH-1:0] rows;
  logic                  second_valid;
  logic                  second_pass;
  logic [5:0]            second_point;

  for (genvar column = 0; column < WIDTH; column++) begin : g_row
    localparam int LAST  = height(LEVELS, column);
    localparam int START = offset(LEVELS, column);
    if (LAST > 0) begin : g_low
      assign rows_next[0][column] = g_level[LEVELS].bits[START];
    end else begin : g_low_zero
      assign rows_next[0][column] = 1'b0;
    end
    if (LAST > 1) begin : g_high
      assign rows_next[1][column] = g_level[LEVELS].bits[START + 1];
    end else begin : g_high_zero
      assign rows_next[1][column] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rows         <= rows_next;
    second_pass  <= first_pass;
    second_point <= first_point;
  end

  // FINAL ADD
  logic [7:0] total;

  assign total = 8'((rows[0] + rows[1]) >> 6);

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
