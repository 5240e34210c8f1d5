// Unit bench of cru_eject, written on clk_tree as the down path would and taken from AXI4-Stream on clk_noc
module tb_eject;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  localparam int MAX_PACKETS = 4096;
  localparam int MAX_WORDS = 33;
  localparam real NOC_PERIOD = 0.909;
  localparam real TREE_PERIOD = 0.941;
  localparam int RESET_MIN_TREE = 11;
  localparam int RESET_MIN_NOC = 12;
  localparam real RESET_OVERLAP = 10.2;
  localparam real RESET_APART = 5.6;

  typedef enum int {
    UNSENT,
    SENDING,
    COMPLETE,
    AT_RISK,
    ABANDONED,
    DELIVERED
  } status_t;

  // Run settings
  string test_name;
  string fault;
  int    seed;
  int    packet_target;
  int    gap_percent;
  int    ready_percent;

  // Clocks at their periods, with a random phase between them
  logic clk_noc;
  logic clk_tree;
  logic rst_noc_n;
  logic rst_tree_n;
  logic rst_noc;
  logic rst_tree;

  // Each clock starts two periods late, as behind a controller mux
  initial begin
    clk_noc = 1'b0;
    #(2 * NOC_PERIOD + $urandom_range(0, 900) * 1ps);
    forever begin
      #0.455 clk_noc = 1'b1;
      #0.454 clk_noc = 1'b0;
    end
  end

  initial begin
    clk_tree = 1'b0;
    #(2 * TREE_PERIOD + $urandom_range(0, 900) * 1ps);
    forever begin
      #0.471 clk_tree = 1'b1;
      #0.470 clk_tree = 1'b0;
    end
  end

  cru_reset_sync u_rst_noc (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .test_mode(1'b0),
    .rst(rst_noc)
  );

  cru_reset_sync u_rst_tree (
    .clk(clk_tree),
    .rst_n(rst_tree_n),
    .test_mode(1'b0),
    .rst(rst_tree)
  );

  // Device under test
  logic        wr_valid;
  logic [63:0] wr_word;
  logic        wr_sop;
  logic        wr_err;
  logic        wr_last;
  logic [7:0]  wr_space;
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready;

  cru_eject dut (
    .clk_tree(clk_tree),
    .rst_tree(rst_tree),
    .clk_noc(clk_noc),
    .rst_noc(rst_noc),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_sop(wr_sop),
    .wr_err(wr_err),
    .wr_last(wr_last),
    .wr_space(wr_space),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready)
  );

  // Scoreboard
  logic [63:0] sent_word [MAX_PACKETS][MAX_WORDS];
  logic        sent_err [MAX_PACKETS][MAX_WORDS];
  logic [63:0] expected_word [MAX_PACKETS][MAX_WORDS];
  int          word_total [MAX_PACKETS];
  status_t     status [MAX_PACKETS];
  realtime     completed_at [MAX_PACKETS];
  int          packets_made;
  int          errors;
  int          delivered_packets;
  int          delivered_words;
  int          last_delivered;
  int          risk_skipped;

  // Writer state
  int      send_tag;
  int      send_index;
  bit      driven_last;
  bit      sending_enabled;
  int      taken_words;
  bit      noc_window;
  realtime noc_reset_rise;

  // Stream sink state
  int      receiving_tag;
  int      receiving_index;
  bit      previous_stall;
  logic [63:0] previous_data;
  logic    previous_last;
  int      noc_reset_edges;
  int      received_words;
  int      stall_count;
  logic [63:0] corrupt_mask;
  logic [63:0] stream_data;

  // Figures
  realtime quiet_noc_worst;
  realtime quiet_tree_worst;
  realtime quiet_both_worst;
  int      rate_words;
  int      iterations;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %0t %s", $realtime, message);
    end
  endtask

  // Packets as the down path sends them, with error bits on some words
  task automatic make_packet(input int tag);
    int length;
    logic [63:0] header;
    logic error_any;
    length = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(0, 32);
    header = '0;
    header[HDR_CLASS_LSB +: 6] = 6'($urandom_range(0, 63));
    header[HDR_OP_LSB +: 3] = 3'($urandom_range(0, 5));
    header[HDR_TYPE_LSB +: 2] = 2'($urandom_range(0, 2));
    header[HDR_LENGTH_LSB +: 6] = 6'(length);
    header[HDR_ERROR_BIT] = ($urandom_range(0, 19) == 0);
    header[63:32] = 32'(tag);
    sent_word[tag][0] = header;
    sent_err[tag][0] = ($urandom_range(0, 29) == 0);
    error_any = sent_err[tag][0];
    for (int index = 1; index <= length; index++) begin
      sent_word[tag][index] = {16'(tag), 8'(index), 8'h5A, 32'($urandom)};
      sent_err[tag][index] = ($urandom_range(0, 49) == 0);
      error_any = error_any | sent_err[tag][index];
    end
    word_total[tag] = length + 1;
    expected_word[tag] = sent_word[tag];
    expected_word[tag][0][HDR_ERROR_BIT] = header[HDR_ERROR_BIT] | error_any;
    status[tag] = UNSENT;
  endtask

  // Down-path model on clk_tree, which starts a packet only with room for all of it
  always @(posedge clk_tree) begin
    bit taken;
    taken = driven_last && !rst_tree;
    if (taken) begin
      taken_words++;
      send_index++;
      status[send_tag] = SENDING;
      if (send_index == word_total[send_tag]) begin
        completed_at[send_tag] = $realtime;
        status[send_tag] = noc_window ? AT_RISK : COMPLETE;
        send_tag++;
        send_index = 0;
      end
    end
    if (rst_tree && send_index != 0) begin
      status[send_tag] = ABANDONED;
      send_tag++;
      send_index = 0;
    end
    wr_valid <= 1'b0;
    wr_word <= {$urandom, $urandom};
    wr_sop <= 1'($urandom_range(0, 1));
    wr_last <= 1'($urandom_range(0, 1));
    wr_err <= 1'($urandom_range(0, 1));
    driven_last = 1'b0;
    if (!rst_tree && sending_enabled && send_tag < packets_made) begin
      if (fault == "lose" && send_tag == 100 && send_index == 0) begin
        // The writer skips a packet without telling the scoreboard
        send_tag = 101;
      end
      // wr_space does not yet count the word taken at this edge
      if (send_index != 0 || int'(wr_space) - int'(taken) >= word_total[send_tag]) begin
        if ($urandom_range(1, 100) > gap_percent) begin
          wr_valid <= 1'b1;
          wr_word <= sent_word[send_tag][send_index];
          wr_sop <= (send_index == 0);
          wr_last <= (send_index == word_total[send_tag] - 1);
          wr_err <= sent_err[send_tag][send_index];
          driven_last = 1'b1;
        end
      end
    end
  end

  // A tree reset drops the packet under way and any packet not yet published
  always @(negedge rst_tree_n) begin
    for (int tag = 0; tag <= send_tag && tag < MAX_PACKETS; tag++) begin
      if (status[tag] == COMPLETE && completed_at[tag] > $realtime - 4 * TREE_PERIOD) begin
        status[tag] = AT_RISK;
      end
    end
  end

  // A noc reset discards every published packet not yet sent, and any packet
  // finished before the reset ends
  always @(negedge rst_noc_n) begin
    noc_window = 1'b1;
    for (int tag = 0; tag <= send_tag && tag < MAX_PACKETS; tag++) begin
      if (status[tag] == COMPLETE) begin
        status[tag] = AT_RISK;
      end
    end
  end

  always @(posedge rst_noc_n) begin
    noc_reset_rise = $realtime;
  end

  always @(posedge clk_tree) begin
    if (noc_window && rst_noc_n && $realtime > noc_reset_rise + 5 * NOC_PERIOD) begin
      noc_window = 1'b0;
    end
  end

  // Stream sink on clk_noc, checking the AXI4-Stream rules and the packets
  always @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      noc_reset_edges++;
    end else begin
      noc_reset_edges = 0;
    end
    // An edge that meets the falling pin may still see the old reset, so the
    // port is judged from the second edge in reset on
    if (noc_reset_edges >= 3 && axis_tvalid) begin
      fail("tvalid high in a noc reset");
    end
    if (previous_stall && !rst_noc) begin
      if (!axis_tvalid || stream_data !== previous_data || axis_tlast !== previous_last) begin
        fail("word changed or dropped while tready was low");
      end
    end
    if (rst_noc) begin
      receiving_tag = -1;
    end else if (axis_tvalid && axis_tready) begin
      received_words++;
      take_word(stream_data, axis_tlast);
    end
    previous_stall = axis_tvalid && !axis_tready && !rst_noc;
    previous_data = stream_data;
    previous_last = axis_tlast;
    axis_tready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // Check one word from the stream
  task automatic take_word(input logic [63:0] word, input logic last);
    int tag;
    if (receiving_tag < 0) begin
      tag = int'(word[63:32]);
      if ($isunknown(word) || tag >= packets_made || tag < 0) begin
        fail($sformatf("unknown header %h", word));
        return;
      end
      if (tag <= last_delivered) begin
        fail($sformatf("packet %0d again or out of order after %0d", tag, last_delivered));
      end
      for (int skipped = last_delivered + 1; skipped < tag; skipped++) begin
        if (status[skipped] == AT_RISK || status[skipped] == ABANDONED) begin
          risk_skipped++;
        end else begin
          fail($sformatf("packet %0d lost (status %s) before %0d", skipped, status[skipped].name(), tag));
        end
      end
      if (status[tag] == ABANDONED) begin
        fail($sformatf("packet %0d delivered though cut by a tree reset", tag));
      end
      if (word !== expected_word[tag][0]) begin
        fail($sformatf("packet %0d header %h, expected %h", tag, word, expected_word[tag][0]));
      end
      last_delivered = tag;
      receiving_tag = tag;
      receiving_index = 0;
    end else begin
      receiving_index++;
      if (word !== expected_word[receiving_tag][receiving_index]) begin
        fail($sformatf("packet %0d word %0d %h, expected %h", receiving_tag, receiving_index, word,
                       expected_word[receiving_tag][receiving_index]));
      end
    end
    delivered_words++;
    if (last !== (receiving_index == word_total[receiving_tag] - 1)) begin
      fail($sformatf("packet %0d tlast %b on word %0d of %0d", receiving_tag, last, receiving_index,
                     word_total[receiving_tag]));
    end
    if (last) begin
      status[receiving_tag] = DELIVERED;
      delivered_packets++;
      receiving_tag = -1;
    end
  endtask

  // Resets
  task automatic reset_noc(input int cycles);
    rst_noc_n = 1'b0;
    #(cycles * NOC_PERIOD);
    rst_noc_n = 1'b1;
  endtask

  task automatic reset_tree(input int cycles);
    rst_tree_n = 1'b0;
    #(cycles * TREE_PERIOD);
    rst_tree_n = 1'b1;
  endtask

  // Quiet time after each reset, up to the first word taken by the buffer
  // after a tree reset or sent on the stream after a noc reset or both
  // (after 0 noc, 1 tree, 2 both, 3 not counted)
  task automatic wait_first_word(input int after);
    int words_before;
    realtime start;
    bit after_tree;
    after_tree = (after == 1);
    start = $realtime;
    words_before = after_tree ? taken_words : received_words;
    for (int edge_count = 0; edge_count < 2200; edge_count++) begin
      @(posedge clk_noc);
      if ((after_tree ? taken_words : received_words) != words_before) begin
        break;
      end
    end
    if ((after_tree ? taken_words : received_words) == words_before) begin
      if (send_tag < packets_made) begin
        fail("no word moved in the 2 us after a reset");
      end
    end else if (after == 2) begin
      quiet_both_worst = ($realtime - start > quiet_both_worst) ? $realtime - start : quiet_both_worst;
    end else if (after_tree) begin
      quiet_tree_worst = ($realtime - start > quiet_tree_worst) ? $realtime - start : quiet_tree_worst;
    end else if (after == 0) begin
      quiet_noc_worst = ($realtime - start > quiet_noc_worst) ? $realtime - start : quiet_noc_worst;
    end
  endtask

  // Reset a domain a given number of its edges after the next change of a crossing register
  task automatic reset_at_crossing(input bit tree_side, input bit on_freed, input int offset);
    if (on_freed) begin
      @(dut.u_fifo.freed_gray);
    end else begin
      @(dut.u_fifo.publish_toggle);
    end
    if (tree_side) begin
      repeat (offset) @(posedge clk_tree);
      #0.1;
      reset_tree(RESET_MIN_TREE);
    end else begin
      repeat (offset) @(posedge clk_noc);
      #0.1;
      reset_noc(RESET_MIN_NOC);
    end
  endtask

  // Both resets after the next change of a crossing register, counted in
  // edges of either clock. Overlapping pins fall and rise up to 4 ns apart
  // and stay low together for exactly the minimum overlap. Separate pins
  // leave exactly the minimum gap from one rise to the other fall, and the
  // quiet time after them is not counted, since it may include a flush.
  task automatic reset_both_at_crossing(input bit on_freed, input bit apart, input int offset, output int after);
    bit tree_first;
    bit tree_rises_first;
    tree_first = 1'($urandom_range(0, 1));
    tree_rises_first = 1'($urandom_range(0, 1));
    if (on_freed) begin
      @(dut.u_fifo.freed_gray);
    end else begin
      @(dut.u_fifo.publish_toggle);
    end
    if (offset % 2 == 0) begin
      repeat (offset) @(posedge clk_tree);
    end else begin
      repeat (offset) @(posedge clk_noc);
    end
    #0.1;
    after = apart ? 3 : 2;
    if (apart && tree_first) begin
      reset_tree(RESET_MIN_TREE);
      #(RESET_APART);
      reset_noc(RESET_MIN_NOC);
    end else if (apart) begin
      reset_noc(RESET_MIN_NOC);
      #(RESET_APART);
      reset_tree(RESET_MIN_TREE);
    end else begin
      if (tree_first) begin
        rst_tree_n = 1'b0;
        #($urandom_range(0, 4000) * 1ps);
        rst_noc_n = 1'b0;
      end else begin
        rst_noc_n = 1'b0;
        #($urandom_range(0, 4000) * 1ps);
        rst_tree_n = 1'b0;
      end
      #(RESET_OVERLAP);
      if (tree_rises_first) begin
        rst_tree_n = 1'b1;
        #($urandom_range(0, 4000) * 1ps);
        rst_noc_n = 1'b1;
      end else begin
        rst_noc_n = 1'b1;
        #($urandom_range(0, 4000) * 1ps);
        rst_tree_n = 1'b1;
      end
    end
  endtask

  // Control outputs must be known from the end of the first resets on
  bit outputs_checked;

  always @(negedge clk_noc) begin
    if (outputs_checked && ($isunknown(axis_tvalid) || (axis_tvalid && $isunknown({axis_tlast, axis_tdata})))) begin
      fail("axis_tvalid, or tlast or tdata with tvalid, unknown");
    end
  end

  always @(negedge clk_tree) begin
    if (outputs_checked && $isunknown(wr_space)) begin
      fail("wr_space unknown");
    end
  end

  // Every pointer and handover register reads zero after each edge of a
  // clear, which the minimum overlap of the resets counts on. Sampling
  // starts at the first rising edge, because the two-state simulator can
  // show an unsettled clear at time zero.
  bit reader_clearing;
  bit writer_clearing;
  bit reader_running;
  bit writer_running;

  always @(posedge clk_noc) begin
    reader_running = 1'b1;
  end

  always @(posedge clk_tree) begin
    writer_running = 1'b1;
  end

  always @(negedge clk_noc) begin
    if (reader_clearing && {dut.u_fifo.rd_head, dut.u_fifo.rd_count, dut.u_fifo.freed, dut.u_fifo.freed_gray,
                             dut.u_fifo.publish_seen, dut.u_fifo.publish_ack} !== '0) begin
      fail("a reader register is not zero after an edge of the clear");
    end
    reader_clearing = reader_running && dut.u_fifo.rd_clear === 1'b1;
  end

  always @(negedge clk_tree) begin
    if (writer_clearing && {dut.u_fifo.wr_next, dut.u_fifo.published, dut.u_fifo.publish_hold,
                             dut.u_fifo.publish_toggle} !== '0) begin
      fail("a writer register is not zero after an edge of the clear");
    end
    writer_clearing = writer_running && dut.u_fifo.wr_clear === 1'b1;
  end

  // Without the reset views neither side clears, so a start from unknown
  // values must leave the outputs unknown. A Gray pointer held at one
  // through the first clear must be caught by the check above.
  initial begin
    if ($test$plusargs("fault=noclear")) begin
      force dut.u_fifo.rd_reset_seen = 1'b0;
      force dut.u_fifo.wr_reset_seen = 1'b0;
    end
    if ($test$plusargs("fault=gray")) begin
      force dut.u_fifo.freed_gray = 8'h01;
      #8;
      release dut.u_fifo.freed_gray;
    end
  end

  // A word changed while tready is low must be caught by the stream check
  assign stream_data = axis_tdata ^ corrupt_mask;

  always @(posedge clk_noc) begin
    corrupt_mask <= '0;
    if (fault == "axi" && axis_tvalid && !axis_tready) begin
      stall_count++;
      if (stall_count == 50) begin
        corrupt_mask <= 64'h1;
      end
    end
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    packet_target = (test_name == "rate") ? 400 : (test_name == "powerup") ? 60 : (test_name == "xstart") ? 200 : 1500;
    gap_percent = 20;
    ready_percent = 70;
    last_delivered = -1;
    receiving_tag = -1;
    sending_enabled = 1'b0;
    wr_valid = 1'b0;
    wr_word = '0;
    wr_sop = 1'b0;
    wr_err = 1'b0;
    wr_last = 1'b0;
    axis_tready = 1'b0;
    corrupt_mask = '0;
    for (int tag = 0; tag < MAX_PACKETS; tag++) begin
      status[tag] = UNSENT;
    end

    // A start that looks settled to the writer but not to the reader, with
    // the handover idle and another pointer in the reader
    if (test_name == "powerup" && seed % 2 == 0) begin
      logic [7:0] drawn;
      drawn = 8'($urandom);
      dut.u_fifo.published = drawn;
      dut.u_fifo.publish_hold = drawn;
      dut.u_fifo.publish_toggle = 1'b1;
      dut.u_fifo.publish_ack = 1'b1;
      dut.u_fifo.u_ack_sync.capture = 1'b1;
      dut.u_fifo.u_ack_sync.q = 1'b1;
      dut.u_fifo.u_toggle_sync.capture = 1'b1;
      dut.u_fifo.u_toggle_sync.q = 1'b1;
      dut.u_fifo.publish_seen = drawn + 8'($urandom_range(1, 200));
    end

    // Both resets together for the minimum overlap, from a random or unknown
    // start. The pins start high for an instant so that the reset
    // synchronizers see a falling edge whatever their start values are.
    rst_noc_n = 1'b1;
    rst_tree_n = 1'b1;
    #0.01;
    rst_noc_n = 1'b0;
    rst_tree_n = 1'b0;
    #(RESET_OVERLAP);
    rst_tree_n = 1'b1;
    rst_noc_n = 1'b1;
    outputs_checked = 1'b1;
    for (int tag = 0; tag < packet_target; tag++) begin
      make_packet(tag);
    end
    if (fault == "word") begin
      for (int tag = 20; tag < packet_target; tag++) begin
        if (word_total[tag] > 1) begin
          expected_word[tag][1] = expected_word[tag][1] ^ 64'h1;
          break;
        end
      end
    end
    packets_made = packet_target;
    sending_enabled = 1'b1;

    case (test_name)
      "traffic", "powerup", "xstart": begin
        while (send_tag < packets_made) begin
          gap_percent = $urandom_range(0, 80);
          ready_percent = $urandom_range(20, 100);
          #($urandom_range(200, 2000) * 1ns);
        end
      end
      "resets": begin
        while (send_tag < packets_made - 200) begin
          #($urandom_range(100, 900) * 1ns);
          ready_percent = $urandom_range(50, 100);
          if ($urandom_range(0, 1) == 0) begin
            reset_noc(($urandom_range(0, 1) != 0) ? RESET_MIN_NOC : $urandom_range(RESET_MIN_NOC, 3 * RESET_MIN_NOC));
            wait_first_word(1'b0);
          end else begin
            reset_tree(($urandom_range(0, 1) != 0) ? RESET_MIN_TREE : $urandom_range(RESET_MIN_TREE, 3 * RESET_MIN_TREE));
            wait_first_word(1'b1);
          end
          iterations++;
        end
      end
      "crossing": begin
        gap_percent = 0;
        ready_percent = 100;
        for (int offset = 0; offset < 12 && send_tag < packets_made - 200; offset++) begin
          for (int kind = 0; kind < 4 && send_tag < packets_made - 200; kind++) begin
            #($urandom_range(100, 300) * 1ns);
            reset_at_crossing(kind[0], kind[1], offset);
            wait_first_word(kind[0]);
            iterations++;
          end
        end
      end
      "both": begin
        int after;
        gap_percent = 0;
        for (int offset = 0; offset < 12 && send_tag < packets_made - 200; offset++) begin
          for (int kind = 0; kind < 4 && send_tag < packets_made - 200; kind++) begin
            #($urandom_range(100, 300) * 1ns);
            ready_percent = $urandom_range(50, 100);
            reset_both_at_crossing(kind[0], kind[1], offset, after);
            wait_first_word(after);
            iterations++;
          end
        end
      end
      "rate": begin
        gap_percent = 0;
        ready_percent = 100;
        #500;
        rate_words = received_words;
        #2000;
        rate_words = received_words - rate_words;
      end
      default: begin
        fail($sformatf("no test %s", test_name));
      end
    endcase

    // Drain, then every packet that was certain must have arrived
    ready_percent = 100;
    wait (send_tag >= packets_made);
    #3000;
    for (int tag = last_delivered + 1; tag < packets_made; tag++) begin
      if (status[tag] == COMPLETE || status[tag] == SENDING) begin
        fail($sformatf("packet %0d never delivered (%s)", tag, status[tag].name()));
        break;
      end
    end
    if (receiving_tag >= 0) begin
      fail($sformatf("packet %0d cut on the stream", receiving_tag));
    end

    $display("RESULT test=%s seed=%0d packets=%0d delivered=%0d words=%0d at_risk_skipped=%0d resets=%0d errors=%0d",
             test_name, seed, packets_made, delivered_packets, delivered_words, risk_skipped, iterations, errors);
    if (test_name == "resets" || test_name == "crossing" || test_name == "both") begin
      $display("RESULT quiet_after_noc_reset_ns=%0.1f quiet_after_tree_reset_ns=%0.1f quiet_after_both_ns=%0.1f",
               quiet_noc_worst, quiet_tree_worst, quiet_both_worst);
    end
    if (test_name == "rate") begin
      $display("RESULT words_per_tree_cycle=%0.3f", rate_words * TREE_PERIOD / 2000.0);
      if (rate_words * TREE_PERIOD / 2000.0 < 0.97) begin
        fail("ejection below full rate");
      end
    end
    if (errors == 0 && delivered_packets > packets_made / 2) begin
      $display("PASS eject %s", test_name);
    end else begin
      $display("FAIL eject %s", test_name);
      $error("eject bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("FAIL eject watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
