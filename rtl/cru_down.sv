// Down path. The six link down FIFOs and the root result stream are its
// sources. Each down header gets its route from the down table, as early as
// the receive pin register when the source has nothing older to look up. Its
// destinations are the links of its down mask that are Up, and the cores,
// and it is admitted to the broadcast register only when each of them is free
// and has room for the whole packet. Admitted packets then share the
// broadcast register one word per cycle, round-robin among sources.
module cru_down
  import cru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic [LINKS-1:0]       dn_valid,
  input  logic [LINKS-1:0][63:0] dn_word,
  input  logic [LINKS-1:0]       dn_sop,
  input  logic [LINKS-1:0]       dn_err,
  output logic [LINKS-1:0]       dn_pop,
  input  logic [LINKS-1:0]       dn_peek_valid,
  input  logic [LINKS-1:0][5:0]  dn_peek_class,

  input  logic                   root_valid,
  input  logic [63:0]            root_word,
  input  logic                   root_sop,
  input  logic                   root_err,
  output logic                   root_ready,

  output logic                   lookup,
  output logic [5:0]             lookup_class,
  input  logic [27:0]            lookup_route,

  input  logic [LINKS-1:0]       link_up,
  input  logic [LINKS-1:0][5:0]  tx_credits,

  output logic [LINKS-1:0]       bc_valid,
  output logic [63:0]            bc_word,
  output logic                   bc_sop,
  output logic                   bc_err,
  output logic                   bc_last,

  output logic                   ej_valid,
  output logic [63:0]            ej_word,
  output logic                   ej_sop,
  output logic                   ej_err,
  output logic                   ej_last,
  input  logic [7:0]             ej_space,

  output logic                   count_unrouted
);

  localparam int ROOT = SOURCES - 1;
  localparam int TARGETS = LINKS + 1;
  localparam int ROOT_DEPTH = 4;

  // Root stream buffer
  logic root_push;
  logic root_head_valid;
  logic [63:0] root_head_word;
  logic root_head_sop;
  logic root_head_err;
  logic root_pop;
  logic [5:0] root_used;
  logic [5:0] root_used_next;

  assign root_push = root_valid && root_ready;

  cru_down_fifo #(.DEPTH(ROOT_DEPTH)) u_root_fifo (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(root_push),
    .push_word(root_word),
    .push_sop(root_sop),
    .push_err(root_err),
    .head_valid(root_head_valid),
    .head_word(root_head_word),
    .head_sop(root_head_sop),
    .head_err(root_head_err),
    .pop(root_pop),
    .used(root_used)
  );

  assign root_used_next = root_used + 6'(root_push) - 6'(root_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      root_ready <= 1'b0;
    end else begin
      root_ready <= (root_used_next < 6'(ROOT_DEPTH));
    end
  end

  // Sources as arrays
  logic [SOURCES-1:0] head_valid;
  logic [SOURCES-1:0][63:0] head_word;
  logic [SOURCES-1:0] head_sop;
  logic [SOURCES-1:0] head_err;
  logic [SOURCES-1:0] enter;
  logic [SOURCES-1:0][5:0] enter_class;
  logic [SOURCES-1:0] pop;
  header_t [SOURCES-1:0] head_header;
  logic [SOURCES-1:0][5:0] head_length;

  always_comb begin
    for (int s = 0; s < LINKS; s++) begin
      head_valid[s] = dn_valid[s];
      head_word[s] = dn_word[s];
      head_sop[s] = dn_sop[s];
      head_err[s] = dn_err[s];
      enter[s] = dn_peek_valid[s];
      enter_class[s] = dn_peek_class[s];
    end
    head_valid[ROOT] = root_head_valid;
    head_word[ROOT] = root_head_word;
    head_sop[ROOT] = root_head_sop;
    head_err[ROOT] = root_head_err;
    enter[ROOT] = root_push && root_sop;
    enter_class[ROOT] = root_word[HDR_CLASS_LSB +: 6];
    for (int s = 0; s < SOURCES; s++) begin
      head_header[s] = header_fields(head_word[s]);
      head_length[s] = head_header[s].length;
    end
  end

  assign dn_pop = pop[LINKS-1:0];
  assign root_pop = pop[ROOT];

  // Per-source state
  // unrouted: headers in the source queue with no route and no lookup yet
  // held: routes held and lookups in flight, for headers not yet taken
  // routes: looked-up routes of those headers, oldest first, at most two
  // entry_open and held_none repeat two tests of those counts as registers,
  // because the lookup request feeds the route table address.
  logic [SOURCES-1:0][5:0] unrouted;
  logic [SOURCES-1:0][1:0] held;
  logic [SOURCES-1:0] entry_open;
  logic [SOURCES-1:0] held_none;
  logic [SOURCES-1:0][1:0] routes;
  logic [SOURCES-1:0][1:0][TARGETS-1:0] route_mask;
  logic [SOURCES-1:0][TARGETS-1:0] dest_mask;
  logic [SOURCES-1:0][1:0] route_send;
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] sending;
  logic [SOURCES-1:0][5:0] left;
  logic [SOURCES-1:0][TARGETS-1:0] owns;

  // Route lookup
  // The order between every two sources for the next lookup is a register,
  // because the request feeds the route table address within the cycle.
  // look_first holds one flag for each pair, set when the lower source goes
  // first.
  localparam int PAIRS = SOURCES * (SOURCES - 1) / 2;

  logic look_valid;
  logic [2:0] look_source;
  logic [PAIRS-1:0] look_first;
  logic [SOURCES-1:0][SOURCES-1:0] look_ahead;
  logic [SOURCES-1:0] look_request;
  logic [SOURCES-1:0][5:0] look_class;
  logic [SOURCES-1:0] look_grant;
  logic [SOURCES-1:0] look_at_entry;

  // Round-robin pick: the lowest request above the last grant, else the
  // lowest request. The priority mask holds the sources above the last grant.
  // The order between every two sources follows from the mask alone, so the
  // requests, which come late, pass only an AND-OR.
  function automatic logic [SOURCES-1:0][SOURCES-1:0] ahead_of(input logic [SOURCES-1:0] above);
    logic [SOURCES-1:0][SOURCES-1:0] ahead;
    for (int s = 0; s < SOURCES; s++) begin
      for (int j = 0; j < SOURCES; j++) begin
        ahead[s][j] = (above[j] && !above[s]) || (above[j] == above[s] && j < s);
      end
    end
    return ahead;
  endfunction

  function automatic int pair_index(input int low, input int high);
    return high * (high - 1) / 2 + low;
  endfunction

  function automatic logic [PAIRS-1:0] first_of(input logic [SOURCES-1:0][SOURCES-1:0] ahead);
    logic [PAIRS-1:0] first;
    for (int high = 1; high < SOURCES; high++) begin
      for (int low = 0; low < high; low++) begin
        first[pair_index(low, high)] = ahead[high][low];
      end
    end
    return first;
  endfunction

  function automatic logic [SOURCES-1:0][SOURCES-1:0] ahead_from(input logic [PAIRS-1:0] first);
    logic [SOURCES-1:0][SOURCES-1:0] ahead;
    for (int s = 0; s < SOURCES; s++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (j < s) begin
          ahead[s][j] = first[pair_index(j, s)];
        end else if (j > s) begin
          ahead[s][j] = !first[pair_index(s, j)];
        end else begin
          ahead[s][j] = 1'b0;
        end
      end
    end
    return ahead;
  endfunction

  function automatic logic [SOURCES-1:0] round_robin(input logic [SOURCES-1:0] request,
                                                     input logic [SOURCES-1:0][SOURCES-1:0] ahead);
    logic [SOURCES-1:0] grant;
    for (int s = 0; s < SOURCES; s++) begin
      grant[s] = request[s] && ((request & ahead[s]) == '0);
    end
    return grant;
  endfunction

  function automatic logic [SOURCES-1:0] above_grant(input logic [SOURCES-1:0] grant);
    logic [SOURCES-1:0] above;
    above[0] = 1'b0;
    for (int s = 1; s < SOURCES; s++) begin
      above[s] = above[s-1] || grant[s-1];
    end
    return above;
  endfunction

  function automatic logic [2:0] source_index(input logic [SOURCES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (one_hot[s]) begin
        index = 3'(s);
      end
    end
    return index;
  endfunction

  // A header entering the queue is looked up at once when every older header
  // of its source already has a route. Otherwise it waits for the head.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      look_at_entry[s] = enter[s] && entry_open[s];
      look_request[s] = look_at_entry[s] || (head_valid[s] && head_sop[s] && !busy[s] && held_none[s]);
      look_class[s] = look_at_entry[s] ? enter_class[s] : head_word[s][HDR_CLASS_LSB +: 6];
    end
    look_ahead = ahead_from(look_first);
    look_grant = round_robin(look_request, look_ahead);
  end

  always_comb begin
    lookup = |look_request;
    lookup_class = '0;
    for (int s = 0; s < SOURCES; s++) begin
      lookup_class = lookup_class | (look_class[s] & {6{look_grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_source <= 3'd0;
      look_first <= first_of(ahead_of('1));
    end else begin
      look_valid <= lookup;
      if (lookup) begin
        look_source <= source_index(look_grant);
        look_first <= first_of(ahead_of(above_grant(look_grant)));
      end
    end
  end

  // Route decode, registered into the source's route list
  route_t route;
  logic route_taken;
  logic route_bad;

  assign route = route_fields(lookup_route);

  always_comb begin
    if (look_source == 3'(ROOT)) begin
      route_taken = route.valid && route.root;
    end else begin
      route_taken = route.valid && !route.root && route.parent == look_source;
    end
  end

  assign route_bad = look_valid && !route_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_unrouted <= 1'b0;
    end else begin
      count_unrouted <= route_bad;
    end
  end

  // Destination state
  // The room of each destination is a register: last cycle's credits or
  // space, less the word then in the broadcast register and the word
  // entering it. This keeps the long wires from the transmit ports out of
  // the admission path. A credit that arrives in the current cycle is seen
  // one cycle later. The room is kept as a row of flags, room_above[d][k]
  // set when more than k words fit, so that admission selects one flag by
  // the header length instead of comparing two numbers.
  logic [TARGETS-1:0] owned;
  logic [TARGETS-1:0] bc_target;
  logic [TARGETS-1:0][8:0] target_count;
  logic [TARGETS-1:0][MAX_DATA_WORDS:0] room_above;

  always_comb begin
    owned = '0;
    for (int s = 0; s < SOURCES; s++) begin
      owned = owned | owns[s];
    end
    for (int d = 0; d < LINKS; d++) begin
      target_count[d] = 9'(tx_credits[d]);
    end
    target_count[LINKS] = 9'(ej_space);
  end

  // Admission and broadcast choice
  logic [SOURCES-1:0] admit_ready;
  logic [SOURCES-1:0] data_ready;
  logic [SOURCES-1:0] discard_header;
  logic [SOURCES-1:0] discard_word;
  logic [SOURCES-1:0] word_request;
  logic [SOURCES-1:0] word_grant;
  logic [SOURCES-1:0] word_above;

  // Whether the head packet fits. The room is worked out for every length
  // from registers alone, so that the header word only selects one flag late
  // in the cycle. Channel ownership does not depend on the length and is
  // checked apart. Lengths over 32 count as 32, so bit 5 alone selects the
  // last flag.
  localparam int MASK_HALF = MAX_DATA_WORDS / 2 + 1;

  logic [SOURCES-1:0] targets_free;
  logic [SOURCES-1:0][1:0][TARGETS-1:0] room_mask;
  logic [SOURCES-1:0][MAX_DATA_WORDS:0] room_by_length;
  logic [SOURCES-1:0][MAX_DATA_WORDS:0] length_hot;
  logic [SOURCES-1:0] room_fits;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      targets_free[s] = 1'b1;
      for (int d = 0; d < TARGETS; d++) begin
        if (dest_mask[s][d] && owned[d]) begin
          targets_free[s] = 1'b0;
        end
      end
      for (int k = 0; k <= MAX_DATA_WORDS; k++) begin
        room_by_length[s][k] = 1'b1;
        for (int d = 0; d < TARGETS; d++) begin
          if (room_mask[s][k / MASK_HALF][d] && !room_above[d][k]) begin
            room_by_length[s][k] = 1'b0;
          end
        end
      end
      length_hot[s] = '0;
      if (head_word[s][HDR_LENGTH_LSB + 5]) begin
        length_hot[s][MAX_DATA_WORDS] = 1'b1;
      end else begin
        length_hot[s][{1'b0, head_word[s][HDR_LENGTH_LSB +: 5]}] = 1'b1;
      end
      room_fits[s] = (length_hot[s] & room_by_length[s]) != '0;
    end
  end

  // The round-robin pick is split so that the room check, the last input to
  // settle, passes only an AND-OR. The rest of each request and the order of
  // the sources are known early.
  logic [SOURCES-1:0] admit_base;
  logic [SOURCES-1:0][SOURCES-1:0] word_ahead;
  logic [SOURCES-1:0] blocked_early;
  logic [SOURCES-1:0][SOURCES-1:0] blocking_admit;

  always_comb begin
    word_ahead = ahead_of(word_above);
    for (int s = 0; s < SOURCES; s++) begin
      admit_base[s] = head_valid[s] && head_sop[s] && !busy[s] && routes[s] != 2'd0
                      && route_send[s][0] && targets_free[s];
      data_ready[s] = busy[s] && sending[s] && head_valid[s];
      discard_header[s] = head_valid[s] && head_sop[s] && !busy[s] && routes[s] != 2'd0
                          && !route_send[s][0];
      discard_word[s] = busy[s] && !sending[s] && head_valid[s];
    end
    for (int s = 0; s < SOURCES; s++) begin
      blocked_early[s] = (word_ahead[s] & data_ready) != '0;
      blocking_admit[s] = word_ahead[s] & admit_base;
    end
    for (int s = 0; s < SOURCES; s++) begin
      admit_ready[s] = admit_base[s] && room_fits[s];
      word_request[s] = admit_ready[s] || data_ready[s];
      word_grant[s] = word_request[s] && !blocked_early[s] && ((blocking_admit[s] & room_fits) == '0);
    end
    pop = word_grant | discard_header | discard_word;
  end

  // Source bookkeeping
  logic [SOURCES-1:0] header_taken;
  logic [SOURCES-1:0] route_arrives;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      header_taken[s] = (word_grant[s] && !busy[s]) || discard_header[s];
      route_arrives[s] = look_valid && look_source == 3'(s);
    end
  end

  // Lookup counts after this cycle, prepared both ways before header_taken
  logic [SOURCES-1:0][5:0] unrouted_next;
  logic [SOURCES-1:0][1:0] held_if_taken;
  logic [SOURCES-1:0][1:0] held_if_kept;
  logic [SOURCES-1:0][1:0] held_next;
  logic [SOURCES-1:0] open_if_taken;
  logic [SOURCES-1:0] open_if_kept;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      unrouted_next[s] = unrouted[s] + 6'(enter[s] && !(look_grant[s] && look_at_entry[s]))
                         - 6'(look_grant[s] && !look_at_entry[s]);
      held_if_kept[s] = held[s] + 2'(look_grant[s]);
      held_if_taken[s] = held_if_kept[s] - 2'd1;
      held_next[s] = header_taken[s] ? held_if_taken[s] : held_if_kept[s];
      open_if_taken[s] = (unrouted_next[s] == 6'd0) && (held_if_taken[s] != 2'd2);
      open_if_kept[s] = (unrouted_next[s] == 6'd0) && (held_if_kept[s] != 2'd2);
    end
  end

  // Packet state after this cycle
  // owns holds the destinations of a packet being sent, and nothing for a
  // packet being discarded or outside a packet. The channel flag and count
  // only matter while a packet is busy, so outside one they follow the head
  // header without waiting for the late header_taken.
  logic [SOURCES-1:0] busy_next;
  logic [SOURCES-1:0] sending_next;
  logic [SOURCES-1:0][5:0] left_next;
  logic [SOURCES-1:0][TARGETS-1:0] owns_next;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (!busy[s]) begin
        busy_next[s] = header_taken[s] && (head_length[s] != 6'd0);
        sending_next[s] = route_send[s][0];
        left_next[s] = head_length[s];
        if (header_taken[s] && route_send[s][0] && head_length[s] != 6'd0) begin
          owns_next[s] = dest_mask[s];
        end else begin
          owns_next[s] = '0;
        end
      end else begin
        busy_next[s] = !pop[s] || (left[s] != 6'd1);
        sending_next[s] = sending[s];
        left_next[s] = pop[s] ? left[s] - 6'd1 : left[s];
        owns_next[s] = (pop[s] && left[s] == 6'd1) ? '0 : owns[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unrouted <= '0;
      held <= '0;
      entry_open <= '1;
      held_none <= '1;
      routes <= '0;
      busy <= '0;
      sending <= '0;
      left <= '0;
      owns <= '0;
      word_above <= '1;
    end else begin
      unrouted <= unrouted_next;
      held <= held_next;
      for (int s = 0; s < SOURCES; s++) begin
        entry_open[s] <= header_taken[s] ? open_if_taken[s] : open_if_kept[s];
        held_none[s] <= header_taken[s] ? (held_if_taken[s] == 2'd0) : (held_if_kept[s] == 2'd0);
        routes[s] <= header_taken[s] ? routes[s] + 2'(route_arrives[s]) - 2'd1 : routes[s] + 2'(route_arrives[s]);
      end
      busy <= busy_next;
      sending <= sending_next;
      left <= left_next;
      owns <= owns_next;
      if (|word_request) begin
        word_above <= above_grant(word_grant);
      end
    end
  end

  // Route lists: the newest route goes behind any route still held, and the
  // list moves up when its head header is taken. Both outcomes are prepared
  // and the late header_taken picks one. A route arrives only while fewer
  // than two are held, so the second entry is written on every arrival
  // behind a held route and never waits for header_taken.
  // dest_mask is the mask of the head route less the links that are not Up.
  // The link state is taken into it at the edge, so that link_up, which comes
  // from the ports at the die edge, stays off the admission path. A link that
  // goes down is therefore still a destination for one cycle, and its
  // transmit port drops that packet. room_mask repeats dest_mask for the room
  // check alone, in two copies, because that check loads each bit 33 times.
  logic route_send_new;
  logic [TARGETS-1:0] up_targets;

  assign route_send_new = route_taken && (route.down != '0);
  assign up_targets = {1'b1, link_up};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [TARGETS-1:0] mask_kept;
      logic [TARGETS-1:0] mask_moved;
      logic send_kept;
      logic send_moved;

      if (route_arrives[s] && routes[s] == 2'd0) begin
        mask_kept = route.down;
        send_kept = route_send_new;
      end else begin
        mask_kept = route_mask[s][0];
        send_kept = route_send[s][0];
      end
      if (route_arrives[s] && routes[s] == 2'd1) begin
        mask_moved = route.down;
        send_moved = route_send_new;
      end else begin
        mask_moved = route_mask[s][1];
        send_moved = route_send[s][1];
      end

      route_mask[s][0] <= header_taken[s] ? mask_moved : mask_kept;
      route_send[s][0] <= header_taken[s] ? send_moved : send_kept;
      dest_mask[s] <= header_taken[s] ? mask_moved & up_targets : mask_kept & up_targets;
      room_mask[s] <= header_taken[s] ? {2{mask_moved & up_targets}} : {2{mask_kept & up_targets}};
      if (route_arrives[s] && routes[s] != 2'd0) begin
        route_mask[s][1] <= route.down;
        route_send[s][1] <= route_send_new;
      end
    end
  end

  // Forwarded headers
  // A length above 32 is framed as 32, so the header goes on with length 32
  // and its error flag set, as the receivers will read it.
  logic [SOURCES-1:0][63:0] send_source;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      send_source[s] = head_word[s];
      if (head_sop[s] && (head_word[s][HDR_LENGTH_LSB +: 6] > 6'd32)) begin
        send_source[s][HDR_LENGTH_LSB +: 6] = 6'd32;
        send_source[s][HDR_ERROR_BIT] = 1'b1;
      end
    end
  end

  // Broadcast register
  // The grant is one-hot, so the choice is an AND-OR. The word registers load
  // whenever any source could be chosen, which is known early, because their
  // value only matters with bc_target set.
  logic [63:0] send_word;
  logic send_sop;
  logic send_err;
  logic send_last_word;
  logic [TARGETS-1:0] send_mask;
  logic [SOURCES-1:0][TARGETS-1:0] source_mask;
  logic [SOURCES-1:0] source_last;
  logic send_load;

  always_comb begin
    send_word = '0;
    send_sop = 1'b0;
    send_err = 1'b0;
    send_last_word = 1'b0;
    send_mask = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (busy[s]) begin
        source_mask[s] = owns[s];
        source_last[s] = (left[s] == 6'd1);
      end else begin
        source_mask[s] = dest_mask[s];
        source_last[s] = (head_length[s] == 6'd0);
      end
      send_word = send_word | (send_source[s] & {64{word_grant[s]}});
      send_sop = send_sop | (head_sop[s] && word_grant[s]);
      send_err = send_err | (head_err[s] && word_grant[s]);
      send_last_word = send_last_word | (source_last[s] && word_grant[s]);
      send_mask = send_mask | (source_mask[s] & {TARGETS{word_grant[s]}});
    end
    send_load = (admit_base | data_ready) != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_target <= '0;
    end else begin
      bc_target <= send_mask;
    end
  end

  // Room of each destination
  // count_above[d][j] is set when the credits or space exceed j. The word in
  // the broadcast register and the word entering it each move the row by one
  // place, and the entering word, which is known last, only picks between
  // two rows prepared for it. Each half of the row takes that word from its
  // own copy of the send mask, built from its own copy of the head masks, to
  // halve the load on the late grant.
  logic [TARGETS-1:0][MAX_DATA_WORDS+2:0] count_above;
  logic [TARGETS-1:0][MAX_DATA_WORDS+1:0] base_above;
  logic [1:0][TARGETS-1:0] send_half;

  always_comb begin
    for (int d = 0; d < TARGETS; d++) begin
      for (int j = 0; j <= MAX_DATA_WORDS + 2; j++) begin
        count_above[d][j] = target_count[d] > 9'(j);
      end
      base_above[d] = bc_target[d] ? count_above[d][MAX_DATA_WORDS+2:1] : count_above[d][MAX_DATA_WORDS+1:0];
    end
    for (int half = 0; half < 2; half++) begin
      send_half[half] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (word_grant[s]) begin
          send_half[half] = send_half[half] | (busy[s] ? owns[s] : room_mask[s][half]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < TARGETS; d++) begin
      for (int k = 0; k <= MAX_DATA_WORDS; k++) begin
        if (rst) begin
          room_above[d][k] <= 1'b0;
        end else if (send_half[k / MASK_HALF][d]) begin
          room_above[d][k] <= base_above[d][k + 1];
        end else begin
          room_above[d][k] <= base_above[d][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      bc_word <= send_word;
      bc_sop <= send_sop;
      bc_err <= send_err;
      bc_last <= send_last_word;
    end
  end

  assign bc_valid = bc_target[LINKS-1:0];
  assign ej_valid = bc_target[LINKS];
  assign ej_word = bc_word;
  assign ej_sop = bc_sop;
  assign ej_err = bc_err;
  assign ej_last = bc_last;

endmodule
