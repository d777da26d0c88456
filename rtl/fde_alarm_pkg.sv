// Idle pattern labels of the two-rail checker trees and the lane idle_sel table.
package fde_alarm_pkg;

  // A label names an idle pattern by the counter bits it uses: 1 is bit 0, 2 is bit 1 and
  // 3 is their XOR. A checker cell fed labels a and b gives label a ^ b, and sees all four
  // input code words within four cycles exactly when a and b are different and nonzero.
  // One register stage swaps labels 2 and 3, because bit 1 one cycle late equals the
  // complement of the XOR, and label 1 only changes polarity.

  // ROOT LABELS
  localparam logic [1:0] LANE_ROOT = 2'd1;   // lane tree root, before the idle_sel cell
  localparam logic [1:0] TOP_ROOT  = 2'd1;   // engine tree root

  function automatic logic [1:0] rotate(input logic [1:0] label, input int steps);
    logic [1:0] result;
    result = label;
    for (int i = 0; i < steps % 3; i++) begin
      result = (result == 2'd3) ? 2'd1 : result + 2'd1;
    end
    return result;
  endfunction

  function automatic logic [1:0] delayed(input logic [1:0] label);
    logic [1:0] result;
    case (label)
      2'd2:    result = 2'd3;
      2'd3:    result = 2'd2;
      default: result = label;
    endcase
    return result;
  endfunction

  // A left child takes the parent's label rotated once and a right child rotated twice,
  // so every cell of a heap-ordered tree gets two different labels.
  function automatic logic [1:0] heap_label(input logic [1:0] root, input int node);
    int steps;
    int index;
    steps = 0;
    index = node;
    while (index > 0) begin
      steps = steps + ((index % 2 == 1) ? 1 : 2);
      index = (index - 1) / 2;
    end
    return rotate(root, steps);
  endfunction

  // Label of a lane's alarm_out, one register after its idle_sel cell.
  function automatic logic [1:0] lane_output_label(input logic [1:0] idle_sel);
    return delayed(LANE_ROOT ^ idle_sel);
  endfunction

  // Leaves of the engine tree: one per lane and one per leftover pair of patch-bus groups.
  function automatic int top_leaves(input int n_lanes);
    return n_lanes + (8 - n_lanes) / 2;
  endfunction

  // Label that the engine tree expects from the cell of lane i (lane with its patch-bus group).
  function automatic logic [1:0] top_leaf_label(input int lane, input int n_lanes);
    return heap_label(TOP_ROOT, top_leaves(n_lanes) - 1 + lane);
  endfunction

  // idle_sel of lane i. The lane output must differ from the label that the engine tree
  // expects from the lane's cell, so that the patch-bus group paired with it can be given
  // the third label.
  function automatic logic [1:0] idle_sel_of(input int lane, input int n_lanes);
    logic [1:0] first;
    first = rotate(LANE_ROOT, 1);
    if (lane_output_label(first) != top_leaf_label(lane, n_lanes)) begin
      return first;
    end
    return rotate(LANE_ROOT, 2);
  endfunction

endpackage
