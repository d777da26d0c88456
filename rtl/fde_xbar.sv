// Crossbar from the eight bank words onto the 16 window taps, and the tap register.
module fde_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sel_valid,
  input  logic                sel_final,
  input  logic [3:0][3:0]     sel_column,
  input  logic [3:0][1:0]     sel_row,
  input  logic [3:0]          sel_column_load,
  input  logic [3:0]          sel_row_load,
  input  logic [2:0]          sel_kernel,
  input  logic                sel_pass,
  input  logic [5:0]          sel_point,
  input  logic [7:0][63:0]    bank_rdata,
  output logic [7:0]          read_kernel,    // one-hot kernel of the sample whose words arrive now
  output logic                tap_valid,
  output logic                tap_pass,
  output logic [5:0]          tap_point,
  output logic [15:0][6:0]    taps            // tap 4j+i at column i, row j
);

  // SELECT DECODE
  // The selects are decoded a cycle ahead so that only an AND-OR tree sits
  // between the bank outputs and the tap register.
  logic [3:0][15:0] column_select;
  logic [3:0][3:0]  row_select;
  logic [15:0]      tap_load;
  logic             read_valid;
  logic             read_final;
  logic             read_pass;
  logic [5:0]       read_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tap_load   <= '0;
    end else begin
      read_valid <= sel_valid;
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          tap_load[4*row+column] <= sel_valid && sel_row_load[row] && sel_column_load[column];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      column_select[index] <= 16'b1 << sel_column[index];
      row_select[index]    <= 4'b1 << sel_row[index];
    end
    read_final  <= sel_final;
    read_kernel <= 8'b1 << sel_kernel;
    read_pass   <= sel_pass;
    read_point  <= sel_point;
  end

  // COLUMN WORDS
  // column_pixel[i][r] is the pixel of tap column i in bank row r, taken from
  // bank 2r + c[3], byte c[2:0].
  logic [3:0][3:0][6:0] column_pixel;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int bank_row = 0; bank_row < 4; bank_row++) begin
        column_pixel[column][bank_row] = '0;
        for (int position = 0; position < 16; position++) begin
          column_pixel[column][bank_row] = column_pixel[column][bank_row]
            | ({7{column_select[column][position]}}
               & bank_rdata[2*bank_row + position / 8][8*(position % 8) +: 7]);
        end
      end
    end
  end

  // TAP REGISTER
  logic [15:0][6:0] tap_next;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        tap_next[4*row+column] = '0;
        for (int bank_row = 0; bank_row < 4; bank_row++) begin
          tap_next[4*row+column] = tap_next[4*row+column]
            | ({7{row_select[row][bank_row]}} & column_pixel[column][bank_row]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 16; tap++) begin
      if (tap_load[tap])
        taps[tap] <= tap_next[tap];
    end
    tap_pass  <= read_pass;
    tap_point <= read_point;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= read_valid && read_final;
    end
  end

endmodule
