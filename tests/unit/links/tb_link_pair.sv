// Unit bench of two link ports, each a cru_link_rx and cru_link_tx, joined
// through STAGES link registers each way. Both ends carry random up and down
// packets while they are reset at chosen and random times. Every word that
// arrives is checked against its packet tag, closed packets must keep their
// length with zero error words, and each quiet point checks that the links
// are up with every credit home.
module tb_link_pair;
  import cru_pkg::*;

  parameter int STAGES = 4;
  parameter int RANDOM_RESETS = 30;

  localparam int NODES = 2;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Bench controls, written by the scenario only
  logic [NODES-1:0] rst;
  bit traffic_on = 1'b0;
  bit up_on = 1'b1;
  bit down_on = 1'b1;
  int length_mode = 0;
  int send_rate [NODES] = '{90, 90};
  int read_rate [NODES] = '{90, 90};
  int pop_rate [NODES] = '{90, 90};
  int incarnation [NODES] = '{0, 0};
  int fault = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Word encoding
  // A header carries its tag in bits 57:32. A data word carries the tag, its
  // index and a hash, and is never zero, so padding stands out.
  function automatic logic [25:0] make_tag(input int vc, input int sender, input int inc, input int seq);
    return {1'(vc), 1'(sender), 8'(inc), 16'(seq)};
  endfunction

  function automatic logic [31:0] mix(input logic [25:0] tag, input int index);
    logic [31:0] value;
    value = {6'd0, tag} * 32'h9E37_79B1 ^ (32'(index) * 32'h85EB_CA77);
    value = value ^ (value >> 15);
    value = value * 32'hC2B2_AE3D;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [63:0] make_header(input logic [25:0] tag, input int length);
    header_t fields;
    logic [63:0] word;
    logic [31:0] hash;
    hash = mix(tag, 99);
    fields.cls = hash[5:0];
    fields.op = 3'(hash[8:6] % 6);
    fields.kind = 2'(hash[10:9] % 3);
    fields.length = 6'(length);
    fields.error = 1'b0;
    word = header_word(fields);
    word[57:32] = tag;
    return word;
  endfunction

  function automatic logic [63:0] make_data(input logic [25:0] tag, input int index);
    logic [31:0] hash;
    hash = mix(tag, index);
    return {6'b101101, tag, 8'(index), hash[23:0]};
  endfunction

  function automatic logic word_error(input logic [25:0] tag, input int index);
    logic [31:0] hash;
    hash = mix(tag, index + 1000);
    return hash[31:27] == 5'd0;
  endfunction

  function automatic int pick_length();
    int roll;
    if (length_mode == 1) begin
      return 32;
    end
    roll = $urandom_range(99);
    if (roll < 20) begin
      return 32;
    end else if (roll < 30) begin
      return 0;
    end
    return $urandom_range(32);
  endfunction

  // Pins and the link model
  logic [NODES-1:0][63:0] rx_data;
  logic [NODES-1:0] rx_valid;
  logic [NODES-1:0] rx_sop;
  logic [NODES-1:0] rx_vc;
  logic [NODES-1:0] rx_err;
  logic [NODES-1:0][1:0] rx_credit;
  logic [NODES-1:0][63:0] tx_data;
  logic [NODES-1:0] tx_valid;
  logic [NODES-1:0] tx_sop;
  logic [NODES-1:0] tx_vc;
  logic [NODES-1:0] tx_err;
  logic [NODES-1:0][1:0] tx_credit;

  logic [NODES-1:0][STAGES-1:0][67:0] word_stage;
  logic [NODES-1:0][STAGES-1:0][1:0] credit_stage;
  int up_words_seen = 0;
  int credits_seen = 0;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      logic [67:0] word;
      logic [1:0] credit;
      word = {tx_valid[n], tx_sop[n], tx_vc[n], tx_err[n], tx_data[n]};
      credit = rx_credit[n];
      // Faults for the negative runs: a flipped data bit, a lost credit
      if (n == 0 && tx_valid[n] && !tx_vc[n]) begin
        if (fault == 1 && up_words_seen == 700) begin
          word[3] = !word[3];
        end
      end
      if (n == 1 && credit[0] && fault == 2 && credits_seen == 300) begin
        credit[0] = 1'b0;
      end
      word_stage[n][0] <= word;
      credit_stage[n][0] <= credit;
      for (int s = 1; s < STAGES; s++) begin
        word_stage[n][s] <= word_stage[n][s-1];
        credit_stage[n][s] <= credit_stage[n][s-1];
      end
    end
    if (tx_valid[0] && !tx_vc[0]) begin
      up_words_seen <= up_words_seen + 1;
    end
    if (rx_credit[1][0]) begin
      credits_seen <= credits_seen + 1;
    end
  end

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      {rx_valid[1-n], rx_sop[1-n], rx_vc[1-n], rx_err[1-n], rx_data[1-n]} = word_stage[n][STAGES-1];
      tx_credit[1-n] = credit_stage[n][STAGES-1];
    end
  end

  for (genvar n = 0; n < NODES; n++) begin : node
    localparam int PARTNER = 1 - n;

    logic [7:0]  up_count;
    logic [6:0]  up_head;
    logic        up_rd_en;
    logic [6:0]  up_rd_addr;
    logic [63:0] up_rd_data;
    logic        up_rd_err;
    logic [5:0]  up_pop;
    logic        up_snoop_valid;
    logic [6:0]  up_snoop_addr;
    logic [63:0] up_snoop_word;
    logic        dn_valid;
    logic [63:0] dn_word;
    logic        dn_sop;
    logic        dn_err;
    logic        dn_pop;
    logic        dn_peek_valid;
    logic [5:0]  dn_peek_class;
    logic        link_up;
    logic        send_request;
    logic        send_reply;
    logic        clear_credits;
    logic        accept_credits;
    logic        cut;
    logic        res_valid;
    logic [63:0] res_word;
    logic        res_sop;
    logic        res_err;
    logic        res_ready;
    logic        bc_valid;
    logic [63:0] bc_word;
    logic        bc_sop;
    logic        bc_err;
    logic        bc_last;
    logic [5:0]  dn_credits;

    cru_link_rx #(.INDEX(n)) u_rx (
      .clk(clk),
      .rst(rst[n]),
      .rx_data(rx_data[n]),
      .rx_valid(rx_valid[n]),
      .rx_sop(rx_sop[n]),
      .rx_vc(rx_vc[n]),
      .rx_err(rx_err[n]),
      .rx_credit(rx_credit[n]),
      .up_count(up_count),
      .up_head(up_head),
      .up_rd_en(up_rd_en),
      .up_rd_addr(up_rd_addr),
      .up_rd_data(up_rd_data),
      .up_rd_err(up_rd_err),
      .up_pop(up_pop),
      .up_snoop_valid(up_snoop_valid),
      .up_snoop_addr(up_snoop_addr),
      .up_snoop_word(up_snoop_word),
      .dn_valid(dn_valid),
      .dn_word(dn_word),
      .dn_sop(dn_sop),
      .dn_err(dn_err),
      .dn_pop(dn_pop),
      .dn_peek_valid(dn_peek_valid),
      .dn_peek_class(dn_peek_class),
      .link_up(link_up),
      .send_request(send_request),
      .send_reply(send_reply),
      .clear_credits(clear_credits),
      .accept_credits(accept_credits),
      .cut(cut)
    );

    cru_link_tx #(.INDEX(n)) u_tx (
      .clk(clk),
      .rst(rst[n]),
      .tx_data(tx_data[n]),
      .tx_valid(tx_valid[n]),
      .tx_sop(tx_sop[n]),
      .tx_vc(tx_vc[n]),
      .tx_err(tx_err[n]),
      .tx_credit(tx_credit[n]),
      .link_up(link_up),
      .send_request(send_request),
      .send_reply(send_reply),
      .clear_credits(clear_credits),
      .accept_credits(accept_credits),
      .up_valid(res_valid),
      .up_word(res_word),
      .up_sop(res_sop),
      .up_err(res_err),
      .up_ready(res_ready),
      .dn_valid(bc_valid),
      .dn_word(bc_word),
      .dn_sop(bc_sop),
      .dn_err(bc_err),
      .dn_last(bc_last),
      .dn_credits(dn_credits)
    );

    int errors = 0;

    // Up packets into the transmit port, as the scheduler would offer them
    logic up_active;
    logic up_go;
    int up_length;
    int up_index;
    int up_seq;
    logic [25:0] up_tag;

    logic up_done;

    assign up_done = up_active && res_valid && res_ready && up_index == up_length;

    always_ff @(posedge clk) begin
      if (rst[n]) begin
        up_active <= 1'b0;
        up_go <= 1'b0;
        up_seq <= 0;
      end else begin
        up_go <= $urandom_range(99) < send_rate[n];
        if (up_active && !up_done) begin
          if (res_valid && res_ready) begin
            up_index <= up_index + 1;
          end
        end else if (!(traffic_on && up_on)) begin
          up_active <= 1'b0;
        end else begin
          up_active <= 1'b1;
          up_index <= 0;
          up_length <= pick_length();
          up_tag <= make_tag(0, n, incarnation[n], up_seq);
          up_seq <= up_seq + 1;
        end
      end
    end

    assign res_valid = up_active && up_go;
    assign res_word = (up_index == 0) ? make_header(up_tag, up_length) : make_data(up_tag, up_index);
    assign res_sop = (up_index == 0);
    assign res_err = word_error(up_tag, up_index);

    // Down packets into the transmit port under the admission rule
    logic down_active;
    int down_length;
    int down_next_length;
    int down_index;
    int down_seq;
    logic [25:0] down_tag;

    always_ff @(posedge clk) begin
      if (rst[n]) begin
        bc_valid <= 1'b0;
        down_active <= 1'b0;
        down_seq <= 0;
        down_next_length <= pick_length();
      end else begin
        bc_valid <= 1'b0;
        if (down_active) begin
          if ($urandom_range(99) < send_rate[n]) begin
            bc_valid <= 1'b1;
            bc_word <= make_data(down_tag, down_index);
            bc_sop <= 1'b0;
            bc_err <= word_error(down_tag, down_index);
            bc_last <= (down_index == down_length);
            if (down_index == down_length) begin
              down_active <= 1'b0;
            end
            down_index <= down_index + 1;
          end
        end else if (traffic_on && down_on && link_up && int'(dn_credits) >= down_next_length + 1 + int'(bc_valid)
                     && $urandom_range(99) < send_rate[n]) begin
          logic [25:0] tag;
          tag = make_tag(1, n, incarnation[n], down_seq);
          bc_valid <= 1'b1;
          bc_word <= make_header(tag, down_next_length);
          bc_sop <= 1'b1;
          bc_err <= word_error(tag, 0);
          bc_last <= (down_next_length == 0);
          down_active <= (down_next_length != 0);
          down_tag <= tag;
          down_length <= down_next_length;
          down_index <= 1;
          down_seq <= down_seq + 1;
          down_next_length <= pick_length();
        end
      end
    end

    // Receive checker, one per channel
    bit expect_header [2];
    bit free_start [2];
    bit have_last [2];
    bit padding [2];
    logic [25:0] packet_tag [2];
    int packet_length [2];
    int packet_index [2];
    int last_inc [2];
    int last_seq [2];
    int packets [2];
    int padded [2];
    int cuts;
    int words_checked;

    task automatic fail(input string text);
      $display("MISMATCH node %0d cycle %0d: %s", n, cycle, text);
      errors++;
    endtask

    task automatic check_word(input int vc, input logic [63:0] word, input logic err,
                              input bit has_sop, input logic sop);
      words_checked++;
      if (expect_header[vc]) begin
        logic [25:0] tag;
        int length;
        int inc;
        int seq;
        tag = word[57:32];
        length = int'(word[21:16]);
        inc = int'(tag[23:16]);
        seq = int'(tag[15:0]);
        if (has_sop && !sop) begin
          fail($sformatf("vc %0d: data word %h where a header is due", vc, word));
          return;
        end
        if (word !== make_header(tag, length) || length > 32 || int'(tag[25]) != vc
            || int'(tag[24]) != PARTNER) begin
          fail($sformatf("vc %0d: bad header %h", vc, word));
          return;
        end
        if (err !== word_error(tag, 0)) begin
          fail($sformatf("vc %0d: header err %b", vc, err));
        end
        if (!free_start[vc]) begin
          if (inc == last_inc[vc] && seq != last_seq[vc] + 1) begin
            fail($sformatf("vc %0d: packet %0d.%0d after %0d.%0d", vc, inc, seq, last_inc[vc], last_seq[vc]));
          end else if (inc != last_inc[vc] && (seq != 0 || ((inc - last_inc[vc]) & 255) > 64)) begin
            fail($sformatf("vc %0d: packet %0d.%0d opens an incarnation after %0d.%0d", vc, inc, seq,
                           last_inc[vc], last_seq[vc]));
          end
        end
        free_start[vc] = 1'b0;
        have_last[vc] = 1'b1;
        last_inc[vc] = inc;
        last_seq[vc] = seq;
        packet_tag[vc] = tag;
        packet_length[vc] = length;
        packet_index[vc] = 1;
        padding[vc] = 1'b0;
        expect_header[vc] = (length == 0);
        packets[vc]++;
      end else begin
        int index;
        index = packet_index[vc];
        if (has_sop && sop) begin
          fail($sformatf("vc %0d: header %h inside a packet", vc, word));
        end
        if (word === 64'd0 && err === 1'b1) begin
          if (!padding[vc]) begin
            padded[vc]++;
          end
          padding[vc] = 1'b1;
        end else if (padding[vc]) begin
          fail($sformatf("vc %0d: word %h after padding", vc, word));
        end else if (word !== make_data(packet_tag[vc], index) || err !== word_error(packet_tag[vc], index)) begin
          fail($sformatf("vc %0d: word %0d of %h is %h err %b", vc, index, packet_tag[vc], word, err));
        end
        packet_index[vc] = index + 1;
        if (index == packet_length[vc]) begin
          expect_header[vc] = 1'b1;
        end
      end
    endtask

    always @(posedge clk) begin
      if (rst[n]) begin
        for (int vc = 0; vc < 2; vc++) begin
          expect_header[vc] = 1'b1;
          free_start[vc] = 1'b1;
          padding[vc] = 1'b0;
          padded[vc] = 0;
        end
        cuts = 0;
      end else if (cut) begin
        cuts++;
      end
    end

    // Up buffer reader, reading ahead and popping in batches of up to 33
    int ahead;
    logic read_go;
    logic pop_go;
    logic [1:0] read_stage;

    assign up_rd_en = !rst[n] && read_go && (ahead < int'(up_count));
    assign up_rd_addr = up_head + 7'(ahead);
    assign up_pop = (pop_go && !rst[n]) ? 6'((ahead > 33) ? 33 : ahead) : 6'd0;

    always @(posedge clk) begin
      if (rst[n]) begin
        ahead <= 0;
        read_stage <= 2'b00;
        read_go <= 1'b0;
        pop_go <= 1'b0;
      end else begin
        ahead <= ahead + int'(up_rd_en) - int'(up_pop);
        read_go <= $urandom_range(99) < read_rate[n];
        pop_go <= $urandom_range(99) < (read_rate[n] / 4) || (ahead >= 33 && read_rate[n] > 0);
        read_stage <= {read_stage[0], up_rd_en};
        if (read_stage[1]) begin
          check_word(0, up_rd_data, up_rd_err, 1'b0, 1'b0);
        end
      end
    end

    // Down FIFO reader
    logic take_go;

    assign dn_pop = dn_valid && take_go && !rst[n];

    always @(posedge clk) begin
      if (rst[n]) begin
        take_go <= 1'b0;
      end else begin
        take_go <= $urandom_range(99) < pop_rate[n];
        if (dn_pop) begin
          check_word(1, dn_word, dn_err, 1'b1, dn_sop);
        end
      end
    end

    // Written words, for the snoop check
    logic [63:0] shadow [128];
    bit shadow_header [128];
    logic [6:0] last_header_addr;
    bit header_written;

    always @(posedge clk) begin
      header_written <= 1'b0;
      if (!rst[n] && u_rx.up_write) begin
        shadow[u_rx.up_tail] <= u_rx.up_write_data;
        shadow_header[u_rx.up_tail] <= u_rx.up_accept && u_rx.pin_sop;
        if (u_rx.up_accept && u_rx.pin_sop) begin
          header_written <= 1'b1;
          last_header_addr <= u_rx.up_tail;
        end
      end
    end

    always @(negedge clk) begin
      if (!rst[n]) begin
        if (up_snoop_valid) begin
          if (!shadow_header[up_snoop_addr] || up_snoop_word !== shadow[up_snoop_addr]) begin
            fail($sformatf("snoop %h at %0d is not the header written there", up_snoop_word, up_snoop_addr));
          end
          if (int'(7'(up_snoop_addr - up_head)) >= int'(up_count)) begin
            fail($sformatf("snoop address %0d outside the buffer", up_snoop_addr));
          end
        end
        if (header_written && (!up_snoop_valid || up_snoop_addr != last_header_addr)) begin
          fail("snoop does not show the header just written");
        end
      end
    end

    // Port rules that hold in every cycle
    always @(negedge clk) begin
      if (!rst[n]) begin
        if (u_rx.up_accept && up_count == 8'(UP_DEPTH)) begin
          fail("up buffer overrun");
        end
        if ((u_rx.down_accept || u_rx.down_pad) && int'(u_rx.down_used) == DOWN_DEPTH) begin
          fail("down FIFO overrun");
        end
        if (u_tx.down_take && u_tx.down_count == 6'd0 && !u_tx.down_credit_in) begin
          fail("down word sent without a credit");
        end
        if (int'(u_tx.up_credits) > UP_DEPTH || int'(u_tx.down_count) > DOWN_DEPTH) begin
          fail($sformatf("credit counter beyond the partner buffer: up %0d down %0d",
                         u_tx.up_credits, u_tx.down_count));
        end
        if (u_tx.marker && bc_valid && !u_tx.down_dropping) begin
          fail("marker and down word in one cycle");
        end
      end
    end
  end

  // Scenario helpers
  int reset_cover [4][4];
  int window_ignored = 0;
  int main_errors = 0;

  always @(posedge clk) begin
    if (!rst[0] && int'(node[0].u_rx.state) == 0 && node[0].u_rx.reply_in && node[0].u_rx.timer < 7'd18) begin
      window_ignored <= window_ignored + 1;
    end
  end

  function automatic int port_state(input int n);
    if (rst[n]) begin
      return 3;
    end
    return (n == 0) ? int'(node[0].u_rx.state) : int'(node[1].u_rx.state);
  endfunction

  task automatic reset_node(input int n, input int cycles);
    reset_cover[port_state(n)][port_state(1 - n)]++;
    @(negedge clk);
    rst[n] = 1'b1;
    incarnation[n] = incarnation[n] + 1;
    repeat (cycles) @(negedge clk);
    rst[n] = 1'b0;
  endtask

  task automatic wait_state(input int n, input int state, input int limit);
    int waited;
    waited = 0;
    while (port_state(n) != state && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("MISMATCH cycle %0d: port %0d never reached state %0d", cycle, n, state);
      main_errors++;
    end
  endtask

  task automatic wait_reply(input int n, input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !((n == 0) ? node[0].send_reply : node[1].send_reply)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Quiet point: traffic stops, every packet drains, the links are up and
  // every credit is back with its transmitter
  task automatic quiesce(input string label);
    int waited;
    bit settled;
    traffic_on = 1'b0;
    for (int n = 0; n < NODES; n++) begin
      read_rate[n] = 100;
      pop_rate[n] = 100;
      send_rate[n] = 100;
    end
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < 6000) begin
      @(posedge clk);
      waited++;
      settled = node[0].link_up && node[1].link_up
                && !node[0].up_active && !node[1].up_active
                && !node[0].down_active && !node[1].down_active
                && node[0].u_tx.up_credits == 8'(UP_DEPTH) && node[1].u_tx.up_credits == 8'(UP_DEPTH)
                && node[0].dn_credits == 6'(DOWN_DEPTH) && node[1].dn_credits == 6'(DOWN_DEPTH)
                && node[0].up_count == 0 && node[1].up_count == 0
                && !node[0].dn_valid && !node[1].dn_valid
                && node[0].u_tx.skid_used == 0 && node[1].u_tx.skid_used == 0
                && node[0].u_rx.up_owed == 0 && node[1].u_rx.up_owed == 0
                && node[0].u_rx.down_owed == 0 && node[1].u_rx.down_owed == 0;
    end
    repeat (40) @(posedge clk);
    if (!settled) begin
      $display("MISMATCH %s: not settled after %0d cycles: up %b%b, up credits %0d %0d, down credits %0d %0d, owed %0d %0d",
               label, waited, node[0].link_up, node[1].link_up, node[0].u_tx.up_credits, node[1].u_tx.up_credits,
               node[0].dn_credits, node[1].dn_credits, node[0].u_rx.up_owed, node[1].u_rx.up_owed);
      main_errors++;
    end
    // Last packet of each sender's incarnation delivered, closed packets counted
    check_delivered(label, 0, 0, node[1].last_inc[0], node[1].last_seq[0], node[0].up_seq, node[1].have_last[0]);
    check_delivered(label, 0, 1, node[1].last_inc[1], node[1].last_seq[1], node[0].down_seq, node[1].have_last[1]);
    check_delivered(label, 1, 0, node[0].last_inc[0], node[0].last_seq[0], node[1].up_seq, node[0].have_last[0]);
    check_delivered(label, 1, 1, node[0].last_inc[1], node[0].last_seq[1], node[1].down_seq, node[0].have_last[1]);
    if (node[0].cuts != node[0].padded[0] + node[0].padded[1]
        || node[1].cuts != node[1].padded[0] + node[1].padded[1]) begin
      $display("MISMATCH %s: cut pulses %0d %0d against padded packets %0d %0d", label,
               node[0].cuts, node[1].cuts, node[0].padded[0] + node[0].padded[1],
               node[1].padded[0] + node[1].padded[1]);
      main_errors++;
    end
    if (!node[0].expect_header[0] || !node[0].expect_header[1] || !node[1].expect_header[0]
        || !node[1].expect_header[1]) begin
      $display("MISMATCH %s: a packet was left open", label);
      main_errors++;
    end
    $display("QUIET %s at cycle %0d: settled in %0d, packets %0d %0d %0d %0d, padded %0d %0d %0d %0d",
             label, cycle, waited, node[0].packets[0], node[0].packets[1], node[1].packets[0], node[1].packets[1],
             node[0].padded[0], node[0].padded[1], node[1].padded[0], node[1].padded[1]);
    for (int n = 0; n < NODES; n++) begin
      read_rate[n] = 90;
      pop_rate[n] = 90;
      send_rate[n] = 90;
    end
    traffic_on = 1'b1;
  endtask

  task automatic check_delivered(input string label, input int sender, input int vc, input int inc,
                                 input int seq, input int sent, input bit have);
    if (sent == 0) begin
      return;
    end
    if (!have || inc != (incarnation[sender] & 255) || seq != sent - 1) begin
      $display("MISMATCH %s: node %0d vc %0d last sent %0d.%0d, last received %0d.%0d", label, sender, vc,
               incarnation[sender] & 255, sent - 1, inc, seq);
      main_errors++;
    end
  endtask

  // Words per cycle leaving node 0 on one channel, over a window
  int channel_words [2];

  always @(negedge clk) begin
    if (tx_valid[0]) begin
      channel_words[int'(tx_vc[0])] = channel_words[int'(tx_vc[0])] + 1;
    end
  end

  task automatic measure_rate(input int vc, input string label);
    int first;
    int words;
    for (int n = 0; n < NODES; n++) begin
      read_rate[n] = 100;
      pop_rate[n] = 100;
      send_rate[n] = 100;
    end
    up_on = (vc == 0);
    down_on = (vc == 1);
    run(600);
    first = channel_words[vc];
    run(2000);
    words = channel_words[vc] - first;
    $display("RATE %s: %0d words in 2000 cycles, %0d Mb/s at 941 ps", label, words,
             int'((64'(words) * 64 * 1000000) / (64'(2000) * 941)));
    if (words != 2000) begin
      $display("MISMATCH %s below one word per cycle", label);
      main_errors++;
    end
    up_on = 1'b1;
    down_on = 1'b1;
    quiesce(label);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int offset;
    channel_words[0] = 0;
    channel_words[1] = 0;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    rst = '1;
    repeat (5) @(negedge clk);

    // Both ends out of reset together
    rst = '0;
    traffic_on = 1'b1;
    run(3000);
    quiesce("both reset");

    // Full rate on each channel with the other idle, 33-word packets
    length_mode = 1;
    measure_rate(0, "up channel node 0 to 1");
    measure_rate(1, "down channel node 0 to 1");
    length_mode = 0;

    // One end reset in mid-traffic, each way
    run(500);
    reset_node(0, 3);
    run(2000);
    quiesce("reset 0 mid-packet");
    run(500);
    reset_node(1, 3);
    run(2000);
    quiesce("reset 1 mid-packet");

    // Partner in Quiet: the second reset meets a port still closing
    for (int n = 0; n < NODES; n++) begin
      run(400);
      reset_node(n, 2);
      wait_state(1 - n, 1, 200);
      run(5);
      reset_node(n, 2);
      run(2000);
      quiesce($sformatf("reset %0d with partner quiet", n));
    end

    // Partner in Down: both reset a few cycles apart
    for (int n = 0; n < NODES; n++) begin
      run(400);
      reset_node(1 - n, 2);
      run(3);
      reset_node(n, 2);
      run(2000);
      quiesce($sformatf("reset %0d with partner down", n));
    end

    // Port itself in Quiet and in Down when reset
    for (int n = 0; n < NODES; n++) begin
      run(400);
      reset_node(1 - n, 2);
      wait_state(n, 1, 200);
      run(10);
      reset_node(n, 2);
      run(2000);
      quiesce($sformatf("reset %0d in quiet", n));
      run(400);
      reset_node(n, 2);
      run(8);
      reset_node(n, 2);
      run(2000);
      quiesce($sformatf("reset %0d in down", n));
    end

    // Both ports in Down, then both in Quiet after crossed requests
    run(400);
    fork
      reset_node(0, 2);
      reset_node(1, 2);
    join
    run(2);
    reset_node(0, 2);
    run(2000);
    quiesce("reset 0 with both down");
    run(400);
    fork
      reset_node(0, 2);
      reset_node(1, 2);
    join
    wait_state(0, 1, 200);
    wait_state(1, 1, 200);
    run(4);
    reset_node(1, 2);
    run(2000);
    quiesce("reset 1 with both quiet");

    // A second reset just after the partner's reply, so the reply may cross
    // the new request
    for (offset = 0; offset < 16; offset++) begin
      run(300);
      reset_node(0, 2);
      wait_reply(1, 400);
      run(offset);
      reset_node(0, 2);
      run(1200);
      quiesce($sformatf("reset 0 again %0d cycles after the reply", offset));
    end

    // A long Quiet: the partner's buffer is full with a packet still open, so
    // the reset end retries its request until the closing is done. With
    // 33-word packets from an empty buffer, 128 words always end inside one.
    length_mode = 1;
    quiesce("33-word packets");
    for (offset = 0; offset < 24; offset++) begin
      int waited;
      read_rate[1] = 0;
      waited = 0;
      while (node[1].up_count != 8'(UP_DEPTH) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      reset_node(0, 2);
      wait_state(1, 1, 100);
      run(200);
      waited = 0;
      while (node[0].u_rx.timer != 7'(104 + offset) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (port_state(0) != 0 || port_state(1) != 1) begin
        $display("MISMATCH cycle %0d: no long Quiet for offset %0d", cycle, offset);
        main_errors++;
      end
      read_rate[1] = 100;
      run(1500);
      quiesce($sformatf("retry crossing the reply, offset %0d", offset));
    end
    length_mode = 0;

    // Random resets of either end, sometimes both
    for (int event_number = 0; event_number < RANDOM_RESETS; event_number++) begin
      int which;
      run($urandom_range(20, 1500));
      which = $urandom_range(2);
      if (which == 2) begin
        fork
          reset_node(0, $urandom_range(1, 6));
          begin
            run($urandom_range(0, 4));
            reset_node(1, $urandom_range(1, 6));
          end
        join
      end else begin
        reset_node(which, $urandom_range(1, 6));
      end
    end
    run(2000);
    quiesce("random resets");

    begin
      int total;
      total = main_errors + node[0].errors + node[1].errors;
      $display("COVER reset of a port in Down/Quiet/Up/reset (rows) with its partner in Down/Quiet/Up/reset (columns)");
      for (int own = 0; own < 4; own++) begin
        $display("COVER   %0d %0d %0d %0d", reset_cover[own][0], reset_cover[own][1], reset_cover[own][2],
                 reset_cover[own][3]);
      end
      $display("RESULT link_pair stages %0d words %0d %0d packets %0d %0d %0d %0d padded %0d %0d %0d %0d replies ignored %0d errors %0d",
               STAGES, node[0].words_checked, node[1].words_checked, node[0].packets[0], node[0].packets[1],
               node[1].packets[0], node[1].packets[1], node[0].padded[0], node[0].padded[1], node[1].padded[0],
               node[1].padded[1], window_ignored, total);
      if (total != 0) begin
        $fatal(1, "link_pair failed");
      end
      $display("PASS link_pair %0d", node[0].words_checked + node[1].words_checked);
    end
    $finish;
  end

endmodule
