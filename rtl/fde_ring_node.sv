// Configuration ring node that decodes packets for one destination and registers the ring once.
module fde_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   node_dest,
  input  logic         accept_broadcast,
  input  logic         in_valid,
  input  logic [7:0]   in_byte,
  output logic         out_valid,
  output logic [7:0]   out_byte,
  output logic         reg_we,
  output logic [7:0]   reg_addr,
  output logic [7:0]   reg_wdata,
  input  logic [7:0]   reg_rdata,
  output logic         tbl_valid,
  output logic         tbl_fetch,
  output logic         tbl_target,
  output logic [7:0]   tbl_addr,
  output logic [127:0] tbl_data,
  input  logic [127:0] hold_data
);

  localparam logic [3:0] BROADCAST = 4'd15;
  localparam logic [1:0] OP_WRITE  = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;
  localparam logic [1:0] OP_FETCH  = 2'd2;
  localparam logic [1:0] TGT_REG   = 2'd0;
  localparam logic [1:0] TGT_ST    = 2'd1;
  localparam logic [1:0] TGT_KT    = 2'd2;

  logic [4:0] position;        // byte index within the packet
  logic       unicast;         // header named this node
  logic       broadcast;       // header named every lane and this node takes it
  logic [1:0] operation;
  logic [1:0] target;

  // PACKET POSITION
  // Saturates at 31, well past the longest packet of 18 bytes. Reset parks it
  // at 31, so a packet already running when reset ends is ignored up to its gap.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 5'd31;
    end else if (!in_valid) begin
      position <= '0;
    end else begin
      position <= position + 5'(position != 5'd31);
    end
  end

  // HEADER AND ADDRESS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      unicast   <= 1'b0;
      broadcast <= 1'b0;
      operation <= '0;
      target    <= '0;
      reg_addr  <= '0;
    end else if (in_valid && position == 5'd0) begin
      unicast   <= in_byte[7:4] == node_dest;
      broadcast <= in_byte[7:4] == BROADCAST && accept_broadcast;
      operation <= in_byte[3:2];
      target    <= in_byte[1:0];
    end else if (in_valid && position == 5'd1) begin
      reg_addr <= in_byte;
    end
  end

  assign tbl_addr = reg_addr;

  // PAYLOAD DECODE
  logic       in_payload;
  logic [4:0] payload_index;
  logic [4:0] payload_last;
  logic       table_target;
  logic       act_write;
  logic       act_read;
  logic       act_fetch;
  logic       last_byte;

  assign in_payload    = in_valid && position >= 5'd2;
  assign payload_index = position - 5'd2;
  assign table_target  = target == TGT_ST || target == TGT_KT;
  assign act_write     = (unicast || broadcast) && operation == OP_WRITE && (target == TGT_REG || table_target);
  assign act_read      = unicast && operation == OP_READ && (target == TGT_REG || table_target);
  assign act_fetch     = unicast && operation == OP_FETCH && table_target;

  always_comb begin
    case (target)
      TGT_ST:  payload_last = 5'd15;
      TGT_KT:  payload_last = 5'd7;
      default: payload_last = 5'd0;
    endcase
  end

  assign last_byte = in_payload && payload_index == payload_last;

  // WRITE AND FETCH PULSES
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_we     <= 1'b0;
      tbl_valid  <= 1'b0;
      tbl_fetch  <= 1'b0;
      tbl_target <= 1'b0;
    end else begin
      reg_we    <= last_byte && act_write && target == TGT_REG;
      tbl_valid <= last_byte && table_target && (act_write || act_fetch);
      if (last_byte) begin
        tbl_fetch  <= operation == OP_FETCH;
        tbl_target <= target == TGT_KT;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_wdata <= '0;
    end else if (in_payload && payload_index == 5'd0 && act_write && target == TGT_REG) begin
      reg_wdata <= in_byte;
    end
  end

  // TABLE PAYLOAD
  for (genvar k = 0; k < 16; k++) begin : g_payload
    always_ff @(posedge ring_clk) begin
      if (in_payload && payload_index == 5'(k) && act_write && table_target) begin
        tbl_data[8*k +: 8] <= in_byte;
      end
    end
  end

  // READ REPLACEMENT
  logic       replace;
  logic [7:0] read_byte;

  assign replace = in_payload && act_read && payload_index <= payload_last;

  assign read_byte = target == TGT_REG ? reg_rdata : hold_data[8*payload_index[3:0] +: 8];

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_byte  <= '0;
    end else begin
      out_valid <= in_valid;
      out_byte  <= replace ? read_byte : in_byte;
    end
  end

endmodule
