// Ties out the idle_sel table of the package so that the fault test reads it from synthesis.
module idle_sel_table #(
  parameter int N_LANES = 8
) (
  output logic [N_LANES-1:0][1:0] idle_sel
);

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    assign idle_sel[i] = fde_alarm_pkg::idle_sel_of(i, N_LANES);
  end

endmodule
