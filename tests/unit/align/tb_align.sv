// Scheduler testbench: skewed sources, stalled lookups and random ready, checked per class
module tb_align;
  import cru_pkg::*;

  parameter int LEAVES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [SOURCES-1:0][7:0] src_count;
  logic [SOURCES-1:0][6:0] src_head;
  logic [SOURCES-1:0] src_rd_en;
  logic [SOURCES-1:0][6:0] src_rd_addr;
  logic [SOURCES-1:0][63:0] src_rd_data;
  logic [SOURCES-1:0] src_rd_err;
  logic [SOURCES-1:0][5:0] src_pop;
  logic [SOURCES-1:0] src_snoop_valid;
  logic [SOURCES-1:0][6:0] src_snoop_addr;
  logic [SOURCES-1:0][63:0] src_snoop_word;
  logic sched_lookup;
  logic [5:0] sched_class;
  logic [27:0] sched_route;
  logic sched_stall;
  logic [LINKS-1:0] res_valid;
  logic [63:0] res_word;
  logic res_sop;
  logic res_err;
  logic [LINKS-1:0] res_ready;
  logic root_valid;
  logic [63:0] root_word;
  logic root_sop;
  logic root_err;
  logic root_ready;
  logic flush_req;
  logic [5:0] flush_class;
  logic flush_ack;
  logic [19:0] wait_limit;
  logic wait_flag;
  logic [2:0] wait_source;
  logic [5:0] wait_class;
  logic count_mismatch;
  logic count_unrouted;
  logic [2:0] count_flushed;

  cru_align #(.LEAVES(LEAVES)) dut (.*);

  // Run settings
  string test_name = "random";
  int seed = 1;
  int ready_percent = 80;
  int stall_percent = 10;
  int gap_percent = 20;
  int skew_cycles = 40;
  int error_percent = 5;
  int timeout_cycles = 200000;

  int cycle = 0;
  int checks = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Source buffers
  typedef struct {
    logic [63:0] word;
    logic err;
    logic sop;
    int words;
    int delay;
  } item_t;

  logic [63:0] buffer_word [SOURCES][128];
  logic buffer_err [SOURCES][128];
  int head_pointer [SOURCES];
  int stored [SOURCES];
  int write_pointer [SOURCES];
  item_t pending [SOURCES][16384];
  int pending_first [SOURCES];
  int pending_last [SOURCES];
  int next_write [SOURCES];
  logic [63:0] read_stage [SOURCES];
  logic read_stage_err [SOURCES];
  logic read_stage_valid [SOURCES];
  int popped_total [SOURCES];
  logic hold_sources = 1'b0;

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      head_pointer[source] = 0;
      pending_first[source] = 0;
      pending_last[source] = 0;
      stored[source] = 0;
      write_pointer[source] = 0;
      next_write[source] = 0;
      read_stage_valid[source] = 1'b0;
      popped_total[source] = 0;
      src_count[source] = '0;
      src_head[source] = '0;
      src_snoop_valid[source] = 1'b0;
      src_snoop_addr[source] = '0;
      src_snoop_word[source] = '0;
      src_rd_data[source] = '0;
      src_rd_err[source] = 1'b0;
    end
  end

  function automatic int pending_size(input int source);
    return pending_last[source] - pending_first[source];
  endfunction

  task automatic push_item(input int source, input item_t item);
    pending[source][pending_last[source]] = item;
    pending_last[source]++;
  endtask

  function automatic item_t next_item(input int source);
    return pending[source][pending_first[source]];
  endfunction

  function automatic int words_after(input int source);
    return (pending_size(source) != 0) ? next_item(source).delay : 0;
  endfunction

  always @(posedge clk) begin
    int offset;
    item_t item;
    cycle++;
    for (int source = 0; source < SOURCES; source++) begin
      // Read port, two edges from address to data
      if (read_stage_valid[source]) begin
        src_rd_data[source] <= read_stage[source];
        src_rd_err[source] <= read_stage_err[source];
      end
      read_stage_valid[source] = 1'b0;
      if (!rst && src_rd_en[source]) begin
        offset = (int'(src_rd_addr[source]) - head_pointer[source] + 128) % 128;
        checks++;
        if (offset >= stored[source]) begin
          fail($sformatf("source %0d reads %0d outside its %0d words at head %0d", source,
                         src_rd_addr[source], stored[source], head_pointer[source]));
        end
        read_stage[source] = buffer_word[source][src_rd_addr[source]];
        read_stage_err[source] = buffer_err[source][src_rd_addr[source]];
        read_stage_valid[source] = 1'b1;
      end

      // Pops
      if (!rst) begin
        checks++;
        if (int'(src_pop[source]) > stored[source] || src_pop[source] > 6'd33) begin
          fail($sformatf("source %0d pops %0d of %0d words", source, src_pop[source], stored[source]));
        end else begin
          head_pointer[source] = (head_pointer[source] + int'(src_pop[source])) % 128;
          stored[source] = stored[source] - int'(src_pop[source]);
          popped_total[source] += int'(src_pop[source]);
        end
      end

      // Writes, one word a cycle on a link and whole packets from the cores
      if (!hold_sources && pending_size(source) != 0 && cycle >= next_write[source]) begin
        if (source != LOCAL_SOURCE && stored[source] + int'(src_pop[source]) < 128) begin
          item = next_item(source);
          pending_first[source]++;
          buffer_word[source][write_pointer[source]] = item.word;
          buffer_err[source][write_pointer[source]] = item.err;
          if (item.sop) begin
            src_snoop_valid[source] <= 1'b1;
            src_snoop_addr[source] <= 7'(write_pointer[source]);
            src_snoop_word[source] <= item.word;
          end
          write_pointer[source] = (write_pointer[source] + 1) % 128;
          stored[source]++;
          next_write[source] = cycle + 1 + words_after(source);
        end else if (source == LOCAL_SOURCE && next_item(source).sop
                     && stored[source] + int'(src_pop[source]) + next_item(source).words <= 128) begin
          for (int index = next_item(source).words; index > 0; index--) begin
            item = next_item(source);
            pending_first[source]++;
            buffer_word[source][write_pointer[source]] = item.word;
            buffer_err[source][write_pointer[source]] = 1'b0;
            write_pointer[source] = (write_pointer[source] + 1) % 128;
            stored[source]++;
          end
          next_write[source] = cycle + 1 + words_after(source);
        end
      end
      src_count[source] <= 8'(stored[source]);
      src_head[source] <= 7'(head_pointer[source]);
    end
  end

  // Route copy of the scheduler
  logic [27:0] routes [64];
  logic [27:0] route_out;

  initial begin
    for (int entry = 0; entry < 64; entry++) begin
      routes[entry] = '0;
    end
    sched_stall = 1'b0;
    route_out = '0;
  end

  assign sched_route = route_out;

  // A stalled cycle may change the table output, as a register access does
  always @(posedge clk) begin
    if (sched_stall) begin
      route_out <= 28'($urandom());
    end else if (sched_lookup) begin
      route_out <= routes[sched_class];
    end
    sched_stall <= ($urandom_range(0, 99) < stall_percent);
  end

  function automatic logic [27:0] make_route(input logic [6:0] contrib, input int parent, input logic root);
    logic [27:0] word;
    word = '0;
    word[ROUTE_CONTRIB_LSB +: 7] = contrib;
    word[ROUTE_PARENT_LSB +: 3] = 3'(parent);
    word[ROUTE_ROOT_BIT] = root;
    word[ROUTE_DOWN_LSB +: 7] = 7'h7F;
    word[ROUTE_VALID_BIT] = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] make_header(input int cls, input int op, input int kind,
                                              input int length, input logic err);
    logic [63:0] word;
    word = '0;
    word[HDR_CLASS_LSB +: 6] = 6'(cls);
    word[HDR_OP_LSB +: 3] = 3'(op);
    word[HDR_TYPE_LSB +: 2] = 2'(kind);
    word[HDR_LENGTH_LSB +: 6] = 6'(length);
    word[HDR_ERROR_BIT] = err;
    return word;
  endfunction

  // Reference results
  typedef struct {
    int dest;
    logic [63:0] header;
    int base;
    int words;
  } result_t;

  result_t results [8192];
  int result_count = 0;
  logic [63:0] result_word [65536];
  logic result_err [65536];
  int result_fill = 0;
  int class_entry [64][4096];
  int class_first [64];
  int class_last [64];

  initial begin
    for (int cls = 0; cls < 64; cls++) begin
      class_first[cls] = 0;
      class_last[cls] = 0;
    end
  end

  function automatic int waiting_results(input int cls);
    return class_last[cls] - class_first[cls];
  endfunction
  int expected_mismatch = 0;
  int expected_unrouted = 0;
  int expected_flushed = 0;
  int expected_results = 0;
  int seen_results = 0;
  int seen_mismatch = 0;
  int seen_unrouted = 0;
  int seen_flushed = 0;

  function automatic logic [63:0] combine(input logic [2:0] op, input logic [1:0] kind,
                                          input logic [63:0] a, input logic [63:0] b);
    case (op)
      OP_SUM: return a + b;
      OP_MIN: begin
        if (kind == TYPE_SINT) return ($signed(a) < $signed(b)) ? a : b;
        return (a < b) ? a : b;
      end
      OP_MAX: begin
        if (kind == TYPE_SINT) return ($signed(a) > $signed(b)) ? a : b;
        return (a > b) ? a : b;
      end
      OP_AND: return a & b;
      OP_OR: return a | b;
      default: return a ^ b;
    endcase
  endfunction

  // One packet from each sender, with an optional fault in one of them
  localparam int TWIST_NONE = 0;
  localparam int TWIST_OP = 1;
  localparam int TWIST_KIND = 2;
  localparam int TWIST_LENGTH = 3;
  localparam int TWIST_RESERVED_OP = 4;
  localparam int TWIST_RESERVED_KIND = 5;
  localparam int TWIST_TOO_LONG = 6;

  task automatic send_round(input int cls, input logic [6:0] senders, input int op, input int kind,
                            input int length, input int twist, input int twisted);
    logic [6:0] contrib;
    logic route_valid;
    logic root;
    int parent;
    int source_op [SOURCES];
    int source_kind [SOURCES];
    int source_field [SOURCES];
    int source_words [SOURCES];
    logic source_err [SOURCES];
    logic [63:0] data [SOURCES][33];
    logic data_err [SOURCES][33];
    item_t item;
    logic differ;
    logic too_long;
    logic any_err;
    int lowest_source;
    result_t result;
    logic [63:0] value;
    logic value_err;
    logic first;

    contrib = routes[cls][ROUTE_CONTRIB_LSB +: 7];
    root = routes[cls][ROUTE_ROOT_BIT];
    parent = int'(routes[cls][ROUTE_PARENT_LSB +: 3]);
    // A parent number above 5 outside the root names no link and counts as no route
    route_valid = routes[cls][ROUTE_VALID_BIT] && (root || parent < LINKS);

    // Packets
    for (int source = 0; source < SOURCES; source++) begin
      source_op[source] = op;
      source_kind[source] = kind;
      source_field[source] = length;
      source_err[source] = ($urandom_range(0, 99) < error_percent);
      if (source == twisted) begin
        case (twist)
          TWIST_OP: source_op[source] = (op + 1) % 6;
          TWIST_KIND: source_kind[source] = (kind + 1) % 3;
          TWIST_LENGTH: source_field[source] = (length + 1 + $urandom_range(0, 5)) % 33;
          TWIST_RESERVED_OP: source_op[source] = 6 + $urandom_range(0, 1);
          TWIST_RESERVED_KIND: source_kind[source] = 3;
          TWIST_TOO_LONG: source_field[source] = 33 + $urandom_range(0, 30);
          default: ;
        endcase
      end
      source_words[source] = (source_field[source] > 32) ? 32 : source_field[source];
      if (!senders[source]) begin
        continue;
      end
      item.word = make_header(cls, source_op[source], source_kind[source], source_field[source],
                              source_err[source]);
      item.err = 1'b0;
      item.sop = 1'b1;
      item.words = source_words[source] + 1;
      item.delay = $urandom_range(0, skew_cycles);
      push_item(source, item);
      for (int index = 0; index < source_words[source]; index++) begin
        item.word = {$urandom(), $urandom()};
        item.err = (source != LOCAL_SOURCE) && ($urandom_range(0, 999) < error_percent);
        item.sop = 1'b0;
        item.words = 0;
        item.delay = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0;
        push_item(source, item);
        data[source][index] = item.word;
        data_err[source][index] = item.err;
      end
    end

    // Packets the scheduler must drop
    for (int source = 0; source < SOURCES; source++) begin
      if (senders[source] && (!route_valid || !contrib[source])) begin
        expected_unrouted++;
      end
    end
    if (!route_valid || (contrib & ~senders) != '0 || contrib == '0) begin
      return;
    end

    // Result of the contributors
    differ = 1'b0;
    too_long = 1'b0;
    any_err = 1'b0;
    lowest_source = -1;
    for (int source = 0; source < SOURCES; source++) begin
      if (!contrib[source]) begin
        continue;
      end
      if (lowest_source < 0) begin
        lowest_source = source;
      end
      if (source_op[source] != op || source_kind[source] != kind || source_words[source] != source_words[lowest_source]
          || source_op[source] > 5 || source_kind[source] == 3) begin
        differ = 1'b1;
      end
      if (source_op[source] != source_op[lowest_source] || source_kind[source] != source_kind[lowest_source]) begin
        differ = 1'b1;
      end
      too_long = too_long || (source_field[source] > 32);
      any_err = any_err || source_err[source];
    end
    result.dest = root ? LINKS : parent;
    result.base = result_fill;
    result.words = 0;
    if (differ) begin
      result.header = make_header(cls, source_op[lowest_source], source_kind[lowest_source], 0, 1'b1);
      expected_mismatch++;
    end else begin
      result.header = make_header(cls, op, kind, source_words[lowest_source], any_err || too_long);
      if (too_long) begin
        expected_mismatch++;
      end
      for (int index = 0; index < source_words[lowest_source]; index++) begin
        first = 1'b1;
        value = '0;
        value_err = 1'b0;
        for (int source = 0; source < SOURCES; source++) begin
          if (contrib[source]) begin
            value = first ? data[source][index] : combine(3'(op), 2'(kind), value, data[source][index]);
            value_err = value_err || data_err[source][index];
            first = 1'b0;
          end
        end
        result_word[result_fill] = value;
        result_err[result_fill] = value_err;
        result_fill++;
        result.words++;
      end
    end
    results[result_count] = result;
    class_entry[cls][class_last[cls]] = result_count;
    class_last[cls]++;
    result_count++;
    expected_results++;
  endtask

  // Result sinks
  int open_length [LINKS + 1];
  logic [63:0] open_header [LINKS + 1];
  logic [63:0] open_words [LINKS + 1][64];
  logic open_errs [LINKS + 1][64];
  int open_count [LINKS + 1];
  int link_words [LINKS + 1];
  int last_word_cycle [LINKS + 1];
  int first_word_cycle [LINKS + 1];
  int gap_cycles [LINKS + 1];
  int measure_from = 0;
  int measure_to = 0;

  initial begin
    for (int dest = 0; dest <= LINKS; dest++) begin
      open_length[dest] = -1;
      open_count[dest] = 0;
      link_words[dest] = 0;
      gap_cycles[dest] = 0;
      first_word_cycle[dest] = -1;
      last_word_cycle[dest] = -1;
    end
    res_ready = '0;
    root_ready = 1'b0;
  end

  task automatic close_packet(input int dest);
    result_t want;
    int cls;
    cls = int'(open_header[dest][HDR_CLASS_LSB +: 6]);
    checks++;
    if (waiting_results(cls) == 0) begin
      fail($sformatf("unexpected result %h at destination %0d", open_header[dest], dest));
      return;
    end
    want = results[class_entry[cls][class_first[cls]]];
    class_first[cls]++;
    seen_results++;
    if (want.dest != dest) begin
      fail($sformatf("class %0d result at destination %0d, expected %0d", cls, dest, want.dest));
    end
    if (want.header != open_header[dest]) begin
      fail($sformatf("class %0d result header %h, expected %h", cls, open_header[dest], want.header));
      return;
    end
    for (int index = 0; index < want.words; index++) begin
      if (result_word[want.base + index] != open_words[dest][index]
          || result_err[want.base + index] != open_errs[dest][index]) begin
        fail($sformatf("class %0d word %0d is %h err %0d, expected %h err %0d", cls, index,
                       open_words[dest][index], open_errs[dest][index], result_word[want.base + index],
                       result_err[want.base + index]));
        return;
      end
    end
  endtask

  task automatic take_word(input int dest, input logic [63:0] word, input logic sop, input logic err);
    if (cycle >= measure_from && cycle < measure_to) begin
      if (last_word_cycle[dest] >= measure_from && cycle > last_word_cycle[dest] + 1) begin
        gap_cycles[dest] += cycle - last_word_cycle[dest] - 1;
      end
      if (first_word_cycle[dest] < measure_from) begin
        first_word_cycle[dest] = cycle;
      end
      last_word_cycle[dest] = cycle;
      link_words[dest]++;
    end
    checks++;
    if (sop) begin
      if (open_length[dest] >= 0) begin
        fail($sformatf("header %h at destination %0d inside a packet", word, dest));
      end
      open_header[dest] = word;
      open_length[dest] = int'(word[HDR_LENGTH_LSB +: 6]);
      open_count[dest] = 0;
      if (err) begin
        fail($sformatf("header %h at destination %0d with res_err set", word, dest));
      end
    end else begin
      if (open_length[dest] < 0) begin
        fail($sformatf("data word %h at destination %0d outside a packet", word, dest));
        return;
      end
      open_words[dest][open_count[dest]] = word;
      open_errs[dest][open_count[dest]] = err;
      open_count[dest]++;
    end
    if (open_length[dest] == open_count[dest]) begin
      close_packet(dest);
      open_length[dest] = -1;
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      checks++;
      if ($isunknown({src_rd_en, src_pop, sched_lookup, res_valid, root_valid, flush_ack, wait_flag,
                      wait_source, wait_class, count_mismatch, count_unrouted, count_flushed})) begin
        fail("a control output is unknown");
      end
      if ($countones({root_valid, res_valid}) > 1) begin
        fail($sformatf("several destinations valid at once: %b", {root_valid, res_valid}));
      end
      for (int link = 0; link < LINKS; link++) begin
        if (res_valid[link] && res_ready[link]) begin
          take_word(link, res_word, res_sop, res_err);
        end
      end
      if (root_valid && root_ready) begin
        take_word(LINKS, root_word, root_sop, root_err);
      end
      if (count_mismatch) begin
        seen_mismatch++;
      end
      if (count_unrouted) begin
        seen_unrouted++;
      end
      seen_flushed += int'(count_flushed);
    end
    for (int link = 0; link < LINKS; link++) begin
      res_ready[link] <= ($urandom_range(0, 99) < ready_percent);
    end
    root_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // The result queue must never be asked to hold more than it has
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_queue.stored > dut.QUEUE_DEPTH) begin
        fail("result queue overflow");
      end
    end
  end

  // How head headers were found
  int snoop_loads = 0;
  int prefetch_reads = 0;
  int fetch_reads = 0;

  always @(posedge clk) begin
    if (!rst) begin
      snoop_loads += $countones(dut.snoop_hit);
      prefetch_reads += $countones(dut.take & dut.after_here);
      fetch_reads += $countones(dut.fetch);
    end
  end

  // Waiting for the end
  function automatic int sources_busy();
    int busy;
    busy = 0;
    for (int source = 0; source < SOURCES; source++) begin
      busy += pending_size(source) + stored[source];
    end
    return busy;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((sources_busy() != 0 || seen_results < expected_results) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    if (waited >= limit) begin
      fail($sformatf("no progress: %0d words left in the sources, %0d of %0d results seen",
                     sources_busy(), seen_results, expected_results));
      for (int source = 0; source < SOURCES; source++) begin
        $display("  source %0d: %0d pending, %0d stored", source, pending_size(source), stored[source]);
      end
    end
  endtask

  function automatic logic [6:0] random_set(input int size);
    logic [6:0] set;
    int source;
    set = '0;
    while ($countones(set) < size) begin
      source = $urandom_range(0, SOURCES - 1);
      set[source] = 1'b1;
    end
    return set;
  endfunction

  // The reference has no FP64 arithmetic, so FP64 words get bitwise operations only
  task automatic random_operation(output int op, output int kind);
    kind = $urandom_range(0, 2);
    if (kind == TYPE_FP64) begin
      op = $urandom_range(OP_AND, OP_XOR);
    end else begin
      op = $urandom_range(0, 5);
    end
  endtask

  // Tests
  task automatic test_random();
    logic [6:0] sets [4];
    int cls;
    int twist;
    int group;
    logic [6:0] senders;
    int other;
    int op;
    int kind;

    // Four groups of classes with their own contributor sets, one of them two-pass
    sets[0] = 7'b0000011;
    sets[1] = 7'b0101100;
    sets[2] = 7'b1111111;
    sets[3] = random_set($urandom_range(1, 6));
    for (int entry = 0; entry < 16; entry++) begin
      routes[entry] = make_route(sets[entry % 4], $urandom_range(0, LINKS - 1), $urandom_range(0, 3) == 0);
    end
    routes[16] = '0;
    for (int round = 0; round < 160; round++) begin
      group = $urandom_range(0, 3);
      cls = group + 4 * $urandom_range(0, 3);
      twist = TWIST_NONE;
      if ($urandom_range(0, 9) == 0) begin
        twist = $urandom_range(TWIST_OP, TWIST_TOO_LONG);
      end
      senders = sets[group];
      // Now and then a packet from outside the class, or of an unrouted class
      if ($urandom_range(0, 14) == 0) begin
        other = $urandom_range(0, SOURCES - 1);
        if (!senders[other]) begin
          send_round(cls, 7'(1 << other), 0, 0, $urandom_range(0, 32), TWIST_NONE, -1);
        end
      end
      if ($urandom_range(0, 19) == 0) begin
        send_round(16, 7'(1 << $urandom_range(0, SOURCES - 1)), 0, 0, $urandom_range(0, 32), TWIST_NONE, -1);
      end
      random_operation(op, kind);
      send_round(cls, senders, op, kind, ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 32), twist,
                 $urandom_range(0, SOURCES - 1));
    end
    drain(timeout_cycles);
  endtask

  // Back-to-back 33-word packets with every word present. Results are held back
  // until the buffers are full, and then the parent link takes one a cycle.
  task automatic test_rate(input logic [6:0] set, input int length, input int packets, input int hold,
                           input string label);
    int start;
    int window;
    ready_percent = 0;
    stall_percent = 0;
    gap_percent = 0;
    skew_cycles = 0;
    error_percent = 0;
    routes[5] = make_route(set, 0, 1'b0);
    for (int round = 0; round < packets; round++) begin
      send_round(5, set, OP_SUM, TYPE_UINT, length, TWIST_NONE, -1);
    end
    repeat (hold) @(posedge clk);
    ready_percent = 100;
    @(posedge clk);
    measure_from = cycle + 100;
    measure_to = measure_from + 20 * (length + 1) * (($countones(set) > LEAVES) ? 2 : 1);
    drain(timeout_cycles);
    window = last_word_cycle[0] - first_word_cycle[0] + 1;
    $display("tb_align %s: %0d words in %0d cycles, %0d bubble cycles, %0.1f Mb/s at 941 ps",
             label, link_words[0], window, gap_cycles[0], 64.0 * link_words[0] / (window * 0.941e-3));
    checks++;
    if (($countones(set) <= LEAVES) && (gap_cycles[0] != 0 || link_words[0] == 0)) begin
      fail($sformatf("%0d bubbles at full rate", gap_cycles[0]));
    end
    if (($countones(set) > LEAVES) && (link_words[0] * 100 < window * 40)) begin
      fail("two-pass class below 40% of full rate");
    end
  endtask

  // Back-to-back barriers of one class
  task automatic test_barrier();
    int start;
    skew_cycles = 0;
    gap_percent = 0;
    stall_percent = 0;
    routes[9] = make_route(7'b0011111, 2, 1'b0);
    for (int round = 0; round < 60; round++) begin
      send_round(9, 7'b0011111, OP_AND, TYPE_UINT, 0, TWIST_NONE, -1);
    end
    ready_percent = 100;
    start = cycle;
    drain(timeout_cycles);
    $display("tb_align barrier: 60 barriers in %0d cycles", cycle - start - 40);
  endtask

  // Mismatch of every kind, each contribution consumed by its own length
  task automatic test_mismatch();
    int op;
    int kind;
    routes[12] = make_route(7'b1010101, 4, 1'b0);
    routes[13] = make_route(7'b0001110, 0, 1'b1);
    for (int round = 0; round < 48; round++) begin
      random_operation(op, kind);
      send_round(12, 7'b1010101, op, kind, (round % 7 == TWIST_TOO_LONG) ? 32 : $urandom_range(0, 32),
                 (round % 7), 2 * $urandom_range(0, 3));
      random_operation(op, kind);
      send_round(13, 7'b0001110, op, kind, $urandom_range(0, 32), TWIST_NONE, -1);
    end
    drain(timeout_cycles);
  endtask

  // Unrouted classes and senders outside the contributor mask
  task automatic test_unrouted();
    routes[30] = make_route(7'b0110000, 1, 1'b0);
    routes[31] = '0;
    routes[32] = make_route(7'b0000011, 6, 1'b0);
    for (int round = 0; round < 40; round++) begin
      send_round(30, 7'b0110000, OP_XOR, TYPE_FP64, $urandom_range(0, 32), TWIST_NONE, -1);
      if (round % 3 == 0) begin
        send_round(30, 7'(1 << $urandom_range(0, 3)), OP_XOR, TYPE_FP64, $urandom_range(0, 32), TWIST_NONE, -1);
      end
      if (round % 4 == 1) begin
        send_round(31, random_set($urandom_range(1, 3)), OP_SUM, TYPE_UINT, $urandom_range(0, 32), TWIST_NONE, -1);
      end
      if (round % 5 == 2) begin
        send_round(32, 7'b0000011, OP_SUM, TYPE_UINT, $urandom_range(0, 32), TWIST_NONE, -1);
      end
    end
    drain(timeout_cycles);
  endtask

  // Heads that can't meet: wait status, then flush, with words still to arrive
  task automatic expect_status(input logic flag, input int source, input int cls, input string when);
    checks++;
    if (wait_flag !== flag || (flag && (wait_source !== 3'(source) || wait_class !== 6'(cls)))) begin
      fail($sformatf("%s: wait status %0d source %0d class %0d, expected %0d source %0d class %0d",
                     when, wait_flag, wait_source, wait_class, flag, source, cls));
    end
  endtask

  int flush_waited = 0;
  int flush_pending [SOURCES];

  task automatic flush(input int cls, input int count, input int limit = 1000);
    int flushed_before;
    int waited;
    flushed_before = seen_flushed;
    @(negedge clk);
    flush_req = 1'b1;
    flush_class = 6'(cls);
    waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while (!flush_ack && waited < limit);
    flush_waited = waited;
    for (int source = 0; source < SOURCES; source++) begin
      flush_pending[source] = pending_size(source);
    end
    @(negedge clk);
    flush_req = 1'b0;
    @(posedge clk);
    #0.1;
    checks++;
    if (waited >= limit || seen_flushed - flushed_before != count) begin
      fail($sformatf("flush of class %0d discarded %0d heads in %0d cycles, expected %0d within %0d", cls,
                     seen_flushed - flushed_before, waited, count, limit));
    end
    expected_flushed += count;
  endtask

  task automatic test_flush();
    item_t item;
    int start;
    routes[20] = make_route(7'b0000011, 3, 1'b0);
    routes[21] = make_route(7'b0001100, 0, 1'b1);
    routes[22] = make_route(7'b0110000, 1, 1'b0);
    wait_limit = 20'd60;
    stall_percent = 0;
    skew_cycles = 5;
    gap_percent = 0;

    // Class 20 from source 0 only, its data words long after the header
    item.word = make_header(20, OP_SUM, TYPE_UINT, 20, 1'b0);
    item.err = 1'b0;
    item.sop = 1'b1;
    item.words = 21;
    item.delay = 0;
    push_item(0, item);
    for (int index = 0; index < 20; index++) begin
      item.word = {$urandom(), $urandom()};
      item.sop = 1'b0;
      item.words = 0;
      item.delay = (index == 0) ? 300 : 0;
      push_item(0, item);
    end

    // Class 22 from source 4 only, and class 21 flowing beside them
    send_round(22, 7'b0010000, OP_OR, TYPE_UINT, 5, TWIST_NONE, -1);
    for (int round = 0; round < 20; round++) begin
      send_round(21, 7'b0001100, OP_MAX, TYPE_SINT, $urandom_range(0, 32), TWIST_NONE, -1);
    end

    start = cycle;
    repeat (40) @(posedge clk);
    #0.1;
    expect_status(1'b0, 0, 0, "before the limit");
    repeat (60) @(posedge clk);
    #0.1;
    expect_status(1'b1, 0, 20, "past the limit");
    checks++;
    if (waiting_results(21) == 20) begin
      fail("class 21 was held up by the heads that can't meet");
    end

    // Flush class 20 before its data words arrive, then send it again on both
    flush(20, 1);
    repeat (4) @(posedge clk);
    #0.1;
    expect_status(1'b1, 4, 22, "after the first flush");
    flush(22, 1);
    flush(23, 0);
    repeat (4) @(posedge clk);
    #0.1;
    expect_status(1'b0, 0, 0, "after the second flush");
    send_round(20, 7'b0000011, OP_SUM, TYPE_UINT, 7, TWIST_NONE, -1);
    send_round(22, 7'b0110000, OP_OR, TYPE_UINT, 9, TWIST_NONE, -1);
    drain(timeout_cycles);
    checks++;
    if (popped_total[0] != 21 + 8) begin
      fail($sformatf("source 0 popped %0d words, expected %0d", popped_total[0], 21 + 8));
    end

    // A head from the cores, which have no snoop, published as the command is raised
    routes[26] = make_route(7'b1000001, 2, 1'b0);
    @(negedge clk);
    send_round(26, 7'b1000000, OP_SUM, TYPE_UINT, 3, TWIST_NONE, -1);
    next_write[LOCAL_SOURCE] = 0;
    flush(26, 1);
    send_round(26, 7'b1000001, OP_SUM, TYPE_UINT, 4, TWIST_NONE, -1);
    drain(timeout_cycles);

    // A head behind a packet still being issued is not yet waiting
    routes[27] = make_route(7'b0000011, 5, 1'b0);
    wait_limit = 20'd30;
    skew_cycles = 0;
    send_round(27, 7'b0000011, OP_SUM, TYPE_UINT, 32, TWIST_NONE, -1);
    for (int index = pending_last[1] - 32; index < pending_last[1]; index++) begin
      pending[1][index].delay = 3;
    end
    send_round(27, 7'b0000011, OP_SUM, TYPE_UINT, 2, TWIST_NONE, -1);
    pending[1][pending_last[1] - 3].delay = 400;
    start = cycle;
    while (waiting_results(27) == 2 && cycle < start + 2000) begin
      @(posedge clk);
      #0.1;
      checks++;
      if (wait_flag) begin
        fail($sformatf("wait status source %0d class %0d while its packet before is issued", wait_source, wait_class));
        break;
      end
    end
    repeat (60) @(posedge clk);
    #0.1;
    expect_status(1'b1, 0, 27, "after the packet before");
    drain(timeout_cycles);
  endtask

  // A flush of one class while a packet of another stalls mid-way, and of the
  // stalled class itself, which must wait for the end of that packet
  task automatic test_flush_busy();
    int first;
    routes[40] = make_route(7'b1000011, 2, 1'b0);
    routes[41] = make_route(7'b0011101, 1, 1'b0);
    routes[43] = make_route(7'b0100000, 0, 1'b0);
    stall_percent = 0;
    skew_cycles = 0;
    gap_percent = 0;

    // Class 40 on sources 0, 1 and the cores, source 1 stopping after 4 of its 13 words
    send_round(40, 7'b1000011, OP_SUM, TYPE_UINT, 12, TWIST_NONE, -1);
    first = pending_last[1] - 12;
    pending[1][first + 3].delay = 600;

    // Class 41 heads on sources 2 and 3 that can't meet, the data of source 3
    // still to arrive, and a whole class-41 round queued behind them. The round
    // puts a class-41 header right behind class 40 on source 0, and source 4
    // sends its part only after the flush.
    send_round(41, 7'b0000100, OP_XOR, TYPE_UINT, 6, TWIST_NONE, -1);
    send_round(41, 7'b0001000, OP_XOR, TYPE_UINT, 9, TWIST_NONE, -1);
    pending[3][pending_last[3] - 9].delay = 200;
    send_round(41, 7'b0011101, OP_MIN, TYPE_SINT, 5, TWIST_NONE, -1);
    next_write[4] = cycle + 400;

    // Class 43 from source 5 alone, whose candidate waits for the end of class 40
    // when the flush is raised
    send_round(43, 7'b0100000, OP_OR, TYPE_UINT, 2, TWIST_NONE, -1);
    ready_percent = 100;

    // A class-41 packet from the cores, which have no snoop, lands behind class
    // 40 after it has started, so its header is not yet read
    repeat (70) @(posedge clk);
    send_round(41, 7'b1000000, OP_AND, TYPE_UINT, 1, TWIST_NONE, -1);
    repeat (10) @(posedge clk);
    #0.1;
    checks++;
    if (waiting_results(40) != 1 || pending_size(1) == 0 || pending_size(LOCAL_SOURCE) != 0) begin
      fail("class 40 is not stalled mid-packet with the cores' packet behind it when the flush is raised");
    end
    flush(41, 2, 40);
    $display("tb_align flush_busy: class 41 flushed %0d cycles after the request, class 40 stalled", flush_waited);
    checks++;
    if (flush_pending[1] == 0) begin
      fail($sformatf("flush of class 41 waited %0d cycles, for the end of class 40", flush_waited));
    end
    checks++;
    if (flush_pending[3] == 0) begin
      fail("the flushed packet of source 3 had no words still to arrive");
    end
    drain(timeout_cycles);
    checks++;
    if (popped_total[3] != 10 + 6) begin
      fail($sformatf("source 3 popped %0d words, expected %0d", popped_total[3], 10 + 6));
    end

    // Class 40 again, stalled, with a class-40 head behind it on source 0 alone
    send_round(40, 7'b1000011, OP_AND, TYPE_UINT, 12, TWIST_NONE, -1);
    first = pending_last[1] - 12;
    pending[1][first + 3].delay = 300;
    send_round(40, 7'b0000001, OP_AND, TYPE_UINT, 3, TWIST_NONE, -1);
    repeat (60) @(posedge clk);
    #0.1;
    checks++;
    if (waiting_results(40) != 1 || pending_size(1) == 0) begin
      fail("the second class-40 packet is not stalled when the flush is raised");
    end
    flush(40, 1, 1000);
    $display("tb_align flush_busy: class 40 flushed %0d cycles after the request, at the end of its packet", flush_waited);
    checks++;
    if (flush_pending[1] != 0) begin
      fail($sformatf("flush of class 40 taken after %0d cycles, inside its own packet", flush_waited));
    end
    drain(timeout_cycles);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    flush_req = 1'b0;
    flush_class = '0;
    wait_limit = 20'hF_FFFF;

    // Buffers start anywhere, as the injection buffer does after a tree reset alone
    @(posedge clk);
    #0.1;
    for (int source = 0; source < SOURCES; source++) begin
      head_pointer[source] = $urandom_range(0, 127);
      write_pointer[source] = head_pointer[source];
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    case (test_name)
      "random": test_random();
      "rate": test_rate(7'((1 << ((LEAVES < LINKS) ? LEAVES : LINKS)) - 1), 32, 30, 400,
                        "full rate, links in port order");
      "rate_snoop": test_rate(7'((1 << ((LEAVES < LINKS) ? LEAVES : LINKS)) - 1), 32, 30, 30,
                              "full rate, next headers arriving during the packet before");
      "rate_local": test_rate(7'b1011011, 32, 30, 400, "full rate, links 0, 1, 3, 4 and the cores");
      "two_pass": test_rate(7'b1111111, 32, 30, 400, "two passes, 7 sources");
      "barrier": test_barrier();
      "mismatch": test_mismatch();
      "unrouted": test_unrouted();
      "flush": test_flush();
      "flush_busy": test_flush_busy();
      default: fail($sformatf("no test %s", test_name));
    endcase

    checks++;
    if (seen_mismatch != expected_mismatch || seen_unrouted != expected_unrouted
        || seen_flushed != expected_flushed) begin
      fail($sformatf("counts mismatch %0d unrouted %0d flushed %0d, expected %0d %0d %0d",
                     seen_mismatch, seen_unrouted, seen_flushed,
                     expected_mismatch, expected_unrouted, expected_flushed));
    end
    for (int cls = 0; cls < 64; cls++) begin
      if (waiting_results(cls) != 0) begin
        fail($sformatf("%0d results of class %0d never came", waiting_results(cls), cls));
      end
    end
    $display("tb_align %s LEAVES=%0d seed %0d: %0d results, %0d mismatch, %0d unrouted, %0d flushed, %0d cycles",
             test_name, LEAVES, seed, seen_results, seen_mismatch, seen_unrouted, seen_flushed, cycle);
    $display("tb_align %s: heads from %0d snoops, %0d reads at the start of the packet before, %0d other reads",
             test_name, snoop_loads, prefetch_reads, fetch_reads);
    $display("tb_align %s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_align FAILED");
    end
    $display("tb_align PASSED");
    $finish;
  end

  initial begin
    #(1.0 * timeout_cycles + 100000);
    $fatal(1, "tb_align timed out");
  end

endmodule
