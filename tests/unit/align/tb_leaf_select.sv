// Leaf select testbench: every contributor mask, both passes and every operation
module tb_leaf_select;
  import cru_pkg::*;

  parameter int LEAVES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic select_valid = 1'b0;
  logic select_second = 1'b0;
  logic [SOURCES-1:0] select_mask = '0;
  logic [2:0] select_op = '0;
  logic [1:0] select_kind = '0;
  logic [SOURCES-1:0][63:0] in_data;
  logic [SOURCES-1:0] in_err;
  logic [63:0] feedback_data;
  logic feedback_err;
  logic out_valid;
  logic [2:0] out_op;
  logic [1:0] out_kind;
  logic [LEAVES-1:0][63:0] out_data;
  logic [LEAVES-1:0] out_err;

  cru_leaf_select #(.LEAVES(LEAVES)) dut (.*);

  int checks = 0;
  int errors = 0;

  // Identity values as the interface lists them
  function automatic logic [63:0] expected_identity(input logic [2:0] op, input logic [1:0] kind);
    case (op)
      OP_SUM: return (kind == TYPE_FP64) ? 64'h8000_0000_0000_0000 : 64'd0;
      OP_MIN: begin
        if (kind == TYPE_FP64) return 64'h7FF0_0000_0000_0000;
        if (kind == TYPE_SINT) return 64'h7FFF_FFFF_FFFF_FFFF;
        return 64'hFFFF_FFFF_FFFF_FFFF;
      end
      OP_MAX: begin
        if (kind == TYPE_FP64) return 64'hFFF0_0000_0000_0000;
        if (kind == TYPE_SINT) return 64'h8000_0000_0000_0000;
        return 64'd0;
      end
      OP_AND: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return 64'd0;
    endcase
  endfunction

  // Cases are streamed one a cycle: select at cycle c, data at c+1, leaves at c+2
  typedef struct {
    int mask;
    int second;
    int op;
    int kind;
  } case_t;

  case_t cases [$];
  case_t pending_case;
  logic [LEAVES-1:0][63:0] want_data [$];
  logic [LEAVES-1:0] want_err [$];
  logic [2:0] want_op [$];
  logic [1:0] want_kind [$];
  logic want_valid [$];
  logic data_pending = 1'b0;

  task automatic expect_leaves(input case_t item);
    logic [LEAVES-1:0][63:0] data;
    logic [LEAVES-1:0] err;
    int placed;
    placed = 0;
    if (item.second != 0) begin
      data[0] = feedback_data;
      err[0] = feedback_err;
      placed = 1;
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (item.mask[source]) begin
        data[placed] = in_data[source];
        err[placed] = in_err[source];
        placed++;
      end
    end
    for (int leaf = placed; leaf < LEAVES; leaf++) begin
      data[leaf] = expected_identity(3'(item.op), 2'(item.kind));
      err[leaf] = 1'b0;
    end
    want_data.push_back(data);
    want_err.push_back(err);
    want_op.push_back(3'(item.op));
    want_kind.push_back(2'(item.kind));
  endtask

  initial begin
    case_t item;
    int limit;
    void'($urandom(7));
    for (int second = 0; second < 2; second++) begin
      for (int mask = 0; mask < (1 << SOURCES); mask++) begin
        limit = second ? LEAVES - 1 : LEAVES;
        if ($countones(mask) > limit) begin
          continue;
        end
        for (int op = 0; op < 6; op++) begin
          for (int kind = 0; kind < 3; kind++) begin
            item.mask = mask;
            item.second = second;
            item.op = op;
            item.kind = kind;
            cases.push_back(item);
          end
        end
      end
    end

    repeat (2) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (cases.size() != 0 || data_pending || want_data.size() != 0) begin
      // Data for the select of the cycle before
      for (int source = 0; source < SOURCES; source++) begin
        in_data[source] = {$urandom(), $urandom()};
        in_err[source] = $urandom_range(0, 1);
      end
      feedback_data = {$urandom(), $urandom()};
      feedback_err = $urandom_range(0, 1);
      if (data_pending) begin
        expect_leaves(pending_case);
      end

      // Now and then a cycle without a case
      data_pending = 1'b0;
      select_valid = 1'b0;
      if (cases.size() != 0 && $urandom_range(0, 7) != 0) begin
        item = cases.pop_front();
        select_valid = 1'b1;
        select_second = item.second[0];
        select_mask = SOURCES'(item.mask);
        select_op = 3'(item.op);
        select_kind = 2'(item.kind);
        pending_case = item;
        data_pending = 1'b1;
      end

      @(posedge clk);
      #0.1;
      // Leaves of the select two edges back
      if (out_valid) begin
        checks++;
        if (want_data.size() == 0) begin
          errors++;
          $display("ERROR leaves without a case");
        end else begin
          if (out_data != want_data[0] || out_err != want_err[0] || out_op != want_op[0]
              || out_kind != want_kind[0]) begin
            errors++;
            if (errors <= 5) begin
              $display("ERROR op %0d kind %0d: leaves %h, expected %h", out_op, out_kind, out_data, want_data[0]);
            end
          end
          void'(want_data.pop_front());
          void'(want_err.pop_front());
          void'(want_op.pop_front());
          void'(want_kind.pop_front());
        end
      end
      @(negedge clk);
    end

    $display("tb_leaf_select LEAVES=%0d: %0d checks, %0d errors", LEAVES, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "tb_leaf_select FAILED");
    end
    $display("tb_leaf_select PASSED");
    $finish;
  end

endmodule
