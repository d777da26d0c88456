// Four-entry queue of start commands into the lane core.
module fde_start_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_lane,
  input  logic [1:0]  cmd_slot,
  input  logic [47:0] cmd_kp,
  output logic        start_valid,
  output logic [1:0]  start_slot,
  output logic [47:0] start_kp,
  input  logic        start_ready,
  output logic        empty
);

  logic [3:0][1:0]  slot_entry;
  logic [3:0][47:0] kp_entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [1:0]       hold_off;
  logic             push;
  logic             pop;

  assign push = cmd_valid && cmd_lane == lane_id && count != 3'd4;
  assign pop  = start_valid && start_ready;

  // A new command waits two cycles so that the second half of its last patch row is in the banks
  // before the core can read it.
  assign start_valid = count != 3'd0 && hold_off == 2'd0;
  assign start_slot  = slot_entry[read_pointer];
  assign start_kp    = kp_entry[read_pointer];
  assign empty       = count == 3'd0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      hold_off      <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        hold_off      <= 2'd2;
      end else if (hold_off != 2'd0) begin
        hold_off <= hold_off - 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ENTRIES
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  slot;
    logic [47:0] kp;

    fde_icg u_icg (
      .clk     (clk),
      .en      (push && write_pointer == 2'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= cmd_slot;
      kp   <= cmd_kp;
    end

    assign slot_entry[k] = slot;
    assign kp_entry[k]   = kp;
  end

endmodule
