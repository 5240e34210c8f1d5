// Unit bench of cru_combine_node against reference vectors, one operation a cycle
module tb_combine_node;
  import cru_pkg::*;

  localparam int MAX_VECTORS = 1 << 16;
  localparam int WIDTH = 212;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [2:0]  op;
  logic [1:0]  kind;
  logic [63:0] a;
  logic [63:0] b;
  logic        a_err;
  logic        b_err;
  logic [63:0] y;
  logic        y_err;
  logic [2:0]  out_op;
  logic [1:0]  out_kind;

  cru_combine_node dut (
    .clk(clk),
    .op(op),
    .kind(kind),
    .a(a),
    .b(b),
    .a_err(a_err),
    .b_err(b_err),
    .y(y),
    .y_err(y_err),
    .out_op(out_op),
    .out_kind(out_kind)
  );

  // Vector fields: tag, op, kind, error bits, a, b, expected result
  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  int               count;
  int               checked;
  int               failed;
  string            path;

  task automatic drive(input int index);
    logic [WIDTH-1:0] vector;
    vector = vectors[index];
    op = vector[202:200];
    kind = vector[197:196];
    a_err = vector[193];
    b_err = vector[192];
    a = vector[191:128];
    b = vector[127:64];
  endtask

  task automatic check(input int index);
    logic [WIDTH-1:0] vector;
    logic [63:0]      expected;
    logic             expected_err;
    vector = vectors[index];
    expected = vector[63:0];
    expected_err = vector[193] | vector[192];
    checked++;
    if (y !== expected || y_err !== expected_err
        || out_op !== vector[202:200] || out_kind !== vector[197:196]) begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH vector %0d tag %0d op %0d kind %0d a %016h b %016h: %016h err %b op %0d kind %0d",
                 index, vector[211:204], vector[202:200], vector[197:196], vector[191:128], vector[127:64],
                 y, y_err, out_op, out_kind);
        $display("  expected %016h err %b", expected, expected_err);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count) || count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "no +count=N within 1 to %0d", MAX_VECTORS);
    end
    $readmemh(path, vectors, 0, count - 1);
    checked = 0;
    failed = 0;

    // One vector a cycle, each result checked NODE_STAGES cycles after its operands
    for (int cycle = 0; cycle < count + NODE_STAGES; cycle++) begin
      @(negedge clk);
      if (cycle >= NODE_STAGES) begin
        check(cycle - NODE_STAGES);
      end
      if (cycle < count) begin
        drive(cycle);
      end else begin
        op = OP_XOR;
        kind = TYPE_UINT;
        a = 64'd0;
        b = 64'd0;
        a_err = 1'b0;
        b_err = 1'b0;
      end
    end

    $display("RESULT node checked %0d failed %0d", checked, failed);
    if (failed != 0 || checked != count) begin
      $fatal(1, "node bench failed");
    end
    $display("PASS node %0d", checked);
    $finish;
  end

endmodule
