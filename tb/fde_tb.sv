`timescale 1ns/1ps
module fde_tb;

  // SIZES
  localparam int N_LANES = 6;
  localparam int MAX_KEYPOINTS = 256;
  localparam int PYR_LATENCY_MAX = 64;
  localparam int RST_CYCLES = 64;               // rst_n minimum, clk cycles
  localparam int RING_RST_CYCLES = 16;          // ring_rst_n minimum, ring_clk cycles
  localparam real TCK_HALF_NS = 20.0;
  localparam int MBIST_BITS = 10 * N_LANES + 2;

  // RING CODES
  localparam int DEST_ENGINE = 0;
  localparam int DEST_ALL = 15;
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_FETCH = 2;
  localparam int TARGET_REG = 0;
  localparam int TARGET_SAMPLE = 1;
  localparam int TARGET_KERNEL = 2;

  // REGISTER MAP
  localparam int REG_CTRL = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_KP_CYCLES_MAX = 8'h02;
  localparam int REG_LANE_ID = 8'h03;
  localparam int REG_ENG_STATUS = 8'h00;
  localparam int REG_ALARM_CLEAR = 8'h01;
  localparam int REG_ENG_ID = 8'h02;
  localparam int DRAINED = 0;
  localparam int HOLD_VALID = 1;
  localparam int CUT_SHORT = 2;
  localparam int REFUSED = 3;
  localparam int XFER_BUSY = 4;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1FDE0001;

  // KEYPOINT TAG STATES
  localparam int QUEUED = 1;
  localparam int ACCEPTED = 2;
  localparam int RETURNED = 3;
  localparam int LOST = 4;

  // DUT PORTS
  logic                 clk;
  logic                 rst_n;
  logic                 kp_valid;
  logic [47:0]          kp_data;
  logic                 kp_ready;
  logic                 pyr_req_valid;
  logic [28:0]          pyr_req_addr;
  logic                 pyr_req_ready;
  logic                 pyr_rsp_valid;
  logic [255:0]         pyr_rsp_data;
  logic                 desc_tvalid;
  logic                 desc_tready;
  logic [255:0]         desc_tdata;
  logic                 desc_tlast;
  logic [52:0]          desc_tuser;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic [7:0]           ring_din;
  logic                 ring_din_valid;
  logic [7:0]           ring_dout;
  logic                 ring_dout_valid;
  logic                 tap_tck;
  logic                 tap_trst_n;
  logic                 tap_tms;
  logic                 tap_tdi;
  logic                 tap_tdo;
  logic                 scan_en;
  logic [8*N_LANES+3:0] scan_in;
  logic [8*N_LANES+3:0] scan_out;
  logic [1:0]           alarm;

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

  // RUN SETTINGS
  string test;
  int    errors;
  bit    checks_on;                  // outputs are judged only once the first reset has acted
  real   ring_period_ns;
  int    pyramid_latency;            // 1 to 64 cycles, 0 for random
  int    pyramid_ready_percent;
  int    desc_ready_percent;
  int    kp_gap_percent;
  bit    ring_latency_check;
  bit    compare_descriptors;
  int    alarm_mode;                 // 0 not judged, 1 code words, 2 stored error
  bit    test_mode_set;
  longint clk_cycle;
  longint ring_cycle;

  // VECTOR SET
  logic [47:0]  set_keypoint [MAX_KEYPOINTS];
  logic [519:0] set_expected [MAX_KEYPOINTS];
  logic [15:0]  set_cost [MAX_KEYPOINTS];
  logic [127:0] set_sample_table [256];
  logic [63:0]  set_kernel_table [128];
  logic [15:0]  set_count_word [1];
  int           set_count;
  bit           set_used [MAX_KEYPOINTS];   // keypoints that this run sends

  // TABLE CONTENT PER LANE
  logic [127:0] shadow_sample [N_LANES][256];
  logic [63:0]  shadow_kernel [N_LANES][128];
  bit           written_sample [256];
  bit           written_kernel [128];

  // SCOREBOARD
  int          tag_state [int];
  int          tag_index [int];
  logic [47:0] tag_word [int];
  int          next_tag;
  int          outstanding;
  int          accepted_total;
  int          returned_total;
  int          checked_total;
  real         first_accept_ns;
  real         last_beat_ns;
  logic [47:0] keypoint_pending [$];

  // Keypoints built by the bench have no set entry: only their angle is known, and every
  // copy of one case must give the same descriptor, whichever lane runs it.
  int           tag_angle [int];
  int           tag_case [int];
  logic [511:0] case_bits [int];

  // RING TRAFFIC
  logic [7:0]   packet [$];
  logic [7:0]   ring_expect_bytes [$];
  int           ring_expect_length [$];
  longint       ring_expect_cycle [$];
  logic [127:0] ring_reply [$];
  logic [7:0]   ring_current [$];
  longint       ring_current_cycle;
  event         ring_first_byte;

  // PYRAMID STORE
  logic [28:0]  pyramid_addr [$];
  longint       pyramid_due [$];
  longint       pyramid_last_due;

  // REPORTING
  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (%0.3f ns)", message, $realtime);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish(0);
    end
  endfunction

  // CLOCKS
  real clk_period_ns;

  initial begin : core_clock
    int  period_ps;
    int  high_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // ring_clk stays low while ring_stopped is set
  bit ring_stopped;

  initial begin : ring_clock
    ring_clk = 1'b0;
    #0.25;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = !ring_stopped;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // WATCHDOG
  // The limit is a few times the longest run, so a hung mutant costs little.
  initial begin : watchdog
    real limit_us;
    #1;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = test inside {"ring", "reset_xfer", "mbist"} ? 250.0 : 100.0;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, test %s still running after %0.0f us", test, limit_us);
    $finish(0);
  end

  // PYRAMID IMAGE
  function automatic logic [7:0] pixel(input int unsigned level, input int unsigned x, input int unsigned y);
    int unsigned h;
    int unsigned g;
    h = ((x * 32'h9E37) ^ (y * 32'h7F4B) ^ (level * 32'h3C6F)) & 32'hFFFF;
    h = (h * 32'h2F1D + 32'h1234) & 32'hFFFF;
    g = ((x & 63) * 3 + (y & 63) * 2) & 32'hFF;
    return 8'((g + (h >> 10)) & 32'hFF);
  endfunction

  function automatic logic [255:0] pyramid_row(input logic [28:0] address);
    logic [255:0] row;
    for (int k = 0; k < 32; k++) begin
      row[8*k +: 8] = pixel(address[28:26], (address[12:0] + k) & 13'h1FFF, address[25:13]);
    end
    return row;
  endfunction

  // PYRAMID STORE MODEL
  // The store keeps answering across rst_n, as a separate block would, so rows owed
  // at reset still arrive afterwards and the engine has to drop them.
  always @(posedge clk) begin : pyramid_store
    int     latency;
    longint due;
    if (pyr_req_valid && pyr_req_ready) begin
      latency = pyramid_latency > 0 ? pyramid_latency : $urandom_range(PYR_LATENCY_MAX, 1);
      due = clk_cycle + latency - 1;
      if (due <= pyramid_last_due) begin
        due = pyramid_last_due + 1;
      end
      pyramid_last_due = due;
      pyramid_addr.push_back(pyr_req_addr);
      pyramid_due.push_back(due);
      if (checks_on && pyramid_addr.size() > 64) begin
        fail($sformatf("%0d pyramid rows outstanding, over 64", pyramid_addr.size()));
      end
    end
    if (pyramid_due.size() > 0 && pyramid_due[0] <= clk_cycle) begin
      pyr_rsp_valid <= 1'b1;
      pyr_rsp_data <= pyramid_row(pyramid_addr[0]);
      void'(pyramid_addr.pop_front());
      void'(pyramid_due.pop_front());
    end else begin
      pyr_rsp_valid <= 1'b0;
      pyr_rsp_data <= '0;
    end
    pyr_req_ready <= $urandom_range(99) < pyramid_ready_percent;
  end

  // PYRAMID PORT MONITOR
  // Counts the cycles without an accepted request between the first and the last of the
  // rows watched.
  int rows_watched;
  int rows_accepted;
  int rows_idle;

  always @(posedge clk) begin : pyramid_port_monitor
    if (rows_accepted > 0 && rows_accepted < rows_watched && !(pyr_req_valid && pyr_req_ready)) begin
      rows_idle++;
    end
    if (rows_accepted < rows_watched && pyr_req_valid && pyr_req_ready) begin
      rows_accepted++;
    end
  end

  // RESET WINDOW CHECKS
  // The values read here are those before the edge, so the check at edge 4 of rst_n sees
  // what edge 3 left.
  int since_release;
  int reset_edges;
  bit ready_seen;

  always @(posedge clk) begin : reset_checks
    if (!rst_n) begin
      since_release = 0;
      ready_seen = 1'b0;
      if (reset_edges < 1000) begin
        reset_edges++;
      end
      if (checks_on && reset_edges > 3 && kp_ready) fail("kp_ready high after the third clk edge of rst_n");
      if (checks_on && reset_edges > 3 && desc_tvalid) fail("desc_tvalid high after the third clk edge of rst_n");
      if (checks_on && reset_edges > 3 && pyr_req_valid) fail("pyr_req_valid high after the third clk edge of rst_n");
    end else begin
      reset_edges = 0;
      if (since_release < 1000) begin
        since_release++;
      end
      ready_seen |= kp_ready;
      if (checks_on && since_release <= 64 && pyr_req_valid) begin
        fail("pyr_req_valid high within 64 cycles of the end of rst_n");
      end
      if (checks_on && since_release == 8 && !ready_seen) begin
        fail("kp_ready not high within 8 cycles of the end of rst_n");
      end
    end
  end

  // CLK-TIMED OUTPUTS
  bit  edge_check;
  real clk_rise_ns;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(kp_ready or pyr_req_valid or desc_tvalid) begin : output_edges
    if (checks_on && edge_check && $realtime != clk_rise_ns) begin
      fail($sformatf("kp_ready %b, pyr_req_valid %b, desc_tvalid %b changed %0.3f ns after a rising clk edge, rst_n %b",
                     kp_ready, pyr_req_valid, desc_tvalid, $realtime - clk_rise_ns, rst_n));
    end
  end

  // KEYPOINT DRIVER
  always @(posedge clk) begin : keypoint_driver
    bit accepted;
    accepted = kp_valid && kp_ready;
    if (accepted) begin
      keypoint_accepted(kp_data);
      void'(keypoint_pending.pop_front());
      if (!rst_n && tag_state[int'(kp_data[47:31])] == ACCEPTED) begin
        tag_state[int'(kp_data[47:31])] = LOST;
        outstanding--;
      end
    end
    if (kp_valid && !accepted) begin
      kp_valid <= 1'b1;
    end else if (keypoint_pending.size() > 0 && $urandom_range(99) >= kp_gap_percent) begin
      kp_valid <= 1'b1;
      kp_data <= keypoint_pending[0];
    end else begin
      kp_valid <= 1'b0;
    end
  end

  function automatic void keypoint_accepted(input logic [47:0] word);
    int tag;
    tag = int'(word[47:31]);
    if (!tag_state.exists(tag) || tag_state[tag] != QUEUED) begin
      fail($sformatf("accepted keypoint %h was not offered", word));
      return;
    end
    tag_state[tag] = ACCEPTED;
    outstanding++;
    accepted_total++;
    if (accepted_total == 1) begin
      first_accept_ns = $realtime;
    end
  endfunction

  // DESCRIPTOR MONITOR
  logic [255:0] beat0_data;
  logic [52:0]  beat0_user;
  bit           beat0_held;
  bit           stalled;
  logic [255:0] stalled_data;
  logic [52:0]  stalled_user;
  logic         stalled_last;

  always @(posedge clk) begin : descriptor_monitor
    if (!rst_n) begin
      beat0_held = 1'b0;
      stalled = 1'b0;
    end else begin
      if (checks_on && stalled) begin
        if (!desc_tvalid) begin
          fail("desc_tvalid dropped before desc_tready");
        end else if (desc_tdata != stalled_data || desc_tuser != stalled_user || desc_tlast != stalled_last) begin
          fail("descriptor beat changed while waiting for desc_tready");
        end
      end
      stalled = desc_tvalid && !desc_tready;
      stalled_data = desc_tdata;
      stalled_user = desc_tuser;
      stalled_last = desc_tlast;
      if (desc_tvalid && desc_tready) begin
        last_beat_ns = $realtime;
        if (!desc_tlast) begin
          if (beat0_held) begin
            fail("two descriptor beats without desc_tlast");
          end
          beat0_data = desc_tdata;
          beat0_user = desc_tuser;
          beat0_held = 1'b1;
        end else if (!beat0_held) begin
          fail("desc_tlast on the first beat of a descriptor");
        end else begin
          beat0_held = 1'b0;
          if (desc_tuser != beat0_user) begin
            fail($sformatf("desc_tuser differs between beats: %h then %h", beat0_user, desc_tuser));
          end
          descriptor_received(desc_tuser, {desc_tdata, beat0_data});
        end
      end
    end
    desc_tready <= $urandom_range(99) < desc_ready_percent;
  end

  function automatic int count_ones(input logic [255:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 256; i++) begin
      ones += int'(value[i]);
    end
    return ones;
  endfunction

  function automatic void descriptor_received(input logic [52:0] user, input logic [511:0] bits);
    int           tag;
    int           index;
    logic [519:0] expected;
    tag = int'(user[47:31]);
    if (!tag_state.exists(tag)) begin
      fail($sformatf("descriptor for unknown keypoint %h", user[47:0]));
      return;
    end
    if (tag_state[tag] == LOST) begin
      fail($sformatf("descriptor of keypoint %h, which was in flight at rst_n", user[47:0]));
      return;
    end
    if (tag_state[tag] == RETURNED) begin
      fail($sformatf("second descriptor for keypoint %h", user[47:0]));
      return;
    end
    if (tag_state[tag] != ACCEPTED) begin
      fail($sformatf("descriptor for keypoint %h before it was accepted", user[47:0]));
      return;
    end
    if (user[47:0] != tag_word[tag]) begin
      fail($sformatf("desc_tuser keypoint %h, sent as %h", user[47:0], tag_word[tag]));
    end
    tag_state[tag] = RETURNED;
    outstanding--;
    returned_total++;
    if (tag_angle.exists(tag)) begin
      checked_total++;
      if (int'(user[52:48]) != tag_angle[tag]) begin
        fail($sformatf("case %0d (%h): angle %0d, expected %0d", tag_case[tag], user[47:0], user[52:48], tag_angle[tag]));
      end
      if (!case_bits.exists(tag_case[tag])) begin
        case_bits[tag_case[tag]] = bits;
      end else if (bits != case_bits[tag_case[tag]]) begin
        fail($sformatf("case %0d (%h): %0d descriptor bits differ from an earlier copy", tag_case[tag], user[47:0],
                       count_ones(bits[255:0] ^ case_bits[tag_case[tag]][255:0])
                       + count_ones(bits[511:256] ^ case_bits[tag_case[tag]][511:256])));
      end
      return;
    end
    if (!compare_descriptors) begin
      return;
    end
    index = tag_index[tag];
    expected = set_expected[index];
    checked_total++;
    if (user[52:48] != expected[516:512] || bits != expected[511:0]) begin
      fail($sformatf("keypoint %0d (%h): angle %0d, expected %0d; %0d + %0d descriptor bits differ",
                     index, user[47:0], user[52:48], expected[516:512],
                     count_ones(bits[255:0] ^ expected[255:0]), count_ones(bits[511:256] ^ expected[511:256])));
    end
  endfunction

  // ALARM MONITOR
  int       alarm_still;
  logic [1:0] alarm_before;

  always @(posedge clk) begin : alarm_monitor
    if (checks_on && alarm_mode == 1 && alarm != 2'b01 && alarm != 2'b10) begin
      fail($sformatf("alarm %b, expected a code word", alarm));
      alarm_mode = 0;
    end
    if (checks_on && alarm_mode == 2 && alarm != 2'b00) begin
      fail($sformatf("alarm %b, expected the stored error 00", alarm));
      alarm_mode = 0;
    end
    if (alarm != alarm_before || !rst_n || alarm_mode != 1 || test_mode_set) begin
      alarm_still = 0;
    end else begin
      alarm_still++;
      if (checks_on && alarm_still == 64) begin
        fail($sformatf("alarm held at %b for 64 cycles while idle words should change it", alarm));
      end
    end
    alarm_before = alarm;
  end

  // TDO EDGE CHECK
  always @(tap_tdo) begin
    if (checks_on && tap_tck === 1'b1) begin
      fail("tap_tdo changed while tap_tck was high");
    end
  end

  // RING MONITOR
  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_current.delete();
    end else if (ring_dout_valid) begin
      if (ring_current.size() == 0) begin
        ring_current_cycle = ring_cycle;
      end
      ring_current.push_back(ring_dout);
    end else if (ring_current.size() > 0) begin
      ring_packet_returned();
      ring_current.delete();
    end
  end

  function automatic void ring_packet_returned();
    int           length;
    longint       entered;
    logic [7:0]   sent [$];
    logic [127:0] payload;
    int           destination;
    int           operation;
    int           target;
    bit           replaced;
    if (ring_expect_length.size() == 0) begin
      fail($sformatf("unexpected %0d-byte packet on ring_dout", ring_current.size()));
      return;
    end
    length = ring_expect_length.pop_front();
    entered = ring_expect_cycle.pop_front();
    for (int i = 0; i < length; i++) begin
      sent.push_back(ring_expect_bytes.pop_front());
    end
    if (ring_current.size() != length) begin
      fail($sformatf("ring packet %h returned with %0d bytes, sent with %0d", sent[0], ring_current.size(), length));
      return;
    end
    if (ring_current[0] != sent[0] || ring_current[1] != sent[1]) begin
      fail($sformatf("ring packet header %h %h returned as %h %h", sent[0], sent[1], ring_current[0], ring_current[1]));
    end
    if (ring_latency_check && ring_current_cycle - entered != N_LANES + 1) begin
      fail($sformatf("ring packet took %0d ring_clk cycles, expected %0d", ring_current_cycle - entered, N_LANES + 1));
    end
    destination = int'(sent[0][7:4]);
    operation = int'(sent[0][3:2]);
    target = int'(sent[0][1:0]);
    replaced = operation == OP_READ && destination <= N_LANES && target <= 2 && !(destination == DEST_ENGINE && target != TARGET_REG);
    payload = '0;
    for (int i = 2; i < length; i++) begin
      payload[8*(i-2) +: 8] = ring_current[i];
      if (!replaced && operation != OP_FETCH && ring_current[i] != sent[i]) begin
        fail($sformatf("ring packet %h %h changed payload byte %0d: %h to %h", sent[0], sent[1], i - 2, sent[i], ring_current[i]));
      end
    end
    if (replaced) begin
      ring_reply.push_back(payload);
    end
  endfunction

  // RING DRIVER
  function automatic logic [7:0] header(input int destination, input int operation, input int target);
    return {4'(destination), 2'(operation), 2'(target)};
  endfunction

  function automatic int payload_length(input int target);
    return target == TARGET_SAMPLE ? 16 : target == TARGET_KERNEL ? 8 : 1;
  endfunction

  function automatic void packet_start(input int destination, input int operation, input int target, input int address);
    packet.delete();
    packet.push_back(header(destination, operation, target));
    packet.push_back(8'(address));
  endfunction

  function automatic void packet_payload(input logic [127:0] data, input int length);
    for (int i = 0; i < length; i++) begin
      packet.push_back(data[8*i +: 8]);
    end
  endfunction

  // Tasks change the inputs on the falling edge of their clock. Verilator resumes a
  // task after a rising edge before the design's flops run, so a value written there
  // would be taken on that same edge.
  // With immediate set, the first byte goes out at once, for an access in the first
  // cycle after ring_rst_n.
  task automatic ring_send(input bit immediate = 1'b0);
    int length;
    length = packet.size();
    for (int i = 0; i < length; i++) begin
      ring_expect_bytes.push_back(packet[i]);
    end
    ring_expect_length.push_back(length);
    for (int i = 0; i < length; i++) begin
      if (i > 0 || !immediate) begin
        @(negedge ring_clk);
      end
      if (i == 0) begin
        ring_expect_cycle.push_back(ring_cycle);
        -> ring_first_byte;
      end
      ring_din = packet[i];
      ring_din_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_din = '0;
    ring_din_valid = 1'b0;
  endtask

  task automatic ring_write_reg(input int destination, input int address, input logic [7:0] value);
    packet_start(destination, OP_WRITE, TARGET_REG, address);
    packet_payload(128'(value), 1);
    ring_send();
  endtask

  task automatic ring_request_read(input int destination, input int target, input int address);
    packet_start(destination, OP_READ, target, address);
    packet_payload('0, payload_length(target));
    ring_send();
  endtask

  task automatic ring_collect(output logic [127:0] value);
    int waited;
    waited = 0;
    while (ring_reply.size() == 0 && waited < 4 * N_LANES + 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_reply.size() == 0) begin
      fail("no reply to a ring read");
      value = '0;
    end else begin
      value = ring_reply.pop_front();
    end
  endtask

  task automatic ring_read_reg(input int destination, input int address, output logic [7:0] value);
    logic [127:0] reply;
    ring_request_read(destination, TARGET_REG, address);
    ring_collect(reply);
    value = reply[7:0];
  endtask

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_expect_length.size() > 0 && waited < 4 * N_LANES + 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_expect_length.size() > 0) begin
      fail("a ring packet never returned to ring_dout");
      ring_expect_length.delete();
      ring_expect_bytes.delete();
      ring_expect_cycle.delete();
    end
  endtask

  task automatic ring_flush();
    ring_expect_length.delete();
    ring_expect_bytes.delete();
    ring_expect_cycle.delete();
    ring_reply.delete();
  endtask

  task automatic table_write(input int destination, input int target, input int address, input logic [127:0] data);
    packet_start(destination, OP_WRITE, target, address);
    packet_payload(data, payload_length(target));
    ring_send();
  endtask

  task automatic table_fetch(input int destination, input int target, input int address);
    packet_start(destination, OP_FETCH, target, address);
    packet_payload('0, payload_length(target));
    ring_send();
  endtask

  // LANE REGISTER HELPERS
  function automatic int lane_dest(input int lane);
    return lane + 1;
  endfunction

  task automatic lane_status(input int lane, output logic [7:0] status);
    ring_read_reg(lane_dest(lane), REG_STATUS, status);
  endtask

  task automatic wait_drained(input int first, input int last);
    logic [7:0] status;
    for (int lane = first; lane <= last; lane++) begin
      int polls;
      polls = 0;
      lane_status(lane, status);
      while (!status[DRAINED] && polls < 400) begin
        repeat (4) @(posedge ring_clk);
        lane_status(lane, status);
        polls++;
      end
      if (!status[DRAINED]) begin
        fail($sformatf("lane %0d never set DRAINED", lane));
      end
    end
  endtask

  task automatic wait_transfers_done(input int first, input int last);
    logic [7:0] status;
    ring_wait_idle();
    for (int lane = first; lane <= last; lane++) begin
      int polls;
      polls = 0;
      lane_status(lane, status);
      while (status[XFER_BUSY] && polls < 100) begin
        lane_status(lane, status);
        polls++;
      end
      if (status[XFER_BUSY]) begin
        fail($sformatf("lane %0d XFER_BUSY stuck", lane));
      end
      if (status[REFUSED]) begin
        fail($sformatf("lane %0d refused a table transfer, STATUS %b", lane, status));
      end
    end
  endtask

  task automatic set_enable(input int destination, input bit enable);
    ring_write_reg(destination, REG_CTRL, {7'd0, enable});
    ring_wait_idle();
  endtask

  task automatic clear_status(input int lane);
    logic [7:0] status;
    ring_write_reg(lane_dest(lane), REG_STATUS, 8'h0C);
    lane_status(lane, status);
    if (status[CUT_SHORT] || status[REFUSED]) begin
      fail($sformatf("lane %0d STATUS %b after writing 1 to clear CUT_SHORT and REFUSED", lane, status));
    end
  endtask

  // VECTOR FILES
  task automatic read_set(input string name);
    string folder;
    int    handle;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "count.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "count.hex"});
      $finish(0);
    end
    $fclose(handle);
    set_count_word[0] = '0;
    $readmemh({folder, "count.hex"}, set_count_word);
    $readmemh({folder, "keypoints.hex"}, set_keypoint);
    $readmemh({folder, "expected.hex"}, set_expected);
    $readmemh({folder, "cost.hex"}, set_cost);
    $readmemh({folder, "sample_table.hex"}, set_sample_table);
    $readmemh({folder, "kernel_table.hex"}, set_kernel_table);
    set_count = int'(set_count_word[0]);
    for (int i = 0; i < MAX_KEYPOINTS; i++) begin
      set_used[i] = 1'b1;
    end
    if (set_count < 1 || set_count > MAX_KEYPOINTS) begin
      fail($sformatf("set %s holds %0d keypoints", name, set_count));
      $finish(0);
    end
    for (int address = 0; address < 256; address++) begin
      if (!table_byte_parity_ok(set_sample_table[address], 16)) begin
        fail($sformatf("set %s sampling-table word %0d has a byte with even parity", name, address));
      end
    end
    for (int address = 0; address < 128; address++) begin
      if (!table_byte_parity_ok(128'(set_kernel_table[address]), 8)) begin
        fail($sformatf("set %s kernel-table word %0d has a byte with even parity", name, address));
      end
    end
    $display("set %s: %0d keypoints", name, set_count);
  endtask

  function automatic bit table_byte_parity_ok(input logic [127:0] word, input int length);
    for (int i = 0; i < length; i++) begin
      if (!(^word[8*i +: 8])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TABLE LOAD
  // Only the words that the set's keypoints read are sent, to keep the ring time short:
  // the pass-1 pattern (bin, 0) and the pass-2 pattern (bin, f) of each keypoint, with f
  // taken from its expected angle, kernels 0 to 16 with the stride word, and the
  // orientation coefficients of each bin in use.
  task automatic load_tables(input int destination);
    bit bin_used [4];
    for (int bin = 0; bin < 4; bin++) begin
      bin_used[bin] = 1'b0;
    end
    for (int address = 0; address < 256; address++) begin
      written_sample[address] = 1'b0;
    end
    for (int i = 0; i < set_count; i++) begin
      if (!set_used[i]) begin
        continue;
      end
      bin_used[set_keypoint[i][30:29]] = 1'b1;
      for (int w = 0; w < 8; w++) begin
        written_sample[{set_keypoint[i][30:29], 3'd0, 3'(w)}] = 1'b1;
        written_sample[{set_keypoint[i][30:29], set_expected[i][514:512], 3'(w)}] = 1'b1;
      end
    end
    for (int address = 0; address < 256; address++) begin
      if (written_sample[address]) begin
        table_write(destination, TARGET_SAMPLE, address, set_sample_table[address]);
        shadow_update(destination, TARGET_SAMPLE, address, set_sample_table[address]);
      end
    end
    for (int address = 0; address < 128; address++) begin
      written_kernel[address] = address <= 16 || (address >= 32 && address < 96 && (address % 16) < 15 && bin_used[(address - 32) / 16]);
      if (written_kernel[address]) begin
        table_write(destination, TARGET_KERNEL, address, 128'(set_kernel_table[address]));
        shadow_update(destination, TARGET_KERNEL, address, 128'(set_kernel_table[address]));
      end
    end
    wait_transfers_done(0, N_LANES - 1);
  endtask

  function automatic void shadow_update(input int destination, input int target, input int address, input logic [127:0] data);
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (destination == DEST_ALL || destination == lane_dest(lane)) begin
        if (target == TARGET_SAMPLE) begin
          shadow_sample[lane][address] = data;
        end else begin
          shadow_kernel[lane][address] = data[63:0];
        end
      end
    end
  endfunction

  // TABLE READ-BACK
  task automatic table_read_word(input int lane, input int target, input int address, output logic [127:0] value);
    logic [7:0]   status;
    int           polls;
    table_fetch(lane_dest(lane), target, address);
    polls = 0;
    lane_status(lane, status);
    while (!status[HOLD_VALID] && polls < 50) begin
      lane_status(lane, status);
      polls++;
    end
    if (!status[HOLD_VALID]) begin
      fail($sformatf("lane %0d HOLD_VALID never set after a fetch of %0d:%0d, STATUS %b", lane, target, address, status));
    end
    ring_request_read(lane_dest(lane), target, address);
    ring_collect(value);
    if (target == TARGET_KERNEL) begin
      value[127:64] = '0;
    end
  endtask

  function automatic logic [127:0] shadow_word(input int lane, input int target, input int address);
    return target == TARGET_SAMPLE ? shadow_sample[lane][address] : 128'(shadow_kernel[lane][address]);
  endfunction

  task automatic table_check_word(input int lane, input int target, input int address);
    logic [127:0] value;
    table_read_word(lane, target, address, value);
    if (value != shadow_word(lane, target, address)) begin
      fail($sformatf("lane %0d table %0d word %0d reads %h, written %h", lane, target, address, value,
                     shadow_word(lane, target, address)));
    end
  endtask

  // Items to check: word k is read from lane k mod N_LANES unless a lane is given.
  int check_lane [$];
  int check_target [$];
  int check_address [$];

  // Up to eight fetches to different lanes go out back to back, then the status and the
  // holding registers are read, so every word costs about two packets of ring time.
  task automatic table_check_items();
    int checked;
    checked = 0;
    for (int first = 0; first < check_target.size(); first += N_LANES) begin
      int           batch;
      logic [127:0] status;
      logic [127:0] value;
      batch = check_target.size() - first < N_LANES ? check_target.size() - first : N_LANES;
      for (int k = 0; k < batch; k++) begin
        table_fetch(lane_dest(check_lane[first + k]), check_target[first + k], check_address[first + k]);
      end
      for (int k = 0; k < batch; k++) begin
        ring_request_read(lane_dest(check_lane[first + k]), TARGET_REG, REG_STATUS);
      end
      for (int k = 0; k < batch; k++) begin
        ring_request_read(lane_dest(check_lane[first + k]), check_target[first + k], check_address[first + k]);
      end
      for (int k = 0; k < batch; k++) begin
        ring_collect(status);
        if (!status[HOLD_VALID] || status[REFUSED]) begin
          fail($sformatf("lane %0d STATUS %b after a fetch", check_lane[first + k], status[7:0]));
        end
      end
      for (int k = 0; k < batch; k++) begin
        int lane;
        lane = check_lane[first + k];
        ring_collect(value);
        if (check_target[first + k] == TARGET_KERNEL) begin
          value[127:64] = '0;
        end
        if (value != shadow_word(lane, check_target[first + k], check_address[first + k])) begin
          fail($sformatf("lane %0d table %0d word %0d reads %h, written %h", lane, check_target[first + k],
                         check_address[first + k], value, shadow_word(lane, check_target[first + k], check_address[first + k])));
        end
        checked++;
      end
    end
    check_lane.delete();
    check_target.delete();
    check_address.delete();
    $display("table read-back: %0d words checked", checked);
  endtask

  task automatic table_check_all();
    for (int address = 0; address < 256; address++) begin
      if (written_sample[address]) begin
        check_lane.push_back(check_target.size() % N_LANES);
        check_target.push_back(TARGET_SAMPLE);
        check_address.push_back(address);
      end
    end
    for (int address = 0; address < 128; address++) begin
      if (written_kernel[address]) begin
        check_lane.push_back(check_target.size() % N_LANES);
        check_target.push_back(TARGET_KERNEL);
        check_address.push_back(address);
      end
    end
    table_check_items();
  endtask

  // KEYPOINT TRAFFIC
  function automatic void send_keypoint(input int index);
    int          tag;
    logic [47:0] word;
    tag = next_tag;
    next_tag = next_tag == 17'h1FFFF ? 1 : next_tag + 1;
    word = {17'(tag), set_keypoint[index][30:0]};
    tag_state[tag] = QUEUED;
    tag_index[tag] = index;
    tag_word[tag] = word;
    tag_angle.delete(tag);
    keypoint_pending.push_back(word);
  endfunction

  function automatic void send_case(input logic [30:0] position, input int angle, input int case_id);
    int tag;
    tag = next_tag;
    next_tag = next_tag == 17'h1FFFF ? 1 : next_tag + 1;
    tag_state[tag] = QUEUED;
    tag_index[tag] = 0;
    tag_word[tag] = {17'(tag), position};
    tag_angle[tag] = angle;
    tag_case[tag] = case_id;
    keypoint_pending.push_back(tag_word[tag]);
  endfunction

  function automatic void send_set();
    for (int i = 0; i < set_count; i++) begin
      if (set_used[i]) begin
        send_keypoint(i);
      end
    end
  endfunction

  function automatic void step(input string name);
    $display("%0.1f ns: %s", $realtime, name);
  endfunction

  // The limit is about ten times the patch-load time of what is still to come.
  task automatic wait_descriptors();
    int waited;
    int limit_cycles;
    limit_cycles = 3000 + 400 * (outstanding + keypoint_pending.size());
    waited = 0;
    while ((outstanding > 0 || keypoint_pending.size() > 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding > 0 || keypoint_pending.size() > 0) begin
      fail($sformatf("%0d keypoints unsent and %0d without a descriptor after %0d cycles",
                     keypoint_pending.size(), outstanding, limit_cycles));
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic void check_every_keypoint_returned();
    foreach (tag_state[tag]) begin
      if (tag_state[tag] == QUEUED || tag_state[tag] == ACCEPTED) begin
        fail($sformatf("keypoint %h never returned a descriptor", tag_word[tag]));
      end
    end
  endfunction

  // Descriptors of keypoints accepted before rst_n must never appear afterwards.
  function automatic void mark_in_flight_lost();
    foreach (tag_state[tag]) begin
      if (tag_state[tag] == ACCEPTED) begin
        tag_state[tag] = LOST;
      end
    end
    outstanding = 0;
  endfunction

  // RESETS
  // A keypoint is put on offer during the reset, once kp_ready has closed at the third
  // edge, so kp_valid is high in the first cycle after it.
  task automatic pulse_rst(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    mark_in_flight_lost();
    repeat (3) @(negedge clk);
    if (keypoint_pending.size() == 0) begin
      send_keypoint(0);
    end
    repeat (cycles - 3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_flush();
    ring_rst_n = 1'b1;
  endtask

  // Every reset is given a falling edge, because the asynchronous resets of the TAP act
  // on the edge and a register that starts at random would otherwise keep its value.
  task automatic power_up(input bit minimum);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    if (minimum) begin
      fork
        begin
          repeat (RST_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (RING_RST_CYCLES) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          #(4.0 * TCK_HALF_NS);
          tap_trst_n = 1'b1;
        end
      join
    end else begin
      repeat (RST_CYCLES + 40) @(negedge clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      tap_trst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
    end
    ring_flush();
    repeat (RST_CYCLES + 16) @(posedge clk);
    checks_on = 1'b1;
    alarm_mode = 1;
    check_alarm_code("after reset");
  endtask

  function automatic void check_alarm_code(input string when);
    if (alarm != 2'b01 && alarm != 2'b10) begin
      fail($sformatf("alarm %b %s", alarm, when));
    end
  endfunction

  // TAP DRIVER
  event tap_updated;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_HALF_NS);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(input int steps);
    bit tdo;
    repeat (steps) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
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
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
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
    -> tap_updated;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // As the two tasks above, but leaving Shift after split bits for two cycles in Pause and
  // coming back through Exit2, then passing Pause once more on the way to Update.
  task automatic tap_shift_paused(input bit instruction, input int length, input int split,
                                  input logic [127:0] data_in, output logic [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Capture straight to Exit1 and Update, shifting nothing. TDI is
  // held high, so a shift taken by mistake would change the register.
  task automatic tap_capture_update(input bit instruction);
    bit tdo;
    tap_step(1'b1, 1'b1, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b1, tdo);
    end
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b0, 1'b1, tdo);
  endtask

  task automatic tap_set_test_mode(input logic [1:0] mode);
    tap_instruction(IR_TEST_MODE);
    tap_update_test_mode(mode);
  endtask

  // TEST_MODE must already be the instruction
  task automatic tap_update_test_mode(input logic [1:0] mode);
    logic [127:0] captured;
    if (mode != 2'b00) begin
      test_mode_set = 1'b1;
    end
    if (mode[0]) begin
      alarm_mode = 0;
    end
    if (mode == 2'b00) begin
      fork
        begin
          @(tap_updated);
          repeat (8) @(posedge clk);
          alarm_mode = 1;
          check_alarm_code("8 cycles after leaving test mode");
          test_mode_set = 1'b0;
        end
      join_none
    end
    tap_shift_dr(2, 128'(mode), captured);
  endtask

  // RUN: BASIC
  task automatic check_not_drained();
    logic [7:0] status;
    repeat (8) @(posedge ring_clk);
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_status(lane, status);
      if (status[DRAINED]) fail($sformatf("lane %0d STATUS %b: DRAINED with ENABLE set", lane, status));
    end
  endtask

  // Every lane gets a spare sampling word and then its complement, so each bit of the
  // table and of the holding register is read back as 0 and as 1.
  task automatic table_toggle_words();
    int           spare [2];
    int           found;
    logic [127:0] word;
    found = 0;
    for (int address = 255; address >= 0 && found < 2; address--) begin
      if (!written_sample[address]) begin
        spare[found] = address;
        found++;
      end
    end
    word = parity_word(55);
    for (int k = 0; k < 2; k++) begin
      table_write(DEST_ALL, TARGET_SAMPLE, spare[k], k == 0 ? word : ~word);
      shadow_update(DEST_ALL, TARGET_SAMPLE, spare[k], k == 0 ? word : ~word);
    end
    wait_transfers_done(0, N_LANES - 1);
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        check_lane.push_back(lane);
        check_target.push_back(TARGET_SAMPLE);
        check_address.push_back(spare[k]);
      end
    end
    table_check_items();
  endtask

  // ORIENTATION MODEL
  localparam int TAN_STEP [8] = '{0, 51, 106, 171, 256, 383, 618, 1287};

  function automatic int patch_pixel(input logic [47:0] keypoint, input int column, input int row);
    logic [7:0] value;
    value = pixel(keypoint[28:26], (int'(keypoint[12:0]) + column) & 8191, (int'(keypoint[25:13]) + row) & 8191);
    return int'(value[7:1]);
  endfunction

  // Smoothed value of pass-1 point p, from the set's tables
  function automatic int pass1_value(input logic [47:0] keypoint, input int point);
    logic [127:0] word;
    logic [7:0]   low;
    logic [7:0]   high;
    int           kernel;
    int           stride;
    int           half;
    int           x0;
    int           y0;
    int           tap;
    int           sum;
    word = set_sample_table[{keypoint[30:29], 3'd0, 3'(point / 8)}];
    low = word[16*(point % 8) +: 8];
    high = word[16*(point % 8) + 8 +: 8];
    kernel = int'({high[5], low[6:5]});
    stride = int'(set_kernel_table[16][8*kernel +: 2]);
    if (stride == 0) begin
      stride = 1;
    end
    half = stride == 1 ? 1 : stride == 2 ? 3 : 4;
    x0 = 16 + int'($signed(low[4:0])) - half;
    y0 = 16 + int'($signed(high[4:0])) - half;
    sum = 0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        tap = 4 * j + i;
        sum += int'(set_kernel_table[2*kernel + tap/8][8*(tap % 8) +: 7]) * patch_pixel(keypoint, x0 + stride*i, y0 + stride*j);
      end
    end
    return (sum >> 6) & 255;
  endfunction

  function automatic int angle_of(input longint gx, input longint gy);
    int     quadrant;
    int     step;
    longint u;
    longint v;
    if (gx > 0 && gy >= 0) begin
      quadrant = 0;
      u = gx;
      v = gy;
    end else if (gx <= 0 && gy > 0) begin
      quadrant = 1;
      u = gy;
      v = -gx;
    end else if (gx < 0 && gy <= 0) begin
      quadrant = 2;
      u = -gx;
      v = -gy;
    end else if (gx >= 0 && gy < 0) begin
      quadrant = 3;
      u = -gy;
      v = gx;
    end else begin
      return 0;
    end
    step = 0;
    for (int k = 1; k < 8; k++) begin
      step += int'(256 * v >= u * TAN_STEP[k]);
    end
    return 8 * quadrant + step;
  endfunction

  function automatic logic [7:0] coefficient_byte(input int value);
    logic [6:0] data;
    data = 7'(value);
    return {~^data, data};
  endfunction

  // Coefficients that put the gradient just past angle step k: 0 <= 256 gy - T[k] gx < 128.
  // gy comes from the two largest samples and gx from one other point, and bit 3 of gx is
  // kept set so that the low rows of the carry-save products carry.
  function automatic bit boundary_case(input int values [60], input int step, output int cx [60], output int cy [60]);
    int     second;
    int     third;
    longint gx;
    longint low;
    longint high;
    longint rest;
    second = 0;
    for (int p = 0; p < 60; p++) begin
      cx[p] = 0;
      cy[p] = 0;
      second = values[p] > values[second] ? p : second;
    end
    third = -1;
    for (int p = 0; p < 60; p++) begin
      if (values[p] != values[second] && values[p] > 0 && (third < 0 || values[p] > values[third])) begin
        third = p;
      end
    end
    if (third < 0) begin
      return 1'b0;
    end
    for (int first = 0; first < 60; first++) begin
      if (first == second || first == third || values[first] == 0) begin
        continue;
      end
      for (int a = 1; a < 64; a++) begin
        gx = longint'(a) * values[first];
        if (!gx[3]) begin
          continue;
        end
        low = (gx * TAN_STEP[step] + 255) / 256;
        high = (gx * TAN_STEP[step] + 127) / 256;
        for (longint gy = low; gy <= high; gy++) begin
          for (int b = -64; b < 64; b++) begin
            rest = gy - longint'(b) * values[second];
            if (rest % values[third] == 0 && rest / values[third] >= -64 && rest / values[third] < 64) begin
              cx[first] = a;
              cy[second] = b;
              cy[third] = int'(rest / values[third]);
              return 1'b1;
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // One keypoint position with each scale bin, and coefficients that place its gradient
  // just past steps 7, 3, 5 and 1, whose products are 1287u, 171u, 383u and 51u. Every
  // lane runs a copy of each case.
  localparam int CASE_STEP [4] = '{7, 3, 5, 1};

  task automatic angle_boundaries();
    logic [47:0] keypoint;
    int          values [60];
    int          cx [60];
    int          cy [60];
    int          angle [4];
    bit          found [4];
    longint      gx;
    longint      gy;
    logic [63:0] word;
    int          address;

    // bench model against the vector set
    keypoint = set_keypoint[0];
    gx = 0;
    gy = 0;
    for (int p = 0; p < 60; p++) begin
      word = set_kernel_table[32 + 16*keypoint[30:29] + p/4];
      gx += longint'($signed(word[16*(p % 4) +: 7])) * pass1_value(keypoint, p);
      gy += longint'($signed(word[16*(p % 4) + 8 +: 7])) * pass1_value(keypoint, p);
    end
    if (angle_of(gx, gy) != int'(set_expected[0][516:512])) begin
      fail($sformatf("bench orientation model gives angle %0d for keypoint 0, the set %0d", angle_of(gx, gy),
                     set_expected[0][516:512]));
      return;
    end

    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    for (int bin = 0; bin < 4; bin++) begin
      keypoint[30:29] = 2'(bin);
      for (int p = 0; p < 60; p++) begin
        values[p] = pass1_value(keypoint, p);
      end
      found[bin] = boundary_case(values, CASE_STEP[bin], cx, cy);
      if (!found[bin]) begin
        fail($sformatf("no coefficients put bin %0d just past angle step %0d", bin, CASE_STEP[bin]));
        continue;
      end
      gx = 0;
      gy = 0;
      for (int p = 0; p < 60; p++) begin
        gx += longint'(cx[p]) * values[p];
        gy += longint'(cy[p]) * values[p];
      end
      angle[bin] = angle_of(gx, gy);
      for (int m = 0; m < 15; m++) begin
        for (int k = 0; k < 4; k++) begin
          word[16*k +: 8] = coefficient_byte(cx[4*m + k]);
          word[16*k + 8 +: 8] = coefficient_byte(cy[4*m + k]);
        end
        table_write(DEST_ALL, TARGET_KERNEL, 32 + 16*bin + m, 128'(word));
        shadow_update(DEST_ALL, TARGET_KERNEL, 32 + 16*bin + m, 128'(word));
      end
      // pass-1 pattern (bin, 0) and pass-2 pattern (bin, f)
      for (int w = 0; w < 16; w++) begin
        address = {2'(bin), w < 8 ? 3'd0 : 3'(angle[bin]), 3'(w)};
        if (!written_sample[address]) begin
          table_write(DEST_ALL, TARGET_SAMPLE, address, set_sample_table[address]);
          shadow_update(DEST_ALL, TARGET_SAMPLE, address, set_sample_table[address]);
          written_sample[address] = 1'b1;
        end
      end
      $display("angle case %0d: bin %0d, gx %0d, gy %0d, angle %0d", bin, bin, gx, gy, angle[bin]);
    end
    wait_transfers_done(0, N_LANES - 1);
    set_enable(DEST_ALL, 1'b1);
    for (int bin = 0; bin < 4; bin++) begin
      if (found[bin]) begin
        for (int copy = 0; copy < N_LANES; copy++) begin
          send_case({2'(bin), keypoint[28:0]}, angle[bin], bin);
        end
      end
    end
    wait_descriptors();
  endtask

  task automatic run_basic();
    read_set("basic");
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    check_not_drained();
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    step("table words with every bit toggled");
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_toggle_words();

    step("gradients at the angle steps");
    angle_boundaries();
    check_every_keypoint_returned();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [7:0] cycles;
    int         largest;
    read_set("workload");
    for (int i = 0; i < set_count; i++) begin
      if (set_cost[i] != 16'd120) begin
        fail($sformatf("workload keypoint %0d costs %0d sample cycles, not 120", i, set_cost[i]));
      end
    end
    pyramid_latency = 16;
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();
    largest = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      ring_read_reg(lane_dest(lane), REG_KP_CYCLES_MAX, cycles);
      $display("lane %0d KP_CYCLES_MAX %0d", lane, cycles);
      if (cycles == 0) begin
        fail($sformatf("lane %0d reports no keypoint", lane));
      end else if (cycles <= 8'd120) begin
        fail($sformatf("lane %0d KP_CYCLES_MAX %0d, below the 120 sample cycles of every keypoint", lane, cycles));
      end
      if (int'(cycles) > largest) begin
        largest = int'(cycles);
      end
    end
    $display("FIGURE kp_cycles %0d", largest);
    if (largest > 150) begin
      fail($sformatf("a lane spent %0d cycles on one keypoint, over 150", largest));
    end
  endtask

  // RUN: MIX
  task automatic run_mix();
    real mkps;
    int  large_bins;
    read_set("mix");
    large_bins = 0;
    for (int i = 0; i < set_count; i++) begin
      large_bins += int'(set_keypoint[i][30:29] >= 2);
    end
    $display("mix: %0d of %0d keypoints at large scale bins", large_bins, set_count);
    pyramid_latency = 24;
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    repeat (64) @(posedge clk);
    accepted_total = 0;
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();
    mkps = real'(set_count) * 1000.0 / (last_beat_ns - first_accept_ns);
    $display("mix: first keypoint accepted at %0.1f ns, last descriptor beat at %0.1f ns", first_accept_ns, last_beat_ns);
    $display("FIGURE mkps %0.2f", mkps);
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    read_set("basic");
    pyramid_latency = 0;
    pyramid_ready_percent = 70;
    desc_ready_percent = 40;
    kp_gap_percent = 50;
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    for (int pass = 0; pass < 3; pass++) begin
      send_set();
    end
    wait_descriptors();
    check_every_keypoint_returned();

    // With desc_tready low the engine holds one descriptor, so with N_LANES + 1 keypoints
    // every lane is left holding one, and no lane may drain while it does.
    step("descriptors held in every lane");
    desc_ready_percent = 0;
    kp_gap_percent = 0;
    for (int i = 0; i <= N_LANES; i++) begin
      send_keypoint(i % set_count);
    end
    while (keypoint_pending.size() > 0 || pyramid_addr.size() > 0) @(posedge clk);
    repeat (600) @(posedge clk);
    set_enable(DEST_ALL, 1'b0);
    repeat (64) @(posedge clk);
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [7:0] status;
      lane_status(lane, status);
      if (status[DRAINED]) fail($sformatf("lane %0d set DRAINED while holding a descriptor", lane));
    end
    desc_ready_percent = 40;
    wait_descriptors();
    check_every_keypoint_returned();
    wait_drained(0, N_LANES - 1);
  endtask

  // RUN: PYRAMID
  localparam int PYRAMID_TRIAL_LATENCY [7] = '{1, 2, 24, 62, 63, 64, 0};

  // With every lane idle, its four slots take 4N patches at once, so the first 32 x 4N rows
  // must go out in as many cycles at any latency up to the bound. The other 12 keypoints
  // keep the queue full until then.
  task automatic pyramid_latency_trial(input int latency);
    int  rows;
    string name;
    name = latency > 0 ? $sformatf("%0d", latency) : "random 1 to 64";
    rows = 32 * 4 * N_LANES;
    pyramid_latency = latency;
    rows_idle = 0;
    rows_accepted = 0;
    rows_watched = rows;
    for (int i = 0; i < 4 * N_LANES + 12; i++) begin
      send_keypoint(i % set_count);
    end
    wait_descriptors();
    if (rows_accepted < rows) begin
      fail($sformatf("pyramid latency %s: %0d of %0d rows requested", name, rows_accepted, rows));
    end else if (rows_idle > 0) begin
      fail($sformatf("pyramid latency %s: %0d cycles without a request in the first %0d rows", name, rows_idle, rows));
    end
    $display("pyramid latency %s: %0d rows, %0d idle cycles", name, rows_accepted, rows_idle);
    rows_watched = 0;
  endtask

  task automatic run_pyramid();
    read_set("workload");
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    repeat (64) @(posedge clk);
    foreach (PYRAMID_TRIAL_LATENCY[k]) begin
      pyramid_latency_trial(PYRAMID_TRIAL_LATENCY[k]);
    end
    check_every_keypoint_returned();
  endtask

  // RUN: STRIDES
  // A lane spends at least a keypoint's sample cycles on it and at most 30 more, so the
  // largest KP_CYCLES_MAX lies within 30 cycles above the costliest keypoint.
  task automatic run_strides();
    logic [7:0] cycles;
    int         costliest;
    int         cheapest;
    int         largest;
    read_set("strides");
    pyramid_latency = 0;
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    costliest = 0;
    cheapest = 255;
    for (int i = 0; i < set_count; i++) begin
      costliest = int'(set_cost[i]) > costliest ? int'(set_cost[i]) : costliest;
      cheapest = int'(set_cost[i]) < cheapest ? int'(set_cost[i]) : cheapest;
    end
    largest = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      ring_read_reg(lane_dest(lane), REG_KP_CYCLES_MAX, cycles);
      $display("lane %0d KP_CYCLES_MAX %0d", lane, cycles);
      if (cycles != 0 && int'(cycles) <= cheapest) begin
        fail($sformatf("lane %0d KP_CYCLES_MAX %0d, below the cheapest keypoint's %0d sample cycles", lane, cycles, cheapest));
      end
      largest = int'(cycles) > largest ? int'(cycles) : largest;
    end
    if (largest <= costliest || largest > costliest + 30) begin
      fail($sformatf("largest KP_CYCLES_MAX %0d, expected %0d to %0d", largest, costliest + 1, costliest + 30));
    end
  endtask

  // RUN: RING
  task automatic run_ring();
    logic [7:0]   value;
    logic [127:0] changed;
    logic [127:0] original;
    int           address;
    int           quiet_lane;
    read_set("basic");
    for (int i = 0; i < set_count; i++) begin
      set_used[i] = set_keypoint[i][30:29] == set_keypoint[0][30:29];
    end
    ring_latency_check = 1'b1;
    power_up(1'b0);
    step("registers");

    // engine and lane registers
    ring_read_reg(DEST_ENGINE, REG_ENG_ID, value);
    if (value != 8'h5E) fail($sformatf("ENG_ID %h", value));
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (value[2:0] != 3'b110) fail($sformatf("ENG_STATUS %b after reset", value));
    for (int lane = 0; lane < N_LANES; lane++) begin
      ring_read_reg(lane_dest(lane), REG_LANE_ID, value);
      if (value[2:0] != 3'(lane)) fail($sformatf("lane %0d LANE_ID %h", lane, value));
      ring_read_reg(lane_dest(lane), REG_CTRL, value);
      if (value[0]) fail($sformatf("lane %0d ENABLE set after reset", lane));
    end
    ring_write_reg(lane_dest(2), 8'h40, 8'h5A);
    ring_read_reg(lane_dest(2), 8'h40, value);
    if (value != 8'h00) fail($sformatf("unlisted lane address reads %h", value));

    // packets that must pass unchanged
    packet_start(lane_dest(1), 3, TARGET_REG, REG_LANE_ID);
    packet_payload(128'h77, 1);
    ring_send();
    packet_start(DEST_ALL, OP_READ, TARGET_REG, REG_LANE_ID);
    packet_payload(128'h66, 1);
    ring_send();
    packet_start(N_LANES + 2, OP_READ, TARGET_REG, REG_LANE_ID);
    packet_payload(128'h55, 1);
    ring_send();
    ring_wait_idle();

    // table load and read-back of every word
    step("table load and read-back");
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    table_check_all();

    // writes and fetches to an enabled lane are refused
    step("refused table transfers");
    quiet_lane = 3;
    set_enable(DEST_ALL, 1'b1);
    set_enable(lane_dest(quiet_lane), 1'b0);
    wait_drained(quiet_lane, quiet_lane);
    address = 8'h01;
    original = shadow_sample[0][address];
    changed = parity_word(101);
    table_write(DEST_ALL, TARGET_SAMPLE, address, changed);
    shadow_update(lane_dest(quiet_lane), TARGET_SAMPLE, address, changed);
    ring_wait_idle();
    repeat (40) @(posedge ring_clk);
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_status(lane, value);
      if (value[REFUSED] != (lane != quiet_lane)) begin
        fail($sformatf("lane %0d STATUS %b after a broadcast table write with lane %0d alone drained", lane, value, quiet_lane));
      end
      if (lane != quiet_lane) clear_status(lane);
    end
    table_check_word(quiet_lane, TARGET_SAMPLE, address);
    table_write(lane_dest(quiet_lane), TARGET_SAMPLE, address, original);
    shadow_update(lane_dest(quiet_lane), TARGET_SAMPLE, address, original);
    wait_transfers_done(quiet_lane, quiet_lane);
    table_fetch(lane_dest(1), TARGET_KERNEL, 5);
    ring_wait_idle();
    repeat (40) @(posedge ring_clk);
    lane_status(1, value);
    if (!value[REFUSED]) fail($sformatf("lane 1 STATUS %b after a fetch while enabled", value));
    clear_status(1);

    // drain one lane in mid-traffic
    step("drain in mid-traffic");
    set_enable(lane_dest(quiet_lane), 1'b1);
    for (int pass = 0; pass < 40; pass++) begin
      send_set();
    end
    while (accepted_total < 6) @(posedge clk);
    set_enable(lane_dest(quiet_lane), 1'b0);
    ring_read_reg(lane_dest(quiet_lane), REG_CTRL, value);
    if (value[0]) fail("ENABLE still set after writing 0");
    wait_drained(quiet_lane, quiet_lane);
    if (keypoint_pending.size() == 0) begin
      fail($sformatf("every keypoint was accepted before lane %0d drained", quiet_lane));
    end
    ring_write_reg(lane_dest(quiet_lane), REG_KP_CYCLES_MAX, 8'h00);
    ring_read_reg(lane_dest(quiet_lane), REG_KP_CYCLES_MAX, value);
    if (value != 8'h00) fail($sformatf("KP_CYCLES_MAX %0d after a write", value));
    for (int pass = 0; pass < 16; pass++) begin
      send_set();
    end
    address = 8'h47;
    changed = parity_word(102);
    table_write(lane_dest(quiet_lane), TARGET_SAMPLE, address, changed);
    shadow_update(lane_dest(quiet_lane), TARGET_SAMPLE, address, changed);
    wait_transfers_done(quiet_lane, quiet_lane);
    table_check_word(quiet_lane, TARGET_SAMPLE, address);
    if (outstanding == 0) begin
      fail("traffic ended before the drained lane's table write was checked");
    end
    wait_descriptors();
    check_every_keypoint_returned();
    ring_read_reg(lane_dest(quiet_lane), REG_KP_CYCLES_MAX, value);
    if (value != 8'h00) fail($sformatf("drained lane %0d still took a keypoint (KP_CYCLES_MAX %0d)", quiet_lane, value));
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (value[2:0] != 3'b110) fail($sformatf("ENG_STATUS %b after traffic", value));

    // the refused write left the other lanes unchanged
    step("refused word unchanged");
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    for (int lane = 0; lane < N_LANES; lane++) begin
      check_lane.push_back(lane);
      check_target.push_back(TARGET_SAMPLE);
      check_address.push_back(8'h01);
    end
    table_check_items();

    // The collar owns the tables in MBIST mode, so a write sent then cannot run yet. Once
    // ENABLE has taken the lane out of DRAINED it must not run at all, and ends refused.
    step("table write held in MBIST mode");
    tap_reset();
    tap_set_test_mode(2'b10);
    address = 8'h01;
    table_write(lane_dest(0), TARGET_SAMPLE, address, parity_word(103));
    ring_wait_idle();
    set_enable(lane_dest(0), 1'b1);
    lane_status(0, value);
    for (int polls = 0; value[DRAINED] && polls < 20; polls++) begin
      lane_status(0, value);
    end
    if (value[DRAINED]) fail($sformatf("lane 0 STATUS %b: DRAINED with ENABLE set in MBIST mode", value));
    tap_set_test_mode(2'b00);
    repeat (40) @(posedge ring_clk);
    lane_status(0, value);
    if (!value[REFUSED] || value[XFER_BUSY]) begin
      fail($sformatf("lane 0 STATUS %b after leaving MBIST mode with a table write held and ENABLE set", value));
    end
    clear_status(0);
    set_enable(lane_dest(0), 1'b0);
    wait_drained(0, 0);
    table_check_word(0, TARGET_SAMPLE, address);

    // The held write is cut by rst_n while ring_clk is stopped. The core end of the crossing
    // must stay in reset until ring_clk runs again and its ring end has been reset too, so the
    // write ends cut short and never runs when MBIST mode ends.
    step("held table write cut by rst_n with ring_clk stopped");
    tap_set_test_mode(2'b10);
    table_write(lane_dest(0), TARGET_SAMPLE, address, parity_word(104));
    ring_wait_idle();
    lane_status(0, value);
    if (!value[XFER_BUSY]) fail($sformatf("lane 0 STATUS %b: a table write in MBIST mode is not held", value));
    @(negedge ring_clk);
    ring_stopped = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RST_CYCLES + 16) @(negedge clk);
    ring_stopped = 1'b0;
    repeat (40) @(posedge ring_clk);
    tap_set_test_mode(2'b00);
    repeat (40) @(posedge ring_clk);
    lane_status(0, value);
    if (!value[CUT_SHORT] || value[XFER_BUSY]) begin
      fail($sformatf("lane 0 STATUS %b after rst_n with ring_clk stopped cut a held table write", value));
    end
    clear_status(0);
    wait_drained(0, 0);
    table_check_word(0, TARGET_SAMPLE, address);
  endtask

  // RUN: PARITY
  // Bank word 9 of slot 0 holds row 16, columns 16 to 23, which every pattern samples.
  localparam int BANK_FAULT_ADDRESS = 9;

  task automatic alarm_expect_error(input string cause);
    int waited;
    waited = 0;
    alarm_mode = 0;
    while (alarm != 2'b00 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (alarm != 2'b00) begin
      fail($sformatf("alarm never showed the stored error after %s", cause));
      return;
    end
    $display("alarm 00 %0d cycles after %s started", waited, cause);
    waited = 0;
    while (alarm == 2'b00 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (alarm != 2'b00) begin
      logic [7:0] value;
      ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
      fail($sformatf("alarm went back to %b %0d cycles after 00, with ENG_STATUS %b; the error was not stored",
                     alarm, waited, value));
      return;
    end
    alarm_mode = 2;
  endtask

  task automatic alarm_clear();
    logic [7:0] value;
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (alarm_mode == 2 && !value[0]) fail($sformatf("ENG_STATUS %b with an error stored", value));
    alarm_mode = 0;
    ring_write_reg(DEST_ENGINE, REG_ALARM_CLEAR, 8'h01);
    ring_wait_idle();
    repeat (32) @(posedge clk);
    alarm_mode = 1;
    check_alarm_code("after ALARM_CLEAR");
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (value[0]) fail($sformatf("ENG_STATUS %b after ALARM_CLEAR", value));
  endtask

  // Entering a test mode clears a stored error
  task automatic alarm_clear_by_mode(input logic [1:0] mode);
    logic [7:0] value;
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (!value[0]) fail($sformatf("ENG_STATUS %b with an error stored", value));
    alarm_mode = 0;
    tap_reset();
    tap_set_test_mode(mode);
    repeat (8) @(posedge clk);
    check_alarm_code($sformatf("8 cycles after entering test mode %b with an error stored", mode));
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (value[0]) fail($sformatf("ENG_STATUS %b in test mode %b", value, mode));
    tap_set_test_mode(2'b00);
    repeat (8) @(posedge clk);
    ring_read_reg(DEST_ENGINE, REG_ENG_STATUS, value);
    if (value[0]) fail($sformatf("ENG_STATUS %b after leaving test mode %b", value, mode));
  endtask

  // The good kernel-table word back in every lane, the stored error cleared, and a set of
  // keypoints that must all come back.
  task automatic restore_kernel_word(input int address, input logic [63:0] good);
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_write(DEST_ALL, TARGET_KERNEL, address, 128'(good));
    wait_transfers_done(0, N_LANES - 1);
    alarm_clear();
    set_enable(DEST_ALL, 1'b1);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();
  endtask

  // Kernel k is the one that point 0 of keypoint 0's pass-1 pattern uses. Bit 7 of its stride
  // byte is inverted, which leaves the stride itself unchanged. The copy made at ENABLE stores
  // an error, which is then cleared, and the error must come back once the keypoint's
  // samples read the stride.
  task automatic stride_parity();
    logic [127:0] pattern_word;
    logic [63:0]  good;
    logic [63:0]  bad;
    int           bin;
    int           kernel;
    bin = int'(set_keypoint[0][30:29]);
    pattern_word = set_sample_table[{2'(bin), 6'd0}];
    kernel = int'({pattern_word[13], pattern_word[6:5]});
    good = set_kernel_table[16];
    bad = good ^ (64'h80 << (8 * kernel));
    $display("stride byte %0d with bad parity, keypoint of bin %0d", kernel, bin);
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_write(DEST_ALL, TARGET_KERNEL, 16, 128'(bad));
    wait_transfers_done(0, N_LANES - 1);
    set_enable(DEST_ALL, 1'b1);
    alarm_expect_error($sformatf("ENABLE with bad parity in stride byte %0d", kernel));
    alarm_clear();
    send_keypoint(0);
    alarm_expect_error($sformatf("a keypoint of bin %0d that reads stride %0d, whose byte has bad parity", bin, kernel));
    wait_descriptors();

    restore_kernel_word(16, good);
  endtask

  // Kernel-table word 0 with bad parity makes every reload of the kernel registers store an
  // error. After a written clear, rst_n is held with ring_clk stopped, and ring_clk starts
  // again before_ns ahead of the release. The error that the reload stores after the release
  // stays stored, since no clear was written.
  task automatic stopped_ring_reset();
    logic [63:0] good;
    real         saved_period;
    good = set_kernel_table[0];
    saved_period = ring_period_ns;
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_write(DEST_ALL, TARGET_KERNEL, 0, 128'(good ^ 64'h80));
    wait_transfers_done(0, N_LANES - 1);
    // word 0 is the first that the reload reads, so the error can be stored before the
    // ENABLE write has left the ring
    alarm_mode = 0;
    set_enable(DEST_ALL, 1'b1);
    alarm_expect_error("ENABLE with bad parity in kernel word 0");
    ring_period_ns = 8.0;
    repeat (4) @(posedge ring_clk);
    for (int before_ns = 1; before_ns <= 3; before_ns++) begin
      alarm_mode = 0;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      alarm_expect_error("the kernel reload after rst_n with every clock running");
      alarm_clear();
      alarm_mode = 0;
      @(negedge ring_clk);
      ring_stopped = 1'b1;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (80) @(negedge clk);
      ring_stopped = 1'b0;
      @(posedge ring_clk);
      #(real'(before_ns));
      rst_n = 1'b1;
      alarm_expect_error($sformatf("the kernel reload after rst_n, ring_clk started %0d ns before its release",
                                   before_ns));
      repeat (400) @(posedge clk);
      if (alarm != 2'b00) begin
        fail($sformatf("alarm %b 400 cycles after rst_n with ring_clk started %0d ns before its release",
                       alarm, before_ns));
      end
    end

    ring_period_ns = saved_period;
    restore_kernel_word(0, good);
  endtask

  task automatic run_parity();
    logic [127:0] good;
    logic [127:0] bad;
    logic [7:0]   byte_value;
    int           address;
    read_set("parity");
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    // stuck bit in a bank read
    byte_value = pixel(set_keypoint[0][28:26], (set_keypoint[0][12:0] + 16) & 8191, (set_keypoint[0][25:13] + 16) & 8191);
    fde_fault_pkg::plant("g_bank[0].u_bank", BANK_FAULT_ADDRESS, 7, ^byte_value[7:1]);
    compare_descriptors = 1'b0;
    send_set();
    send_set();
    alarm_expect_error("a stuck bit in bank 0");
    wait_descriptors();
    fde_fault_pkg::remove();
    repeat (200) @(posedge clk);
    alarm_clear();
    compare_descriptors = 1'b1;
    send_set();
    wait_descriptors();

    // sampling-table word with bad parity
    address = {set_keypoint[0][30:29], 6'd0};
    good = set_sample_table[address];
    bad = good ^ 128'h80;
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_write(DEST_ALL, TARGET_SAMPLE, address, bad);
    wait_transfers_done(0, N_LANES - 1);
    set_enable(DEST_ALL, 1'b1);
    compare_descriptors = 1'b0;
    send_keypoint(0);
    alarm_expect_error("a sampling-table word with bad parity");
    wait_descriptors();
    repeat (200) @(posedge clk);
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    table_write(DEST_ALL, TARGET_SAMPLE, address, good);
    wait_transfers_done(0, N_LANES - 1);
    alarm_clear_by_mode(2'b01);
    set_enable(DEST_ALL, 1'b1);
    compare_descriptors = 1'b1;
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    // the bank fault again, cleared by entering MBIST mode
    fde_fault_pkg::plant("g_bank[0].u_bank", BANK_FAULT_ADDRESS, 7, ^byte_value[7:1]);
    compare_descriptors = 1'b0;
    send_set();
    send_set();
    alarm_expect_error("a stuck bit in bank 0, the second time");
    wait_descriptors();
    fde_fault_pkg::remove();
    repeat (200) @(posedge clk);
    alarm_clear_by_mode(2'b10);
    compare_descriptors = 1'b1;
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    step("stride byte with bad parity");
    stride_parity();

    step("error stored after rst_n with ring_clk stopped");
    stopped_ring_reset();
  endtask

  // RUN: RESET_CLK
  task automatic check_enable_kept();
    logic [7:0] value;
    for (int lane = 0; lane < N_LANES; lane++) begin
      ring_read_reg(lane_dest(lane), REG_CTRL, value);
      if (!value[0]) fail($sformatf("lane %0d lost ENABLE through rst_n", lane));
    end
  endtask

  task automatic reset_in_traffic(input int rows_owed);
    int waited;
    send_set();
    send_set();
    waited = 0;
    while ((outstanding < 3 || pyramid_addr.size() < rows_owed) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (pyramid_addr.size() < rows_owed) begin
      fail($sformatf("only %0d pyramid rows owed before the reset", pyramid_addr.size()));
    end
    $display("rst_n with %0d keypoints in flight, %0d unsent, %0d pyramid rows owed",
             outstanding, keypoint_pending.size(), pyramid_addr.size());
    pulse_rst(RST_CYCLES);
    wait_descriptors();
  endtask

  // rst_n falls before_ns ahead of a rising clk edge while a descriptor beat is stalled, a
  // pyramid request waits and kp_ready is high
  task automatic reset_between_edges(input real before_ns);
    int waited;
    desc_ready_percent = 0;
    send_keypoint(0);
    waited = 0;
    while (!desc_tvalid && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    pyramid_ready_percent = 0;
    send_keypoint(1);
    while (!(desc_tvalid && pyr_req_valid && kp_ready) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!(desc_tvalid && pyr_req_valid && kp_ready)) begin
      fail("no stalled descriptor beat, waiting pyramid request and kp_ready at once");
    end
    @(posedge clk);
    #(clk_period_ns - before_ns);
    rst_n = 1'b0;
    mark_in_flight_lost();
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    pyramid_ready_percent = 100;
    desc_ready_percent = 100;
    wait_descriptors();
  endtask

  task automatic run_reset_clk();
    read_set("basic");
    pyramid_latency = PYR_LATENCY_MAX;
    power_up(1'b0);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);
    set_enable(DEST_ALL, 1'b1);

    // in mid-traffic, with the longest pyramid latency
    step("rst_n in mid-traffic");
    reset_in_traffic(24);
    check_enable_kept();

    // idle lanes with their clock gates closed
    step("rst_n with idle lanes");
    repeat (300) @(posedge clk);
    pulse_rst(RST_CYCLES);
    wait_descriptors();
    send_set();
    wait_descriptors();

    // random pyramid latency and random reset points
    step("rst_n at random points");
    pyramid_latency = 0;
    desc_ready_percent = 60;
    for (int trial = 0; trial < 3; trial++) begin
      reset_in_traffic(1 + $urandom_range(40));
    end
    check_enable_kept();
    desc_ready_percent = 100;
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    // lanes enabled one ring cycle apart, then lane 0 after lane 1
    step("rst_n with every lane disabled, then lanes enabled in turn");
    first_loaded_lane(-1, 0);
    first_loaded_lane(1, 1);
    set_enable(DEST_ALL, 1'b1);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();

    // 30 ps and 450 ps ahead of an edge, and 20 ps after one
    step("rst_n between clk edges");
    edge_check = 1'b1;
    reset_between_edges(0.03);
    reset_between_edges(0.45);
    reset_between_edges(clk_period_ns - 0.02);
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();
  endtask

  // rst_n empties the kernel registers, and pulse_rst leaves one keypoint queued while no
  // lane is enabled. Every lane takes the same number of cycles to load its 17 kernel
  // words, so the keypoint must go to the lane whose ENABLE was set first. With first < 0
  // a broadcast enables every lane, lane 0 first; otherwise lane first is enabled one
  // packet ahead of lane 0.
  task automatic first_loaded_lane(input int first, input int winner);
    logic [7:0] cycles;
    set_enable(DEST_ALL, 1'b0);
    wait_drained(0, N_LANES - 1);
    pulse_rst(RST_CYCLES);
    repeat (RST_CYCLES + 16) @(posedge clk);
    if (first < 0) begin
      ring_write_reg(DEST_ALL, REG_CTRL, 8'h01);
    end else begin
      ring_write_reg(lane_dest(first), REG_CTRL, 8'h01);
      ring_write_reg(lane_dest(0), REG_CTRL, 8'h01);
    end
    ring_wait_idle();
    wait_descriptors();
    for (int lane = 0; lane < N_LANES; lane++) begin
      ring_read_reg(lane_dest(lane), REG_KP_CYCLES_MAX, cycles);
      if ((cycles != 0) != (lane == winner)) begin
        fail($sformatf("keypoint queued before the enables: lane %0d KP_CYCLES_MAX %0d, expected it on lane %0d",
                       lane, cycles, winner));
      end
    end
  endtask

  // RUN: RESET_XFER
  function automatic logic [127:0] parity_word(input int seed);
    logic [127:0] word;
    for (int i = 0; i < 16; i++) begin
      word[8*i +: 7] = 7'((seed * 37 + i * 11 + 5) & 127);
      word[8*i + 7] = ~^word[8*i +: 7];
    end
    return word;
  endfunction

  // The reset starts offset clk cycles after the last byte of the write enters ring_din.
  localparam int TRIAL_LANE = 0;
  localparam int TRIAL_ADDRESS = 8'h0D;         // bin 0, f 1, read by no keypoint of the basic set

  task automatic transfer_trial(input bit ring_side, input int offset, input int serial);
    localparam int LANE = TRIAL_LANE;
    localparam int ADDRESS = TRIAL_ADDRESS;
    localparam int ANCHOR = 0;
    int           last_byte_cycles;
    logic [127:0] previous;
    logic [127:0] written;
    logic [127:0] first_read;
    logic [127:0] second_read;
    logic [127:0] anchor;
    logic [7:0]   status;
    previous = shadow_sample[LANE][ADDRESS];
    written = parity_word(serial);
    last_byte_cycles = int'(17.0 * ring_period_ns / clk_period_ns);
    fork
      table_write(lane_dest(LANE), TARGET_SAMPLE, ADDRESS, written);
      begin
        @(ring_first_byte);
        repeat (last_byte_cycles + offset) @(negedge clk);
        if (ring_side) begin
          ring_rst_n = 1'b0;
          repeat (RING_RST_CYCLES) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          repeat (RST_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    if (ring_side) begin
      ring_flush();
    end else begin
      ring_wait_idle();
    end
    repeat (RST_CYCLES + 16) @(posedge clk);
    wait_drained(LANE, LANE);
    lane_status(LANE, status);
    table_read_word(LANE, TARGET_SAMPLE, ADDRESS, first_read);
    table_read_word(LANE, TARGET_SAMPLE, ANCHOR, anchor);
    table_read_word(LANE, TARGET_SAMPLE, ADDRESS, second_read);
    if (anchor != shadow_sample[LANE][ANCHOR]) begin
      fail($sformatf("%s at offset %0d: sampling word %0d changed to %h", ring_side ? "ring_rst_n" : "rst_n", offset,
                     ANCHOR, anchor));
    end
    if (first_read != second_read) begin
      fail($sformatf("%s at offset %0d: word changed from %h to %h after the reset", ring_side ? "ring_rst_n" : "rst_n",
                     offset, first_read, second_read));
    end
    if (first_read == written) begin
      if (!ring_side && status[CUT_SHORT]) begin
        $display("note: rst_n at offset %0d completed the write and still set CUT_SHORT", offset);
      end
    end else if (first_read == previous) begin
      if (!ring_side && !status[CUT_SHORT] && !status[REFUSED]) begin
        fail($sformatf("rst_n at offset %0d lost the write without CUT_SHORT or REFUSED (STATUS %b)", offset, status));
      end
    end else begin
      fail($sformatf("%s at offset %0d: word reads %h, neither %h nor %h", ring_side ? "ring_rst_n" : "rst_n",
                     offset, first_read, previous, written));
    end
    shadow_sample[LANE][ADDRESS] = second_read;
    $display("%s offset %3d: %s, STATUS %b", ring_side ? "ring_rst_n" : "rst_n", offset,
             first_read == written ? "written  " : "unchanged", status[4:0]);
    if (!ring_side) begin
      clear_status(LANE);
    end
  endtask

  // Every transfer has finished long before rst_n, so no lane may report one cut short. The
  // reset ahead of the transfers starts each trial from the same handshake state, and rst_n
  // falls phase_ns after a ring_clk edge, since the two ends see it at different times.
  task automatic idle_reset_trial(input int destination, input bit fetch_first, input int writes,
                                  input real phase_ns);
    logic [7:0] status;
    int         first;
    int         last;
    string      name;
    name = $sformatf("%s%0d %s write%s", fetch_first ? "a fetch and " : "", writes,
                     destination == DEST_ALL ? "broadcast" : "unicast", writes > 1 ? "s" : "");
    first = destination == DEST_ALL ? 0 : destination - 1;
    last = destination == DEST_ALL ? N_LANES - 1 : destination - 1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RST_CYCLES + 16) @(posedge clk);
    wait_drained(first, last);

    // transfers, then 50 ring_clk cycles
    if (fetch_first) begin
      table_fetch(lane_dest(first), TARGET_SAMPLE, TRIAL_ADDRESS);
    end
    for (int w = 0; w < writes; w++) begin
      table_write(destination, TARGET_SAMPLE, TRIAL_ADDRESS, parity_word(200 + w));
      shadow_update(destination, TARGET_SAMPLE, TRIAL_ADDRESS, parity_word(200 + w));
    end
    ring_wait_idle();
    repeat (50) @(posedge ring_clk);
    ring_write_reg(destination, REG_STATUS, 8'h04);
    for (int lane = first; lane <= last; lane++) begin
      lane_status(lane, status);
      if ((status & 8'hFD) != 8'h01) begin
        fail($sformatf("after %s: lane %0d STATUS %h before rst_n, expected 01 or 03", name, lane, status));
      end
    end

    // reset with ring_clk running
    @(posedge ring_clk);
    #(phase_ns);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RST_CYCLES + 16) @(posedge clk);
    for (int lane = first; lane <= last; lane++) begin
      lane_status(lane, status);
      if (status[CUT_SHORT] || status[REFUSED] || status[XFER_BUSY]) begin
        fail($sformatf("rst_n %.2f ns after a ring_clk edge, after %s had finished: lane %0d STATUS %h",
                       phase_ns, name, lane, status));
        clear_status(lane);
      end
    end
    $display("rst_n after %s: lane %0d STATUS %h", name, last, status);
  endtask

  task automatic run_reset_xfer();
    int serial;
    read_set("basic");
    power_up(1'b1);
    wait_drained(0, N_LANES - 1);
    load_tables(DEST_ALL);

    // a table write cut by either reset at every clk offset of its crossing
    serial = 1;
    table_write(lane_dest(TRIAL_LANE), TARGET_SAMPLE, TRIAL_ADDRESS, parity_word(0));
    shadow_update(lane_dest(TRIAL_LANE), TARGET_SAMPLE, TRIAL_ADDRESS, parity_word(0));
    wait_transfers_done(TRIAL_LANE, TRIAL_LANE);
    table_check_word(TRIAL_LANE, TARGET_SAMPLE, TRIAL_ADDRESS);

    step("rst_n after finished table transfers");
    for (int phase = 0; phase < 8; phase++) begin
      idle_reset_trial(lane_dest(TRIAL_LANE), 1'b0, 1, phase * ring_period_ns / 8.0);
    end
    idle_reset_trial(DEST_ALL, 1'b0, 1, 0.3 * ring_period_ns);
    idle_reset_trial(DEST_ALL, 1'b0, 3, 0.6 * ring_period_ns);
    idle_reset_trial(lane_dest(TRIAL_LANE), 1'b1, 2, 0.1 * ring_period_ns);
    idle_reset_trial(lane_dest(TRIAL_LANE), 1'b1, 1, 0.8 * ring_period_ns);
    table_check_word(TRIAL_LANE, TARGET_SAMPLE, TRIAL_ADDRESS);

    step("rst_n across a table write");
    for (int offset = -6; offset < 8; offset++) begin
      transfer_trial(1'b0, offset, serial++);
    end
    step("ring_rst_n across a table write");
    for (int offset = -8; offset < 4; offset++) begin
      transfer_trial(1'b1, offset, serial++);
    end

    // traffic, then ring_rst_n alone: lanes drain and wait for ENABLE
    step("ring_rst_n in mid-traffic");
    set_enable(DEST_ALL, 1'b1);
    send_set();
    while (outstanding < 3) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES) @(negedge ring_clk);
    ring_flush();
    ring_rst_n = 1'b1;
    packet_start(DEST_ENGINE, OP_READ, TARGET_REG, REG_ENG_ID);
    packet_payload('0, 1);
    ring_send(1'b1);
    repeat (N_LANES + 8) @(posedge ring_clk);
    if (ring_reply.size() > 0) begin
      logic [127:0] reply;
      reply = ring_reply.pop_front();
      if (reply[7:0] != 8'h5E) fail($sformatf("ENG_ID %h read in the first cycle after ring_rst_n", reply[7:0]));
    end else if (ring_expect_length.size() > 0) begin
      $display("note: a ring read sent in the first cycle after ring_rst_n was ignored whole");
      ring_flush();
    end
    repeat (20) @(posedge ring_clk);
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [7:0] value;
      ring_read_reg(lane_dest(lane), REG_CTRL, value);
      if (value[0]) fail($sformatf("lane %0d ENABLE survived ring_rst_n", lane));
    end
    wait_drained(0, N_LANES - 1);
    set_enable(DEST_ALL, 1'b1);
    wait_descriptors();

    // both resets together at their minimum lengths in mid-traffic
    step("both resets in mid-traffic");
    send_set();
    while (outstanding < 4) @(posedge clk);
    fork
      pulse_rst(RST_CYCLES);
      pulse_ring_rst(RING_RST_CYCLES);
    join
    repeat (20) @(posedge ring_clk);
    set_enable(DEST_ALL, 1'b1);
    wait_descriptors();
    send_set();
    wait_descriptors();
    check_every_keypoint_returned();
  endtask

  // RUN: MBIST
  function automatic string macro_path(input int lane, input int macro);
    if (macro < 8) begin
      return $sformatf("g_lane[%0d].u_lane.g_bank[%0d].u_bank", lane, macro);
    end
    return $sformatf("g_lane[%0d].u_lane.%s", lane, macro == 8 ? "u_sample_table" : "u_kernel_table");
  endfunction

  task automatic mbist_run(input logic [10*N_LANES-1:0] expected_fail);
    logic [127:0] status;
    int           polls;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 128'h1, status);
    tap_instruction(IR_MBIST_STATUS);
    repeat (2800) @(posedge clk);
    polls = 0;
    tap_shift_dr(MBIST_BITS + 8, 128'h5A, status);
    if (status[MBIST_BITS +: 8] != 8'h5A) begin
      fail($sformatf("MBIST_STATUS is not %0d bits long", MBIST_BITS));
    end
    while (!(status[10*N_LANES] && !status[10*N_LANES+1]) && polls < 40) begin
      tap_idle(8);
      tap_shift_dr(MBIST_BITS, '0, status);
      polls++;
    end
    if (!status[10*N_LANES] || status[10*N_LANES+1]) begin
      fail($sformatf("MBIST not done: done %b busy %b", status[10*N_LANES], status[10*N_LANES+1]));
    end else if (status[10*N_LANES-1:0] != expected_fail) begin
      fail($sformatf("MBIST fail bits %h, expected %h", status[10*N_LANES-1:0], expected_fail));
    end
    $display("MBIST done, fail bits %h", status[10*N_LANES-1:0]);
  endtask

  // Start March C- with a fault planted in every macro whose path holds the pattern, shift a
  // second 1 into MBIST_CTRL if asked, and read MBIST_STATUS after idle cycles in
  // Run-Test/Idle. first is the {busy, done} that this read must show, with the fail bits
  // hidden unless done. Reads are then repeated until done.
  task automatic mbist_timed_run(input string pattern, input bit second_start, input int idle,
                                 input logic [1:0] first, input logic [10*N_LANES-1:0] expected_fail);
    logic [127:0] status;
    int           polls;
    int           edge_count;
    fde_fault_pkg::plant(pattern, 21, 5, 1'b1);
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 128'h1, status);
    if (second_start) begin
      tap_shift_dr(1, 128'h1, status);
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(idle);
    tap_shift_dr(MBIST_BITS, '0, status);
    edge_count = (second_start ? 6 : 0) + 10 + idle + 3;
    if (status[MBIST_BITS-1:10*N_LANES] != first || (first != 2'b01 && status[10*N_LANES-1:0] != '0)) begin
      fail($sformatf("MBIST_STATUS %h at TCK edge %0d after the start, expected busy %b done %b", status[MBIST_BITS-1:0],
                     edge_count, first[1], first[0]));
    end
    polls = 0;
    while (status[MBIST_BITS-1:10*N_LANES] != 2'b01 && polls < 40) begin
      tap_idle(8);
      tap_shift_dr(MBIST_BITS, '0, status);
      polls++;
    end
    if (status[MBIST_BITS-1:0] != {2'b01, expected_fail}) begin
      fail($sformatf("MBIST with a fault in %s: status %h, expected done and fail bits %h", pattern,
                     status[MBIST_BITS-1:0], expected_fail));
    end
    fde_fault_pkg::remove();
  endtask

  // A write accepted in MBIST mode is held, and runs once when the mode ends. A second pass
  // through MBIST mode must not run it again over a later write.
  localparam int MBIST_TRIAL_ADDRESS = 8'h35;

  task automatic mbist_held_write();
    logic [7:0]   status;
    logic [127:0] word;
    tap_set_test_mode(2'b10);
    word = parity_word(300);
    table_write(lane_dest(0), TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, word);
    ring_wait_idle();
    repeat (40) @(posedge ring_clk);
    lane_status(0, status);
    if (!status[XFER_BUSY] || status[REFUSED] || status[CUT_SHORT]) begin
      fail($sformatf("lane 0 STATUS %b: a table write in MBIST mode is not held", status));
    end
    tap_update_test_mode(2'b00);
    repeat (40) @(posedge ring_clk);
    lane_status(0, status);
    if (status[XFER_BUSY] || status[REFUSED] || status[CUT_SHORT]) begin
      fail($sformatf("lane 0 STATUS %b after MBIST mode ended with a table write held", status));
    end
    shadow_update(lane_dest(0), TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, word);
    table_check_word(0, TARGET_SAMPLE, MBIST_TRIAL_ADDRESS);

    word = parity_word(301);
    table_write(lane_dest(0), TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, word);
    shadow_update(lane_dest(0), TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, word);
    wait_transfers_done(0, 0);
    tap_update_test_mode(2'b10);
    repeat (40) @(posedge ring_clk);
    tap_update_test_mode(2'b00);
    repeat (40) @(posedge ring_clk);
    table_check_word(0, TARGET_SAMPLE, MBIST_TRIAL_ADDRESS);
  endtask

  // The trial starts on a falling ring_clk edge less than 100 ps after a rising clk edge, so
  // clk has nearly the same phase in every trial. The write's first byte goes out
  // MBIST_TRIAL_RING_CYCLES ring_clk cycles later, and the Update-DR edge that sets MBIST
  // mode comes lead_ns plus 5.5 TCK cycles after the start.
  localparam int MBIST_TRIAL_RING_CYCLES = 110;
  localparam int MBIST_TRIALS = 24;
  localparam real MBIST_TRIAL_LEAD_NS = 0.0;
  localparam real MBIST_TRIAL_STEP_NS = 0.37;

  task automatic mbist_entry_trial(input real lead_ns, input int serial);
    logic [7:0]   status;
    logic [127:0] previous;
    logic [127:0] written;
    logic [127:0] value;
    real          start_ns;
    previous = shadow_sample[0][MBIST_TRIAL_ADDRESS];
    written = parity_word(serial);
    do @(negedge ring_clk); while ($realtime - clk_rise_ns > 0.1);
    start_ns = $realtime;
    fork
      begin
        #(lead_ns);
        tap_update_test_mode(2'b10);
      end
      begin
        repeat (MBIST_TRIAL_RING_CYCLES) @(negedge ring_clk);
        table_write(lane_dest(0), TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, written);
      end
    join
    ring_wait_idle();
    repeat (8) @(posedge ring_clk);
    tap_update_test_mode(2'b00);
    repeat (40) @(posedge ring_clk);
    lane_status(0, status);
    table_read_word(0, TARGET_SAMPLE, MBIST_TRIAL_ADDRESS, value);
    if (status[XFER_BUSY] || status[CUT_SHORT]) begin
      fail($sformatf("MBIST mode set at Update-DR lead %0.2f ns: STATUS %b after the mode ended",
                     lead_ns, status));
    end else if (status[REFUSED] && value != previous) begin
      fail($sformatf("MBIST mode set at Update-DR lead %0.2f ns: write refused, word reads %h, was %h",
                     lead_ns, value, previous));
    end else if (!status[REFUSED] && value != written) begin
      fail($sformatf("MBIST mode set at Update-DR lead %0.2f ns: write done, word reads %h, sent %h",
                     lead_ns, value, written));
    end
    shadow_sample[0][MBIST_TRIAL_ADDRESS] = value;
    $display("MBIST mode set at Update-DR lead %0.2f ns: %s, STATUS %b", lead_ns,
             value == written ? "written" : "unchanged", status[4:0]);
    if (status[REFUSED] || status[CUT_SHORT]) begin
      clear_status(0);
    end
  endtask

  task automatic run_mbist();
    logic [127:0] word;
    logic [10*N_LANES-1:0] one_fail;
    read_set("basic");
    power_up(1'b0);
    tap_reset();
    step("MBIST without faults");
    tap_set_test_mode(2'b10);
    mbist_run('0);

    step("MBIST with planted faults");
    one_fail = '0;
    one_fail[10*5 + 8] = 1'b1;
    fde_fault_pkg::plant(macro_path(5, 8), 17, 9, 1'b1);
    mbist_run(one_fail);
    fde_fault_pkg::remove();

    one_fail = '0;
    one_fail[10*2 + 6] = 1'b1;
    fde_fault_pkg::plant(macro_path(2, 6), 40, 3, 1'b0);
    mbist_run(one_fail);
    fde_fault_pkg::remove();

    // the path matches every macro of every lane, so every collar has to fail
    fde_fault_pkg::plant("u_lane.", 21, 5, 1'b1);
    mbist_run('1);
    fde_fault_pkg::remove();

    // Two rows (every macro of a lane) and two columns (one macro of every lane) of the fail
    // bits, read at set times after the start (edge 0). The read at edge 13 must see busy with
    // the fail bits hidden, the one at edge 63 busy still, the one at edge 64 done. A second
    // start at edge 6 runs nothing more but clears busy at once.
    step("MBIST status timing, fail bit rows and columns");
    one_fail = '0;
    one_fail[9:0] = '1;
    mbist_timed_run("g_lane[0].", 1'b0, 0, 2'b10, one_fail);
    one_fail = '0;
    for (int lane = 0; lane < N_LANES; lane++) one_fail[10*lane + 1] = 1'b1;
    mbist_timed_run("g_bank[1].", 1'b0, 50, 2'b10, one_fail);
    one_fail = '0;
    for (int lane = 0; lane < N_LANES; lane++) one_fail[10*lane + 9] = 1'b1;
    mbist_timed_run("u_kernel_table", 1'b0, 51, 2'b01, one_fail);
    one_fail = '0;
    one_fail[49:40] = '1;
    mbist_timed_run("g_lane[4].", 1'b1, 0, 2'b00, one_fail);

    // a 0 shifted into MBIST_CTRL starts nothing, and the last result stays readable
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, '0, word);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MBIST_BITS, '0, word);
    if (word[MBIST_BITS-1:0] != {2'b01, one_fail}) begin
      fail($sformatf("MBIST_STATUS %h after a 0 in MBIST_CTRL, expected done and fail bits %h", word[MBIST_BITS-1:0],
                     one_fail));
    end

    // with TCK stopped, rst_n must not start MBIST by itself
    step("rst_n with TCK stopped in MBIST mode");
    tap_set_test_mode(2'b00);
    wait_drained(0, 0);
    word = parity_word(77);
    table_write(lane_dest(0), TARGET_SAMPLE, 8'h33, word);
    shadow_update(lane_dest(0), TARGET_SAMPLE, 8'h33, word);
    wait_transfers_done(0, 0);
    table_check_word(0, TARGET_SAMPLE, 8'h33);
    tap_set_test_mode(2'b10);
    pulse_rst(RST_CYCLES);
    repeat (3200) @(posedge clk);
    tap_set_test_mode(2'b00);
    wait_drained(0, 0);
    table_check_word(0, TARGET_SAMPLE, 8'h33);

    // rst_n in mid-run stops March C-, and MBIST_STATUS reads all zero from then on. Two
    // starts leave the request toggle once at 1 and once at 0 when rst_n comes.
    step("rst_n during an MBIST run");
    tap_set_test_mode(2'b10);
    repeat (2) begin
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(1, 128'h1, word);
      repeat (500) @(posedge clk);
      pulse_rst(RST_CYCLES);
      tap_instruction(IR_MBIST_STATUS);
      tap_shift_dr(MBIST_BITS, '0, word);
      if (word[MBIST_BITS-1:0] != '0) fail($sformatf("MBIST_STATUS %h after rst_n in mid-run", word[MBIST_BITS-1:0]));
    end
    repeat (2700) @(posedge clk);
    tap_shift_dr(MBIST_BITS, '0, word);
    if (word[MBIST_BITS-1:0] != '0) fail($sformatf("MBIST_STATUS %h after rst_n in mid-run and a wait", word[MBIST_BITS-1:0]));
    tap_set_test_mode(2'b00);

    step("table write held in MBIST mode");
    wait_drained(0, 0);
    mbist_held_write();

    step("MBIST mode set across a table write");
    for (int trial = 0; trial < MBIST_TRIALS; trial++) begin
      mbist_entry_trial(MBIST_TRIAL_LEAD_NS + MBIST_TRIAL_STEP_NS * trial, 400 + trial);
    end
  endtask

  // RUN: TAP
  task automatic run_tap();
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [3:0]   ir;
    power_up(1'b0);

    // IDCODE straight after tap_trst_n, with a marker to show its length
    tap_idle(1);
    tap_shift_dr(40, 128'hA5, captured);
    if (captured[31:0] != IDCODE || captured[39:32] != 8'hA5) fail($sformatf("IDCODE shifted %h after reset", captured[39:0]));

    // the same through Pause-DR, then BYPASS loaded through Pause-IR
    tap_shift_paused(1'b0, 40, 13, 128'h5A, captured);
    if (captured[31:0] != IDCODE || captured[39:32] != 8'h5A) fail($sformatf("IDCODE shifted %h through Pause-DR", captured[39:0]));
    tap_shift_paused(1'b1, 4, 2, 128'(IR_BYPASS), captured);
    if (captured[3:0] != 4'b0101) fail($sformatf("instruction register captured %b through Pause-IR", captured[3:0]));
    tap_shift_dr(16, 128'h3C4B, captured);
    if (captured[0] != 1'b0 || captured[15:1] != 15'h3C4B) fail($sformatf("BYPASS shifted %h after Pause-IR", captured[15:0]));

    // instruction capture and BYPASS
    tap_shift_ir(IR_BYPASS, ir);
    if (ir != 4'b0101) fail($sformatf("instruction register captured %b", ir));
    pattern = 128'h3C4B;
    tap_shift_dr(16, pattern, captured);
    if (captured[0] != 1'b0 || captured[15:1] != pattern[14:0]) fail($sformatf("BYPASS shifted %h", captured[15:0]));
    tap_instruction(4'b0111);
    tap_shift_dr(16, pattern, captured);
    if (captured[0] != 1'b0 || captured[15:1] != pattern[14:0]) fail($sformatf("unlisted code shifted %h", captured[15:0]));

    // IDCODE loaded by its code, and every code without a register of its own selects BYPASS
    tap_instruction(IR_IDCODE);
    tap_shift_dr(40, 128'h69, captured);
    if (captured[31:0] != IDCODE || captured[39:32] != 8'h69) fail($sformatf("IDCODE shifted %h after its code", captured[39:0]));
    for (int code = 0; code < 16; code++) begin
      if (4'(code) inside {IR_IDCODE, IR_TEST_MODE, IR_MBIST_CTRL, IR_MBIST_STATUS}) continue;
      tap_instruction(4'(code));
      tap_shift_dr(4, 128'hF, captured);
      if (captured[3:0] != 4'b1110) fail($sformatf("code %b shifted %b, not a one-bit BYPASS", 4'(code), captured[3:0]));
    end

    // MBIST_CTRL is one bit long, and a final 0 starts nothing
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(9, 128'h0FE, captured);
    if (captured[8:1] != 8'hFE) fail($sformatf("MBIST_CTRL shifted %h", captured[8:0]));

    // TEST_MODE write and read-back
    tap_set_test_mode(2'b10);
    tap_shift_dr(2, 128'h2, captured);
    if (captured[1:0] != 2'b10) fail($sformatf("TEST_MODE reads %b after writing 10", captured[1:0]));
    tap_set_test_mode(2'b01);
    tap_shift_dr(2, 128'h1, captured);
    if (captured[1:0] != 2'b01) fail($sformatf("TEST_MODE reads %b after writing 01", captured[1:0]));
    tap_set_test_mode(2'b00);
    tap_shift_dr(2, 128'h0, captured);
    if (captured[1:0] != 2'b00) fail($sformatf("TEST_MODE reads %b after writing 00", captured[1:0]));

    // TEST_MODE is two bits long and captures the mode in force
    tap_set_test_mode(2'b10);
    tap_shift_dr(10, 128'h2A5, captured);
    if (captured[9:0] != 10'h296) fail($sformatf("TEST_MODE shifted %h in mode 10", captured[9:0]));

    // Test-Logic-Reset reached with TMS alone clears the test modes
    tap_reset();
    test_mode_set = 1'b0;
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(2, '0, captured);
    if (captured[1:0] != 2'b00) fail($sformatf("TEST_MODE %b after Test-Logic-Reset through TMS", captured[1:0]));

    // tap_trst_n clears the instruction and the test modes
    tap_set_test_mode(2'b10);
    tap_trst_n = 1'b0;
    tap_idle(2);
    tap_trst_n = 1'b1;
    test_mode_set = 1'b0;
    tap_idle(1);
    tap_shift_dr(32, '0, captured);
    if (captured[31:0] != IDCODE) fail($sformatf("IDCODE %h after tap_trst_n", captured[31:0]));
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(2, '0, captured);
    if (captured[1:0] != 2'b00) fail($sformatf("TEST_MODE %b after tap_trst_n", captured[1:0]));
    repeat (8) @(posedge clk);
    check_alarm_code("after tap_trst_n");

    // Capture-DR and Capture-IR straight to Exit1: the test mode is written back unchanged,
    // and the instruction becomes the captured 0101, an unlisted code that selects BYPASS
    tap_set_test_mode(2'b10);
    tap_capture_update(1'b0);
    tap_shift_dr(2, 128'h2, captured);
    if (captured[1:0] != 2'b10) fail($sformatf("TEST_MODE reads %b after an update with no shift", captured[1:0]));
    tap_set_test_mode(2'b00);
    tap_capture_update(1'b1);
    tap_shift_dr(40, 128'h96, captured);
    if (captured[0] != 1'b0 || captured[8:1] != 8'h96) fail($sformatf("instruction 0101 from an IR update with no shift shifted %h", captured[39:0]));

    // a start without MBIST mode runs nothing: busy clears and done stays low
    step("MBIST start without MBIST mode");
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 128'h1, captured);
    tap_instruction(IR_MBIST_STATUS);
    begin
      int polls;
      polls = 0;
      captured = '0;
      captured[10*N_LANES+1] = 1'b1;
      while (captured[10*N_LANES+1] && polls < 20) begin
        tap_idle(4);
        tap_shift_dr(MBIST_BITS, '0, captured);
        polls++;
      end
    end
    if (captured[MBIST_BITS-1:0] != '0) begin
      fail($sformatf("MBIST_STATUS done %b busy %b fail %h after a start without MBIST mode", captured[10*N_LANES],
                     captured[10*N_LANES+1], captured[10*N_LANES-1:0]));
    end
  endtask

  // MAIN
  initial begin : main
    int seed;
    errors = 0;
    checks_on = 1'b0;
    alarm_mode = 0;
    test_mode_set = 1'b0;
    clk_cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    kp_valid = 1'b0;
    kp_data = '0;
    pyr_req_ready = 1'b0;
    pyr_rsp_valid = 1'b0;
    pyr_rsp_data = '0;
    desc_tready = 1'b0;
    ring_din = '0;
    ring_din_valid = 1'b0;
    tap_tck = 1'b0;
    tap_trst_n = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_tag = 1;
    outstanding = 0;
    accepted_total = 0;
    returned_total = 0;
    checked_total = 0;
    first_accept_ns = 0.0;
    last_beat_ns = 0.0;
    pyramid_last_due = 0;
    since_release = 1000;
    reset_edges = 0;
    rows_watched = 0;
    rows_accepted = 0;
    rows_idle = 0;
    ready_seen = 1'b0;
    edge_check = 1'b0;
    clk_rise_ns = 0.0;
    beat0_held = 1'b0;
    stalled = 1'b0;
    alarm_still = 0;
    alarm_before = 2'b00;
    ring_current_cycle = 0;
    ring_stopped = 1'b0;
    ring_latency_check = 1'b0;
    compare_descriptors = 1'b1;
    pyramid_latency = 8;
    pyramid_ready_percent = 100;
    desc_ready_percent = 100;
    kp_gap_percent = 0;
    fde_fault_pkg::remove();

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("ring_ns=%f", ring_period_ns)) begin
      ring_period_ns = test == "ring" ? 8.0 : 2.0;
    end
    $display("test %s, ring_clk %0.1f ns", test, ring_period_ns);

    case (test)
      "basic":        run_basic();
      "workload":     run_workload();
      "mix":          run_mix();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "parity":       run_parity();
      "reset_clk":    run_reset_clk();
      "reset_xfer":   run_reset_xfer();
      "mbist":        run_mbist();
      "strides":      run_strides();
      "pyramid":      run_pyramid();
      "tap":          run_tap();
      default:        fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge clk);
    $display("test %s: %0d keypoints accepted, %0d descriptors returned, %0d compared",
             test, accepted_total, returned_total, checked_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
