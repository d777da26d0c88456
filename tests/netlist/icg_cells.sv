// Zero-delay models of the kit's clock gates, whose Liberty statetables cell_models.py leaves out.

// The enable latch is open while CLK is low, so ENA or SE seen at the rising edge passes the whole high phase.
`define ICG_CELL(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx1_ASAP7_75t_SL)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_SL)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_SL)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_SL)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_SL)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef ICG_CELL
