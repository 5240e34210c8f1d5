// Route table testbench: lookups against writes and reads of the same few classes
module tb_route;
  import cru_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic sched_lookup = 1'b0;
  logic [5:0] sched_class = '0;
  logic [27:0] sched_route;
  logic sched_stall;
  logic down_lookup = 1'b0;
  logic [5:0] down_class = '0;
  logic [27:0] down_route;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_class = '0;
  logic [27:0] reg_wdata = '0;
  logic [27:0] reg_rdata;
  logic reg_done;

  cru_route dut (.*);

  // Reference copies
  logic [27:0] sched_copy [64];
  logic [27:0] down_copy [64];
  logic sched_known [64];
  logic down_known [64];

  int checks = 0;
  int errors = 0;
  int cycles = 4000;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  task automatic clear_reference();
    for (int entry = 0; entry < 64; entry++) begin
      sched_known[entry] = 1'b0;
      down_known[entry] = 1'b0;
    end
  endtask

  function automatic logic [5:0] some_class();
    if ($urandom_range(0, 9) == 0) begin
      return 6'($urandom_range(0, 63));
    end
    return 6'($urandom_range(0, 3));
  endfunction

  // A route word is compared in full once written, and only its valid bit before
  task automatic compare(input string name, input logic [27:0] seen, input logic [27:0] copy,
                         input logic known);
    checks++;
    if (known) begin
      if (seen !== copy) begin
        fail($sformatf("%s route %h, expected %h", name, seen, copy));
      end
    end else if (seen[ROUTE_VALID_BIT] !== 1'b0) begin
      fail($sformatf("%s route %h of an unwritten class is valid", name, seen));
    end
  endtask

  // Request bookkeeping
  typedef enum {
    NONE,
    WAIT_WRITE,
    WRITE_SECOND,
    WAIT_DONE,
    WAIT_READ
  } phase_t;

  phase_t phase = NONE;
  logic pending_write;
  logic [5:0] pending_class;
  logic [27:0] pending_data;
  logic [27:0] read_expect;
  logic read_known;
  int stall_cycles;
  int waited;
  int writes = 0;
  int reads = 0;
  int sched_lookups = 0;
  int down_lookups = 0;
  int down_during_write = 0;
  int resets = 0;

  logic sched_looked;
  logic [27:0] sched_expect;
  logic sched_expect_known;
  logic down_looked;
  logic [27:0] down_expect;
  logic down_expect_known;

  // Inputs change at the falling edge. The reference is stepped just after, once
  // the stall of the cycle is settled, for the rising edge that ends the cycle.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_reference();
    sched_looked = 1'b0;
    down_looked = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Lookups sampled at the last edge
      if (sched_looked) begin
        compare("scheduler", sched_route, sched_expect, sched_expect_known);
      end
      if (down_looked) begin
        compare("down", down_route, down_expect, down_expect_known);
      end
      sched_looked = 1'b0;
      down_looked = 1'b0;

      // Done pulse of this cycle
      if (!rst && reg_done) begin
        checks++;
        if (phase != WAIT_DONE) begin
          fail("done pulse without a request");
        end else begin
          if (!pending_write) begin
            compare("register read", reg_rdata, read_expect, read_known);
          end
          phase = NONE;
        end
      end

      // New inputs
      rst = ($urandom_range(0, 999) == 0);
      sched_lookup = ($urandom_range(0, 9) < 7);
      sched_class = some_class();
      down_lookup = ($urandom_range(0, 9) < 6);
      down_class = some_class();
      reg_req = 1'b0;
      if (rst) begin
        resets++;
        clear_reference();
        phase = NONE;
        continue;
      end
      if (phase == NONE && $urandom_range(0, 5) == 0) begin
        reg_req = 1'b1;
        reg_write = ($urandom_range(0, 2) != 0);
        reg_class = some_class();
        reg_wdata = 28'($urandom());
        pending_write = reg_write;
        pending_class = reg_class;
        pending_data = reg_wdata;
        phase = reg_write ? WAIT_WRITE : WAIT_READ;
        waited = -1;
      end
      #0.1;

      // What the coming edge does
      if (down_lookup) begin
        down_lookups++;
        down_looked = 1'b1;
        if (phase == WRITE_SECOND) begin
          down_during_write++;
          down_expect = sched_copy[down_class];
          down_expect_known = sched_known[down_class];
        end else begin
          down_expect = down_copy[down_class];
          down_expect_known = down_known[down_class];
        end
      end
      if (sched_lookup && !sched_stall) begin
        sched_lookups++;
        sched_looked = 1'b1;
        sched_expect = sched_copy[sched_class];
        sched_expect_known = sched_known[sched_class];
      end
      case (phase)
        WAIT_WRITE: begin
          if (sched_stall) begin
            sched_copy[pending_class] = pending_data;
            sched_known[pending_class] = 1'b1;
            phase = WRITE_SECOND;
          end
        end
        WRITE_SECOND: begin
          checks++;
          if (!sched_stall) begin
            fail("the second cycle of a write is not stalled");
          end
          down_copy[pending_class] = pending_data;
          down_known[pending_class] = 1'b1;
          phase = WAIT_DONE;
          writes++;
        end
        WAIT_READ: begin
          if (sched_stall) begin
            read_expect = sched_copy[pending_class];
            read_known = sched_known[pending_class];
            phase = WAIT_DONE;
            reads++;
          end
        end
        WAIT_DONE: begin
          checks++;
          if (sched_stall) begin
            fail("stall after the request's own cycles");
          end
        end
        default: begin
          checks++;
          if (sched_stall) begin
            fail("stall without a request");
          end
        end
      endcase
      if (phase != NONE) begin
        waited++;
        if (waited > 6) begin
          fail("request not done within 6 cycles");
          phase = NONE;
        end
      end
    end

    $display("tb_route: %0d writes, %0d reads, %0d scheduler and %0d down lookups, %0d down lookups in the second cycle of a write, %0d resets",
             writes, reads, sched_lookups, down_lookups, down_during_write, resets);
    $display("tb_route: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_route FAILED");
    end
    $display("tb_route PASSED");
    $finish;
  end

endmodule
