// Register copy of the eight smoothing kernels and their strides, loaded from the kernel table.
module fde_kernel_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_request,  // pulse from the shell
  input  logic         hold_off,      // a keypoint is in progress
  output logic         busy,
  output logic         loaded,
  output logic         kt_ren,
  output logic [6:0]   kt_raddr,
  input  logic [63:0]  kt_rdata,
  input  logic [2:0]   stride_kernel,
  input  logic         stride_read,    // the sequencer takes stride_code
  output logic [1:0]   stride_code,
  output logic         stride_chk_valid,
  output logic [2:0]   stride_chk_bits, // code and parity of the stride read
  input  logic [7:0]   weight_kernel,  // one-hot
  output logic [127:0] weights        // bytes with parity, byte n is the weight of tap n
);

  // LOAD SEQUENCE
  logic       pending;
  logic       running;
  logic [4:0] issue_word;
  logic       write_valid;
  logic [4:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      running     <= 1'b0;
      issue_word  <= '0;
      kt_ren      <= 1'b0;
      kt_raddr    <= '0;
      write_valid <= 1'b0;
      write_word  <= '0;
      loaded      <= 1'b0;
    end else begin
      if (load_request) begin
        pending <= 1'b1;
        loaded  <= 1'b0;
      end else if (pending && !hold_off && !running) begin
        pending    <= 1'b0;
        running    <= 1'b1;
        issue_word <= '0;
      end

      kt_ren   <= running && !load_request;
      kt_raddr <= {2'b00, issue_word};
      if (running) begin
        issue_word <= issue_word + 5'd1;
        if (issue_word == 5'd16 || load_request)
          running <= 1'b0;
      end

      write_valid <= kt_ren && !load_request;
      write_word  <= kt_raddr[4:0];
      if (write_valid && write_word == 5'd16 && !load_request && !pending)
        loaded <= 1'b1;
    end
  end

  assign busy = pending || running || kt_ren || write_valid;

  // KERNEL STORAGE
  // Each table word sits behind its own clock gate, so the flops take kt_rdata
  // without a hold multiplexer and need no reset.
  logic [15:0][63:0] weight_word;
  logic [7:0][2:0]   stride;   // {parity, code}

  for (genvar word = 0; word < 17; word++) begin : g_word
    logic gclk;
    logic write_enable;

    assign write_enable = (write_valid && write_word == 5'(word)) || !rst_n;

    fde_icg u_icg (
      .clk     (clk),
      .en      (write_enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    if (word < 16) begin : g_weight
      logic [63:0] stored;
      always_ff @(posedge gclk) begin
        stored <= kt_rdata;
      end
      assign weight_word[word] = stored;
    end else begin : g_stride
      // Bits 6:2 are unused, so one flop keeps the parity of bits 7:2 for the whole byte.
      always_ff @(posedge gclk) begin
        for (int kernel = 0; kernel < 8; kernel++) begin
          stride[kernel] <= {^kt_rdata[8*kernel+2 +: 6], kt_rdata[8*kernel +: 2]};
        end
      end
    end
  end

  // STRIDE READ
  logic [2:0] stride_bits;

  assign stride_bits = stride[stride_kernel];
  assign stride_code = stride_bits[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_chk_valid <= 1'b0;
    end else begin
      stride_chk_valid <= stride_read;
    end
  end

  always_ff @(posedge clk) begin
    stride_chk_bits <= stride_bits;
  end

  // WEIGHT SELECT
  logic [7:0][127:0] kernel_bytes;

  for (genvar kernel = 0; kernel < 8; kernel++) begin : g_kernel_bytes
    assign kernel_bytes[kernel] = {weight_word[2*kernel+1], weight_word[2*kernel]};
  end

  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int kernel = 0; kernel < 8; kernel++)
      selected = selected | ({128{weight_kernel[kernel]}} & kernel_bytes[kernel]);
  end

  always_ff @(posedge clk) begin
    weights <= selected;
  end

endmodule
