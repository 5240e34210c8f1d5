// Combine tree of LEAVES - 1 nodes in a fixed shape, with one result per cycle.
// Each level pairs its inputs in port order, (0,1), (2,3) and so on, and a last input
// without a partner is delayed by NODE_STAGES registers and passed to the next level
// unchanged. The result leaves NODE_STAGES * tree_levels(LEAVES) cycles after its
// inputs, and only the valid pipeline has a reset.
module cru_combine_tree import cru_pkg::*; #(
  parameter int LEAVES = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [2:0]             in_op,
  input  logic [1:0]             in_kind,
  input  logic [LEAVES-1:0][63:0] in_data,
  input  logic [LEAVES-1:0]      in_err,
  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic                   out_err
);

  localparam int LEVELS = tree_levels(LEAVES);
  localparam int LATENCY = NODE_STAGES * LEVELS;

  function automatic int level_width(input int level);
    int width;
    width = LEAVES;
    for (int step = 0; step < level; step++) begin
      width = (width + 1) / 2;
    end
    return width;
  endfunction

  // Values between levels
  // Level 0 holds the leaves. Slots past a level's width are tied to 0 and never read.
  logic [63:0] item_data [LEVELS + 1][LEAVES];
  logic        item_err [LEVELS + 1][LEAVES];
  logic [2:0]  item_op [LEVELS + 1][LEAVES];
  logic [1:0]  item_kind [LEVELS + 1][LEAVES];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign item_data[0][leaf] = in_data[leaf];
    assign item_err[0][leaf] = in_err[leaf];
    assign item_op[0][leaf] = in_op;
    assign item_kind[0][leaf] = in_kind;
  end

  // Levels
  // Item 0 of every level past the leaves is a node output, and its op and kind serve
  // the whole next level.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = level_width(level - 1);
    localparam int WIDTH = level_width(level);

    for (genvar index = 0; index < LEAVES; index++) begin : g_item
      if (index < WIDTH && 2 * index + 1 < INPUTS) begin : g_node
        cru_combine_node u_node (
          .clk(clk),
          .op(item_op[level - 1][0]),
          .kind(item_kind[level - 1][0]),
          .a(item_data[level - 1][2 * index]),
          .b(item_data[level - 1][2 * index + 1]),
          .a_err(item_err[level - 1][2 * index]),
          .b_err(item_err[level - 1][2 * index + 1]),
          .y(item_data[level][index]),
          .y_err(item_err[level][index]),
          .out_op(item_op[level][index]),
          .out_kind(item_kind[level][index])
        );
      end else if (index < WIDTH) begin : g_pass
        logic [NODE_STAGES-1:0][63:0] pass_data;
        logic [NODE_STAGES-1:0]       pass_err;

        always_ff @(posedge clk) begin
          pass_data[0] <= item_data[level - 1][2 * index];
          pass_err[0] <= item_err[level - 1][2 * index];
          for (int stage = 1; stage < NODE_STAGES; stage++) begin
            pass_data[stage] <= pass_data[stage - 1];
            pass_err[stage] <= pass_err[stage - 1];
          end
        end

        assign item_data[level][index] = pass_data[NODE_STAGES - 1];
        assign item_err[level][index] = pass_err[NODE_STAGES - 1];
        assign item_op[level][index] = 3'd0;
        assign item_kind[level][index] = 2'd0;
      end else begin : g_unused
        assign item_data[level][index] = 64'd0;
        assign item_err[level][index] = 1'b0;
        assign item_op[level][index] = 3'd0;
        assign item_kind[level][index] = 2'd0;
      end
    end
  end

  // Valid pipeline
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY - 1];
  assign out_data = item_data[LEVELS][0];
  assign out_err = item_err[LEVELS][0];

endmodule
