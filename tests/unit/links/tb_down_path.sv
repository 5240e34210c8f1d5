// Unit bench of cru_down between six link ports and their partners. Partners
// send down packets into the receive ports and return the transmit ports'
// credits LOOP cycles after each word leaves the pins. Every packet that
// leaves on a link or into the ejection writer is checked against the routes
// in force when it was sent, in order per source.
module tb_down_path;
  import cru_pkg::*;

  parameter int LOOP = 16;

  localparam int ROOT = SOURCES - 1;
  localparam int TARGETS = LINKS + 1;
  localparam int EJECT = LINKS;

  logic clk;
  logic rst;
  int cycle = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int fault = 0;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
  end

  task automatic fail(input string text);
    $display("MISMATCH cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Word encoding: a tag of source and sequence number in every word
  function automatic logic [18:0] make_tag(input int source, input int seq);
    return {3'(source), 16'(seq)};
  endfunction

  function automatic logic [31:0] mix(input logic [18:0] tag, input int index);
    logic [31:0] value;
    value = {13'd0, tag} * 32'h9E37_79B1 ^ (32'(index) * 32'h85EB_CA77);
    value = value ^ (value >> 15);
    value = value * 32'hC2B2_AE3D;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [63:0] make_header(input logic [18:0] tag, input int cls, input int length);
    header_t fields;
    logic [63:0] word;
    fields.cls = 6'(cls);
    fields.op = 3'd0;
    fields.kind = 2'd0;
    fields.length = 6'(length);
    fields.error = 1'b0;
    word = header_word(fields);
    word[50:32] = tag;
    return word;
  endfunction

  function automatic logic [63:0] make_data(input logic [18:0] tag, input int index);
    logic [31:0] hash;
    hash = mix(tag, index);
    return {6'b101101, 1'b0, tag, 6'(index), hash[31:0]};
  endfunction

  function automatic logic word_error(input logic [18:0] tag, input int index);
    logic [31:0] hash;
    hash = mix(tag, index + 1000);
    return hash[31:28] == 4'd0;
  endfunction

  function automatic logic [27:0] make_route(input logic [6:0] contributors, input int parent, input bit root,
                                             input logic [6:0] down, input bit valid);
    logic [27:0] word;
    word = '0;
    word[ROUTE_CONTRIB_LSB +: 7] = contributors;
    word[ROUTE_PARENT_LSB +: 3] = 3'(parent);
    word[ROUTE_ROOT_BIT] = root;
    word[ROUTE_DOWN_LSB +: 7] = down;
    word[ROUTE_VALID_BIT] = valid;
    return word;
  endfunction

  // Link pins
  logic [LINKS-1:0][63:0] rx_data;
  logic [LINKS-1:0] rx_valid;
  logic [LINKS-1:0] rx_sop;
  logic [LINKS-1:0] rx_vc;
  logic [LINKS-1:0] rx_err;
  logic [LINKS-1:0][1:0] rx_credit;
  logic [LINKS-1:0][63:0] tx_data;
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_sop;
  logic [LINKS-1:0] tx_vc;
  logic [LINKS-1:0] tx_err;
  logic [LINKS-1:0][1:0] tx_credit;

  // Down path signals
  logic [LINKS-1:0] dn_valid;
  logic [LINKS-1:0][63:0] dn_word;
  logic [LINKS-1:0] dn_sop;
  logic [LINKS-1:0] dn_err;
  logic [LINKS-1:0] dn_pop;
  logic [LINKS-1:0] dn_peek_valid;
  logic [LINKS-1:0][5:0] dn_peek_class;
  logic [LINKS-1:0] link_up;
  logic [LINKS-1:0][5:0] tx_down_credits;
  logic [LINKS-1:0] bc_valid;
  logic [63:0] bc_word;
  logic bc_sop;
  logic bc_err;
  logic bc_last;
  logic root_valid;
  logic [63:0] root_word;
  logic root_sop;
  logic root_err;
  logic root_ready;
  logic lookup;
  logic [5:0] lookup_class;
  logic [27:0] lookup_route;
  logic ej_valid;
  logic [63:0] ej_word;
  logic ej_sop;
  logic ej_err;
  logic ej_last;
  logic [7:0] ej_space;
  logic count_unrouted;
  logic [LINKS-1:0] pin_header;
  logic [LINKS-1:0][18:0] pin_tag;
  logic [LINKS-1:0][19:0] port_control;

  for (genvar j = 0; j < LINKS; j++) begin : gen_link
    logic send_request;
    logic send_reply;
    logic clear_credits;
    logic accept_credits;
    logic cut;
    logic [7:0] up_count;
    logic [6:0] up_head;

    cru_link_rx #(.INDEX(j)) u_rx (
      .clk(clk),
      .rst(rst),
      .rx_data(rx_data[j]),
      .rx_valid(rx_valid[j]),
      .rx_sop(rx_sop[j]),
      .rx_vc(rx_vc[j]),
      .rx_err(rx_err[j]),
      .rx_credit(rx_credit[j]),
      .up_count(up_count),
      .up_head(up_head),
      .up_rd_en(1'b0),
      .up_rd_addr(7'd0),
      .up_rd_data(),
      .up_rd_err(),
      .up_pop(6'd0),
      .up_snoop_valid(),
      .up_snoop_addr(),
      .up_snoop_word(),
      .dn_valid(dn_valid[j]),
      .dn_word(dn_word[j]),
      .dn_sop(dn_sop[j]),
      .dn_err(dn_err[j]),
      .dn_pop(dn_pop[j]),
      .dn_peek_valid(dn_peek_valid[j]),
      .dn_peek_class(dn_peek_class[j]),
      .link_up(link_up[j]),
      .send_request(send_request),
      .send_reply(send_reply),
      .clear_credits(clear_credits),
      .accept_credits(accept_credits),
      .cut(cut)
    );

    cru_link_tx #(.INDEX(j)) u_tx (
      .clk(clk),
      .rst(rst),
      .tx_data(tx_data[j]),
      .tx_valid(tx_valid[j]),
      .tx_sop(tx_sop[j]),
      .tx_vc(tx_vc[j]),
      .tx_err(tx_err[j]),
      .tx_credit(tx_credit[j]),
      .link_up(link_up[j]),
      .send_request(send_request),
      .send_reply(send_reply),
      .clear_credits(clear_credits),
      .accept_credits(accept_credits),
      .up_valid(1'b0),
      .up_word(64'd0),
      .up_sop(1'b0),
      .up_err(1'b0),
      .up_ready(),
      .dn_valid(bc_valid[j]),
      .dn_word(bc_word),
      .dn_sop(bc_sop),
      .dn_err(bc_err),
      .dn_last(bc_last),
      .dn_credits(tx_down_credits[j])
    );

    assign port_control[j] = {up_count, up_head, send_request, send_reply, clear_credits, accept_credits, cut};
    assign pin_header[j] = u_rx.pin_valid && u_rx.pin_sop && u_rx.pin_vc;
    assign pin_tag[j] = u_rx.pin_data[50:32];

    always @(negedge clk) begin
      if (!rst && u_tx.down_take && u_tx.down_count == 6'd0 && !u_tx.down_credit_in) begin
        fail($sformatf("link %0d: down word sent without a credit", j));
      end
      if (!rst && u_tx.down_take && bc_sop && int'(u_tx.dn_credits) < int'(bc_word[21:16]) + 1) begin
        fail($sformatf("link %0d: header taken with %0d credits", j, u_tx.dn_credits));
      end
    end
  end

  cru_down u_down (
    .clk(clk),
    .rst(rst),
    .dn_valid(dn_valid),
    .dn_word(dn_word),
    .dn_sop(dn_sop),
    .dn_err(dn_err),
    .dn_pop(dn_pop),
    .dn_peek_valid(dn_peek_valid),
    .dn_peek_class(dn_peek_class),
    .root_valid(root_valid),
    .root_word(root_word),
    .root_sop(root_sop),
    .root_err(root_err),
    .root_ready(root_ready),
    .lookup(lookup),
    .lookup_class(lookup_class),
    .lookup_route(lookup_route),
    .link_up(link_up),
    .tx_credits(tx_down_credits),
    .bc_valid(bc_valid),
    .bc_word(bc_word),
    .bc_sop(bc_sop),
    .bc_err(bc_err),
    .bc_last(bc_last),
    .ej_valid(ej_valid),
    .ej_word(ej_word),
    .ej_sop(ej_sop),
    .ej_err(ej_err),
    .ej_last(ej_last),
    .ej_space(ej_space),
    .count_unrouted(count_unrouted)
  );

  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < LINKS; s++) begin
        if (dn_pop[s] && !dn_valid[s]) begin
          fail($sformatf("pop of the empty head of link %0d", s));
        end
      end
    end
  end

  // Down route table, read as the route block does
  logic [27:0] route_table [CLASSES];

  always_ff @(posedge clk) begin
    if (lookup) begin
      lookup_route <= route_table[lookup_class];
    end
  end

  // Ejection writer: space drops as words are written and grows as the
  // stream side drains
  int eject_free = STREAM_DEPTH;
  int eject_drain = 100;
  int eject_low = STREAM_DEPTH;

  assign ej_space = 8'(eject_free);

  always @(posedge clk) begin
    int drained;
    if (rst) begin
      eject_free <= STREAM_DEPTH;
    end else begin
      drained = (eject_free < STREAM_DEPTH && $urandom_range(99) < eject_drain) ? 1 : 0;
      if (ej_valid && eject_free == 0) begin
        fail("ejection word without space");
      end
      eject_free <= eject_free - int'(ej_valid) + drained;
      if (eject_free < eject_low) begin
        eject_low <= eject_free;
      end
    end
  end

  // Sent packets and what each destination must see
  int next_seq [SOURCES];
  localparam int EXPECT_SLOTS = 1024;

  int expected [TARGETS][SOURCES][EXPECT_SLOTS];
  int expect_head [TARGETS][SOURCES];
  int expect_tail [TARGETS][SOURCES];
  int packet_length [int];
  bit packet_cut [int];
  int unrouted_sent = 0;
  int unrouted_counted = 0;
  int delivered [TARGETS];
  int padded_seen = 0;

  always @(posedge clk) begin
    if (!rst && count_unrouted) begin
      unrouted_counted <= unrouted_counted + 1;
    end
  end

  function automatic int expect_count(input int target, input int source);
    return expect_tail[target][source] - expect_head[target][source];
  endfunction

  function automatic int expect_next(input int target, input int source);
    return expected[target][source][expect_head[target][source] % EXPECT_SLOTS];
  endfunction

  task automatic expect_push(input int target, input int source, input int seq);
    expected[target][source][expect_tail[target][source] % EXPECT_SLOTS] = seq;
    expect_tail[target][source] = expect_tail[target][source] + 1;
  endtask

  task automatic expect_pop(input int target, input int source);
    expect_head[target][source] = expect_head[target][source] + 1;
  endtask

  // Root result stream
  logic [65:0] root_queue [$];
  int root_rate = 100;

  always @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else if (!root_valid || root_ready) begin
      if (root_queue.size() != 0 && $urandom_range(99) < root_rate) begin
        logic [65:0] entry;
        entry = root_queue.pop_front();
        root_valid <= 1'b1;
        {root_sop, root_err, root_word} <= entry;
      end else begin
        root_valid <= 1'b0;
      end
    end
  end

  // Link partners
  localparam int SEND_SLOTS = 8192;

  logic [65:0] send_buffer [LINKS][SEND_SLOTS];
  int send_head [LINKS];
  int send_tail [LINKS];
  int send_rate [LINKS];
  bit block_credits [LINKS];
  bit restart_partner [LINKS];
  bit partner_up [LINKS];
  bit skip_allowed [TARGETS];

  initial begin
    for (int j = 0; j < LINKS; j++) begin
      send_head[j] = 0;
      send_tail[j] = 0;
      send_rate[j] = 100;
      block_credits[j] = 1'b0;
      restart_partner[j] = 1'b0;
    end
    for (int d = 0; d < TARGETS; d++) begin
      skip_allowed[d] = 1'b0;
      delivered[d] = 0;
      for (int s = 0; s < SOURCES; s++) begin
        expect_head[d][s] = 0;
        expect_tail[d][s] = 0;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      next_seq[s] = 0;
    end
  end

  for (genvar j = 0; j < LINKS; j++) begin : gen_partner
    logic [63:0] out_data;
    logic out_valid;
    logic out_sop;
    logic out_vc;
    logic out_err;
    logic [1:0] credit_out;
    logic marker_due;
    int credits;
    int packet_left;
    int drop_left;
    logic [18:0] sending_tag;
    int owed [2];
    logic [1:0] seen [LOOP];

    assign rx_data[j] = out_data;
    assign rx_valid[j] = out_valid;
    assign rx_sop[j] = out_sop;
    assign rx_vc[j] = out_vc;
    assign rx_err[j] = out_err;
    assign tx_credit[j] = credit_out;

    always @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
        out_sop <= 1'b0;
        out_vc <= 1'b0;
        credit_out <= 2'b00;
        marker_due <= 1'b1;
        partner_up[j] <= 1'b0;
        credits <= 0;
        packet_left <= 0;
        drop_left <= 0;
        owed[0] <= 0;
        owed[1] <= 0;
        for (int k = 0; k < LOOP; k++) begin
          seen[k] <= 2'b00;
        end
      end else if (restart_partner[j]) begin
        // The partner restarts: whatever it was sending is cut short
        restart_partner[j] <= 1'b0;
        out_valid <= 1'b0;
        out_sop <= 1'b0;
        credit_out <= 2'b00;
        marker_due <= 1'b1;
        partner_up[j] <= 1'b0;
        credits <= 0;
        owed[0] <= 0;
        owed[1] <= 0;
        for (int k = 0; k < LOOP; k++) begin
          seen[k] <= 2'b00;
        end
        if (packet_left != 0) begin
          packet_cut[int'(sending_tag)] = 1'b1;
          drop_left <= packet_left;
          packet_left <= 0;
        end
      end else begin
        // Words into the receive port
        out_valid <= 1'b0;
        out_sop <= 1'b0;
        if (marker_due) begin
          out_sop <= 1'b1;
          out_vc <= 1'b0;
          marker_due <= 1'b0;
        end else if (drop_left != 0) begin
          // The rest of the packet cut by the restart is never sent
          if (send_head[j] != send_tail[j]) begin
            send_head[j] = send_head[j] + 1;
            drop_left <= drop_left - 1;
          end
        end else if (partner_up[j] && send_head[j] != send_tail[j] && $urandom_range(99) < send_rate[j]) begin
          logic [65:0] entry;
          int need;
          entry = send_buffer[j][send_head[j] % SEND_SLOTS];
          need = entry[65] ? int'(entry[21:16]) + 1 : 1;
          if (credits >= need) begin
            send_head[j] = send_head[j] + 1;
            // Fault for the negative run: one data bit flipped on the way in
            if (fault == 1 && j == 0 && send_head[j] == 500) begin
              entry[0] = !entry[0];
            end
            {out_sop, out_err, out_data} <= entry;
            out_valid <= 1'b1;
            out_vc <= 1'b1;
            packet_left <= entry[65] ? int'(entry[21:16]) : packet_left - 1;
            if (entry[65]) begin
              sending_tag <= entry[50:32];
            end
            credits <= credits + int'(rx_credit[j][1]) - 1;
          end else begin
            credits <= credits + int'(rx_credit[j][1]);
          end
        end else if (partner_up[j]) begin
          credits <= credits + int'(rx_credit[j][1]);
        end

        // Our reply brings the partner up with every credit to return
        if (!partner_up[j] && !tx_valid[j] && tx_sop[j] && tx_vc[j]) begin
          partner_up[j] <= 1'b1;
          owed[0] <= UP_DEPTH;
          owed[1] <= DOWN_DEPTH;
        end

        // Credits for words that left our pins, LOOP edges later
        seen[0] <= partner_up[j] ? {tx_valid[j] && tx_vc[j], tx_valid[j] && !tx_vc[j]} : 2'b00;
        for (int k = 1; k < LOOP; k++) begin
          seen[k] <= seen[k-1];
        end
        for (int c = 0; c < 2 && partner_up[j]; c++) begin
          int total;
          total = owed[c] + int'(seen[LOOP-3][c]);
          if (!block_credits[j] && total > 0) begin
            credit_out[c] <= 1'b1;
            owed[c] <= total - 1;
          end else begin
            credit_out[c] <= 1'b0;
            owed[c] <= total;
          end
        end
      end
    end
  end

  // Destination checker
  bit in_packet [TARGETS];
  logic [18:0] current_tag [TARGETS];
  int current_index [TARGETS];
  int current_length [TARGETS];
  bit current_padding [TARGETS];

  initial begin
    for (int d = 0; d < TARGETS; d++) begin
      in_packet[d] = 1'b0;
    end
  end

  task automatic check_word(input int target, input logic [63:0] word, input logic sop, input logic err,
                            input bit has_last, input logic last);
    if (!in_packet[target]) begin
      logic [18:0] tag;
      int source;
      int seq;
      int length;
      tag = word[50:32];
      source = int'(tag[18:16]);
      seq = int'(tag[15:0]);
      length = int'(word[21:16]);
      if (!sop) begin
        fail($sformatf("target %0d: data word %h where a header is due", target, word));
        return;
      end
      if (source >= SOURCES || word !== make_header(tag, int'(word[5:0]), length)) begin
        fail($sformatf("target %0d: bad header %h", target, word));
        return;
      end
      if (err !== word_error(tag, 0)) begin
        fail($sformatf("target %0d: header err %b", target, err));
      end
      while (skip_allowed[target] && expect_count(target, source) != 0 && expect_next(target, source) != seq) begin
        expect_pop(target, source);
      end
      if (expect_count(target, source) == 0 || expect_next(target, source) != seq) begin
        fail($sformatf("target %0d: packet %0d.%0d not expected next (%0d queued)", target, source, seq,
                       expect_count(target, source)));
      end else begin
        expect_pop(target, source);
      end
      skip_allowed[target] = 1'b0;
      delivered[target]++;
      current_tag[target] = tag;
      current_length[target] = length;
      current_index[target] = 1;
      current_padding[target] = 1'b0;
      in_packet[target] = (length != 0);
      if (has_last && last !== (length == 0)) begin
        fail($sformatf("target %0d: last flag %b on header of length %0d", target, last, length));
      end
    end else begin
      int index;
      index = current_index[target];
      if (sop) begin
        fail($sformatf("target %0d: header %h inside a packet", target, word));
      end
      if (word === 64'd0 && err === 1'b1 && packet_cut.exists(int'(current_tag[target]))) begin
        if (!current_padding[target]) begin
          padded_seen++;
        end
        current_padding[target] = 1'b1;
      end else if (current_padding[target]) begin
        fail($sformatf("target %0d: word %h after padding", target, word));
      end else if (word !== make_data(current_tag[target], index) || err !== word_error(current_tag[target], index)) begin
        fail($sformatf("target %0d: word %0d of %h is %h err %b", target, index, current_tag[target], word, err));
      end
      if (has_last && last !== (index == current_length[target])) begin
        fail($sformatf("target %0d: last flag %b on word %0d of %0d", target, last, index, current_length[target]));
      end
      current_index[target] = index + 1;
      if (index == current_length[target]) begin
        in_packet[target] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < LINKS; j++) begin
        // A partner that restarts forgets its open packet and may have lost
        // packets that our port dropped
        if (!partner_up[j]) begin
          in_packet[j] = 1'b0;
          skip_allowed[j] = 1'b1;
        end
        if (partner_up[j] && tx_valid[j]) begin
          if (!tx_vc[j]) begin
            fail($sformatf("up word on link %0d", j));
          end else begin
            check_word(j, tx_data[j], tx_sop[j], tx_err[j], 1'b0, 1'b0);
          end
        end
      end
      if (ej_valid) begin
        check_word(EJECT, ej_word, ej_sop, ej_err, 1'b1, ej_last);
      end
    end
  end

  // Timing probes: edge of each header at the receive and transmit pin registers
  int rx_edge [int];
  int tx_edge [LINKS][int];
  int eject_edge [int];
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    for (int j = 0; j < LINKS; j++) begin
      if (pin_header[j]) begin
        rx_edge[int'(pin_tag[j])] = edge_count;
      end
      if (tx_valid[j] && tx_sop[j] && tx_vc[j]) begin
        tx_edge[j][int'(tx_data[j][50:32])] = edge_count;
      end
    end
    if (ej_valid && ej_sop) begin
      eject_edge[int'(ej_word[50:32])] = edge_count;
    end
  end

  // Word counts on each transmit pin register, for the rate figures
  int tx_words [LINKS];

  always @(negedge clk) begin
    for (int j = 0; j < LINKS; j++) begin
      if (tx_valid[j] && tx_vc[j]) begin
        tx_words[j] = tx_words[j] + 1;
      end
    end
  end

  // Sending
  task automatic send_link(input int source, input int cls, input int length);
    logic [18:0] tag;
    route_t route;
    int seq;
    seq = next_seq[source];
    next_seq[source] = seq + 1;
    tag = make_tag(source, seq);
    route = route_fields(route_table[cls]);
    if (route.valid && !route.root && int'(route.parent) == source) begin
      for (int d = 0; d < TARGETS; d++) begin
        if (route.down[d]) begin
          expect_push(d, source, seq);
        end
      end
    end else begin
      unrouted_sent++;
    end
    packet_length[int'(tag)] = length;
    send_buffer[source][send_tail[source] % SEND_SLOTS] = {1'b1, word_error(tag, 0), make_header(tag, cls, length)};
    send_tail[source] = send_tail[source] + 1;
    for (int k = 1; k <= length; k++) begin
      send_buffer[source][send_tail[source] % SEND_SLOTS] = {1'b0, word_error(tag, k), make_data(tag, k)};
      send_tail[source] = send_tail[source] + 1;
    end
  endtask

  task automatic send_root(input int cls, input int length);
    logic [18:0] tag;
    route_t route;
    int seq;
    seq = next_seq[ROOT];
    next_seq[ROOT] = seq + 1;
    tag = make_tag(ROOT, seq);
    route = route_fields(route_table[cls]);
    if (route.valid && route.root) begin
      for (int d = 0; d < TARGETS; d++) begin
        if (route.down[d]) begin
          expect_push(d, ROOT, seq);
        end
      end
    end else begin
      unrouted_sent++;
    end
    root_queue.push_back({1'b1, word_error(tag, 0), make_header(tag, cls, length)});
    for (int k = 1; k <= length; k++) begin
      root_queue.push_back({1'b0, word_error(tag, k), make_data(tag, k)});
    end
  endtask

  function automatic int queued_total();
    int total;
    total = root_queue.size();
    for (int j = 0; j < LINKS; j++) begin
      total += send_tail[j] - send_head[j];
    end
    return total;
  endfunction

  function automatic int expected_total();
    int total;
    total = 0;
    for (int d = 0; d < TARGETS; d++) begin
      for (int s = 0; s < SOURCES; s++) begin
        total += expect_count(d, s);
      end
    end
    return total;
  endfunction

  task automatic drain(input string label, input int limit);
    int waited;
    waited = 0;
    while ((queued_total() != 0 || expected_total() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (queued_total() != 0 || expected_total() != 0) begin
      fail($sformatf("%s: %0d words unsent, %0d packets undelivered after %0d cycles", label,
                     queued_total(), expected_total(), waited));
      for (int d = 0; d < TARGETS; d++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (expect_count(d, s) != 0) begin
            $display("  target %0d source %0d: %0d packets, next %0d", d, s, expect_count(d, s),
                     expect_next(d, s));
          end
        end
      end
    end else begin
      $display("DRAINED %s in %0d cycles", label, waited);
    end
  endtask

  task automatic wait_links_up();
    int waited;
    waited = 0;
    while (waited < 400) begin
      bit ready;
      ready = 1'b1;
      for (int j = 0; j < LINKS; j++) begin
        if (!link_up[j] || int'(tx_down_credits[j]) != DOWN_DEPTH || !partner_up[j]) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("links not up with full credits");
      for (int j = 0; j < LINKS; j++) begin
        $display("  link %0d: up %b, partner up %b, down credits %0d", j, link_up[j], partner_up[j],
                 tx_down_credits[j]);
      end
    end
  endtask

  // Idle latency of one header from a parent link to every destination
  int latency_worst = 0;
  int latency_best = 1000;

  task automatic latency(input int parent, input int cls, input int length);
    logic [18:0] tag;
    route_t route;
    tag = make_tag(parent, next_seq[parent]);
    route = route_fields(route_table[cls]);
    send_link(parent, cls, length);
    drain($sformatf("latency from link %0d", parent), 500);
    for (int d = 0; d < LINKS; d++) begin
      if (route.down[d]) begin
        int edges;
        edges = tx_edge[d][int'(tag)] - rx_edge[int'(tag)];
        $display("LATENCY link %0d to link %0d, length %0d: %0d edges from receive pin register to transmit pin register",
                 parent, d, length, edges);
        if (edges > latency_worst) latency_worst = edges;
        if (edges < latency_best) latency_best = edges;
        if (edges != 5) begin
          fail($sformatf("idle latency %0d edges, not 5", edges));
        end
      end
    end
    if (route.down[EJECT]) begin
      $display("LATENCY link %0d to ejection: written %0d edges after the receive pin register", parent,
               eject_edge[int'(tag)] - rx_edge[int'(tag)] + 1);
    end
  endtask

  initial begin
    int base_words;
    int start_cycle;
    int rate_words;
    int rate_cycles;

    for (int c = 0; c < CLASSES; c++) begin
      route_table[c] = make_route(7'd0, 0, 1'b0, 7'd0, 1'b0);
    end
    for (int j = 0; j < LINKS; j++) begin
      tx_words[j] = 0;
    end
    rst = 1'b1;
    repeat (5) @(negedge clk);

    // No control output is unknown after reset, in four states
    if ($isunknown({rx_credit, tx_valid, tx_sop, tx_vc, link_up, tx_down_credits, dn_valid, dn_peek_valid,
                    dn_pop, root_ready, lookup, bc_valid, ej_valid, count_unrouted})) begin
      fail("control output unknown in reset");
    end
    if ($isunknown(port_control)) begin
      fail("receive port control unknown in reset");
    end
    rst = 1'b0;
    @(negedge clk);
    if ($isunknown({rx_credit, tx_valid, tx_sop, tx_vc, link_up, tx_down_credits, dn_valid, dn_peek_valid,
                    dn_pop, root_ready, lookup, bc_valid, ej_valid, count_unrouted})) begin
      fail("control output unknown after reset");
    end
    wait_links_up();
    $display("LINKS up at cycle %0d", cycle);

    // Idle latency, from a west and an east parent
    route_table[1] = make_route(7'h01, 0, 1'b0, 7'b1111110, 1'b1);
    route_table[2] = make_route(7'h08, 3, 1'b0, 7'b1110111, 1'b1);
    latency(0, 1, 0);
    latency(0, 1, 4);
    latency(0, 1, 32);
    latency(3, 2, 0);
    latency(3, 2, 32);

    // Full rate: back-to-back 33-word packets from parent 0 to every child
    // and the cores
    base_words = tx_words[1];
    for (int k = 0; k < 40; k++) begin
      send_link(0, 1, 32);
    end
    while (tx_words[1] < base_words + 33 * 5) begin
      @(negedge clk);
    end
    start_cycle = cycle;
    rate_words = tx_words[1];
    while (tx_words[1] < base_words + 33 * 35) begin
      @(negedge clk);
    end
    rate_words = tx_words[1] - rate_words;
    rate_cycles = cycle - start_cycle;
    $display("RATE down link 1: %0d words in %0d cycles, %0d bubbles, %0d Mb/s at 941 ps (loop %0d)",
             rate_words, rate_cycles, rate_cycles - rate_words, int'((64'(rate_words) * 64 * 1000000) / (64'(rate_cycles) * 941)), LOOP);
    if (rate_words != rate_cycles) begin
      fail($sformatf("down stream below one word per cycle: %0d words in %0d cycles", rate_words, rate_cycles));
    end
    drain("full rate", 4000);

    // A blocked child holds only its own class
    route_table[3] = make_route(7'h02, 1, 1'b0, 7'b0000100, 1'b1);
    route_table[4] = make_route(7'h10, 4, 1'b0, 7'b0100000, 1'b1);
    block_credits[2] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      send_link(1, 3, 32);
    end
    for (int k = 0; k < 20; k++) begin
      send_link(4, 4, 32);
    end
    start_cycle = cycle;
    while (expect_count(5, 4) != 0 && cycle - start_cycle < 2000) begin
      @(posedge clk);
    end
    $display("BLOCKED child 2 held %0d packets while class 4 went through in %0d cycles",
             expect_count(2, 1), cycle - start_cycle);
    if (expect_count(5, 4) != 0 || expect_count(2, 1) < 4) begin
      fail("a blocked child held up another class");
    end
    block_credits[2] = 1'b0;
    drain("blocked child", 4000);

    // Overlapping destinations from three sources, random lengths
    route_table[5] = make_route(7'h40, 0, 1'b1, 7'b0000110, 1'b1);
    route_table[6] = make_route(7'h08, 3, 1'b0, 7'b1010100, 1'b1);
    route_table[7] = make_route(7'h20, 5, 1'b0, 7'b0000001, 1'b1);
    for (int k = 0; k < 30; k++) begin
      send_root(5, $urandom_range(32));
      send_link(3, 6, $urandom_range(32));
      send_link(5, 7, $urandom_range(32));
    end
    drain("shared destinations", 8000);

    // Unrouted packets are consumed and counted, and what follows still flows
    route_table[10] = make_route(7'h01, 0, 1'b0, 7'b0000010, 1'b0);
    route_table[11] = make_route(7'h04, 2, 1'b0, 7'b0000010, 1'b1);
    route_table[12] = make_route(7'h01, 0, 1'b1, 7'b0000010, 1'b1);
    route_table[13] = make_route(7'h40, 0, 1'b0, 7'b0000010, 1'b1);
    route_table[14] = make_route(7'h01, 0, 1'b0, 7'b0000000, 1'b1);
    send_link(0, 10, 5);
    send_link(0, 11, 0);
    send_link(0, 12, 32);
    send_root(13, 7);
    send_link(0, 14, 3);
    send_link(0, 1, 2);
    send_root(5, 2);
    drain("unrouted", 2000);
    if (unrouted_counted != unrouted_sent) begin
      fail($sformatf("%0d unrouted counts for %0d unrouted packets", unrouted_counted, unrouted_sent));
    end

    // No ejection space: packets for the cores wait and nothing overflows
    route_table[15] = make_route(7'h01, 0, 1'b0, 7'b1000000, 1'b1);
    eject_drain = 0;
    for (int k = 0; k < 10; k++) begin
      send_link(0, 15, 32);
    end
    repeat (600) @(posedge clk);
    $display("EJECT space held at %0d with %0d packets waiting", eject_free, expect_count(EJECT, 0));
    if (expect_count(EJECT, 0) < 6) begin
      fail("packets for the cores went without space");
    end
    eject_drain = 60;
    drain("ejection space", 4000);
    eject_drain = 100;

    // A child link restarts in mid-packet: it gets only whole packets after
    // its restart, and the other destinations get everything
    for (int k = 0; k < 10; k++) begin
      send_link(0, 1, 32);
    end
    repeat (100) @(posedge clk);
    restart_partner[2] = 1'b1;
    drain("child restart", 4000);
    wait_links_up();

    // The parent link restarts in mid-packet: its open packet is padded
    for (int k = 0; k < 6; k++) begin
      send_link(0, 1, 32);
    end
    repeat (60) @(posedge clk);
    restart_partner[0] = 1'b1;
    repeat (2) @(posedge clk);
    drain("parent restart", 4000);
    wait_links_up();
    if (padded_seen == 0) begin
      fail("no padded packet after the parent restart");
    end

    // Random traffic from every source with rate limits on the partners
    route_table[20] = make_route(7'h01, 0, 1'b0, 7'b1011010, 1'b1);
    route_table[21] = make_route(7'h02, 1, 1'b0, 7'b0100101, 1'b1);
    route_table[22] = make_route(7'h04, 2, 1'b0, 7'b1001000, 1'b1);
    route_table[23] = make_route(7'h08, 3, 1'b0, 7'b0010011, 1'b1);
    route_table[24] = make_route(7'h10, 4, 1'b0, 7'b1100000, 1'b1);
    route_table[25] = make_route(7'h20, 5, 1'b0, 7'b0001100, 1'b1);
    route_table[26] = make_route(7'h40, 0, 1'b1, 7'b1111111, 1'b1);
    for (int j = 0; j < LINKS; j++) begin
      send_rate[j] = 40 + 10 * j;
    end
    root_rate = 50;
    eject_drain = 70;
    for (int k = 0; k < 40; k++) begin
      for (int j = 0; j < LINKS; j++) begin
        send_link(j, 20 + j, ($urandom_range(3) == 0) ? 0 : $urandom_range(32));
      end
      send_root(26, $urandom_range(32));
    end
    drain("random traffic", 30000);

    $display("RESULT down_path loop %0d latency %0d..%0d delivered %0d %0d %0d %0d %0d %0d %0d unrouted %0d padded %0d errors %0d",
             LOOP, latency_best, latency_worst, delivered[0], delivered[1], delivered[2], delivered[3],
             delivered[4], delivered[5], delivered[6], unrouted_counted, padded_seen, errors);
    if (errors != 0) begin
      $fatal(1, "down_path failed");
    end
    $display("PASS down_path %0d", delivered[0] + delivered[1] + delivered[2] + delivered[3] + delivered[4]
             + delivered[5] + delivered[6]);
    $finish;
  end

endmodule
