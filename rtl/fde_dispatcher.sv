// Slot tracking and round-robin assignment of keypoints to lanes.
module fde_dispatcher #(
  parameter int N_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    head_valid,
  input  logic [47:0]             head_kp,
  output logic                    pop,
  input  logic [N_LANES-1:0]      lane_ready,
  input  logic [N_LANES-1:0]      rel_valid,
  input  logic [N_LANES-1:0][1:0] rel_slot,
  input  logic                    fetch_ready,
  output logic                    fetch_valid,
  output logic [2:0]              fetch_lane,
  output logic [1:0]              fetch_slot,
  output logic [47:0]             fetch_kp,
  output logic [N_LANES-1:0]      disp_busy,
  output logic                    all_free
);

  logic [N_LANES-1:0][3:0] slot_busy;
  logic [N_LANES-1:0]      eligible;
  logic [2:0]              last_lane;
  logic                    choice_found;
  logic [2:0]              choice_lane;
  logic [1:0]              choice_slot;
  logic [3:0]              choice_free;
  logic                    pick_valid;
  logic [2:0]              pick_lane;
  logic [1:0]              pick_slot;
  logic                    assign_now;

  // LANE CHOICE
  for (genvar i = 0; i < N_LANES; i++) begin : g_eligible
    assign eligible[i]  = lane_ready[i] && !(&slot_busy[i]);
    assign disp_busy[i] = |slot_busy[i];
  end

  always_comb begin
    logic [3:0] index;
    choice_found = 1'b0;
    choice_lane  = last_lane;
    for (int step = 1; step <= N_LANES; step++) begin
      index = {1'b0, last_lane} + 4'(step);
      if (index >= 4'(N_LANES)) begin
        index = index - 4'(N_LANES);
      end
      if (!choice_found && eligible[index[2:0]]) begin
        choice_found = 1'b1;
        choice_lane  = index[2:0];
      end
    end
  end

  assign choice_free = ~slot_busy[choice_lane];

  always_comb begin
    choice_slot = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (choice_free[s]) begin
        choice_slot = 2'(s);
      end
    end
  end

  // PICK REGISTER
  // The choice is registered and used a cycle later. A pick is dropped in the
  // cycle it is used, so the next one always sees the updated slot state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_lane  <= '0;
      pick_slot  <= '0;
    end else begin
      pick_valid <= choice_found && !assign_now;
      pick_lane  <= choice_lane;
      pick_slot  <= choice_slot;
    end
  end

  // ASSIGNMENT
  assign assign_now  = pick_valid && head_valid && fetch_ready;
  assign pop         = assign_now;
  assign fetch_valid = assign_now;
  assign fetch_lane  = pick_lane;
  assign fetch_slot  = pick_slot;
  assign fetch_kp    = head_kp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      last_lane <= 3'(N_LANES - 1);
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        for (int s = 0; s < 4; s++) begin
          if (rel_valid[i] && rel_slot[i] == 2'(s)) begin
            slot_busy[i][s] <= 1'b0;
          end else if (assign_now && pick_lane == 3'(i) && pick_slot == 2'(s)) begin
            slot_busy[i][s] <= 1'b1;
          end
        end
      end
      if (assign_now) begin
        last_lane <= pick_lane;
      end
    end
  end

  assign all_free = ~|disp_busy;

endmodule
