// Netlist bench of fde_lane for scan shift through every chain and March C- on the MBIST ports.
`timescale 1ps/1ps
module lane_tb;

  localparam int CHAINS = 8;
  localparam int MACROS = 10;
  localparam int SCAN_PERIOD = 10000;        // 100 MHz tester clock
  localparam int STROBE = 2500;              // after every rising edge, before every falling one
  localparam int RST_CYCLES = 64;

  // DUT PORTS
  logic              clk;
  logic              rst_n;
  logic              ring_clk;
  logic              ring_rst_n;
  logic              ring_rst_out_n;
  logic [2:0]        lane_id;
  logic [1:0]        idle_sel;
  logic              scan_mode;
  logic              mbist_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              pb_valid;
  logic [2:0]        pb_lane;
  logic [1:0]        pb_slot;
  logic [4:0]        pb_row;
  logic [255:0]      pb_data;
  logic              cmd_valid;
  logic [2:0]        cmd_lane;
  logic [1:0]        cmd_slot;
  logic [47:0]       cmd_kp;
  logic              disp_busy;
  logic              lane_ready;
  logic              rel_valid;
  logic [1:0]        rel_slot;
  logic              dr_req;
  logic              gr_valid;
  logic [2:0]        gr_lane;
  logic              dr_valid;
  logic [63:0]       dr_data;
  logic [6:0]        dr_side;
  logic              dr_last;
  logic              ring_in_valid;
  logic [7:0]        ring_in;
  logic              ring_out_valid;
  logic [7:0]        ring_out;
  logic              bist_valid;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic [1:0]        alarm_out;

  fde_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_out_n (ring_rst_out_n),
    .lane_id        (lane_id),
    .idle_sel       (idle_sel),
    .scan_mode      (scan_mode),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pb_valid       (pb_valid),
    .pb_lane        (pb_lane),
    .pb_slot        (pb_slot),
    .pb_row         (pb_row),
    .pb_data        (pb_data),
    .cmd_valid      (cmd_valid),
    .cmd_lane       (cmd_lane),
    .cmd_slot       (cmd_slot),
    .cmd_kp         (cmd_kp),
    .disp_busy      (disp_busy),
    .lane_ready     (lane_ready),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .dr_req         (dr_req),
    .gr_valid       (gr_valid),
    .gr_lane        (gr_lane),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .dr_side        (dr_side),
    .dr_last        (dr_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .bist_valid     (bist_valid),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .alarm_out      (alarm_out)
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
    lane_id = 3'd0;
    idle_sel = 2'd0;
    scan_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pb_valid = 1'b0;
    pb_lane = '0;
    pb_slot = '0;
    pb_row = '0;
    pb_data = '0;
    cmd_valid = 1'b0;
    cmd_lane = '0;
    cmd_slot = '0;
    cmd_kp = '0;
    disp_busy = 1'b0;
    gr_valid = 1'b0;
    gr_lane = '0;
    ring_in_valid = 1'b0;
    ring_in = '0;
    bist_valid = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
  end

  // SCAN SHIFT
  // One line of the stimulus file per shift cycle. scan_out is strobed and the next
  // scan_in applied 2.5 ns after each rising edge of clk.
  task automatic run_scan();
    string          stimulus_path;
    string          response_path;
    int             cycles;
    int             stimulus;
    int             response;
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
    scan_mode = 1'b1;
    scan_en = 1'b1;
    clocks_on = 1'b1;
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
  // The March C- sequence is applied as fde_mbist_ctrl issues it, one operation a cycle
  // over addresses 0 to 255, and each macro ignores addresses beyond its depth.
  task automatic bist_step(input bit valid, input bit we, input int address, input bit data, input bit clear);
    @(negedge clk);
    bist_valid = valid;
    bist_we = we;
    bist_addr = 8'(address);
    bist_data = data;
    bist_clear = clear;
  endtask

  task automatic march();
    bist_step(1'b0, 1'b0, 0, 1'b0, 1'b1);
    for (int a = 0; a < 256; a++) bist_step(1'b1, 1'b1, a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) begin
      bist_step(1'b1, 1'b0, a, 1'b0, 1'b0);
      bist_step(1'b1, 1'b1, a, 1'b1, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_step(1'b1, 1'b0, a, 1'b1, 1'b0);
      bist_step(1'b1, 1'b1, a, 1'b0, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_step(1'b1, 1'b0, a, 1'b0, 1'b0);
      bist_step(1'b1, 1'b1, a, 1'b1, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_step(1'b1, 1'b0, a, 1'b1, 1'b0);
      bist_step(1'b1, 1'b1, a, 1'b0, 1'b0);
    end
    for (int a = 0; a < 256; a++) bist_step(1'b1, 1'b0, a, 1'b0, 1'b0);
    bist_step(1'b0, 1'b0, 0, 1'b0, 1'b0);
    repeat (16) @(posedge clk);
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
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // MBIST mode is set after reset, as the TAP sets it in the engine.
    repeat (16) @(negedge clk);
    mbist_mode = 1'b1;
    repeat (16) @(negedge clk);

    march();
    $display("MBIST clean: fail %h", bist_fail);

    if ($value$plusargs("fault_path=%s", fault_path)) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fde_fault_pkg::plant(fault_path, fault_address, fault_bit, fault_value[0]);
      march();
      fde_fault_pkg::remove();
      $display("MBIST fault %s address %0d bit %0d stuck at %0d: fail %h",
               fault_path, fault_address, fault_bit, fault_value, bist_fail);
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
