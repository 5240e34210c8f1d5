// Link partners, core streams and scoreboard of the CRU testbench
package cru_tb_pkg;
  import cru_model::*;

  localparam int LINKS = 6;
  localparam int EJECT = 6;
  localparam int UP_CREDITS = 128;
  localparam int DOWN_CREDITS = 53;
  localparam int QUIET_CYCLES = 32;
  localparam int REQUEST_INTERVAL = 128;

  // Each direction has the four link-layer stages and one register of the
  // far port. The far port frees an entry four cycles after taking the word,
  // so the CRU's credit loop is the interface's full 16 cycles, and the CRU
  // has the same four cycles as a receiver when the partner sends at full
  // rate.
  localparam int LINK_STAGES = 5;
  localparam int FREE_CYCLES = 4;

  // Far port states
  localparam int FAR_RESET = 0;
  localparam int FAR_DOWN = 1;
  localparam int FAR_QUIET = 2;
  localparam int FAR_UP = 3;

  // The CRU's link state as seen at its pins
  localparam int NEAR_DOWN = 0;
  localparam int NEAR_QUIET = 1;
  localparam int NEAR_UP = 2;
  localparam int NEAR_UNKNOWN = 3;

  // Shared bench state, kept by the top module
  longint tree_cycle;
  longint noc_cycle;
  real now_ns;
  bit tree_reset;
  longint tree_reset_edge;
  longint tree_release_edge = -100;
  bit tree_judged;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("BENCH ERROR at %0.3f ns, tree cycle %0d: %s", now_ns, tree_cycle, message);
    end
  endfunction

  // Random numbers of our own, so that both simulators draw the same traffic
  longint unsigned prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
    if (prng_state == 0) begin
      prng_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    longint unsigned product;
    prng_state ^= prng_state >> 12;
    prng_state ^= prng_state << 25;
    prng_state ^= prng_state >> 27;
    product = prng_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic string describe(cru_packet packet);
    string text;
    if (packet == null || packet.size() == 0) begin
      return "empty";
    end
    text = $sformatf("header %h (class %0d op %0d type %0d length %0d error %0d), %0d words",
                     packet.words[0], header_class(packet.words[0]), header_op(packet.words[0]),
                     header_type(packet.words[0]), header_length_field(packet.words[0]),
                     header_error(packet.words[0]), packet.size());
    return text;
  endfunction

  // Scoreboard
  // The destinations of one result share a group, which keeps the cycle in
  // which its header first left a link that stayed Up
  class expect_group;
    longint header_seen = -1;
  endclass

  class expect_item;
    cru_packet packet;
    int link;
    bit optional;
    int tag;
    longint created;
    expect_group group;
  endclass

  // Spans in which a link was not Up: from its partner's reset to the CRU's
  // port coming Up again, with -1 as the end of a span still open. A packet
  // for that link whose admission may fall in a span may be lost whole.
  class link_outages;
    localparam int SIBLING_MARGIN = 8;
    localparam int SETTLE_CYCLES = 100;
    longint start[LINKS][$];
    longint finish[LINKS][$];
    longint last_word[LINKS];

    function void open(int link, longint cycle);
      if (is_open(link)) return;
      start[link].push_back(cycle);
      finish[link].push_back(-1);
    endfunction

    function void close(int link, longint cycle);
      if (is_open(link)) finish[link][finish[link].size() - 1] = cycle;
    endfunction

    function bit is_open(int link);
      return finish[link].size() > 0 && finish[link][finish[link].size() - 1] < 0;
    endfunction

    // A header that left a sibling destination more than a few cycles after
    // the span ended was admitted with the link Up, so it may not be lost
    function bit lossable(int destination, expect_item item, longint now);
      if (destination >= LINKS || item == null) return 1'b0;
      for (int w = 0; w < start[destination].size(); w++) begin
        if (start[destination][w] <= now && (finish[destination][w] < 0 || finish[destination][w] >= item.created)) begin
          if (finish[destination][w] < 0 || item.group == null || item.group.header_seen < 0
              || item.group.header_seen <= finish[destination][w] + SIBLING_MARGIN) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // A packet that may be lost is no longer waited for once its link is Up
    // and quiet
    function bit settled(int destination, longint now);
      return destination >= LINKS || (!is_open(destination) && now - last_word[destination] >= SETTLE_CYCLES);
    endfunction

    function bit waited_for(int destination, expect_item item, longint now);
      if (item.optional) return 1'b0;
      return !lossable(destination, item, now) || !settled(destination, now);
    endfunction
  endclass

  // Expected packets of one destination, by class. Verilator 5.046 keeps
  // only one entry in each queue of a class member array of more than 256
  // queues, and changes a copy when a queue is reached through an array of
  // handles, so every destination has its own table and changes it itself.
  class expect_table;
    expect_item items[64][$];
    link_outages outages;
    int destination;
    int lost;

    function new(int index, link_outages spans);
      destination = index;
      outages = spans;
    endfunction

    function void push(int cls, expect_item item);
      items[cls].push_back(item);
    endfunction

    function int size(int cls);
      return items[cls].size();
    endfunction

    function expect_item front(int cls);
      return items[cls][0];
    endfunction

    function expect_item at(int cls, int position);
      return items[cls][position];
    endfunction

    function void pop(int cls);
      void'(items[cls].pop_front());
    endfunction

    function void clear();
      for (int c = 0; c < 64; c++) begin
        items[c].delete();
      end
    endfunction

    function void make_optional();
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < items[c].size(); i++) items[c][i].optional = 1'b1;
      end
    endfunction

    function void make_tag_optional(int tag);
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < items[c].size(); i++) if (items[c][i].tag == tag) items[c][i].optional = 1'b1;
      end
    endfunction

    function void cancel(int tag);
      for (int c = 0; c < 64; c++) begin
        for (int i = items[c].size() - 1; i >= 0; i--) begin
          if (items[c][i].tag == tag) items[c].delete(i);
        end
      end
    endfunction

    function void drop_optional();
      for (int c = 0; c < 64; c++) begin
        for (int i = items[c].size() - 1; i >= 0; i--) begin
          if (items[c][i].optional) begin
            items[c].delete(i);
          end else if (outages.lossable(destination, items[c][i], tree_cycle)) begin
            items[c].delete(i);
            lost++;
          end
        end
      end
    endfunction

    function bit skippable(int cls, int position);
      return items[cls][position].optional || outages.lossable(destination, items[cls][position], tree_cycle);
    endfunction

    function void replace(int tag, cru_packet packet);
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < items[c].size(); i++) if (items[c][i].tag == tag) items[c][i].packet = packet;
      end
    endfunction

    function int pending(int cls);
      int count;
      count = 0;
      for (int i = 0; i < items[cls].size(); i++) begin
        if (outages.waited_for(destination, items[cls][i], tree_cycle)) count++;
      end
      return count;
    endfunction
  endclass

  class scoreboard;
    expect_item up_items[64][$];
    expect_table down_tables[7];
    int matched_up;
    int matched_down[7];
    int class_matched[7][64];
    longint class_first[7][64];
    longint class_last[7][64];
    longint last_down_header[7];
    link_outages outages;
    int lost_up[LINKS];

    function new();
      outages = new();
      for (int d = 0; d < 7; d++) begin
        down_tables[d] = new(d, outages);
      end
    endfunction

    function void expect_up(int cls, int link, cru_packet packet, int tag, bit optional = 1'b0);
      expect_item item;
      item = new();
      item.packet = packet;
      item.link = link;
      item.tag = tag;
      item.optional = optional;
      item.created = tree_cycle;
      up_items[cls].push_back(item);
    endfunction

    function void expect_down(int destination, int cls, cru_packet packet, int tag, bit optional = 1'b0,
                              expect_group group = null);
      expect_item item;
      item = new();
      item.packet = packet;
      item.link = destination;
      item.tag = tag;
      item.optional = optional;
      item.created = tree_cycle;
      item.group = group;
      down_tables[destination].push(cls, item);
    endfunction

    function bit up_skippable(int cls, int position);
      expect_item item;
      item = up_items[cls][position];
      return item.optional || outages.lossable(item.link, item, tree_cycle);
    endfunction

    function int lost(int destination);
      return (destination < LINKS ? lost_up[destination] : 0) + down_tables[destination].lost;
    endfunction

    // A restart cut one contribution, so its result has new words
    function void replace(int tag, cru_packet result, cru_packet ejected);
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < up_items[c].size(); i++) if (up_items[c][i].tag == tag) up_items[c][i].packet = result;
      end
      for (int d = 0; d < 7; d++) begin
        down_tables[d].replace(tag, d == EJECT ? ejected : result);
      end
    endfunction

    // Compares a seen packet, or the part seen of a cut one, with an expected one
    function bit same(cru_packet expected, cru_packet seen, bit prefix, bit check_err, output string why);
      why = "";
      if (seen.size() > expected.size() || (!prefix && seen.size() != expected.size())) begin
        why = $sformatf("expected %0d words, seen %0d", expected.size(), seen.size());
        return 1'b0;
      end
      foreach (seen.words[i]) begin
        if (seen.words[i] !== expected.words[i]) begin
          why = $sformatf("word %0d expected %h, seen %h", i, expected.words[i], seen.words[i]);
          return 1'b0;
        end
        if (check_err && seen.err[i] !== expected.err[i]) begin
          why = $sformatf("error bit of word %0d expected %0d, seen %0d", i, expected.err[i], seen.err[i]);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void observe_up(int link, cru_packet packet, bit cut);
      int cls;
      string why;
      expect_item item;
      cls = header_class(packet.words[0]);
      while (up_items[cls].size() > 0) begin
        item = up_items[cls][0];
        if (same(item.packet, packet, cut, 1'b1, why)) begin
          if (item.link != link) begin
            fail($sformatf("result of class %0d left on link %0d, its parent is link %0d", cls, link, item.link));
          end
          void'(up_items[cls].pop_front());
          matched_up++;
          return;
        end
        if (item.optional) begin
          void'(up_items[cls].pop_front());
          continue;
        end
        if (item.link == link && up_skippable(cls, 0)) begin
          lost_up[link]++;
          void'(up_items[cls].pop_front());
          continue;
        end
        for (int later = 1; later < up_items[cls].size(); later++) begin
          string ignored;
          if (same(up_items[cls][later].packet, packet, cut, 1'b1, ignored)) begin
            fail($sformatf("link %0d skipped %0d up results of class %0d, the first %s", link, later, cls,
                           describe(item.packet)));
            repeat (later + 1) void'(up_items[cls].pop_front());
            matched_up++;
            return;
          end
        end
        fail($sformatf("link %0d up result of class %0d: %s; seen %s", link, cls, why, describe(packet)));
        void'(up_items[cls].pop_front());
        return;
      end
      fail($sformatf("link %0d sent an unexpected up packet%s: %s", link, cut ? " (cut)" : "", describe(packet)));
    endfunction

    function void observe_down(int destination, cru_packet packet, bit cut, longint header_cycle = -1);
      int cls;
      string why;
      string where;
      expect_item item;
      cls = header_class(packet.words[0]);
      where = (destination == EJECT) ? "ejection stream" : $sformatf("link %0d down channel", destination);
      while (down_tables[destination].size(cls) > 0) begin
        item = down_tables[destination].front(cls);
        if (same(item.packet, packet, cut, destination != EJECT, why)) begin
          down_tables[destination].pop(cls);
          if (item.group != null && item.group.header_seen < 0 && header_cycle >= 0
              && !outages.is_open(destination)) begin
            item.group.header_seen = header_cycle;
          end
          if (!cut) begin
            matched_down[destination]++;
            if (class_matched[destination][cls] == 0) begin
              class_first[destination][cls] = tree_cycle;
            end
            class_matched[destination][cls]++;
            class_last[destination][cls] = tree_cycle;
          end
          return;
        end
        if (item.optional) begin
          down_tables[destination].pop(cls);
          continue;
        end
        if (down_tables[destination].skippable(cls, 0)) begin
          down_tables[destination].lost++;
          down_tables[destination].pop(cls);
          continue;
        end
        for (int later = 1; later < down_tables[destination].size(cls); later++) begin
          string ignored;
          if (same(down_tables[destination].at(cls, later).packet, packet, cut, destination != EJECT, ignored)) begin
            fail($sformatf("%s skipped %0d packets of class %0d, the first %s", where, later, cls,
                           describe(item.packet)));
            repeat (later + 1) down_tables[destination].pop(cls);
            return;
          end
        end
        fail($sformatf("%s, class %0d: %s; seen %s", where, cls, why, describe(packet)));
        down_tables[destination].pop(cls);
        return;
      end
      fail($sformatf("%s: unexpected packet%s: %s", where, cut ? " (cut)" : "", describe(packet)));
    endfunction

    // Expectations that a reset may take away
    function void make_optional(bit links, bit eject);
      for (int c = 0; c < 64; c++) begin
        if (links) begin
          for (int i = 0; i < up_items[c].size(); i++) up_items[c][i].optional = 1'b1;
        end
      end
      for (int d = 0; d < 7; d++) begin
        if ((d == EJECT && eject) || (d != EJECT && links)) begin
          down_tables[d].make_optional();
        end
      end
    endfunction

    function void make_tag_optional(int tag);
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < up_items[c].size(); i++) if (up_items[c][i].tag == tag) up_items[c][i].optional = 1'b1;
      end
      for (int d = 0; d < 7; d++) begin
        down_tables[d].make_tag_optional(tag);
      end
    endfunction

    function void cancel(int tag);
      for (int c = 0; c < 64; c++) begin
        for (int i = up_items[c].size() - 1; i >= 0; i--) begin
          if (up_items[c][i].tag == tag) up_items[c].delete(i);
        end
      end
      for (int d = 0; d < 7; d++) begin
        down_tables[d].cancel(tag);
      end
    endfunction

    function void clear_links();
      for (int c = 0; c < 64; c++) begin
        up_items[c].delete();
      end
      for (int d = 0; d < LINKS; d++) begin
        down_tables[d].clear();
      end
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < up_items[c].size(); i++) begin
          if (outages.waited_for(up_items[c][i].link, up_items[c][i], tree_cycle)) count++;
        end
        for (int d = 0; d < 7; d++) begin
          count += down_tables[d].pending(c);
        end
      end
      return count;
    endfunction

    function int pending_at(int destination, int cls);
      int count;
      count = 0;
      count = down_tables[destination].pending(cls);
      return count;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      for (int c = 0; c < 64; c++) begin
        for (int i = 0; i < up_items[c].size(); i++) begin
          if (outages.waited_for(up_items[c][i].link, up_items[c][i], tree_cycle) && shown < 8) begin
            fail($sformatf("missing up result on link %0d: %s", up_items[c][i].link, describe(up_items[c][i].packet)));
            shown++;
          end
        end
        for (int d = 0; d < 7; d++) begin
          for (int i = 0; i < down_tables[d].size(c); i++) begin
            if (outages.waited_for(d, down_tables[d].at(c, i), tree_cycle) && shown < 8) begin
              fail($sformatf("missing down packet at %s: %s",
                             d == EJECT ? "the ejection stream" : $sformatf("link %0d", d),
                             describe(down_tables[d].at(c, i).packet)));
              shown++;
            end
          end
        end
      end
    endfunction

    function void drop_optional();
      for (int c = 0; c < 64; c++) begin
        for (int i = up_items[c].size() - 1; i >= 0; i--) begin
          if (up_items[c][i].optional) begin
            up_items[c].delete(i);
          end else if (outages.lossable(up_items[c][i].link, up_items[c][i], tree_cycle)) begin
            lost_up[up_items[c][i].link]++;
            up_items[c].delete(i);
          end
        end
      end
      for (int d = 0; d < 7; d++) begin
        down_tables[d].drop_optional();
      end
    endfunction
  endclass

  // One packet queued at a sender
  class send_item;
    cru_packet packet;
    longint not_before;
    int pause_at;
    bit released;
    int sent;
    int tag;
  endclass

  // One cycle of a link in one direction
  class link_beat;
    logic [63:0] data;
    bit valid;
    bit sop;
    bit vc;
    bit err;
    bit [1:0] credit;
  endclass

  // The far end of one link: the link layer in both directions, a port that
  // keeps the restart and credit rules, and checks of the CRU at its pins
  class link_partner;
    int index;
    scoreboard board;

    // Link layer
    link_beat drive;
    link_beat to_near[$];
    link_beat from_near[$];
    link_beat taken_now;
    link_beat taken_before;

    // Far port
    int state;
    int timer;
    int reset_left;
    int credits[2];
    int pulses[2];
    int words_sent[2];
    int return_pending[2];
    longint freeing[2][$];
    bit withhold[2];
    int withheld[2];
    int credit_delay;
    int credit_percent;
    int gap_percent[2];
    bit hold[2];
    send_item queue[2][$];
    send_item current[2];
    int requests_sent;
    int replies_sent;
    int cut_sent;

    // The CRU as its pins show it
    int near_state;
    bit near_reply_tolerated;
    longint quiet_since;
    longint grace_until;
    int available[2];
    cru_packet assembling[2];
    longint assembling_header[2];
    longint request_edges[$];
    longint silent_request;
    int near_requests;
    int near_replies;
    int near_cut;
    longint down_header_taken;
    longint down_header_seen;

    function new(int link, scoreboard sb);
      link_beat idle;
      idle = new();
      index = link;
      board = sb;
      drive = idle;
      taken_now = idle;
      taken_before = idle;
      repeat (LINK_STAGES) begin
        to_near.push_back(idle);
        from_near.push_back(idle);
      end
      state = FAR_DOWN;
      timer = 0;
      credit_percent = 100;
      near_state = NEAR_DOWN;
      down_header_taken = -1;
      down_header_seen = -1;
      silent_request = -1;
    endfunction

    function void push(int channel, cru_packet packet, longint not_before = 0, int tag = -1, int pause_at = -1);
      send_item item;
      item = new();
      item.packet = packet;
      item.not_before = not_before;
      item.tag = tag;
      item.pause_at = pause_at;
      queue[channel].push_back(item);
    endfunction

    function bit idle();
      return queue[0].size() == 0 && queue[1].size() == 0 && current[0] == null && current[1] == null;
    endfunction

    function bit link_up();
      return state == FAR_UP && pulses[0] > 0;
    endfunction

    function void clear_queues();
      queue[0].delete();
      queue[1].delete();
    endfunction

    function void release_credits(int channel);
      withhold[channel] = 1'b0;
      return_pending[channel] += withheld[channel];
      withheld[channel] = 0;
    endfunction

    // A restart of the far port: silent for some cycles, then Down. A packet
    // picked but not yet begun is sent once the link is Up again.
    function void restart(int silent_cycles);
      state = FAR_RESET;
      reset_left = silent_cycles;
      silent_request = -1;
      board.outages.open(index, tree_cycle);
      for (int ch = 0; ch < 2; ch++) begin
        if (current[ch] != null && current[ch].sent == 0) begin
          queue[ch].push_front(current[ch]);
          current[ch] = null;
        end
      end
      drop_partial();
      credits = '{0, 0};
      return_pending = '{0, 0};
      freeing[0].delete();
      freeing[1].delete();
      withheld = '{0, 0};
    endfunction

    function void drop_partial();
      for (int ch = 0; ch < 2; ch++) begin
        if (current[ch] != null) begin
          cut_sent++;
          current[ch] = null;
        end
      end
    endfunction

    function void enter_quiet();
      state = FAR_QUIET;
      timer = QUIET_CYCLES;
      credits = '{0, 0};
      return_pending = '{0, 0};
      freeing[0].delete();
      freeing[1].delete();
      withheld = '{0, 0};
      drop_partial();
    endfunction

    function void enter_up();
      state = FAR_UP;
      return_pending[0] = UP_CREDITS;
      return_pending[1] = DOWN_CREDITS;
      credit_delay = 1;
      pulses = '{0, 0};
      words_sent = '{0, 0};
    endfunction

    function void deliver(int channel, bit cut);
      if (cut) begin
        near_cut++;
      end
      if (channel == 0) begin
        board.observe_up(index, assembling[channel], cut);
      end else begin
        board.observe_down(index, assembling[channel], cut, assembling_header[channel]);
      end
      assembling[channel] = null;
    endfunction

    function void close_partial();
      for (int ch = 0; ch < 2; ch++) begin
        if (assembling[ch] != null) begin
          deliver(ch, 1'b1);
        end
      end
    endfunction

    function bit uncertain(longint cycle_edge);
      return tree_reset || cycle_edge <= tree_release_edge + 3;
    endfunction

    // Words, markers and credits that the CRU registered at the previous edge
    function void watch_pins(link_beat seen);
      logic [1:0] credit;
      longint cycle_edge;
      bit grace;
      int channel;
      cycle_edge = tree_cycle - 1;
      credit = seen.credit;
      if (tree_reset) begin
        // Quiet from the fourth edge: two for the registered assertion, one for
        // the logic and one for the pin register
        if (tree_cycle - tree_reset_edge >= 4 && (seen.valid || seen.sop || credit != 2'b00)) begin
          fail($sformatf("link %0d drives valid %0d, sop %0d, credit %b during the tree reset",
                         index, seen.valid, seen.sop, credit));
        end
        near_state = NEAR_DOWN;
        available = '{0, 0};
        close_partial();
        return;
      end
      grace = cycle_edge <= grace_until;

      if (credit != 2'b00 && near_state != NEAR_UP && near_state != NEAR_UNKNOWN && !grace) begin
        fail($sformatf("link %0d returned credits %b while its port is not Up", index, credit));
      end

      if (seen.valid) begin
        channel = seen.vc;
        board.outages.last_word[index] = cycle_edge;
        if (near_state != NEAR_UP && near_state != NEAR_UNKNOWN && !grace) begin
          fail($sformatf("link %0d sent a word on channel %0d while its port is not Up", index, channel));
        end
        if (!grace) begin
          if (channel == 1 && seen.sop) begin
            if (available[1] < header_length(seen.data) + 1) begin
              fail($sformatf("link %0d started a down packet of %0d words with %0d credits",
                             index, header_length(seen.data) + 1, available[1]));
            end
          end else if (available[channel] < 1) begin
            fail($sformatf("link %0d sent a word on channel %0d without a credit", index, channel));
          end
        end
        if (available[channel] > 0) begin
          available[channel]--;
        end
        assemble(channel, seen);
      end else if (seen.sop) begin
        if (seen.vc == 1'b0) begin
          near_requests++;
          if (near_state == NEAR_UP || near_state == NEAR_QUIET) begin
            fail($sformatf("link %0d sent a request marker while its port is %s", index,
                           near_state == NEAR_UP ? "Up" : "Quiet"));
          end
          if (state == FAR_RESET && silent_request >= 0) begin
            if (cycle_edge - silent_request < REQUEST_INTERVAL - 1 || cycle_edge - silent_request > REQUEST_INTERVAL + 1) begin
              fail($sformatf("link %0d repeated its request after %0d cycles", index, cycle_edge - silent_request));
            end
          end
          silent_request = (state == FAR_RESET) ? cycle_edge : -1;
          request_edges.push_back(cycle_edge);
          near_state = NEAR_DOWN;
        end else begin
          near_replies++;
          if (near_state == NEAR_QUIET) begin
            if (cycle_edge - quiet_since < QUIET_CYCLES) begin
              fail($sformatf("link %0d replied %0d cycles after the request, before its quiet interval",
                             index, cycle_edge - quiet_since));
            end
          end else if (!(near_state == NEAR_UNKNOWN || (near_state == NEAR_UP && near_reply_tolerated))) begin
            fail($sformatf("link %0d sent a reply marker without a request", index));
          end
          near_reply_tolerated = 1'b0;
          near_state = NEAR_UP;
          board.outages.close(index, cycle_edge);
        end
        close_partial();
      end
    endfunction

    function void assemble(int channel, link_beat seen);
      if (seen.sop) begin
        if (assembling[channel] != null) begin
          fail($sformatf("link %0d channel %0d: header %h inside a packet of %0d words", index, channel,
                         seen.data, assembling[channel].size()));
          assembling[channel] = null;
        end
        if (header_length_field(seen.data) > MAX_LENGTH) begin
          fail($sformatf("link %0d sent a header with length %0d", index, header_length_field(seen.data)));
        end
        if (channel == 1) begin
          down_header_seen = tree_cycle;
          board.last_down_header[index] = tree_cycle;
        end
        assembling[channel] = new();
        assembling_header[channel] = tree_cycle - 1;
      end else if (assembling[channel] == null) begin
        fail($sformatf("link %0d channel %0d: data word %h outside a packet", index, channel, seen.data));
        return;
      end
      assembling[channel].add(seen.data, seen.err);
      if (assembling[channel].size() == header_length(assembling[channel].words[0]) + 1) begin
        deliver(channel, 1'b0);
      end
    endfunction

    // Our own beat as the CRU registered it at the previous edge
    function void take_own(link_beat beat);
      longint cycle_edge;
      cycle_edge = tree_cycle - 1;
      if (tree_reset) begin
        return;
      end
      if (near_state == NEAR_UP || near_state == NEAR_UNKNOWN) begin
        for (int ch = 0; ch < 2; ch++) begin
          if (beat.credit[ch]) available[ch]++;
        end
      end
      if (beat.valid && beat.sop && beat.vc) begin
        down_header_taken = cycle_edge;
      end
      if (!beat.valid && beat.sop) begin
        if (uncertain(cycle_edge)) begin
          near_state = NEAR_UNKNOWN;
        end else if (beat.vc == 1'b0) begin
          if (near_state == NEAR_UP || near_state == NEAR_DOWN || near_state == NEAR_UNKNOWN) begin
            if (near_state == NEAR_UP) begin
              grace_until = cycle_edge + 4;
            end
            near_state = NEAR_QUIET;
            quiet_since = cycle_edge;
            available = '{0, 0};
          end
        end else if (near_state == NEAR_DOWN) begin
          near_state = NEAR_UP;
          board.outages.close(index, cycle_edge);
        end else if (near_state == NEAR_UNKNOWN) begin
          near_state = NEAR_UP;
          near_reply_tolerated = 1'b1;
          board.outages.close(index, cycle_edge);
        end
      end
    endfunction

    // The far port takes a beat off the link layer
    function void far_receive(link_beat beat);
      int channel;
      int capacity;
      if (state == FAR_RESET) begin
        return;
      end
      if (state == FAR_UP) begin
        for (int ch = 0; ch < 2; ch++) begin
          if (beat.credit[ch]) begin
            capacity = (ch == 0) ? UP_CREDITS : DOWN_CREDITS;
            credits[ch]++;
            pulses[ch]++;
            if (pulses[ch] > capacity + words_sent[ch]) begin
              fail($sformatf("link %0d returned more %s credits than the receiver has entries", index,
                             ch == 0 ? "up" : "down"));
            end
          end
        end
      end
      if (beat.valid) begin
        channel = beat.vc;
        if (state == FAR_UP) begin
          if (withhold[channel]) begin
            withheld[channel]++;
          end else begin
            freeing[channel].push_back(tree_cycle + FREE_CYCLES);
          end
        end
      end else if (beat.sop) begin
        if (beat.vc == 1'b0) begin
          if (state == FAR_DOWN || state == FAR_UP) begin
            enter_quiet();
          end
        end else if (state == FAR_DOWN) begin
          enter_up();
        end
      end
    endfunction

    function bit may_send(send_item item);
      return !(item.pause_at >= 0 && item.sent >= item.pause_at && !item.released);
    endfunction

    function link_beat send_word(int channel);
      link_beat beat;
      send_item item;
      item = current[channel];
      beat = new();
      beat.valid = 1'b1;
      beat.sop = item.sent == 0;
      beat.vc = channel[0];
      beat.data = item.packet.words[item.sent];
      beat.err = item.packet.err[item.sent];
      item.sent++;
      credits[channel]--;
      words_sent[channel]++;
      if (item.sent == item.packet.size()) begin
        current[channel] = null;
      end
      return beat;
    endfunction

    // Down channel first, word by word; a down packet starts only with
    // credits for all of its words
    function link_beat pick_word();
      link_beat beat;
      send_item item;
      beat = new();
      if (current[1] == null && queue[1].size() > 0 && !hold[1]) begin
        item = queue[1][0];
        if (tree_cycle >= item.not_before && credits[1] >= item.packet.size()) begin
          current[1] = item;
          void'(queue[1].pop_front());
        end
      end
      if (current[1] != null && credits[1] > 0 && may_send(current[1]) && !chance(gap_percent[1])) begin
        return send_word(1);
      end
      if (current[0] == null && queue[0].size() > 0 && !hold[0]) begin
        item = queue[0][0];
        if (tree_cycle >= item.not_before) begin
          current[0] = item;
          void'(queue[0].pop_front());
        end
      end
      if (current[0] != null && credits[0] > 0 && may_send(current[0]) && !chance(gap_percent[0])) begin
        return send_word(0);
      end
      return beat;
    endfunction

    function link_beat far_send();
      link_beat beat;
      beat = new();
      case (state)
        FAR_RESET: begin
          if (reset_left > 0) begin
            reset_left--;
          end else begin
            state = FAR_DOWN;
            timer = 0;
          end
        end
        FAR_DOWN: begin
          if (timer == 0) begin
            beat.sop = 1'b1;
            beat.vc = 1'b0;
            requests_sent++;
            timer = REQUEST_INTERVAL - 1;
          end else begin
            timer--;
          end
        end
        FAR_QUIET: begin
          if (timer == 0) begin
            beat.sop = 1'b1;
            beat.vc = 1'b1;
            replies_sent++;
            enter_up();
          end else begin
            timer--;
          end
        end
        default: begin
          beat = pick_word();
        end
      endcase
      for (int ch = 0; ch < 2; ch++) begin
        while (freeing[ch].size() > 0 && freeing[ch][0] <= tree_cycle) begin
          void'(freeing[ch].pop_front());
          return_pending[ch]++;
        end
      end
      if (state == FAR_UP) begin
        if (credit_delay > 0) begin
          credit_delay--;
        end else begin
          for (int ch = 0; ch < 2; ch++) begin
            if (return_pending[ch] > 0 && chance(credit_percent)) begin
              beat.credit[ch] = 1'b1;
              return_pending[ch]--;
            end
          end
        end
      end
      return beat;
    endfunction

    // One tree cycle, on the rising cycle_edge, with the CRU's outputs as sampled
    function void step(logic [63:0] tx_data, logic tx_valid, logic tx_sop, logic tx_vc, logic tx_err,
                       logic [1:0] rx_credit);
      link_beat seen;
      link_beat arrived;
      seen = new();
      if (tree_judged) begin
        seen.data = tx_data;
        seen.valid = tx_valid === 1'b1;
        seen.sop = tx_sop === 1'b1;
        seen.vc = tx_vc === 1'b1;
        seen.err = tx_err === 1'b1;
        seen.credit[0] = rx_credit[0] === 1'b1;
        seen.credit[1] = rx_credit[1] === 1'b1;
        watch_pins(seen);
        take_own(taken_before);
      end

      from_near.push_back(seen);
      arrived = from_near.pop_front();
      far_receive(arrived);

      to_near.push_back(far_send());
      drive = to_near.pop_front();
      taken_before = taken_now;
      taken_now = drive;
    endfunction
  endclass

  // The cores' side of the injection stream
  class stream_master;
    logic [63:0] words[$];
    bit lasts[$];
    int tags[$];
    longint starts[$];
    int gap_percent;
    bit hold;
    logic [63:0] data;
    bit valid;
    bit last;
    bit in_packet;
    int tag_in_flight;
    longint completed_cycle;
    int completed_tag;
    int recent_tags[$];
    longint recent_cycles[$];
    int cut_tags[$];
    longint transfers;

    function new();
      completed_tag = -1;
      tag_in_flight = -1;
    endfunction

    function void push_raw(logic [63:0] packet_words[$], bit packet_lasts[$], int tag, longint start);
      foreach (packet_words[i]) begin
        words.push_back(packet_words[i]);
        lasts.push_back(packet_lasts[i]);
        tags.push_back(tag);
        starts.push_back(start);
      end
    endfunction

    function void push_packet(cru_packet packet, int tag, longint start);
      bit packet_lasts[$];
      foreach (packet.words[i]) begin
        packet_lasts.push_back(i == packet.size() - 1);
      end
      push_raw(packet.words, packet_lasts, tag, start);
    endfunction

    function bit idle();
      return words.size() == 0 && !valid;
    endfunction

    function void forget_cuts();
      cut_tags.delete();
    endfunction

    function void clear_waiting();
      // keep the rest of a packet already begun
      int keep;
      keep = 0;
      if (in_packet || valid) begin
        while (keep < lasts.size() && !lasts[keep]) keep++;
        keep++;
      end
      while (words.size() > keep) begin
        void'(words.pop_back());
        void'(lasts.pop_back());
        void'(tags.pop_back());
        void'(starts.pop_back());
      end
    endfunction

    function void drop_front();
      void'(words.pop_front());
      void'(lasts.pop_front());
      void'(tags.pop_front());
      void'(starts.pop_front());
    endfunction

    function void step(bit tready, bit stream_reset);
      bit taken;
      taken = valid && tready;
      if (taken) begin
        transfers++;
        tag_in_flight = tags[0];
        in_packet = !lasts[0];
        if (lasts[0]) begin
          completed_cycle = noc_cycle;
          completed_tag = tags[0];
          recent_tags.push_back(tags[0]);
          recent_cycles.push_back(noc_cycle);
          if (recent_tags.size() > 8) begin
            void'(recent_tags.pop_front());
            void'(recent_cycles.pop_front());
          end
        end
        drop_front();
        valid = 1'b0;
      end
      if (stream_reset && in_packet) begin
        // the cores are reset with the stream port and abandon the packet
        cut_tags.push_back(tag_in_flight);
        while (words.size() > 0 && !lasts[0]) drop_front();
        if (words.size() > 0) drop_front();
        in_packet = 1'b0;
        valid = 1'b0;
      end
      if (!valid && words.size() > 0 && !hold) begin
        if (in_packet || (tree_cycle >= starts[0] && !chance(gap_percent))) begin
          valid = 1'b1;
        end
      end
      if (valid) begin
        data = words[0];
        last = lasts[0];
      end
    endfunction
  endclass

  // The cores' side of the ejection stream
  class stream_slave;
    scoreboard board;
    int stall_percent;
    bit ready;
    bit was_waiting;
    logic [63:0] waiting_data;
    logic waiting_last;
    cru_packet current;
    int expected_words;
    int packets;

    function new(scoreboard sb);
      board = sb;
      ready = 1'b1;
    endfunction

    function void step(logic tvalid, logic [63:0] tdata, logic tlast, bit stream_reset);
      bit valid;
      valid = tvalid === 1'b1;
      if (stream_reset) begin
        // a stream reset may cut the packet in progress
        current = null;
        was_waiting = 1'b0;
        ready = !chance(stall_percent);
        return;
      end
      if (was_waiting) begin
        if (!valid) begin
          fail("axis_out_tvalid fell before the word was taken");
        end else if (tdata !== waiting_data || tlast !== waiting_last) begin
          fail($sformatf("axis_out changed from %h last %0d to %h last %0d while waiting for tready",
                         waiting_data, waiting_last, tdata, tlast));
        end
      end
      if (valid && ready) begin
        if (current == null) begin
          current = new();
          expected_words = header_length(tdata) + 1;
        end
        current.add(tdata);
        if (tlast === 1'b1 || current.size() == expected_words) begin
          if (tlast !== 1'b1) begin
            fail($sformatf("ejection packet of %0d words has no tlast on its last word", expected_words));
          end else if (current.size() != expected_words) begin
            fail($sformatf("ejection tlast on word %0d of a packet of %0d words", current.size(), expected_words));
          end
          packets++;
          board.observe_down(EJECT, current, 1'b0);
          current = null;
        end
      end
      was_waiting = valid && !ready;
      waiting_data = tdata;
      waiting_last = tlast;
      ready = !chance(stall_percent);
    endfunction
  endclass

endpackage
