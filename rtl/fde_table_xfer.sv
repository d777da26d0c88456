// Table write and fetch transfer from the ring clock to the core clock by toggle handshake.
module fde_table_xfer (
  input  logic         scan_en,

  input  logic         ring_clk,
  input  logic         ring_rst_n,        // lane registers
  input  logic         ring_end_rst_n,    // ring end of the handshake
  input  logic         ring_cut,
  input  logic         tbl_valid,
  input  logic         tbl_fetch,
  input  logic         tbl_target,
  input  logic [7:0]   tbl_addr,
  input  logic [127:0] tbl_data,
  input  logic         drained_ring,
  output logic [127:0] hold_data,
  output logic         hold_valid,
  output logic         xfer_busy,
  output logic         cut_short_set,
  output logic         refused_set,

  input  logic         clk,
  input  logic         clk_end_rst_n,     // core end of the handshake
  input  logic         mbist_mode,        // synchronized to clk
  input  logic         allow,             // lane drained, disabled and idle
  output logic         xfer_active,
  output logic         collar_bist,       // the collars give the macros to MBIST
  output logic         st_ce,
  output logic         kt_ce,
  output logic         tbl_we,
  output logic [7:0]   tbl_waddr,
  output logic [127:0] tbl_wdata,
  input  logic [127:0] st_rdata,
  input  logic [63:0]  kt_rdata
);

  // RING SIDE
  logic         request_toggle;
  logic         ack_toggle;                // core side
  logic         ack_in_ring;
  logic         ack_seen;
  logic         pending_fetch;
  logic         accept;
  logic         done;
  logic         refused_core;              // core side, stable once acknowledged
  logic         send_fetch;
  logic         send_target;
  logic [7:0]   send_addr;
  logic [127:0] send_data;
  logic [127:0] word;                      // core side

  assign xfer_busy = request_toggle != ack_seen;
  assign accept    = tbl_valid && ring_end_rst_n && drained_ring && !xfer_busy;
  assign done      = ring_end_rst_n && ack_in_ring != ack_seen;

  fde_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_end_rst_n),
    .d     (ack_toggle),
    .q     (ack_in_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_end_rst_n) begin
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
      pending_fetch  <= 1'b0;
    end else begin
      if (accept) begin
        request_toggle <= !request_toggle;
        pending_fetch  <= tbl_fetch;
      end
      if (done) begin
        ack_seen <= ack_in_ring;
      end
    end
  end

  assign cut_short_set = ring_cut && xfer_busy && !pending_fetch;
  assign refused_set   = (tbl_valid && !accept) || (done && refused_core);

  // Held request, clocked only when a transfer is accepted
  logic send_clk;

  fde_icg u_send_icg (
    .clk     (ring_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_fetch  <= tbl_fetch;
    send_target <= tbl_target;
    send_addr   <= tbl_addr;
    send_data   <= tbl_data;
  end

  // Holding register for fetched words
  logic hold_load;
  logic hold_clk;

  assign hold_load = done && pending_fetch && !refused_core;

  fde_icg u_hold_icg (
    .clk     (ring_clk),
    .en      (hold_load || !ring_rst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!ring_rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept && tbl_fetch) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAPTURE
  } state_t;

  state_t     state;
  logic       request_in_core;
  logic       pending;
  logic       start;
  logic       fetch;
  logic       target;
  logic       word_load;
  logic       word_clk;

  fde_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_end_rst_n),
    .d     (request_toggle),
    .q     (request_in_core)
  );

  // A transfer waits while MBIST owns the tables
  assign pending = state == IDLE && request_in_core != ack_toggle && !mbist_mode;
  assign start   = pending && allow;

  // The collars change hands only in IDLE, so a transfer that has started keeps the functional port
  // until it is acknowledged. start needs mbist_mode clear, so both take the same value.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      collar_bist <= mbist_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      state        <= IDLE;
      ack_toggle   <= 1'b0;
      refused_core <= 1'b0;
      fetch        <= 1'b0;
      target       <= 1'b0;
      tbl_waddr    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state        <= ACCESS;
            refused_core <= 1'b0;
            fetch        <= send_fetch;
            target       <= send_target;
            tbl_waddr    <= send_addr;
          end else if (pending) begin
            refused_core <= 1'b1;
            ack_toggle   <= !ack_toggle;
          end
        end
        ACCESS: begin
          if (fetch) begin
            state <= CAPTURE;
          end else begin
            state      <= IDLE;
            ack_toggle <= !ack_toggle;
          end
        end
        default: begin
          state      <= IDLE;
          ack_toggle <= !ack_toggle;
        end
      endcase
    end
  end

  assign xfer_active = state != IDLE;
  assign st_ce       = state == ACCESS && !target;
  assign kt_ce       = state == ACCESS && target;
  assign tbl_we      = !fetch;
  assign tbl_wdata   = word;

  // Transfer word, written from the ring and read back by it
  assign word_load = start || state == CAPTURE;

  fde_icg u_word_icg (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (state == CAPTURE) begin
      word <= target ? {64'b0, kt_rdata} : st_rdata;
    end else begin
      word <= send_data;
    end
  end

endmodule
