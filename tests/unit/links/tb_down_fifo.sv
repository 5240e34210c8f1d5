// Unit bench of cru_down_fifo against a queue, with fill, drain and random phases
module tb_down_fifo;
  import cru_pkg::*;

  parameter int DEPTH = DOWN_DEPTH;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        push;
  logic [63:0] push_word;
  logic        push_sop;
  logic        push_err;
  logic        head_valid;
  logic [63:0] head_word;
  logic        head_sop;
  logic        head_err;
  logic        pop;
  logic [5:0]  used;

  cru_down_fifo #(.DEPTH(DEPTH)) dut (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_word(push_word),
    .push_sop(push_sop),
    .push_err(push_err),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_sop(head_sop),
    .head_err(head_err),
    .pop(pop),
    .used(used)
  );

  // Reference queue
  logic [65:0] model [$];
  int errors = 0;
  int pushes = 0;
  int pops = 0;
  int bypasses = 0;
  int full_cycles = 0;
  int fault = 0;

  int push_percent = 50;
  int pop_percent = 50;
  logic [63:0] serial = 64'h1000;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
  end

  // Stimulus, decided away from the clock edge. A push into a full FIFO is
  // allowed only with a pop in the same cycle.
  always @(negedge clk) begin
    logic take;
    if (rst) begin
      push <= 1'b0;
      pop <= 1'b0;
    end else begin
      take = head_valid && ($urandom_range(99) < pop_percent);
      pop <= take;
      push <= ($urandom_range(99) < push_percent) && (int'(used) < DEPTH || take);
      push_word <= {serial[31:0], $urandom()};
      push_sop <= $urandom_range(3) == 0;
      push_err <= $urandom_range(7) == 0;
      serial <= serial + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (pop) begin
        logic [65:0] expect_word;
        expect_word = model.pop_front();
        if ({head_err, head_sop, head_word} !== expect_word) begin
          $display("MISMATCH pop %0d: got %h expected %h", pops, {head_err, head_sop, head_word}, expect_word);
          errors++;
        end
        pops++;
      end
      if (push) begin
        logic [65:0] entry;
        entry = {push_err, push_sop, push_word};
        if (fault == 1 && pushes == 300) begin
          entry[0] = !entry[0];
        end
        if (model.size() == 0 && !head_valid) begin
          bypasses++;
        end
        model.push_back(entry);
        pushes++;
      end
      if (int'(used) == DEPTH) begin
        full_cycles++;
      end
    end
  end

  // Head and fill follow the queue one edge later
  always @(negedge clk) begin
    if (!rst) begin
      if (head_valid !== (model.size() != 0)) begin
        $display("MISMATCH head_valid %b with %0d queued", head_valid, model.size());
        errors++;
      end else if (head_valid && {head_err, head_sop, head_word} !== model[0]) begin
        $display("MISMATCH head %h expected %h", {head_err, head_sop, head_word}, model[0]);
        errors++;
      end
      if (int'(used) != model.size()) begin
        $display("MISMATCH used %0d with %0d queued", used, model.size());
        errors++;
      end
    end
  end

  task automatic phase(input int cycles, input int push_rate, input int pop_rate);
    push_percent = push_rate;
    pop_percent = pop_rate;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    rst = 1'b1;
    push = 1'b0;
    pop = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    phase(400, 100, 0);
    phase(400, 0, 100);
    phase(400, 100, 100);
    phase(2000, 70, 30);
    phase(2000, 30, 70);
    phase(4000, 50, 50);
    phase(400, 100, 100);
    phase(400, 0, 100);

    $display("RESULT down_fifo pushes %0d pops %0d bypasses %0d full_cycles %0d errors %0d",
             pushes, pops, bypasses, full_cycles, errors);
    if (errors != 0 || pushes < 3000 || bypasses == 0 || full_cycles == 0) begin
      $fatal(1, "down_fifo failed");
    end
    $display("PASS down_fifo %0d depth %0d", pops, DEPTH);
    $finish;
  end

endmodule
