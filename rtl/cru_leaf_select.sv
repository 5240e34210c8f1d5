// Leaf select. The sources named in the mask are placed on the leaves in port order,
// and in a second pass the fed-back first-pass result takes leaf 0 and the sources
// start at leaf 1. Leaves left over get the operation's identity. The select inputs
// lead the data by one cycle, so that only a registered one-hot choice sits in front
// of the leaf registers.
module cru_leaf_select
  import cru_pkg::*;
#(
  parameter int LEAVES = 6
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     select_valid,
  input  logic                     select_second,
  input  logic [SOURCES-1:0]       select_mask,
  input  logic [2:0]               select_op,
  input  logic [1:0]               select_kind,

  input  logic [SOURCES-1:0][63:0] in_data,
  input  logic [SOURCES-1:0]       in_err,
  input  logic [63:0]              feedback_data,
  input  logic                     feedback_err,

  output logic                     out_valid,
  output logic [2:0]               out_op,
  output logic [1:0]               out_kind,
  output logic [LEAVES-1:0][63:0]  out_data,
  output logic [LEAVES-1:0]        out_err
);

  // Leaf of each source
  logic [SOURCES-1:0][2:0] rank;

  always_comb begin
    logic [2:0] running;
    running = {2'b00, select_second};
    for (int source = 0; source < SOURCES; source++) begin
      rank[source] = running;
      running = running + {2'b00, select_mask[source]};
    end
  end

  // One-hot choice per leaf
  logic [LEAVES-1:0][SOURCES-1:0] pick;
  logic [LEAVES-1:0] fill;

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      for (int source = 0; source < SOURCES; source++) begin
        pick[leaf][source] = select_mask[source] && (rank[source] == 3'(leaf));
      end
      fill[leaf] = (pick[leaf] == '0) && !(leaf == 0 && select_second);
    end
  end

  logic data_valid;
  logic [LEAVES-1:0][SOURCES-1:0] pick_data;
  logic [LEAVES-1:0] fill_data;
  logic second_data;
  logic [2:0] op_data;
  logic [1:0] kind_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      pick_data <= pick;
      fill_data <= fill;
      second_data <= select_second;
      op_data <= select_op;
      kind_data <= select_kind;
    end
  end

  // Leaf values
  logic [LEAVES-1:0][63:0] leaf_data;
  logic [LEAVES-1:0] leaf_err;

  always_comb begin
    logic [63:0] identity_value;
    identity_value = identity(op_data, kind_data);
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      leaf_data[leaf] = fill_data[leaf] ? identity_value : 64'd0;
      leaf_err[leaf] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (pick_data[leaf][source]) begin
          leaf_data[leaf] = leaf_data[leaf] | in_data[source];
          leaf_err[leaf] = leaf_err[leaf] | in_err[source];
        end
      end
      if (leaf == 0 && second_data) begin
        leaf_data[leaf] = leaf_data[leaf] | feedback_data;
        leaf_err[leaf] = leaf_err[leaf] | feedback_err;
      end
    end
  end

  // Leaf registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      out_op <= op_data;
      out_kind <= kind_data;
      out_data <= leaf_data;
      out_err <= leaf_err;
    end
  end

endmodule
