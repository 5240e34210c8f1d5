// Unit bench of cru_combine_tree against folded reference vectors, with gaps and resets
module tb_combine_tree;
  import cru_pkg::*;

  parameter int LEAVES = 6;

  localparam int LATENCY = NODE_STAGES * tree_levels(LEAVES);
  localparam int MAX_VECTORS = 1 << 14;
  localparam int WIDTH = 20 + 64 * LEAVES + 64;
  localparam int FIRST_RESET = 3;
  localparam int MIDDLE_RESET = 400;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                    rst;
  logic                    in_valid;
  logic [2:0]              in_op;
  logic [1:0]              in_kind;
  logic [LEAVES-1:0][63:0] in_data;
  logic [LEAVES-1:0]       in_err;
  logic                    out_valid;
  logic [63:0]             out_data;
  logic                    out_err;

  cru_combine_tree #(.LEAVES(LEAVES)) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_kind(in_kind),
    .in_data(in_data),
    .in_err(in_err),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_err(out_err)
  );

  // Vector fields: op, kind, leaf error bits, result error, leaves from the last down, result
  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  int               count;
  string            path;

  // What each cycle sent: a vector index or -1, and the reset level
  int               sent [$];
  bit               reset_at [$];
  int               next_vector;
  int               checked;
  int               lost;
  int               failed;

  task automatic report(input string what, input int cycle);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check(input int cycle);
    int               source;
    bit               killed;
    logic [WIDTH-1:0] vector;
    source = cycle - LATENCY;
    if (source < 0) begin
      if (cycle > FIRST_RESET && out_valid !== 1'b0) begin
        report("out_valid set before any input", cycle);
      end
      return;
    end
    killed = 1'b0;
    for (int edge_index = source; edge_index < cycle; edge_index++) begin
      killed |= reset_at[edge_index];
    end
    if (sent[source] < 0 || killed) begin
      if (sent[source] >= 0) begin
        lost++;
      end
      if (out_valid !== 1'b0) begin
        report($sformatf("out_valid %b, expected 0", out_valid), cycle);
      end
      return;
    end
    vector = vectors[sent[source]];
    checked++;
    if (out_valid !== 1'b1) begin
      report($sformatf("out_valid %b for vector %0d", out_valid, sent[source]), cycle);
    end else if (out_data !== vector[63:0] || out_err !== vector[WIDTH-20]) begin
      report($sformatf("vector %0d op %0d kind %0d: %016h err %b, expected %016h err %b", sent[source],
                       vector[WIDTH-2:WIDTH-4], vector[WIDTH-7:WIDTH-8], out_data, out_err, vector[63:0],
                       vector[WIDTH-20]), cycle);
    end
  endtask

  initial begin
    logic [WIDTH-1:0] vector;
    int               cycle;
    int               drain_cycles;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count) || count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "no +count=N within 1 to %0d", MAX_VECTORS);
    end
    $readmemh(path, vectors, 0, count - 1);
    next_vector = 0;
    checked = 0;
    lost = 0;
    failed = 0;
    cycle = 0;
    drain_cycles = 0;

    // A quarter of the cycles are idle. Reset is held for the first cycles and again
    // for two cycles in the middle of the stream, and takes in-flight words with it.
    while (next_vector < count || drain_cycles < LATENCY + 2) begin
      @(negedge clk);
      check(cycle);
      rst = cycle < FIRST_RESET || cycle == MIDDLE_RESET || cycle == MIDDLE_RESET + 1;
      reset_at.push_back(rst);
      if (next_vector < count && $urandom_range(3) != 0) begin
        vector = vectors[next_vector];
        in_valid = 1'b1;
        in_op = vector[WIDTH-2:WIDTH-4];
        in_kind = vector[WIDTH-7:WIDTH-8];
        in_err = vector[WIDTH-17+LEAVES:WIDTH-16];
        in_data = vector[WIDTH-21:64];
        sent.push_back(next_vector);
        next_vector++;
      end else begin
        in_valid = 1'b0;
        in_op = 3'(($urandom_range(5)));
        in_kind = 2'($urandom_range(2));
        in_err = '1;
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          in_data[leaf] = {$urandom, $urandom};
        end
        sent.push_back(-1);
        drain_cycles += next_vector == count;
      end
      cycle++;
    end

    $display("RESULT tree%0d checked %0d lost_in_reset %0d failed %0d", LEAVES, checked, lost, failed);
    if (failed != 0 || checked + lost != count || checked == 0 || lost == 0) begin
      $fatal(1, "tree bench failed");
    end
    $display("PASS tree%0d %0d", LEAVES, checked);
    $finish;
  end

endmodule
