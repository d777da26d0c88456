`timescale 1ns/1ps
module fde_fourstate_tb;

  localparam int N_LANES = 6;
  localparam int RING_RST_CYCLES = 16;          // ring_rst_n minimum, ring_clk cycles
  localparam int TRST_CYCLES = 2;               // tap_trst_n minimum, tap_tck cycles
  localparam real CLK_HALF_NS = 0.4715;
  localparam real RING_HALF_NS = 4.0;
  localparam real TCK_HALF_NS = 20.0;
  localparam int OUTPUTS = 12;

  // DUT PORTS
  logic                 clk;
  logic                 rst_n;
  logic                 kp_valid;
  logic [47:0]          kp_data;
  wire                  kp_ready;
  wire                  pyr_req_valid;
  wire  [28:0]          pyr_req_addr;
  logic                 pyr_req_ready;
  logic                 pyr_rsp_valid;
  logic [255:0]         pyr_rsp_data;
  wire                  desc_tvalid;
  logic                 desc_tready;
  wire  [255:0]         desc_tdata;
  wire                  desc_tlast;
  wire  [52:0]          desc_tuser;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic [7:0]           ring_din;
  logic                 ring_din_valid;
  wire  [7:0]           ring_dout;
  wire                  ring_dout_valid;
  logic                 tap_tck;
  logic                 tap_trst_n;
  logic                 tap_tms;
  logic                 tap_tdi;
  wire                  tap_tdo;
  logic                 scan_en;
  logic [8*N_LANES+3:0] scan_in;
  wire  [8*N_LANES+3:0] scan_out;
  wire  [1:0]           alarm;

  fde_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .kp_valid        (kp_valid),
    .kp_data         (kp_data),
    .kp_ready        (kp_ready),
    .pyr_req_valid   (pyr_req_valid),
    .pyr_req_addr    (pyr_req_addr),
    .pyr_req_ready   (pyr_req_ready),
    .pyr_rsp_valid   (pyr_rsp_valid),
    .pyr_rsp_data    (pyr_rsp_data),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .desc_tdata      (desc_tdata),
    .desc_tlast      (desc_tlast),
    .desc_tuser      (desc_tuser),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .alarm           (alarm)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.25;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    tap_tck = 1'b0;
    #0.5;
    forever #(TCK_HALF_NS) tap_tck = ~tap_tck;
  end

  // OUTPUT TABLE
  // Outputs 0 to 5 are the control outputs, the rest carry data.
  logic [OUTPUTS-1:0] unknown;

  function automatic string output_name(input int index);
    case (index)
      0:       return "kp_ready";
      1:       return "pyr_req_valid";
      2:       return "desc_tvalid";
      3:       return "desc_tlast";
      4:       return "ring_dout_valid";
      5:       return "alarm";
      6:       return "pyr_req_addr";
      7:       return "desc_tdata";
      8:       return "desc_tuser";
      9:       return "ring_dout";
      10:      return "tap_tdo";
      default: return "scan_out";
    endcase
  endfunction

  function automatic bit is_control(input int index);
    return index <= 5;
  endfunction

  always @(*) begin
    unknown[0]  = ^kp_ready === 1'bx;
    unknown[1]  = ^pyr_req_valid === 1'bx;
    unknown[2]  = ^desc_tvalid === 1'bx;
    unknown[3]  = ^desc_tlast === 1'bx;
    unknown[4]  = ^ring_dout_valid === 1'bx;
    unknown[5]  = ^alarm === 1'bx;
    unknown[6]  = ^pyr_req_addr === 1'bx;
    unknown[7]  = ^desc_tdata === 1'bx;
    unknown[8]  = ^desc_tuser === 1'bx;
    unknown[9]  = ^ring_dout === 1'bx;
    unknown[10] = ^tap_tdo === 1'bx;
    unknown[11] = ^scan_out === 1'bx;
  end

  // CYCLE CHECK
  // Inputs change at the falling edge of clk, and outputs are read just after it, once the
  // new inputs have settled. Cycle 1 is the first cycle with rst_n low, and cycles after the
  // release are counted on from there.
  int  cycle;
  int  rst_cycles;                  // rst_n length, the interface minimum unless +rst_cycles is given
  int  release_cycle;
  bit  watching;
  int  last_unknown [OUTPUTS];
  int  first_late [OUTPUTS];
  int  late_cycles [OUTPUTS];

  always @(negedge clk) begin
    #0.05;
    if (watching) begin
      cycle++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          last_unknown[index] = cycle;
          if (release_cycle > 0 && cycle > release_cycle) begin
            late_cycles[index]++;
            if (first_late[index] == 0) begin
              first_late[index] = cycle;
            end
          end
        end
      end
    end
  end

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    watching = 1'b1;
    repeat (rst_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (TRST_CYCLES) @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  // MAIN
  // By default the ring and TAP resets run first and rst_n then clears the core from an
  // unknown state. With +together all three resets fall in the same cycle, as at power-up,
  // and each is released after its minimum length.
  initial begin : main
    int after_cycles;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    kp_valid = 1'b0;
    kp_data = '0;
    pyr_req_ready = 1'b1;
    pyr_rsp_valid = 1'b0;
    pyr_rsp_data = '0;
    desc_tready = 1'b1;
    ring_din = '0;
    ring_din_valid = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    release_cycle = 0;
    watching = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = 0;
      first_late[index] = 0;
      late_cycles[index] = 0;
    end
    if (!$value$plusargs("after=%d", after_cycles)) begin
      after_cycles = 400;
    end
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 64;
    end

    if ($test$plusargs("together")) begin
      $display("FOURSTATE scenario together");
      fork
        core_reset();
        ring_reset();
        tap_reset();
      join
    end else begin
      $display("FOURSTATE scenario alone");
      fork
        ring_reset();
        tap_reset();
      join

      // the ring reset passes one register per node, so the last lane is out of it N + 4 cycles later
      repeat (N_LANES + 8) @(negedge ring_clk);
      core_reset();
    end

    repeat (after_cycles) @(negedge clk);
    #0.1;
    $display("FOURSTATE release %0d end %0d", release_cycle, cycle);

    // Nothing writes the macros in this run, so their models must still read unknown.
    $display("FOURSTATE unknown memories %0d", int'(^dut.\g_lane[0].u_lane .u_kernel_table.u_ram.mem[0] === 1'bx)
             + int'(^dut.\g_lane[0].u_lane .u_sample_table.u_ram.mem[0] === 1'bx)
             + int'(^dut.\g_lane[0].u_lane .\g_bank[0].u_bank .u_ram.mem[0] === 1'bx));
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("FOURSTATE output %s %s last_unknown %0d first_late %0d late_cycles %0d", output_name(index),
               is_control(index) ? "control" : "data", last_unknown[index], first_late[index], late_cycles[index]);
    end
    $finish(0);
  end

endmodule
