// Netlist bench of fde_engine for scan shift through every chain and MBIST through the TAP.
`timescale 1ps/1ps
module engine_tb;

  parameter int N_LANES = 6;
  localparam int CHAINS = 8 * N_LANES + 4;
  localparam int STATUS_BITS = 10 * N_LANES + 2;
  localparam int SCAN_PERIOD = 10000;        // 100 MHz tester clock
  localparam int STROBE = 2500;              // after every rising edge, before every falling one
  localparam int TCK_HALF = 20000;           // 25 MHz
  localparam int RST_CYCLES = 64;
  localparam int RING_RST_CYCLES = 16;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  // DUT PORTS
  logic               clk;
  logic               rst_n;
  logic               kp_valid;
  logic [47:0]        kp_data;
  logic               kp_ready;
  logic               pyr_req_valid;
  logic [28:0]        pyr_req_addr;
  logic               pyr_req_ready;
  logic               pyr_rsp_valid;
  logic [255:0]       pyr_rsp_data;
  logic               desc_tvalid;
  logic               desc_tready;
  logic [255:0]       desc_tdata;
  logic               desc_tlast;
  logic [52:0]        desc_tuser;
  logic               ring_clk;
  logic               ring_rst_n;
  logic [7:0]         ring_din;
  logic               ring_din_valid;
  logic [7:0]         ring_dout;
  logic               ring_dout_valid;
  logic               tap_tck;
  logic               tap_trst_n;
  logic               tap_tms;
  logic               tap_tdi;
  logic               tap_tdo;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [1:0]         alarm;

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
  // ring_clk follows clk by skew_ps, which may be negative, so lockup latches are
  // exercised in both directions of a crossing.
  int clk_high;
  int clk_low;
  int ring_high;
  int ring_low;
  int skew_ps;
  int clk_start;
  bit clocks_on;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    #(clk_start);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(clk_start + skew_ps);
    forever begin
      ring_clk = 1'b1;
      #(ring_high);
      ring_clk = 1'b0;
      #(ring_low);
    end
  end

  // IDLE INPUTS
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    kp_valid = 1'b0;
    kp_data = '0;
    pyr_req_ready = 1'b0;
    pyr_rsp_valid = 1'b0;
    pyr_rsp_data = '0;
    desc_tready = 1'b1;
    ring_din = '0;
    ring_din_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // TAP DRIVER
  // TMS and TDI change on the falling edge of TCK, and TDO is read just before the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(input int steps);
    bit tdo;
    repeat (steps) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    #(TCK_HALF);
    tap_trst_n = 1'b0;
    #(4 * TCK_HALF);
    tap_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_instruction(input logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured != 4'b0101) begin
      $display("ERROR instruction register captured %b, expected 0101", captured);
    end
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first
  task automatic tap_shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_set_test_mode(input logic [1:0] mode);
    logic [127:0] captured;
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(2, 128'(mode), captured);
    tap_shift_dr(2, 128'(mode), captured);
    if (captured[1:0] != mode) begin
      $display("ERROR TEST_MODE reads %b after writing %b", captured[1:0], mode);
    end
  endtask

  // SCAN SHIFT
  // One line of the stimulus file per shift cycle. scan_out is strobed and the next
  // scan_in applied 2.5 ns after each rising edge of clk.
  task automatic run_scan();
    string             stimulus_path;
    string             response_path;
    int                cycles;
    int                stimulus;
    int                response;
    logic [CHAINS-1:0] word;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR scan needs +stimulus, +response and +cycles");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("ERROR cannot open %s or %s", stimulus_path, response_path);
      $finish;
    end
    clk_high = SCAN_PERIOD / 2;
    clk_low = SCAN_PERIOD - clk_high;
    ring_high = clk_high;
    ring_low = clk_low;
    clk_start = SCAN_PERIOD;
    clocks_on = 1'b1;

    // Scan mode is bit 0 of the TAP's test-mode register. TCK keeps running in
    // Run-Test/Idle while the chains shift.
    tap_reset();
    tap_set_test_mode(2'b01);
    fork
      forever tap_idle(1);
    join_none

    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(STROBE);
      $fdisplay(response, "%h", scan_out);
      if ($fscanf(stimulus, "%h\n", word) != 1) begin
        $display("ERROR stimulus ends at cycle %0d", cycle);
        $finish;
      end
      scan_in = word;
    end
    $fclose(stimulus);
    $fclose(response);
    $display("SCAN DONE %0d cycles, skew %0d ps", cycles, skew_ps);
  endtask

  // MBIST
  int alarm_bad;
  bit alarm_watch;

  always @(posedge clk) begin
    if (alarm_watch && alarm != 2'b01 && alarm != 2'b10) begin
      alarm_bad++;
    end
  end

  // Start March C-, wait for it, and read MBIST_STATUS with an 8-bit marker behind it,
  // so that a register of the wrong length shows.
  task automatic mbist_run(input string label);
    logic [127:0] status;
    int           polls;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 128'h1, status);
    tap_instruction(IR_MBIST_STATUS);
    repeat (2800) @(posedge clk);
    tap_shift_dr(STATUS_BITS + 8, 128'h5A, status);
    if (status[STATUS_BITS +: 8] != 8'h5A) begin
      $display("ERROR MBIST_STATUS is not %0d bits long", STATUS_BITS);
    end
    polls = 0;
    while (!(status[10*N_LANES] && !status[10*N_LANES+1]) && polls < 40) begin
      tap_idle(8);
      tap_shift_dr(STATUS_BITS, '0, status);
      polls++;
    end
    $display("MBIST %s: done %b busy %b fail %h alarm_bad %0d", label, status[10*N_LANES],
             status[10*N_LANES+1], status[10*N_LANES-1:0], alarm_bad);
  endtask

  task automatic run_mbist();
    string fault_path;
    int    fault_address;
    int    fault_bit;
    int    fault_value;
    clk_high = 471;
    clk_low = 472;
    ring_high = 4000;
    ring_low = 4000;
    clk_start = 1000;

    // All three resets at once, each longer than its minimum. They fall after time 0
    // because the TAP's asynchronous clears act on the edge.
    clocks_on = 1'b1;
    #(TCK_HALF);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (RST_CYCLES + 40) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RST_CYCLES + 16) @(posedge clk);

    tap_reset();
    tap_set_test_mode(2'b10);
    alarm_watch = 1'b1;
    mbist_run("clean");

    if ($value$plusargs("fault_path=%s", fault_path)) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fde_fault_pkg::plant(fault_path, fault_address, fault_bit, fault_value[0]);
      mbist_run($sformatf("fault %s address %0d bit %0d stuck at %0d", fault_path, fault_address,
                          fault_bit, fault_value));
      fde_fault_pkg::remove();
    end
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("skew_ps=%d", skew_ps)) skew_ps = 0;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "scan":  run_scan();
      "mbist": run_mbist();
      default: $display("ERROR unknown test '%s'", test);
    endcase
    $display("END %s", test);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd20_000_000_000);
    $display("ERROR watchdog at 20 ms");
    $finish;
  end

endmodule
