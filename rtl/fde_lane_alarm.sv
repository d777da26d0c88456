// Parity checks and two-rail checker tree of one lane.
module fde_lane_alarm
  import fde_alarm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 force_idle,   // scan or MBIST mode
  input  logic [1:0]           idle_sel,     // static, from idle_sel_of at the top
  input  logic [7:0]           bank_valid,
  input  logic [7:0][63:0]     bank_word,
  input  logic                 st_valid,
  input  logic [127:0]         st_word,
  input  logic                 kt_valid,
  input  logic [63:0]          kt_word,
  input  logic                 kreg_valid,
  input  logic [127:0]         kreg_word,
  input  logic                 stride_valid,
  input  logic [2:0]           stride_word,  // {parity, code}
  output logic [1:0]           alarm_out
);

  // Checks are grouped by eight bytes: banks 0 to 7, the two halves of the sampling-table
  // word, the kernel-table word and the two halves of the kernel-register check. The stride
  // check is one pair and makes the last group on its own.
  localparam int BYTE_GROUPS = 13;
  localparam int GROUPS      = BYTE_GROUPS + 1;

  logic [BYTE_GROUPS-1:0][7:0][7:0] group_byte;
  logic [BYTE_GROUPS-1:0]           group_take;
  logic                             stride_take;
  logic [1:0]                       stride_pair;
  logic                             check_enable;
  logic [3:1][1:0]                  pattern;
  logic [GROUPS-1:0][1:0]           group_root;
  logic [GROUPS-1:0][1:0]           group_q;
  logic [1:0]                       lane_root;
  logic [1:0]                       lane_pattern;
  logic [1:0]                       lane_mix;

  // CHECK QUALIFIERS
  assign check_enable = rst_n & ~force_idle;

  assign group_byte[7:0]   = bank_word;
  assign group_byte[9:8]   = st_word;
  assign group_byte[10]    = kt_word;
  assign group_byte[12:11] = kreg_word;

  assign group_take[7:0]   = bank_valid & {8{check_enable}};
  assign group_take[9:8]   = {2{st_valid & check_enable}};
  assign group_take[10]    = kt_valid & check_enable;
  assign group_take[12:11] = {2{kreg_valid & check_enable}};
  assign stride_take       = stride_valid & check_enable;

  fde_idle_code u_idle (
    .clk     (clk),
    .rst_n   (rst_n),
    .pattern (pattern)
  );

  // BYTE CHECKS AND GROUP TREES
  // Group g feeds leaf g of the lane tree through one register, so its root carries the
  // delayed form of that leaf's label, and its bytes are labelled down from there.
  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_group
    localparam logic [1:0] GROUP_LABEL = delayed(heap_label(LANE_ROOT, GROUPS - 1 + g));

    logic [7:0][1:0] data_pair;
    logic [7:0][1:0] leaf_pair;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      localparam logic [1:0] BYTE_LABEL = heap_label(GROUP_LABEL, 7 + j);

      fde_parity_pair u_pair (
        .data (group_byte[g][j]),
        .pair (data_pair[j])
      );

      assign leaf_pair[j] = group_take[g] ? data_pair[j] : pattern[BYTE_LABEL];
    end

    fde_tworail_tree #(.LEAVES(8)) u_tree (
      .leaf (leaf_pair),
      .root (group_root[g])
    );
  end

  // STRIDE CHECK
  // The stride register holds a code and its parity bit, not a byte, so the pair is formed here.
  localparam logic [1:0] STRIDE_LABEL = delayed(heap_label(LANE_ROOT, GROUPS - 1 + BYTE_GROUPS));

  assign stride_pair = {stride_word[2], ^stride_word[1:0]};

  assign group_root[BYTE_GROUPS] = stride_take ? stride_pair : pattern[STRIDE_LABEL];

  // GROUP REGISTERS
  always_ff @(posedge clk) begin
    group_q <= group_root;
  end

  // LANE TREE
  fde_tworail_tree #(.LEAVES(GROUPS)) u_tree (
    .leaf (group_q),
    .root (lane_root)
  );

  // IDLE_SEL CELL
  // idle_sel 0 is not a label and takes the XOR pattern like 3.
  always_comb begin
    case (idle_sel)
      2'd1:    lane_pattern = pattern[1];
      2'd2:    lane_pattern = pattern[2];
      default: lane_pattern = pattern[3];
    endcase
  end

  fde_tworail_cell u_mix (
    .a (lane_root),
    .b (lane_pattern),
    .z (lane_mix)
  );

  always_ff @(posedge clk) begin
    alarm_out <= lane_mix;
  end

endmodule
