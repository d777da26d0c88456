// March C- controller driving the memory collars of every lane.
module fde_mbist_ctrl #(
  parameter int N_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_start_n,    // core reset two cycles ahead of rst_n
  input  logic                    mbist_mode,
  // handshake with the TAP
  input  logic                    start_toggle,   // tap_tck domain
  output logic                    ack_toggle,     // follows start_toggle when a request is finished
  output logic                    done,
  output logic [10*N_LANES-1:0]   fail,
  // commands to the first column stage
  output logic                    bist_valid,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_data,
  output logic                    bist_clear,
  input  logic [N_LANES-1:0][9:0] lane_fail
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic       start_level;
  logic       start_seen;
  logic       start;
  logic       ran;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [5:0] drain_count;

  // START REQUEST
  // rst_n clears the TAP's toggle at once but reaches this end only through the reset
  // synchronizer. The start side therefore takes the earlier reset and a third stage, so a
  // toggle cleared by rst_n always arrives after that reset and is never seen as a start.
  logic start_synced;

  fde_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_start_n),
    .d     (start_toggle),
    .q     (start_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_start_n) begin
      start_level <= 1'b0;
      start_seen  <= 1'b0;
    end else begin
      start_level <= start_synced;
      start_seen  <= start_level;
    end
  end

  assign start = start_level ^ start_seen;

  // MARCH ELEMENTS
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic two_ops;
  logic descending;
  logic op_write;
  logic op_data;
  logic element_end;

  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign op_write    = element == 3'd0 || (two_ops && second_op);
  assign op_data     = (element == 3'd1 || element == 3'd3) ? second_op
                     : (element == 3'd2 || element == 3'd4) ? !second_op
                     : 1'b0;
  assign element_end = (!two_ops || second_op) && (descending ? address == 8'd0 : address == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ack_toggle  <= 1'b0;
      done        <= 1'b0;
      ran         <= 1'b0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done  <= 1'b0;
            ran   <= mbist_mode;
            state <= mbist_mode ? CLEAR : DRAIN;
          end
        end
        CLEAR: begin
          element   <= '0;
          second_op <= 1'b0;
          address   <= '0;
          state     <= RUN;
        end
        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                state <= DRAIN;
              end
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        default: begin
          // Wait until the last compare has reached the fail registers.
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'd63) begin
            done       <= ran;
            ack_toggle <= start_seen;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= state == RUN;
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_we   <= op_write;
    bist_addr <= address;
    bist_data <= op_data;
  end

  // FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= lane_fail;
    end
  end

endmodule
