// Down path. The six link down FIFOs and the root result stream are its
// sources. Each down header gets its route from the down table, as early as
// the receive pin register when the source has nothing older to look up, and
// is admitted to the broadcast register only when every destination in its
// mask is free and has room for the whole packet. Admitted packets then share
// the broadcast register one word per cycle, round-robin among sources.
module cru_down
  import cru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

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
  logic [SOURCES-1:0][5:0] unrouted;
  logic [SOURCES-1:0][1:0] held;
  logic [SOURCES-1:0][1:0] routes;
  logic [SOURCES-1:0][1:0][TARGETS-1:0] route_mask;
  logic [SOURCES-1:0][1:0] route_send;
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] sending;
  logic [SOURCES-1:0][5:0] left;
  logic [SOURCES-1:0][TARGETS-1:0] busy_mask;

  // Route lookup
  logic look_valid;
  logic [2:0] look_source;
  logic [SOURCES-1:0] look_above;
  logic [SOURCES-1:0] look_request;
  logic [SOURCES-1:0][5:0] look_class;
  logic [SOURCES-1:0] look_grant;
  logic [SOURCES-1:0] look_at_entry;

  // Round-robin pick: the lowest request above the last grant, else the
  // lowest request. The priority mask holds the sources above the last grant.
  function automatic logic [SOURCES-1:0] round_robin(input logic [SOURCES-1:0] request,
                                                     input logic [SOURCES-1:0] above);
    logic [SOURCES-1:0] masked;
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [SOURCES-1:0] above_grant(input logic [SOURCES-1:0] grant);
    return ~((grant << 1) - 1'b1);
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
      look_at_entry[s] = enter[s] && (unrouted[s] == 6'd0) && (held[s] != 2'd2);
      look_request[s] = look_at_entry[s] || (head_valid[s] && head_sop[s] && !busy[s] && held[s] == 2'd0);
      look_class[s] = look_at_entry[s] ? enter_class[s] : head_word[s][HDR_CLASS_LSB +: 6];
    end
    look_grant = round_robin(look_request, look_above);
  end

  always_comb begin
    lookup = |look_request;
    lookup_class = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (look_grant[s]) begin
        lookup_class = look_class[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_source <= 3'd0;
      look_above <= '1;
    end else begin
      look_valid <= lookup;
      if (lookup) begin
        look_source <= source_index(look_grant);
        look_above <= above_grant(look_grant);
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
  // one cycle later.
  logic [TARGETS-1:0] owned;
  logic [TARGETS-1:0] bc_target;
  logic [TARGETS-1:0] target_up;
  logic [TARGETS-1:0][8:0] target_count;
  logic [TARGETS-1:0][7:0] room;

  always_comb begin
    owned = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (busy[s] && sending[s]) begin
        owned = owned | busy_mask[s];
      end
    end
    for (int d = 0; d < LINKS; d++) begin
      target_up[d] = link_up[d];
      target_count[d] = 9'(tx_credits[d]);
    end
    target_up[LINKS] = 1'b1;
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

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic fits;
      fits = 1'b1;
      for (int d = 0; d < TARGETS; d++) begin
        if (route_mask[s][0][d] && (!target_up[d] || owned[d] || room[d] <= 8'(head_length[s]))) begin
          fits = 1'b0;
        end
      end
      admit_ready[s] = head_valid[s] && head_sop[s] && !busy[s] && routes[s] != 2'd0
                       && route_send[s][0] && fits;
      data_ready[s] = busy[s] && sending[s] && head_valid[s];
      discard_header[s] = head_valid[s] && head_sop[s] && !busy[s] && routes[s] != 2'd0
                          && !route_send[s][0];
      discard_word[s] = busy[s] && !sending[s] && head_valid[s];
      word_request[s] = admit_ready[s] || data_ready[s];
    end
    word_grant = round_robin(word_request, word_above);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      unrouted <= '0;
      held <= '0;
      routes <= '0;
      busy <= '0;
      sending <= '0;
      left <= '0;
      word_above <= '1;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        unrouted[s] <= unrouted[s] + 6'(enter[s] && !(look_grant[s] && look_at_entry[s]))
                       - 6'(look_grant[s] && !look_at_entry[s]);
        held[s] <= header_taken[s] ? held[s] + 2'(look_grant[s]) - 2'd1 : held[s] + 2'(look_grant[s]);
        routes[s] <= header_taken[s] ? routes[s] + 2'(route_arrives[s]) - 2'd1 : routes[s] + 2'(route_arrives[s]);

        if (header_taken[s]) begin
          busy[s] <= (head_length[s] != 6'd0);
          sending[s] <= route_send[s][0];
          left[s] <= head_length[s];
        end else if (pop[s] && busy[s]) begin
          busy[s] <= (left[s] != 6'd1);
          left[s] <= left[s] - 6'd1;
        end
      end
      if (|word_request) begin
        word_above <= above_grant(word_grant);
      end
    end
  end

  // Route lists: the newest route goes behind any route still held, and the
  // list moves up when its head header is taken
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (header_taken[s]) begin
        route_mask[s][0] <= route_mask[s][1];
        route_send[s][0] <= route_send[s][1];
        busy_mask[s] <= route_mask[s][0];
      end
      if (route_arrives[s]) begin
        if (routes[s] == 2'd0 || (routes[s] == 2'd1 && header_taken[s])) begin
          route_mask[s][0] <= route.down;
          route_send[s][0] <= route_taken && (route.down != '0);
        end else begin
          route_mask[s][1] <= route.down;
          route_send[s][1] <= route_taken && (route.down != '0);
        end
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
  logic [63:0] send_word;
  logic send_sop;
  logic send_err;
  logic send_last_word;
  logic [TARGETS-1:0] send_mask;

  always_comb begin
    send_word = '0;
    send_sop = 1'b0;
    send_err = 1'b0;
    send_last_word = 1'b0;
    send_mask = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (word_grant[s]) begin
        send_word = send_source[s];
        send_sop = head_sop[s];
        send_err = head_err[s];
        if (busy[s]) begin
          send_mask = busy_mask[s];
          send_last_word = (left[s] == 6'd1);
        end else begin
          send_mask = route_mask[s][0];
          send_last_word = (head_length[s] == 6'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_target <= '0;
    end else begin
      bc_target <= send_mask;
    end
  end

  // Room of each destination
  always_ff @(posedge clk) begin
    for (int d = 0; d < TARGETS; d++) begin
      logic [8:0] base;
      base = target_count[d] - 9'(bc_target[d]);
      if (rst || base[8]) begin
        room[d] <= 8'd0;
      end else if (send_mask[d]) begin
        room[d] <= (base == 9'd0) ? 8'd0 : 8'(base - 9'd1);
      end else begin
        room[d] <= 8'(base);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|word_request) begin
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
