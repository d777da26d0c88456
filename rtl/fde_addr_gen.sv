// Bank read addresses and tap selects for one sample window, in one or two read cycles.
module fde_addr_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [4:0]        in_x0,
  input  logic [4:0]        in_y0,
  input  logic [1:0]        in_stride,        // 1, 2 or 3
  input  logic [2:0]        in_kernel,
  input  logic              in_pass,          // 0 orientation pass, 1 descriptor pass
  input  logic [5:0]        in_point,
  output logic [7:0]        bank_ren,
  output logic [7:0][5:0]   bank_raddr,
  output logic              sel_valid,
  output logic              sel_final,        // last read cycle of the sample
  output logic [3:0][3:0]   sel_column,       // low bits of each tap column
  output logic [3:0][1:0]   sel_row,          // bank row of each tap row
  output logic [3:0]        sel_column_load,
  output logic [3:0]        sel_row_load,
  output logic [2:0]        sel_kernel,
  output logic              sel_pass,
  output logic [5:0]        sel_point
);

  // READ PHASES
  // Stride 2 puts tap rows 0 and 2 in one bank row, and stride 3 from x0 mod 8 = 7
  // spans three blocks, so such samples read in two cycles.
  logic stride_two;
  logic block_overrun;
  logic two_cycle;
  logic second;
  logic final_cycle;

  assign stride_two    = in_stride == 2'd2;
  assign block_overrun = in_stride == 2'd3 && in_x0[2:0] == 3'd7;
  assign two_cycle     = stride_two || block_overrun;
  assign final_cycle   = !two_cycle || second;
  assign in_ready      = !in_valid || final_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= in_valid && two_cycle && !second;
    end
  end

  logic [3:0] row_load;
  logic [3:0] column_load;

  always_comb begin
    row_load    = 4'b1111;
    column_load = 4'b1111;
    if (stride_two)
      row_load = second ? 4'b1100 : 4'b0011;
    if (block_overrun)
      column_load = second ? 4'b1000 : 4'b0111;
  end

  // TAP COORDINATES
  logic [3:0][4:0] row;
  logic [3:0][4:0] column;

  for (genvar index = 0; index < 4; index++) begin : g_coordinate
    logic [4:0] step;
    assign step          = 5'(index) * {3'b000, in_stride};
    assign row[index]    = in_y0 + step;
    assign column[index] = in_x0 + step;
  end

  // BANK ADDRESSES
  // Within one read cycle every bank row is hit by at most one tap row and every
  // bank column by at most one block, so the address parts can be ORed together.
  logic [3:0]      row_hit;
  logic [3:0][2:0] row_address;
  logic [1:0]      column_hit;
  logic [1:0]      column_address;

  always_comb begin
    row_hit        = '0;
    row_address    = '0;
    column_hit     = '0;
    column_address = '0;
    for (int tap = 0; tap < 4; tap++) begin
      for (int bank_row = 0; bank_row < 4; bank_row++) begin
        if (row_load[tap] && row[tap][1:0] == 2'(bank_row)) begin
          row_hit[bank_row]     = 1'b1;
          row_address[bank_row] = row_address[bank_row] | row[tap][4:2];
        end
      end
      for (int bank_column = 0; bank_column < 2; bank_column++) begin
        if (column_load[tap] && column[tap][3] == 1'(bank_column)) begin
          column_hit[bank_column]     = 1'b1;
          column_address[bank_column] = column_address[bank_column] | column[tap][4];
        end
      end
    end
  end

  // READ AND SELECT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren  <= '0;
      sel_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_ren[bank] <= in_valid && row_hit[bank / 2] && column_hit[bank % 2];
      end
      sel_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_raddr[bank] <= {slot, row_address[bank / 2], column_address[bank % 2]};
    end
    for (int index = 0; index < 4; index++) begin
      sel_column[index] <= column[index][3:0];
      sel_row[index]    <= row[index][1:0];
    end
    sel_final       <= final_cycle;
    sel_column_load <= column_load;
    sel_row_load    <= row_load;
    sel_kernel      <= in_kernel;
    sel_pass        <= in_pass;
    sel_point       <= in_point;
  end

endmodule
