// Pyramid row fetch, parity generation and patch-bus source.
module fde_pyr_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // from the dispatcher
  output logic         fetch_ready,
  input  logic         fetch_valid,
  input  logic [2:0]   fetch_lane,
  input  logic [1:0]   fetch_slot,
  input  logic [47:0]  fetch_kp,
  // pyramid port
  output logic         pyr_req_valid,   // registered; the top gates it with the reset synchronizer
  output logic [28:0]  pyr_req_addr,
  input  logic         pyr_req_ready,
  input  logic         pyr_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 0 of every pixel is dropped at the west edge.
  input  logic [255:0] pyr_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // patch bus and command bus, into the first column stage
  output logic         pb_valid,
  output logic [2:0]   pb_lane,
  output logic [1:0]   pb_slot,
  output logic [4:0]   pb_row,
  output logic [255:0] pb_data,
  output logic         cmd_valid,
  output logic [2:0]   cmd_lane,
  output logic [1:0]   cmd_slot,
  output logic [47:0]  cmd_kp
);

  localparam int TAG_DEPTH = 4;
  localparam int OWED_MAX = 64;                 // rows a store may owe
  localparam int IN_FLIGHT_MAX = OWED_MAX + 2;

  // DROP WINDOW AFTER RESET
  // Rows owed by the store from before a reset may still arrive, so for 64
  // cycles after reset every response is dropped and no request is issued.
  logic [6:0] drop_count;
  logic       drop_done;

  assign drop_done = drop_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (!drop_done) begin
      drop_count <= drop_count + 7'd1;
    end
  end

  // NEXT PATCH
  logic        next_valid;
  logic [2:0]  next_lane;
  logic [1:0]  next_slot;
  logic [47:0] next_kp;
  logic        start_patch;

  assign fetch_ready = !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (fetch_valid) begin
      next_valid <= 1'b1;
    end else if (start_patch) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      next_lane <= fetch_lane;
      next_slot <= fetch_slot;
      next_kp   <= fetch_kp;
    end
  end

  // TAG FIFO
  // One entry per patch whose rows are requested and not yet all returned.
  logic [TAG_DEPTH-1:0][52:0] tag;
  logic [1:0]                 tag_write_ptr;
  logic [1:0]                 tag_read_ptr;
  logic [2:0]                 tag_count;
  logic                       tag_pop;
  logic [2:0]                 head_lane;
  logic [1:0]                 head_slot;
  logic [47:0]                head_kp;

  // The free entry at the write pointer follows the next-patch register, so
  // starting a patch only has to advance the pointer.
  always_ff @(posedge clk) begin
    if (tag_count != 3'(TAG_DEPTH)) begin
      tag[tag_write_ptr] <= {next_lane, next_slot, next_kp};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
      tag_count     <= '0;
    end else begin
      if (start_patch) begin
        tag_write_ptr <= tag_write_ptr + 2'd1;
      end
      if (tag_pop) begin
        tag_read_ptr <= tag_read_ptr + 2'd1;
      end
      tag_count <= tag_count + {2'd0, start_patch} - {2'd0, tag_pop};
    end
  end

  assign {head_lane, head_slot, head_kp} = tag[tag_read_ptr];

  // ROW REQUESTS
  logic        gen_active;
  logic [4:0]  gen_count;
  logic [2:0]  gen_level;
  logic [12:0] gen_row;
  logic [12:0] gen_x;
  logic        gen_last;
  logic        push;
  logic        tail_valid;
  logic [6:0]  in_flight;          // pushed requests whose rows are not yet registered
  logic [6:0]  in_flight_left;
  logic        rsp_accept;

  // A row counts from its push, a cycle before the port offers it, until its
  // response is registered, a cycle after the store returns it. A store at the
  // 64-cycle bound therefore leaves 65 rows counted at each push, so the limit
  // is two above the rows it may owe. The bound itself keeps the store at 64.
  assign in_flight_left = in_flight - {6'd0, rsp_accept};
  assign gen_last       = gen_count == 5'd31;
  assign push           = gen_active && !tail_valid && in_flight_left < 7'(IN_FLIGHT_MAX);
  assign start_patch      = next_valid && drop_done && (tag_count != 3'(TAG_DEPTH))
                         && (!gen_active || (push && gen_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active  <= 1'b0;
      in_flight   <= '0;
    end else begin
      if (start_patch) begin
        gen_active <= 1'b1;
      end else if (push && gen_last) begin
        gen_active <= 1'b0;
      end
      in_flight   <= in_flight_left + {6'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (start_patch) begin
      gen_count <= '0;
      gen_level <= next_kp[28:26];
      gen_row   <= next_kp[25:13];
      gen_x     <= next_kp[12:0];
    end else if (push) begin
      gen_count <= gen_count + 5'd1;
      gen_row   <= gen_row + 13'd1;
    end
  end

  // REQUEST BUFFER
  // Two requests are held ahead of the port, so pyr_req_ready only selects
  // whether the port register holds or takes the next one.
  logic [28:0] tail_addr;
  logic [28:0] push_addr;
  logic        pop;

  assign push_addr = {gen_level, gen_row, gen_x};
  assign pop       = pyr_req_valid && pyr_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pyr_req_valid <= 1'b0;
      tail_valid    <= 1'b0;
    end else if (pop || !pyr_req_valid) begin
      pyr_req_valid <= tail_valid || push;
      tail_valid    <= 1'b0;
    end else begin
      tail_valid <= tail_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !pyr_req_valid) begin
      pyr_req_addr <= tail_valid ? tail_addr : push_addr;
    end
    if (push) begin
      tail_addr <= push_addr;
    end
  end

  // RESPONSE INPUT REGISTER
  logic         rsp_valid_in;
  logic [223:0] rsp_pixels;   // upper seven bits of each pixel
  logic [4:0]   rsp_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_in <= 1'b0;
    end else begin
      rsp_valid_in <= pyr_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      rsp_pixels[7*k +: 7] <= pyr_rsp_data[8*k+1 +: 7];
    end
  end

  assign rsp_accept = rsp_valid_in && drop_done;
  assign tag_pop    = rsp_accept && rsp_row == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_row <= '0;
    end else if (rsp_accept) begin
      rsp_row <= rsp_row + 5'd1;
    end
  end

  // PARITY AND PATCH-BUS SOURCE
  logic         pb_clk;
  logic [255:0] stored_bytes;

  for (genvar k = 0; k < 32; k++) begin : g_parity
    assign stored_bytes[8*k +: 7] = rsp_pixels[7*k +: 7];
    assign stored_bytes[8*k+7]    = ~^rsp_pixels[7*k +: 7];
  end

  fde_icg u_pb_icg (
    .clk     (clk),
    .en      (rsp_accept || !rst_n),
    .test_en (scan_en),
    .gclk    (pb_clk)
  );

  always_ff @(posedge pb_clk) begin
    pb_lane <= head_lane;
    pb_slot <= head_slot;
    pb_row  <= rsp_row;
    pb_data <= stored_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else begin
      pb_valid <= rsp_accept;
    end
  end

  // START COMMAND
  // The command leaves one cycle after row 31 of its patch.
  logic [47:0] last_kp;

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      last_kp <= head_kp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= pb_valid && pb_row == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    cmd_lane <= pb_lane;
    cmd_slot <= pb_slot;
    cmd_kp   <= last_kp;
  end

endmodule
