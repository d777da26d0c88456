// IEEE 1149.1 TAP controller with the test-mode and MBIST registers.
module fde_tap #(
  parameter int N_LANES = 8
) (
  input  logic                  tap_tck,
  input  logic                  tap_trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,
  input  logic                  rst_n,          // core reset port, clears the MBIST request
  output logic                  scan_mode,
  output logic                  mbist_mode,
  output logic                  start_toggle,
  input  logic                  ack_toggle,     // clk domain
  input  logic                  done,           // clk domain
  input  logic [10*N_LANES-1:0] fail            // clk domain, stable once done is seen
);

  localparam int STATUS_BITS = 10 * N_LANES + 2;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FDE0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift    <= 4'b0101;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0101;
        SHIFT_IR:         ir_shift    <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // MBIST HANDSHAKE, TAP END
  // The request toggle is cleared asynchronously by the core reset and only
  // its release waits for TCK, so a reset with TCK stopped cannot leave a
  // request that the core would see as new.
  logic core_rst_meta;
  /* verilator lint_off SYNCASYNCNET */
  // Also the synchronous reset of the status synchronizers.
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_meta <= 1'b0;
      core_rst_n    <= 1'b0;
    end else begin
      core_rst_meta <= 1'b1;
      core_rst_n    <= core_rst_meta;
    end
  end

  logic ack_sync;
  logic done_sync;
  logic status_done;
  logic status_busy;

  fde_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (core_rst_n),
    .d     ({ack_toggle, done}),
    .q     ({ack_sync, done_sync})
  );

  assign status_busy = ack_sync != start_toggle;
  assign status_done = done_sync && !status_busy;

  // DATA REGISTERS
  logic [STATUS_BITS-1:0] dr_shift;
  logic [1:0]             test_mode;

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= '0;
      case (instruction)
        IR_IDCODE:       dr_shift[31:0] <= IDCODE_VALUE;
        IR_TEST_MODE:    dr_shift[1:0]  <= test_mode;
        IR_MBIST_STATUS: dr_shift       <= {status_busy, status_done, status_done ? fail : '0};
        default:         ;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int b = 0; b < STATUS_BITS - 1; b++) begin
        dr_shift[b] <= dr_shift[b+1];
      end
      dr_shift[STATUS_BITS-1] <= tap_tdi;
      case (instruction)
        IR_IDCODE:       dr_shift[31] <= tap_tdi;
        IR_TEST_MODE:    dr_shift[1]  <= tap_tdi;
        IR_MBIST_STATUS: ;
        default:         dr_shift[0]  <= tap_tdi;
      endcase
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      test_mode <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= '0;
    end else if (state == UPDATE_DR && instruction == IR_TEST_MODE) begin
      test_mode <= dr_shift[1:0];
    end
  end

  assign scan_mode  = test_mode[0];
  assign mbist_mode = test_mode[1];

  always_ff @(posedge tap_tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  // TDO, FALLING EDGE
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
