// Unit bench of cru_inject, with AXI4-Stream packets on clk_noc read out on clk_tree as the scheduler would
module tb_inject;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  localparam int MAX_PACKETS = 4096;
  localparam int MAX_SENT = 41;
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
  int    valid_percent;
  int    read_percent;
  int    pop_percent;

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
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready;
  logic [7:0]  src_count;
  logic [6:0]  src_head;
  logic        src_rd_en;
  logic [6:0]  src_rd_addr;
  logic [63:0] src_rd_data;
  logic [5:0]  src_pop;

  cru_inject dut (
    .clk_noc(clk_noc),
    .rst_noc(rst_noc),
    .clk_tree(clk_tree),
    .rst_tree(rst_tree),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready),
    .src_count(src_count),
    .src_head(src_head),
    .src_rd_en(src_rd_en),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .src_pop(src_pop)
  );

  // Scoreboard
  logic [63:0] sent_word [MAX_PACKETS][MAX_SENT];
  logic [63:0] expected_word [MAX_PACKETS][MAX_SENT];
  int          sent_count [MAX_PACKETS];
  logic [63:0] expected_header [MAX_PACKETS];
  int          kept_count [MAX_PACKETS];
  status_t     status [MAX_PACKETS];
  realtime     completed_at [MAX_PACKETS];
  int          packets_made;
  int          errors;
  int          delivered_packets;
  int          delivered_words;
  int          last_delivered;
  int          risk_skipped;

  // Source state
  int      send_tag;
  int      send_index;
  int      noc_edges;
  bit      sending_enabled;
  int      accepted_words;
  int      noc_edges_in_tree_reset;
  int      noc_reset_edges;
  bit      tree_window;
  realtime tree_reset_rise;

  // Scheduler model state
  int      head_abs;
  int      read_abs;
  int      checked_abs;
  int      pop_last;
  bit      pipe_valid [3];
  int      pipe_room [3];
  int      reading_tag;
  int      reading_index;
  int      reading_total;
  bit      tree_ready;
  int      tree_edges;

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

  // Packet shapes, mostly well formed and some with a wrong length or too long
  task automatic make_packet(input int tag);
    int length_field;
    int data_words;
    int kept;
    int shape;
    logic [63:0] header;
    logic wrong;
    shape = $urandom_range(0, 99);
    length_field = $urandom_range(0, 32);
    data_words = length_field;
    if (shape < 8) begin
      data_words = $urandom_range(0, 32);
    end else if (shape < 12) begin
      data_words = $urandom_range(33, 39);
    end else if (shape < 15) begin
      length_field = $urandom_range(33, 63);
      data_words = $urandom_range(0, 36);
    end else if (shape < 35) begin
      length_field = 0;
      data_words = 0;
    end
    kept = (data_words > 32) ? 32 : data_words;
    wrong = (length_field != kept) || (data_words > 32);
    header = '0;
    header[HDR_CLASS_LSB +: 6] = 6'($urandom_range(0, 63));
    header[HDR_OP_LSB +: 3] = 3'($urandom_range(0, 5));
    header[HDR_TYPE_LSB +: 2] = 2'($urandom_range(0, 2));
    header[HDR_LENGTH_LSB +: 6] = 6'(length_field);
    header[HDR_ERROR_BIT] = ($urandom_range(0, 9) == 0);
    header[63:32] = 32'(tag);
    sent_word[tag][0] = header;
    for (int index = 1; index <= data_words; index++) begin
      sent_word[tag][index] = {16'(tag), 8'(index), 8'hA5, 32'($urandom)};
    end
    expected_word[tag] = sent_word[tag];
    sent_count[tag] = data_words + 1;
    kept_count[tag] = kept;
    expected_header[tag] = header;
    expected_header[tag][HDR_LENGTH_LSB +: 6] = 6'(kept);
    expected_header[tag][HDR_ERROR_BIT] = header[HDR_ERROR_BIT] | wrong;
    status[tag] = UNSENT;
  endtask

  // Stream source on clk_noc, following the AXI4-Stream rules
  always @(posedge clk_noc) begin
    noc_edges++;
    if (axis_tvalid && axis_tready) begin
      accepted_words++;
      send_index++;
      // The buffer closes a packet at tlast or at its 33rd word
      if (send_index <= kept_count[send_tag]) begin
        status[send_tag] = SENDING;
      end else if (send_index == kept_count[send_tag] + 1) begin
        completed_at[send_tag] = $realtime;
        status[send_tag] = (!rst_noc_n || tree_window) ? AT_RISK : COMPLETE;
      end
      if (send_index == sent_count[send_tag]) begin
        send_tag++;
        send_index = 0;
      end
    end
    if (!rst_noc_n) begin
      if (send_index != 0) begin
        if (status[send_tag] == SENDING) begin
          status[send_tag] = ABANDONED;
        end
        send_tag++;
        send_index = 0;
      end
      axis_tvalid <= 1'b0;
    end else if (!axis_tvalid || axis_tready) begin
      if (fault == "lose" && send_tag == 100 && send_index == 0) begin
        // The source skips a packet without telling the scoreboard
        send_tag = 101;
      end
      if (sending_enabled && send_tag < packets_made && $urandom_range(1, 100) <= valid_percent) begin
        axis_tvalid <= 1'b1;
        axis_tdata <= sent_word[send_tag][send_index];
        axis_tlast <= (send_index == sent_count[send_tag] - 1);
      end else begin
        axis_tvalid <= 1'b0;
        axis_tdata <= {$urandom, $urandom};
        axis_tlast <= 1'($urandom_range(0, 1));
      end
    end
  end

  // A noc reset drops the packet under way and any packet not yet published
  always @(negedge rst_noc_n) begin
    for (int tag = 0; tag <= send_tag && tag < MAX_PACKETS; tag++) begin
      if (status[tag] == COMPLETE && completed_at[tag] > $realtime - 5 * NOC_PERIOD) begin
        status[tag] = AT_RISK;
      end
    end
  end

  // A tree reset discards every packet published and not yet read, and any
  // packet finished before tready comes back
  always @(negedge rst_tree_n) begin
    tree_window = 1'b1;
    for (int tag = 0; tag <= send_tag && tag < MAX_PACKETS; tag++) begin
      if (status[tag] == COMPLETE) begin
        status[tag] = AT_RISK;
      end
    end
  end

  always @(posedge rst_tree_n) begin
    tree_reset_rise = $realtime;
  end

  always @(posedge clk_noc) begin
    if (tree_window && rst_tree_n && axis_tready && $realtime > tree_reset_rise + 4 * NOC_PERIOD) begin
      tree_window = 1'b0;
    end
  end

  // Ready must fall in each reset
  always @(posedge clk_noc) begin
    if (!rst_tree_n) begin
      noc_edges_in_tree_reset++;
    end else begin
      noc_edges_in_tree_reset = 0;
    end
    if (!rst_noc_n) begin
      noc_reset_edges++;
    end else begin
      noc_reset_edges = 0;
    end
    // An edge that meets the falling pin may still see the old reset, so the
    // port is judged from the second edge in reset on
    if (axis_tready && noc_reset_edges >= 3) begin
      fail("tready high in a noc reset");
    end
    if (axis_tready && noc_edges_in_tree_reset >= 6) begin
      fail("tready high in a tree reset");
    end
  end

  // Scheduler model on clk_tree, which reads ahead from the head and pops in
  // chunks. Positions count words from the first reset on. A read or pop
  // driven after edge E is sampled at E+1, and its data is in src_rd_data
  // after E+2.
  always @(posedge clk_tree) begin
    tree_edges++;
    src_rd_en <= 1'b0;
    src_pop <= 6'd0;
    if (rst_tree) begin
      tree_ready = 1'b0;
      pipe_valid = '{1'b0, 1'b0, 1'b0};
      reading_tag = -1;
    end else begin
      if (!tree_ready) begin
        head_abs = int'(src_head);
        read_abs = head_abs;
        checked_abs = head_abs;
        pop_last = 0;
        reading_tag = -1;
        tree_ready = 1'b1;
      end
      if (src_head !== 7'(head_abs)) begin
        fail($sformatf("head %0d, expected %0d", src_head, 7'(head_abs)));
      end

      // Word read three edges ago
      if (pipe_valid[2]) begin
        take_word(src_rd_data, pipe_room[2]);
        checked_abs++;
      end
      pipe_valid[2] = pipe_valid[1];
      pipe_room[2] = pipe_room[1];
      pipe_valid[1] = pipe_valid[0];
      pipe_room[1] = pipe_room[0];
      pipe_valid[0] = 1'b0;

      // Next read, within the words counted in this cycle
      if (read_abs < head_abs + int'(src_count) && $urandom_range(1, 100) <= read_percent) begin
        src_rd_en <= 1'b1;
        src_rd_addr <= 7'(read_abs);
        pipe_valid[0] = 1'b1;
        pipe_room[0] = head_abs + int'(src_count) - read_abs;
        read_abs++;
      end

      // Pop words already checked
      head_abs += pop_last;
      pop_last = 0;
      if (checked_abs > head_abs && $urandom_range(1, 100) <= pop_percent) begin
        pop_last = $urandom_range(1, (checked_abs - head_abs > 33) ? 33 : checked_abs - head_abs);
        src_pop <= 6'(pop_last);
      end
    end
  end

  // Check one word read from the buffer
  task automatic take_word(input logic [63:0] word, input int room);
    int tag;
    if (reading_tag < 0) begin
      tag = int'(word[63:32]);
      if ($isunknown(word) || tag >= packets_made || tag < 0) begin
        fail($sformatf("unknown header %h", word));
        reading_tag = -2;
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
        fail($sformatf("packet %0d delivered though cut by a noc reset", tag));
      end
      if (word !== expected_header[tag]) begin
        fail($sformatf("packet %0d header %h, expected %h", tag, word, expected_header[tag]));
      end
      if (room < kept_count[tag] + 1) begin
        fail($sformatf("packet %0d header counted with %0d of its %0d words", tag, room, kept_count[tag] + 1));
      end
      last_delivered = tag;
      reading_tag = tag;
      reading_index = 0;
      reading_total = kept_count[tag];
      delivered_words++;
      if (reading_total == 0) begin
        status[tag] = DELIVERED;
        delivered_packets++;
        reading_tag = -1;
      end
    end else if (reading_tag >= 0) begin
      reading_index++;
      delivered_words++;
      if (word !== expected_word[reading_tag][reading_index]) begin
        fail($sformatf("packet %0d word %0d %h, expected %h", reading_tag, reading_index, word,
                       expected_word[reading_tag][reading_index]));
      end
      if (reading_index == reading_total) begin
        status[reading_tag] = DELIVERED;
        delivered_packets++;
        reading_tag = -1;
      end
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

  // Quiet time after each reset, up to the first word taken (after 0 noc,
  // 1 tree, 2 both, 3 not counted)
  task automatic wait_first_word(input int after);
    int words_before;
    realtime start;
    start = $realtime;
    words_before = accepted_words;
    for (int edge_count = 0; edge_count < 2200 && accepted_words == words_before; edge_count++) begin
      @(posedge clk_noc);
    end
    if (accepted_words == words_before && send_tag < packets_made) begin
      fail("no word taken in the 2 us after a reset");
    end else if (after == 2) begin
      quiet_both_worst = ($realtime - start > quiet_both_worst) ? $realtime - start : quiet_both_worst;
    end else if (after == 1) begin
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
    if (outputs_checked && $isunknown(axis_tready)) begin
      fail("axis_tready unknown");
    end
  end

  always @(negedge clk_tree) begin
    if (outputs_checked && $isunknown({src_count, src_head})) begin
      fail($sformatf("src_count %h or src_head %h unknown", src_count, src_head));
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

  always @(posedge clk_tree) begin
    reader_running = 1'b1;
  end

  always @(posedge clk_noc) begin
    writer_running = 1'b1;
  end

  always @(negedge clk_tree) begin
    if (reader_clearing && {dut.u_fifo.rd_head, dut.u_fifo.rd_count, dut.u_fifo.freed, dut.u_fifo.freed_gray,
                             dut.u_fifo.publish_seen, dut.u_fifo.publish_ack} !== '0) begin
      fail("a reader register is not zero after an edge of the clear");
    end
    reader_clearing = reader_running && dut.u_fifo.rd_clear === 1'b1;
  end

  always @(negedge clk_noc) begin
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

  // A forced count of one word must be caught by the whole-packet check
  always @(posedge clk_tree) begin
    if (fault == "count" && tree_edges == 400) begin
      force src_count = 8'd1;
    end
    if (fault == "count" && tree_edges == 3000) begin
      release src_count;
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
    valid_percent = 70;
    read_percent = 80;
    pop_percent = 40;
    last_delivered = -1;
    reading_tag = -1;
    sending_enabled = 1'b0;
    axis_tvalid = 1'b0;
    axis_tdata = '0;
    axis_tlast = 1'b0;
    src_rd_en = 1'b0;
    src_rd_addr = '0;
    src_pop = '0;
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
        if (kept_count[tag] > 0) begin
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
          valid_percent = $urandom_range(20, 100);
          read_percent = $urandom_range(20, 100);
          pop_percent = $urandom_range(5, 100);
          #($urandom_range(200, 2000) * 1ns);
        end
      end
      "resets": begin
        while (send_tag < packets_made - 200) begin
          #($urandom_range(100, 900) * 1ns);
          valid_percent = $urandom_range(50, 100);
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
        valid_percent = 100;
        read_percent = 100;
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
        valid_percent = 100;
        read_percent = 100;
        for (int offset = 0; offset < 12 && send_tag < packets_made - 200; offset++) begin
          for (int kind = 0; kind < 4 && send_tag < packets_made - 200; kind++) begin
            #($urandom_range(100, 300) * 1ns);
            valid_percent = $urandom_range(50, 100);
            reset_both_at_crossing(kind[0], kind[1], offset, after);
            wait_first_word(after);
            iterations++;
          end
        end
      end
      "rate": begin
        valid_percent = 100;
        read_percent = 100;
        pop_percent = 100;
        #500;
        rate_words = delivered_words;
        #2000;
        rate_words = delivered_words - rate_words;
      end
      default: begin
        fail($sformatf("no test %s", test_name));
      end
    endcase

    // Drain, then every packet that was certain must have arrived
    wait (send_tag >= packets_made);
    #3000;
    for (int tag = last_delivered + 1; tag < packets_made; tag++) begin
      if (status[tag] == COMPLETE || status[tag] == SENDING) begin
        fail($sformatf("packet %0d never delivered (%s)", tag, status[tag].name()));
        break;
      end
    end
    if (reading_tag >= 0) begin
      fail($sformatf("packet %0d left half read", reading_tag));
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
        fail("injection below full rate");
      end
    end
    if (errors == 0 && delivered_packets > packets_made / 2) begin
      $display("PASS inject %s", test_name);
    end else begin
      $display("FAIL inject %s", test_name);
      $error("inject bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("FAIL inject watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
