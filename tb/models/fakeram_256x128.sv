// Behavioural model of the kit's single-port 256x128 SRAM.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  string        path;

  initial path = $sformatf("%m");

  // Read data changes only on a read and holds through writes and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= fde_fault_pkg::apply128(path, int'(addr_in), mem[addr_in]);
    end
  end

endmodule
