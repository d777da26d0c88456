// Register stage of the descriptor return at one lane column.
module fde_return_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_valid,
  input  logic [63:0] up_data,
  input  logic [6:0]  up_side,
  input  logic        up_last,
  input  logic        north_valid,
  input  logic [63:0] north_data,
  input  logic [6:0]  north_side,
  input  logic        north_last,
  input  logic        south_valid,
  input  logic [63:0] south_data,
  input  logic [6:0]  south_side,
  input  logic        south_last,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [6:0]  out_side,
  output logic        out_last
);

  // Only the granted lane drives the return and idle lanes drive zero, so
  // the three sources merge by OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= up_valid | north_valid | south_valid;
      out_last  <= up_last | north_last | south_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= up_data | north_data | south_data;
    out_side <= up_side | south_side | north_side;
  end

endmodule
