// Alignment scheduler. Every source keeps the header of its head packet in a
// register, filled from the receive snoop or through its read port, and one
// candidate at a time is picked round-robin, looked up and checked against every
// contributor's head. Once started, word k is read from all contributors in the
// cycle they all hold it and the result queue has room for every word in flight,
// so the combine tree never stalls. A class with more contributors than leaves
// runs at half rate, with its second pass fed back from the tree at a fixed delay.
// Such a packet may start while second passes of the packet before are still
// due, and its header then follows them at that same delay, so that the slots
// left free at the end of a packet carry the first passes of the next one.
module cru_align
  import cru_pkg::*;
#(
  parameter int LEAVES = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic [SOURCES-1:0][7:0]  src_count,
  input  logic [SOURCES-1:0][6:0]  src_head,
  output logic [SOURCES-1:0]       src_rd_en,
  output logic [SOURCES-1:0][6:0]  src_rd_addr,
  input  logic [SOURCES-1:0][63:0] src_rd_data,
  input  logic [SOURCES-1:0]       src_rd_err,
  output logic [SOURCES-1:0][5:0]  src_pop,
  input  logic [SOURCES-1:0]       src_snoop_valid,
  input  logic [SOURCES-1:0][6:0]  src_snoop_addr,
  input  logic [SOURCES-1:0][63:0] src_snoop_word,

  output logic                     sched_lookup,
  output logic [5:0]               sched_class,
  input  logic [27:0]              sched_route,
  input  logic                     sched_stall,

  output logic [LINKS-1:0]         res_valid,
  output logic [63:0]              res_word,
  output logic                     res_sop,
  output logic                     res_err,
  input  logic [LINKS-1:0]         res_ready,

  output logic                     root_valid,
  output logic [63:0]              root_word,
  output logic                     root_sop,
  output logic                     root_err,
  input  logic                     root_ready,

  input  logic                     flush_req,
  input  logic [5:0]               flush_class,
  output logic                     flush_ack,

  input  logic [19:0]              wait_limit,
  output logic                     wait_flag,
  output logic [2:0]               wait_source,
  output logic [5:0]               wait_class,

  output logic                     count_mismatch,
  output logic                     count_unrouted,
  output logic [2:0]               count_flushed
);

  // Pipeline sizes
  // A slot decided in cycle c reads the buffers at the edge after c+1, meets its
  // read data at the leaf select in cycle c+3 and leaves the tree in cycle
  // c+4+TREE_LATENCY, where the result queue takes it. A second pass is decided
  // SECOND_DELAY cycles after its first, so that the fed-back result meets its
  // read data. Queue room taken by a slot comes back at the earliest
  // 6+TREE_LATENCY cycles later, which sets the depth for one word a cycle.
  localparam int LEVELS = tree_levels(LEAVES);
  localparam int TREE_LATENCY = NODE_STAGES * LEVELS;
  localparam int LINE_STAGES = TREE_LATENCY + 4;
  localparam int LEAF_STAGE = 2;
  localparam int SECOND_DELAY = TREE_LATENCY + 1;
  localparam int QUEUE_DEPTH = 1 << $clog2(TREE_LATENCY + 6);
  localparam int QUEUE_ROOM = QUEUE_DEPTH + 1;
  localparam int ROOM_BITS = $clog2(QUEUE_ROOM + 1);
  localparam int ROOT_DEST = LINKS;

  // Slot kinds
  localparam logic [2:0] SLOT_NONE = 3'd0;
  localparam logic [2:0] SLOT_HEADER = 3'd1;
  localparam logic [2:0] SLOT_WORD = 3'd2;
  localparam logic [2:0] SLOT_FIRST = 3'd3;
  localparam logic [2:0] SLOT_SECOND = 3'd4;

  typedef enum logic [2:0] {
    CAND_IDLE,
    CAND_LOOKUP,
    CAND_ROUTE,
    CAND_MATCH,
    CAND_READY,
    CAND_FLUSH_WAIT,
    CAND_FLUSH
  } cand_state_t;

  typedef enum logic [1:0] {
    ACTION_START,
    ACTION_MISMATCH,
    ACTION_UNROUTED
  } action_t;

  typedef struct packed {
    logic [SOURCES-1:0] mask;
    header_t head;
    logic [LINKS:0] dest;
  } line_t;

  function automatic logic holds(input logic [6:0] addr, input logic [6:0] head_pointer,
                                 input logic [7:0] count);
    logic [6:0] offset;
    offset = addr - head_pointer;
    return {1'b0, offset} < count;
  endfunction

  function automatic logic [2:0] next_source(input logic [2:0] source);
    if (source == 3'(SOURCES - 1)) begin
      return 3'd0;
    end
    return source + 3'd1;
  endfunction

  function automatic logic [2:0] first_from(input logic [SOURCES-1:0] eligible,
                                            input logic [2:0] start);
    logic [15:0] twice;
    logic [3:0] index;
    logic [2:0] chosen;
    logic found;
    twice = {2'b00, eligible, eligible};
    chosen = start;
    found = 1'b0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      index = {1'b0, start} + 4'(offset);
      if (!found && twice[index]) begin
        chosen = (index >= 4'(SOURCES)) ? 3'(index - 4'(SOURCES)) : index[2:0];
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [2:0] lowest(input logic [SOURCES-1:0] mask);
    logic [2:0] chosen;
    chosen = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (mask[source]) begin
        chosen = 3'(source);
      end
    end
    return chosen;
  endfunction

  // Source state
  logic [SOURCES-1:0] head_valid;
  header_t [SOURCES-1:0] head;
  header_t [7:0] head_by_index;
  logic [SOURCES-1:0] head_long;
  logic [SOURCES-1:0] head_bad;
  logic [SOURCES-1:0][6:0] head_addr;
  logic [SOURCES-1:0][6:0] after_addr;
  logic [SOURCES-1:0][2:0] head_read;
  logic [SOURCES-1:0][6:0] check_addr;
  logic [SOURCES-1:0][6:0] read_addr;
  logic [SOURCES-1:0][6:0] owed;
  logic [SOURCES-1:0][5:0] consumed;
  logic [SOURCES-1:0][5:0] pop;
  logic [SOURCES-1:0][19:0] wait_count;

  // Candidate
  cand_state_t cand_state;
  logic [2:0] cand_source;
  header_t cand_head;
  logic [2:0] rr_start;
  route_t cand_route;
  logic [SOURCES-1:0] same_class;
  logic [SOURCES-1:0] same_fields;
  action_t cand_action;
  logic [SOURCES-1:0] cand_mask;
  logic [SOURCES-1:0] cand_first;
  logic [SOURCES-1:0] cand_rest;
  logic cand_two_pass;
  header_t cand_result;
  logic [LINKS:0] cand_dest;
  logic cand_count;
  logic [SOURCES-1:0] flush_mask;

  // Packet being issued
  logic [5:0] words_left;
  logic [SOURCES-1:0] packet_mask;
  logic [SOURCES-1:0] packet_first;
  logic [SOURCES-1:0] packet_rest;
  logic packet_two_pass;
  header_t packet_head;
  logic [LINKS:0] start_dest;
  logic [SECOND_DELAY-1:0] second_due;
  logic [SECOND_DELAY-1:0] header_due;
  logic header_owed;
  logic header_echo;
  logic cand_late_ok;

  // Second passes in progress
  logic [SOURCES-1:0] second_rest;
  logic [2:0] second_op;
  logic [1:0] second_kind;
  logic [5:0] second_class;
  logic [SOURCES-1:0][6:0] second_addr;
  logic [SOURCES-1:0] header_unpaid;

  // Queue room
  logic [ROOM_BITS-1:0] room;
  logic room_taken;
  logic queue_taken;

  // Slot line
  logic [2:0] slot_line [LINE_STAGES];
  line_t line [LINE_STAGES];

  // Presence at the buffer heads
  logic [SOURCES-1:0] word_here;
  logic [SOURCES-1:0] head_here;
  logic [SOURCES-1:0] after_here;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      word_here[source] = holds(check_addr[source], src_head[source], src_count[source]);
      head_here[source] = holds(head_addr[source], src_head[source], src_count[source]);
      after_here[source] = holds(after_addr[source], src_head[source], src_count[source]);
    end
  end

  // Slot decision
  logic second_now;
  logic packet_open;
  logic passes_due;
  logic room_ok;
  logic all_words;
  logic issue;
  logic slot_free;
  logic start;
  logic header_start;
  logic header_now;
  logic header_late;
  logic defer;
  logic header_slot;
  logic second_load;
  logic flush_now;
  logic flush_behind;

  assign second_now = second_due[0];
  assign packet_open = (words_left != '0);
  assign passes_due = |second_due;
  assign room_ok = room > ROOM_BITS'(room_taken);
  assign all_words = &(word_here | ~packet_mask);
  assign header_late = header_due[0];
  assign issue = !second_now && !header_late && packet_open && all_words && room_ok;
  assign slot_free = !packet_open && !passes_due && !header_owed;

  // A two-pass packet or a barrier may start in a slot without a second pass
  // while passes of the packet before are still due, as long as its first group
  // reads none of their sources. Its header is issued SECOND_DELAY cycles later,
  // after the last of those passes, to keep the queue in order. Any other
  // packet starts only once no second pass is due.
  assign start = !packet_open && !header_owed && !second_now && (cand_state == CAND_READY)
              && ((cand_late_ok && ((cand_first & second_rest) == '0)) || !passes_due)
              && ((cand_action == ACTION_UNROUTED) || room_ok);
  assign header_start = start && (cand_action != ACTION_UNROUTED);
  assign header_now = header_start && !passes_due;
  assign defer = header_start && passes_due;
  assign header_slot = header_now || header_late;
  assign second_load = header_late || header_echo;
  assign flush_now = (cand_state == CAND_FLUSH);
  // A packet that started early holds packet_head while the one before it
  // still has second passes due, so a flush also waits for the class of the
  // second passes in progress
  assign flush_behind = (!slot_free && (packet_head.cls == flush_class))
                        || ((passes_due || header_owed) && (second_class == flush_class));

  // Every 3-bit index reads a defined entry
  assign head_by_index = {header_t'('0), head};

  // Header of the packet after the head
  // It is registered from the head a cycle after the head is loaded, which is
  // always before the candidate pipeline or a flush can take the head.
  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      after_addr[source] <= head_addr[source] + 7'(head[source].length) + 7'd1;
    end
  end

  // Per-source actions
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] first_read;
  logic [SOURCES-1:0] second_read;
  logic [SOURCES-1:0] read_word;
  logic [SOURCES-1:0] step_check;
  logic [SOURCES-1:0] take;
  logic [SOURCES-1:0] begin_words;
  logic [SOURCES-1:0] snoop_hit;
  logic [SOURCES-1:0] fetch;
  logic [SOURCES-1:0] read_head;
  logic [SOURCES-1:0] follow;
  logic [SOURCES-1:0][5:0] consume_amount;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      busy[source] = (packet_open && packet_mask[source])
                  || (passes_due && (packet_rest[source] || second_rest[source]));
      first_read[source] = issue && (packet_two_pass ? packet_first[source] : packet_mask[source]);
      second_read[source] = second_now && second_rest[source];
      read_word[source] = first_read[source] || second_read[source];
      step_check[source] = issue && packet_mask[source];
      take[source] = (start && cand_mask[source]) || (flush_now && flush_mask[source]);
      begin_words[source] = start && (cand_action == ACTION_START) && cand_mask[source];
      snoop_hit[source] = src_snoop_valid[source] && (src_snoop_addr[source] == head_addr[source])
                       && head_here[source] && !head_valid[source] && (head_read[source] == '0);
      fetch[source] = !head_valid[source] && (head_read[source] == '0) && !snoop_hit[source]
                   && head_here[source] && !busy[source];
      read_head[source] = (take[source] && after_here[source]) || fetch[source];
      follow[source] = !head_valid[source] && (head_read[source] == '0)
                    && (owed[source] == '0) && (consumed[source] == '0) && (pop[source] == '0)
                    && !busy[source] && !header_unpaid[source];
      if (read_word[source] || (begin_words[source] && !(defer && second_rest[source]))
          || (header_late && header_unpaid[source])) begin
        consume_amount[source] = 6'd1;
      end else if (take[source] && !begin_words[source]) begin
        consume_amount[source] = head[source].length + 6'd1;
      end else begin
        consume_amount[source] = 6'd0;
      end
    end
  end

  // Read ports
  always_ff @(posedge clk) begin
    if (rst) begin
      src_rd_en <= '0;
    end else begin
      src_rd_en <= read_word | read_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (second_read[source]) begin
        src_rd_addr[source] <= second_addr[source];
      end else if (first_read[source]) begin
        src_rd_addr[source] <= read_addr[source];
      end else if (head_valid[source]) begin
        src_rd_addr[source] <= after_addr[source];
      end else begin
        src_rd_addr[source] <= head_addr[source];
      end
    end
  end

  // Head headers
  logic [SOURCES-1:0][63:0] arriving;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      arriving[source] = head_read[source][2] ? src_rd_data[source] : src_snoop_word[source];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_read <= '0;
      head_addr <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        head_read[source] <= {head_read[source][1:0], read_head[source]};
        if (take[source]) begin
          head_valid[source] <= 1'b0;
          head_addr[source] <= after_addr[source];
        end else begin
          if (head_read[source][2] || snoop_hit[source]) begin
            head_valid[source] <= 1'b1;
          end
          if (follow[source]) begin
            head_addr[source] <= src_head[source];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (head_read[source][2] || snoop_hit[source]) begin
        head[source] <= header_fields(arriving[source]);
        head_long[source] <= arriving[source][HDR_LENGTH_LSB +: 6] > 6'd32;
        head_bad[source] <= (arriving[source][HDR_OP_LSB +: 3] > OP_XOR)
                         || (arriving[source][HDR_TYPE_LSB +: 2] == 2'd3);
      end
    end
  end

  // Word pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      check_addr <= '0;
      read_addr <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (begin_words[source]) begin
          check_addr[source] <= head_addr[source] + 7'd1;
          read_addr[source] <= head_addr[source] + 7'd1;
        end else begin
          if (step_check[source]) begin
            check_addr[source] <= check_addr[source] + 7'd1;
          end
          if (first_read[source]) begin
            read_addr[source] <= read_addr[source] + 7'd1;
          end
        end
      end
    end
  end

  // The rest group of a packet reads from its own pointer, because its second
  // passes may still be due when the next packet sets the word pointers. The
  // pointer is taken over with the header, before the first second pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_addr <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (second_load && packet_rest[source]) begin
          second_addr[source] <= read_addr[source];
        end else if (second_read[source]) begin
          second_addr[source] <= second_addr[source] + 7'd1;
        end
      end
    end
  end

  // A header taken while second passes still read the same source is counted
  // only with the header slot, because pops free the buffer in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_unpaid <= '0;
    end else if (defer) begin
      header_unpaid <= begin_words & second_rest;
    end else if (header_late) begin
      header_unpaid <= '0;
    end
  end

  // Pops
  // Consumed words are popped once they are counted, at most two an edge, which
  // keeps this a short path and still clears a discarded packet behind a class
  // that runs at full rate. The count seen in a cycle still holds the words of
  // the pop register, which go at its end.
  logic [SOURCES-1:0][5:0] pop_next;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      if (owed[source] >= 7'd2 && src_count[source] >= 8'(pop[source]) + 8'd2) begin
        pop_next[source] = 6'd2;
      end else if (owed[source] != '0 && src_count[source] >= 8'(pop[source]) + 8'd1) begin
        pop_next[source] = 6'd1;
      end else begin
        pop_next[source] = 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      consumed <= '0;
      pop <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        owed[source] <= owed[source] + {1'b0, consumed[source]} - {1'b0, pop_next[source]};
        consumed[source] <= consume_amount[source];
        pop[source] <= pop_next[source];
      end
    end
  end

  assign src_pop = pop;

  // Candidate pipeline
  logic [SOURCES-1:0] contrib;
  logic [7:0] contrib_by_index;
  logic routed;
  logic all_here;
  logic differ;
  logic too_long;
  logic any_error;
  logic [2:0] first_source;
  logic [SOURCES-1:0] first_group;
  logic [3:0] contributors;
  logic settled;

  always_comb begin
    contrib = cand_route.contrib;
    contrib_by_index = {1'b0, contrib};
    routed = cand_route.valid && contrib_by_index[cand_source]
          && (cand_route.root || (cand_route.parent < 3'(LINKS)));
    all_here = &(same_class | ~contrib);
    differ = |(contrib & (~same_fields | head_bad));
    too_long = |(contrib & head_long);
    any_error = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      any_error = any_error || (contrib[source] && head[source].error);
    end
    first_source = lowest(contrib);
    contributors = '0;
    for (int source = 0; source < SOURCES; source++) begin
      first_group[source] = contrib[source] && (contributors < 4'(LEAVES));
      contributors = contributors + {3'b000, contrib[source]};
    end
    settled = 1'b1;
    for (int source = 0; source < SOURCES; source++) begin
      if (!busy[source] && !head_valid[source] && ((head_read[source] != '0) || head_here[source])) begin
        settled = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_state <= CAND_IDLE;
      rr_start <= '0;
    end else begin
      case (cand_state)
        CAND_IDLE: begin
          if (flush_req) begin
            cand_state <= CAND_FLUSH_WAIT;
          end else if (head_valid != '0) begin
            cand_state <= CAND_LOOKUP;
          end
        end
        CAND_LOOKUP: begin
          if (!sched_stall) begin
            cand_state <= CAND_ROUTE;
          end
        end
        CAND_ROUTE: cand_state <= CAND_MATCH;
        CAND_MATCH: begin
          if (routed && !all_here) begin
            cand_state <= CAND_IDLE;
            rr_start <= next_source(cand_source);
          end else begin
            cand_state <= CAND_READY;
          end
        end
        CAND_READY: begin
          if (start) begin
            cand_state <= CAND_IDLE;
            rr_start <= next_source(cand_source);
          end else if (flush_req) begin
            // A candidate held by the packet in progress gives way and is picked again later
            cand_state <= CAND_FLUSH_WAIT;
          end
        end
        CAND_FLUSH_WAIT: begin
          if (settled && !flush_behind) begin
            cand_state <= CAND_FLUSH;
          end
        end
        CAND_FLUSH: cand_state <= CAND_IDLE;
        default: cand_state <= CAND_IDLE;
      endcase
    end
  end

  // The pick is registered first, and the head it names is copied while the
  // lookup runs, since heads stay put until they are taken.
  always_ff @(posedge clk) begin
    if (cand_state == CAND_IDLE) begin
      cand_source <= first_from(head_valid, rr_start);
    end
    if (cand_state == CAND_LOOKUP) begin
      cand_head <= head_by_index[cand_source];
    end
  end

  always_ff @(posedge clk) begin
    if (cand_state == CAND_ROUTE) begin
      cand_route <= route_fields(sched_route);
      for (int source = 0; source < SOURCES; source++) begin
        same_class[source] <= head_valid[source] && (head[source].cls == cand_head.cls);
        same_fields[source] <= (head[source].op == cand_head.op)
                            && (head[source].kind == cand_head.kind)
                            && (head[source].length == cand_head.length);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_state == CAND_MATCH) begin
      cand_result.cls <= cand_head.cls;
      cand_result.op <= head_by_index[first_source].op;
      cand_result.kind <= head_by_index[first_source].kind;
      cand_result.length <= differ ? 6'd0 : cand_head.length;
      cand_result.error <= any_error || differ || too_long;
      cand_count <= differ || too_long;
      cand_first <= first_group;
      cand_rest <= contrib & ~first_group;
      cand_two_pass <= contributors > 4'(LEAVES);
      cand_late_ok <= routed && !differ && ((contributors > 4'(LEAVES)) || (cand_head.length == '0));
      if (cand_route.root) begin
        cand_dest <= (LINKS + 1)'(1) << ROOT_DEST;
      end else begin
        cand_dest <= (LINKS + 1)'(1) << cand_route.parent;
      end
      if (!routed) begin
        cand_action <= ACTION_UNROUTED;
        cand_mask <= SOURCES'(1) << cand_source;
      end else if (differ) begin
        cand_action <= ACTION_MISMATCH;
        cand_mask <= contrib;
      end else begin
        cand_action <= ACTION_START;
        cand_mask <= contrib;
      end
    end
  end

  // A flush of another class passes the packet being issued. Its sources are
  // left alone, because their head packet is the one in progress and the header
  // register already holds the packet after it.
  always_ff @(posedge clk) begin
    if (cand_state == CAND_FLUSH_WAIT) begin
      for (int source = 0; source < SOURCES; source++) begin
        flush_mask[source] <= head_valid[source] && !busy[source] && (head[source].cls == flush_class);
      end
    end
  end

  assign sched_lookup = (cand_state == CAND_LOOKUP);
  assign sched_class = head_by_index[cand_source].cls;

  // Packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= '0;
      second_due <= '0;
      header_due <= '0;
      header_owed <= 1'b0;
      header_echo <= 1'b0;
      packet_mask <= '0;
      packet_first <= '0;
      packet_rest <= '0;
      packet_two_pass <= 1'b0;
      second_rest <= '0;
    end else begin
      second_due <= {issue && packet_two_pass, second_due[SECOND_DELAY-1:1]};
      header_due <= {defer, header_due[SECOND_DELAY-1:1]};
      if (defer) begin
        header_owed <= 1'b1;
      end else if (header_late) begin
        header_owed <= 1'b0;
      end
      header_echo <= header_now;
      if (second_load) begin
        second_rest <= packet_rest;
      end
      if (header_start) begin
        words_left <= (cand_action == ACTION_START) ? cand_result.length : 6'd0;
        packet_mask <= cand_mask;
        packet_first <= cand_first;
        packet_rest <= cand_rest;
        packet_two_pass <= cand_two_pass;
      end else if (issue) begin
        words_left <= words_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      packet_head <= cand_result;
      start_dest <= cand_dest;
    end
    if (second_load) begin
      second_op <= packet_head.op;
      second_kind <= packet_head.kind;
      second_class <= packet_head.cls;
    end
  end

  // Queue room
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= ROOM_BITS'(QUEUE_ROOM);
      room_taken <= 1'b0;
    end else begin
      room <= room - ROOM_BITS'(room_taken) + ROOM_BITS'(queue_taken);
      room_taken <= issue || header_start;
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      count_mismatch <= 1'b0;
      count_unrouted <= 1'b0;
    end else begin
      count_mismatch <= header_start && cand_count;
      count_unrouted <= start && (cand_action == ACTION_UNROUTED);
    end
  end

  always_comb begin
    count_flushed = '0;
    for (int source = 0; source < SOURCES; source++) begin
      count_flushed = count_flushed + {2'b00, flush_now && flush_mask[source]};
    end
  end

  assign flush_ack = flush_now;

  // Slot line
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LINE_STAGES; stage++) begin
        slot_line[stage] <= SLOT_NONE;
      end
    end else begin
      if (second_now) begin
        slot_line[0] <= SLOT_SECOND;
      end else if (issue && packet_two_pass) begin
        slot_line[0] <= SLOT_FIRST;
      end else if (issue) begin
        slot_line[0] <= SLOT_WORD;
      end else if (header_slot) begin
        slot_line[0] <= SLOT_HEADER;
      end else begin
        slot_line[0] <= SLOT_NONE;
      end
      for (int stage = 1; stage < LINE_STAGES; stage++) begin
        slot_line[stage] <= slot_line[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_now) begin
      line[0].mask <= second_rest;
    end else if (packet_two_pass) begin
      line[0].mask <= packet_first;
    end else begin
      line[0].mask <= packet_mask;
    end
    line[0].head <= header_start ? cand_result : packet_head;
    if (second_now) begin
      line[0].head.op <= second_op;
      line[0].head.kind <= second_kind;
    end
    line[0].dest <= header_late ? start_dest : cand_dest;
    for (int stage = 1; stage < LINE_STAGES; stage++) begin
      line[stage].mask <= line[stage - 1].mask;
      line[stage].head <= line[stage - 1].head;
      line[stage].dest <= line[stage - 1].dest;
    end
  end

  // Leaf select and combine tree
  logic leaf_valid;
  logic [2:0] leaf_op;
  logic [1:0] leaf_kind;
  logic [LEAVES-1:0][63:0] leaf_data;
  logic [LEAVES-1:0] leaf_err;
  logic [63:0] tree_data;
  logic tree_err;

  cru_leaf_select #(
    .LEAVES(LEAVES)
  ) u_leaf_select (
    .clk(clk),
    .rst(rst),
    .select_valid((slot_line[LEAF_STAGE - 1] == SLOT_WORD) || (slot_line[LEAF_STAGE - 1] == SLOT_FIRST)
               || (slot_line[LEAF_STAGE - 1] == SLOT_SECOND)),
    .select_second(slot_line[LEAF_STAGE - 1] == SLOT_SECOND),
    .select_mask(line[LEAF_STAGE - 1].mask),
    .select_op(line[LEAF_STAGE - 1].head.op),
    .select_kind(line[LEAF_STAGE - 1].head.kind),
    .in_data(src_rd_data),
    .in_err(src_rd_err),
    .feedback_data(tree_data),
    .feedback_err(tree_err),
    .out_valid(leaf_valid),
    .out_op(leaf_op),
    .out_kind(leaf_kind),
    .out_data(leaf_data),
    .out_err(leaf_err)
  );

  // The slot line tells what leaves the tree, so its own valid is left open
  cru_combine_tree #(
    .LEAVES(LEAVES)
  ) u_tree (
    .clk(clk),
    .rst(rst),
    .in_valid(leaf_valid),
    .in_op(leaf_op),
    .in_kind(leaf_kind),
    .in_data(leaf_data),
    .in_err(leaf_err),
    .out_valid(),
    .out_data(tree_data),
    .out_err(tree_err)
  );

  // Result queue
  // The kind of the slot leaving the tree is decoded a stage early, so that the
  // word select in front of the queue comes straight from a register.
  line_t done;
  logic done_header;
  logic done_result;
  logic queue_valid;
  logic [63:0] queue_word;
  logic queue_err;
  logic [LINKS:0] queue_dest;
  logic [LINKS:0] packet_dest;

  assign done = line[LINE_STAGES - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_header <= 1'b0;
      done_result <= 1'b0;
    end else begin
      done_header <= (slot_line[LINE_STAGES - 2] == SLOT_HEADER);
      done_result <= (slot_line[LINE_STAGES - 2] == SLOT_WORD) || (slot_line[LINE_STAGES - 2] == SLOT_SECOND);
    end
  end

  assign queue_valid = done_header || done_result;
  assign queue_word = done_header ? header_word(done.head) : tree_data;
  // Headers leave with the word error bit low, because their own error is bit 24
  // and the word bit marks only data that a link restart padded
  assign queue_err = done_header ? 1'b0 : tree_err;
  assign queue_dest = done_header ? done.dest : packet_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_dest <= '0;
    end else if (done_header) begin
      packet_dest <= done.dest;
    end
  end

  cru_result_fifo #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .in_valid(queue_valid),
    .in_word(queue_word),
    .in_sop(done_header),
    .in_err(queue_err),
    .in_dest(queue_dest),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_sop(res_sop),
    .res_err(res_err),
    .res_ready(res_ready),
    .root_valid(root_valid),
    .root_word(root_word),
    .root_sop(root_sop),
    .root_err(root_err),
    .root_ready(root_ready),
    .taken(queue_taken)
  );

  // Wait status
  logic [SOURCES-1:0] over_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      over_limit <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (!head_valid[source] || busy[source]) begin
          wait_count[source] <= '0;
        end else if (wait_count[source] != '1) begin
          wait_count[source] <= wait_count[source] + 20'd1;
        end
        over_limit[source] <= wait_count[source] > wait_limit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_flag <= 1'b0;
      wait_source <= '0;
      wait_class <= '0;
    end else begin
      wait_flag <= over_limit != '0;
      wait_source <= lowest(over_limit);
      if (over_limit != '0) begin
        wait_class <= head_by_index[lowest(over_limit)].cls;
      end else begin
        wait_class <= '0;
      end
    end
  end

endmodule
