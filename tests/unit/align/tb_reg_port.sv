// Register port testbench: the handshake, the register map and resets across transfers
module tb_reg_port;
  import cru_pkg::*;

  localparam int LEAVES = 6;
  localparam real REG_HALF = 5.0;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_WAIT_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_FLUSH = 8'h03;
  localparam logic [7:0] ADDR_COUNT_MISMATCH = 8'h04;

  logic clk_reg = 1'b0;
  logic clk_tree = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_tree_n = 1'b0;
  logic rst_reg;
  logic rst_tree;

  // A slow tree clock checks that the handshake relies on no clock ratio
  real tree_half = 0.4705;

  initial begin
    if ($test$plusargs("slow_tree")) begin
      tree_half = 20.0;
    end
  end

  always #(REG_HALF) clk_reg = ~clk_reg;
  always #(tree_half) clk_tree = ~clk_tree;

  cru_reset_sync u_reset_reg (.clk(clk_reg), .rst_n(rst_reg_n), .test_mode(1'b0), .rst(rst_reg));
  cru_reset_sync u_reset_tree (.clk(clk_tree), .rst_n(rst_tree_n), .test_mode(1'b0), .rst(rst_tree));

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic route_req;
  logic route_write;
  logic [5:0] route_class;
  logic [27:0] route_wdata;
  logic [27:0] route_rdata;
  logic route_done;
  logic flush_req;
  logic [5:0] flush_class;
  logic flush_ack = 1'b0;
  logic [19:0] wait_limit;
  logic wait_flag = 1'b0;
  logic [2:0] wait_source = '0;
  logic [5:0] wait_class = '0;
  logic [LINKS-1:0] link_up = '0;
  logic count_mismatch = 1'b0;
  logic count_unrouted_up = 1'b0;
  logic count_unrouted_down = 1'b0;
  logic [LINKS-1:0] count_cut = '0;
  logic [2:0] count_flushed = '0;

  cru_reg_port #(.LEAVES(LEAVES)) dut (.*);

  // Route tables behind the port, with lookups going on
  logic sched_lookup = 1'b0;
  logic [5:0] sched_class = '0;
  logic [27:0] sched_route;
  logic sched_stall;
  logic down_lookup = 1'b0;
  logic [5:0] down_class = '0;
  logic [27:0] down_route;

  cru_route u_route (
    .clk(clk_tree),
    .rst(rst_tree),
    .sched_lookup(sched_lookup),
    .sched_class(sched_class),
    .sched_route(sched_route),
    .sched_stall(sched_stall),
    .down_lookup(down_lookup),
    .down_class(down_class),
    .down_route(down_route),
    .reg_req(route_req),
    .reg_write(route_write),
    .reg_class(route_class),
    .reg_wdata(route_wdata),
    .reg_rdata(route_rdata),
    .reg_done(route_done)
  );

  always @(posedge clk_tree) begin
    sched_lookup <= $urandom_range(0, 1);
    sched_class <= 6'($urandom_range(0, 63));
    down_lookup <= $urandom_range(0, 1);
    down_class <= 6'($urandom_range(0, 63));
  end

  int checks = 0;
  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $time, text);
    end
  endtask

  // Flush responder: takes the command after a while
  int flush_commands = 0;
  logic [5:0] last_flush_class;
  realtime last_flush_start = 0.0;
  int flush_delay = 12;
  int flush_wait = 0;
  logic flush_acked = 1'b0;

  always @(posedge flush_req) begin
    last_flush_start = $realtime;
  end

  always @(posedge clk_tree) begin
    flush_ack <= 1'b0;
    flush_acked <= flush_ack;
    if (!rst_tree && flush_acked && flush_req) begin
      fail("flush_req still high in the cycle after flush_ack");
    end
    if (rst_tree) begin
      flush_wait = 0;
    end else if (flush_req && !flush_ack) begin
      flush_wait++;
      if (flush_wait > flush_delay) begin
        flush_ack <= 1'b1;
        flush_commands++;
        last_flush_class = flush_class;
        flush_wait = 0;
      end
    end
  end

  // Counter events. The reference follows the register writes inside the port,
  // so that a read can be checked exactly and a write in the cycle of an event
  // is seen to win.
  logic [15:0] model_count [4];
  logic [15:0] count_snapshot;
  logic [7:0] tree_addr;

  assign tree_addr = dut.access_addr;

  always @(posedge clk_tree) begin
    for (int counter = 0; counter < 4; counter++) begin
      if (rst_tree) begin
        model_count[counter] <= '0;
      end else if (int'(dut.serve_state) == 1 && dut.access_write && tree_addr == 8'(4 + counter)) begin
        model_count[counter] <= '0;
      end else begin
        case (counter)
          0: model_count[counter] <= model_count[counter] + 16'(count_mismatch);
          1: model_count[counter] <= model_count[counter] + 16'(count_unrouted_up) + 16'(count_unrouted_down);
          2: model_count[counter] <= model_count[counter] + 16'($countones(count_cut));
          default: model_count[counter] <= model_count[counter] + 16'(count_flushed);
        endcase
      end
    end
    if (!rst_tree && int'(dut.serve_state) == 1 && !dut.access_write
        && tree_addr >= 8'h04 && tree_addr <= 8'h07) begin
      count_snapshot <= model_count[tree_addr - 8'h04];
    end
    if (!rst_tree) begin
      count_mismatch <= ($urandom_range(0, 3) == 0);
      count_unrouted_up <= ($urandom_range(0, 3) == 0);
      count_unrouted_down <= ($urandom_range(0, 3) == 0);
      count_cut <= ($urandom_range(0, 3) == 0) ? LINKS'($urandom()) : '0;
      count_flushed <= ($urandom_range(0, 3) == 0) ? 3'($urandom()) : '0;
    end else begin
      count_mismatch <= 1'b0;
      count_unrouted_up <= 1'b0;
      count_unrouted_down <= 1'b0;
      count_cut <= '0;
      count_flushed <= '0;
    end
  end

  // Reference of the other tree-side registers
  logic [19:0] model_wait_limit;
  logic [27:0] model_route [64];
  logic model_route_known [64];

  task automatic tree_reset_reference();
    model_wait_limit = 20'hF_FFFF;
    for (int entry = 0; entry < 64; entry++) begin
      model_route_known[entry] = 1'b0;
    end
  endtask

  // Handshake rules seen at the pins
  always @(posedge clk_reg) begin
    if (rst_reg && reg_ack) begin
      fail("reg_ack high during the register-side reset");
    end
  end

  // The held answer must have been steady for two clk_reg cycles when the
  // register side samples it, as long as the two synchronizer flops take. The
  // change is seen 10 ps after the tree edge, hence the small allowance.
  realtime answer_changed = 0.0;
  logic [31:0] answer_before;

  always @(posedge clk_tree) begin
    #0.01;
    if (dut.answer_data !== answer_before) begin
      answer_changed = $realtime;
    end
    answer_before = dut.answer_data;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg && int'(dut.port_state) == 1 && dut.answer_seen) begin
      checks++;
      if ($realtime - answer_changed < 4.0 * REG_HALF - 0.05) begin
        fail($sformatf("answer data changed %0.2f ns before the register side sampled it",
                       $realtime - answer_changed));
      end
    end
  end

  // One access through the pins
  logic [31:0] read_data;
  int access_count = 0;

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack && waited < 2000) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    checks++;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = $urandom_range(0, 1);
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    while (reg_ack && waited < 100) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    checks++;
    if (reg_ack) begin
      fail("reg_ack stays high after reg_req falls");
    end
    access_count++;
  endtask

  // Expected read values
  function automatic logic [31:0] status_value();
    return {10'd0, wait_class, 4'd0, wait_source, wait_flag, 2'd0, link_up};
  endfunction

  task automatic check_counter(input int counter, input logic [31:0] seen);
    checks++;
    if (seen !== {16'd0, count_snapshot}) begin
      fail($sformatf("counter %0d reads %h, expected %h", counter, seen, count_snapshot));
    end
  endtask

  // A random access, checked against the reference

  task automatic random_access();
    int choice;
    logic [7:0] addr;
    logic [31:0] data;
    logic [27:0] route_word;
    choice = $urandom_range(0, 99);
    if (choice < 30) begin
      addr = 8'h40 + 8'($urandom_range(0, 7));
      route_word = 28'($urandom());
      access(1'b1, addr, {4'($urandom()), route_word});
      model_route[addr[5:0]] = route_word;
      model_route_known[addr[5:0]] = 1'b1;
    end else if (choice < 55) begin
      addr = 8'h40 + 8'($urandom_range(0, 7));
      access(1'b0, addr, '0);
      checks++;
      if (model_route_known[addr[5:0]]) begin
        if (read_data !== {4'd0, model_route[addr[5:0]]}) begin
          fail($sformatf("route %0d reads %h, expected %h", addr[5:0], read_data, model_route[addr[5:0]]));
        end
      end else if (read_data[ROUTE_VALID_BIT] !== 1'b0 || read_data[31:28] !== 4'd0) begin
        fail($sformatf("route %0d reads %h before it was written", addr[5:0], read_data));
      end
    end else if (choice < 62) begin
      data = $urandom();
      access(1'b1, ADDR_WAIT_LIMIT, data);
      model_wait_limit = data[19:0];
    end else if (choice < 70) begin
      access(1'b0, ADDR_WAIT_LIMIT, '0);
      checks++;
      if (read_data !== {12'd0, model_wait_limit}) begin
        fail($sformatf("WAIT_LIMIT reads %h, expected %h", read_data, model_wait_limit));
      end
      checks++;
      if (wait_limit !== model_wait_limit) begin
        fail($sformatf("wait_limit output %h, expected %h", wait_limit, model_wait_limit));
      end
    end else if (choice < 80) begin
      addr = ADDR_COUNT_MISMATCH + 8'($urandom_range(0, 3));
      access(1'b0, addr, '0);
      check_counter(int'(addr - ADDR_COUNT_MISMATCH), read_data);
    end else if (choice < 85) begin
      addr = ADDR_COUNT_MISMATCH + 8'($urandom_range(0, 3));
      access(1'b1, addr, $urandom());
    end else if (choice < 89) begin
      data = $urandom();
      access(1'b1, ADDR_FLUSH, data);
      checks++;
      if (last_flush_class !== data[5:0]) begin
        fail($sformatf("flush of class %0d reached the scheduler as %0d", data[5:0], last_flush_class));
      end
    end else if (choice < 93) begin
      access(1'b0, ADDR_ID, '0);
      checks++;
      if (read_data !== 32'h4352_0106) begin
        fail($sformatf("ID reads %h", read_data));
      end
    end else if (choice < 97) begin
      access(1'b0, ADDR_STATUS, '0);
      checks++;
      if (read_data !== status_value()) begin
        fail($sformatf("STATUS reads %h, expected %h", read_data, status_value()));
      end
    end else begin
      addr = 8'($urandom_range(8, 63)) | (($urandom_range(0, 1) == 1) ? 8'h80 : 8'h00);
      access($urandom_range(0, 1), addr, $urandom());
      checks++;
      if (!reg_write && read_data !== 32'd0 && addr != ADDR_FLUSH) begin
        fail($sformatf("unmapped address %h reads %h", addr, read_data));
      end
    end

    // Status inputs move between accesses
    if ($urandom_range(0, 3) == 0) begin
      link_up = LINKS'($urandom());
      wait_flag = $urandom_range(0, 1);
      wait_source = 3'($urandom_range(0, 6));
      wait_class = 6'($urandom());
    end
  endtask

  // Resets at their minimum length. A tree reset of two cycles always spans a
  // rising edge, which the kit flip-flop models need in two-state simulation.
  int tree_resets = 0;
  int reg_resets = 0;

  task automatic pulse_tree_reset(input real length);
    rst_tree_n = 1'b0;
    #(length);
    rst_tree_n = 1'b1;
    tree_reset_reference();
    tree_resets++;
  endtask

  // The register-side reset must hold the request low for three tree cycles
  real reg_reset_length = 2.0 * REG_HALF;

  task automatic pulse_reg_reset(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
    reg_resets++;
  endtask

  // An access that a reset may cut. A write may or may not outlive a tree
  // reset, so once the reset is over it is read back and must hold either the
  // value written or its reset value. A read across a tree reset may give
  // either value too.
  localparam int KINDS = 6;
  logic [5:0] cut_entry;
  logic [27:0] cut_route;
  logic [19:0] cut_limit;

  task automatic access_across_reset(input int kind, input logic tree_reset);
    cut_entry = 6'($urandom_range(0, 7));
    cut_route = 28'($urandom());
    cut_limit = 20'($urandom());
    case (kind % KINDS)
      0: begin
        access(1'b0, ADDR_ID, '0);
        checks++;
        if (read_data !== 32'h4352_0106) begin
          fail($sformatf("ID reads %h across a reset", read_data));
        end
      end
      1: access(1'b1, 8'h40 + 8'(cut_entry), {4'd0, cut_route});
      2: access(1'b1, ADDR_WAIT_LIMIT, {12'd0, cut_limit});
      3: begin
        access(1'b0, ADDR_STATUS, '0);
        checks++;
        if (read_data !== status_value()) begin
          fail($sformatf("STATUS reads %h across a reset, expected %h", read_data, status_value()));
        end
      end
      4: begin
        cut_limit = model_wait_limit;
        access(1'b0, ADDR_WAIT_LIMIT, '0);
        checks++;
        if (read_data !== {12'd0, cut_limit} && !(tree_reset && read_data === 32'h000F_FFFF)) begin
          fail($sformatf("WAIT_LIMIT reads %h across a reset, expected %h", read_data, cut_limit));
        end
      end
      default: begin
        flush_delay = 60;
        access(1'b1, ADDR_FLUSH, {26'd0, cut_entry});
        flush_delay = 12;
      end
    endcase
  endtask

  task automatic read_back(input int kind, input logic tree_reset, input logic reg_reset,
                           input realtime reset_end);
    case (kind % KINDS)
      1: begin
        access(1'b0, 8'h40 + 8'(cut_entry), '0);
        checks++;
        if (read_data[27:0] === cut_route && read_data[31:28] === 4'd0) begin
          model_route[cut_entry] = cut_route;
          model_route_known[cut_entry] = 1'b1;
        end else if (!tree_reset || read_data[ROUTE_VALID_BIT] !== 1'b0 || read_data[31:28] !== 4'd0) begin
          fail($sformatf("route %0d reads %h after a write of %h across a reset", cut_entry, read_data, cut_route));
        end
      end
      2: begin
        access(1'b0, ADDR_WAIT_LIMIT, '0);
        checks++;
        if (read_data === {12'd0, cut_limit}) begin
          model_wait_limit = cut_limit;
        end else if (!tree_reset || read_data !== 32'h000F_FFFF) begin
          fail($sformatf("WAIT_LIMIT reads %h after a write of %h across a reset", read_data, cut_limit));
        end
      end
      4: begin
        if (tree_reset) begin
          model_wait_limit = 20'hF_FFFF;
        end
      end
      5: begin
        // A request still held after a register-side reset is served anew
        checks++;
        if (reg_reset && !tree_reset && last_flush_start < reset_end) begin
          fail("the flush held through a register-side reset was answered without being issued");
        end
      end
      default: ;
    endcase
  endtask

  // One reset pulse per offset from the rising request, in steps of a tree
  // cycle for the tree reset and of 1.7 ns for the register reset
  task automatic reset_sweep(input int offsets, input logic tree_reset, input logic reg_reset);
    realtime reset_end;
    for (int offset = 0; offset < offsets; offset++) begin
      // A WAIT_LIMIT away from its reset value shows which value a read got
      if (offset % KINDS == 4) begin
        model_wait_limit = 20'($urandom()) & 20'h7_FFFF;
        access(1'b1, ADDR_WAIT_LIMIT, {12'd0, model_wait_limit});
      end
      fork
        access_across_reset(offset, tree_reset);
        begin
          @(posedge clk_reg);
          #(1.0 + offset * (reg_reset ? 1.7 : 2.0 * tree_half));
          fork
            if (reg_reset) begin
              pulse_reg_reset(reg_reset_length);
            end
            if (tree_reset) begin
              pulse_tree_reset(4.0 * tree_half);
            end
          join
          reset_end = $realtime;
        end
      join

      // An access in the first cycle after the reset ends
      wait (!rst_tree && !rst_reg);
      read_back(offset, tree_reset, reg_reset, reset_end);
      access(1'b0, ADDR_WAIT_LIMIT, '0);
      checks++;
      if (read_data !== {12'd0, model_wait_limit}) begin
        fail($sformatf("WAIT_LIMIT reads %h after the reset, expected %h", read_data, model_wait_limit));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tree_reset_reference();
    for (int entry = 0; entry < 64; entry++) begin
      model_route[entry] = '0;
    end
    #33;
    rst_reg_n = 1'b1;
    #7.3;
    rst_tree_n = 1'b1;
    wait (!rst_tree);
    tree_reset_reference();

    // Normal operation
    for (int step = 0; step < 300; step++) begin
      random_access();
    end
    checks++;
    if (flush_commands == 0) begin
      fail("no flush command reached the scheduler");
    end

    // Each reset alone, then both, swept across a transfer
    if (6.0 * tree_half > reg_reset_length) begin
      reg_reset_length = 6.0 * tree_half;
    end
    reset_sweep($test$plusargs("slow_tree") ? 12 : 120, 1'b1, 1'b0);
    reset_sweep(48, 1'b0, 1'b1);
    reset_sweep(48, 1'b1, 1'b1);

    // Normal operation again
    for (int step = 0; step < 100; step++) begin
      random_access();
    end

    $display("tb_reg_port: %0d accesses, %0d flush commands, %0d tree resets, %0d register resets",
             access_count, flush_commands, tree_resets, reg_resets);
    $display("tb_reg_port: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_reg_port FAILED");
    end
    $display("tb_reg_port PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_reg_port timed out");
  end

endmodule
