// The 60 descriptor-pass samples, held both true and inverted to share out the comparator load.
module fde_sample_regs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic [5:0]          point,
  input  logic [7:0]          value,
  output logic [59:0][7:0]    sample_true,
  output logic [59:0][7:0]    sample_inverted
);

  // One clock gate per sample lets the flops take value directly, with no hold
  // multiplexer. The inverted copy feeds the subtrahend side of every comparator,
  // and because its D input differs, synthesis cannot merge it with the true copy.
  logic [7:0] value_inverted;

  assign value_inverted = ~value;

  for (genvar sample = 0; sample < 60; sample++) begin : g_sample
    logic       gclk;
    logic       write_enable;
    logic [7:0] held_true;
    logic [7:0] held_inverted;

    assign write_enable = (write && point == 6'(sample)) || !rst_n;

    fde_icg u_icg (
      .clk     (clk),
      .en      (write_enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      held_true     <= value;
      held_inverted <= value_inverted;
    end

    assign sample_true[sample]     = held_true;
    assign sample_inverted[sample] = held_inverted;
  end

endmodule
