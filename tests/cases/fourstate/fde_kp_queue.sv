// Keypoint FIFO whose count has lost its reset, the must-fail case of the four-state run.
module fde_kp_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kp_valid,
  input  logic [47:0] kp_data,
  output logic        kp_ready,
  output logic        head_valid,
  output logic [47:0] head_kp,
  input  logic        pop,
  output logic        empty
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][47:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [4:0]             count;
  logic [4:0]             count_after_pop;
  logic                   push;
  logic                   ready_next;

  assign push = kp_valid && kp_ready;

  // STORAGE
  // Each entry has its own clock gate, so the write data goes straight from
  // the port to the flops and only the gate enables see kp_valid.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    fde_icg u_icg (
      .clk     (clk),
      .en      ((push && write_ptr == 4'(e)) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [47:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= kp_data;
    end

    assign entry[e] = word;
  end

  // POINTERS AND COUNT
  assign count_after_pop = count - {4'd0, pop};

  // kp_ready is registered, so both outcomes of this cycle's push are
  // prepared from registers and kp_valid only selects between them.
  assign ready_next = push ? (count_after_pop < 5'd15) : (count_after_pop < 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      kp_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count    <= count_after_pop + {4'd0, push};
      kp_ready <= ready_next;
    end
  end

  // HEAD
  assign head_valid = count != 5'd0;
  assign head_kp    = entry[read_ptr];
  assign empty      = !head_valid;

endmodule
