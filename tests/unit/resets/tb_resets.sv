// One-domain reset bench: two copies whose reset pin falls either side of one edge
module tb_resets;
  timeunit 1ns;
  timeprecision 1ps;

  import cru_pkg::*;

  // Clock edges at fixed times, so the bench knows when each edge comes
  localparam int TREE_PERIOD_PS = 941;
  localparam int NOC_PERIOD_PS = 909;
  localparam int REG_PERIOD_PS = 10000;
  localparam int TREE_START_PS = 1300;
  localparam int NOC_START_PS = 1000;
  localparam int REG_START_PS = 2700;
  localparam int POWER_UP_PS = 60000;

  // The pin falls this far before the edge in copy A and after it in copy B
  localparam int PIN_OFFSET_PS = 20;

  // Registers are compared this long after each edge of the reset domain
  localparam int COMPARE_DELAY_PS = 300;

  // Run settings
  string domain;
  int    first_edge;
  int    fall_edge;
  int    period_ps;
  int    start_ps;

  logic clk_tree = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #(TREE_START_PS / 1000.0);
    forever begin
      clk_tree = 1'b1;
      #(471 / 1000.0);
      clk_tree = 1'b0;
      #(470 / 1000.0);
    end
  end

  initial begin
    #(NOC_START_PS / 1000.0);
    forever begin
      clk_noc = 1'b1;
      #(455 / 1000.0);
      clk_noc = 1'b0;
      #(454 / 1000.0);
    end
  end

  initial begin
    #(REG_START_PS / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(5000 / 1000.0);
      clk_reg = 1'b0;
      #(5000 / 1000.0);
    end
  end

  // Reset pins of both copies
  logic rst_tree_a_n = 1'b0;
  logic rst_noc_a_n = 1'b0;
  logic rst_reg_a_n = 1'b0;
  logic rst_tree_b_n = 1'b0;
  logic rst_noc_b_n = 1'b0;
  logic rst_reg_b_n = 1'b0;

  // Stimulus, the same for both copies and driven from copy A's outputs
  logic [63:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tlast = 1'b0;
  logic [5:0]  src_pop;
  logic        src_rd_en;
  logic [6:0]  src_rd_addr;
  logic        ej_valid = 1'b0;
  logic [63:0] ej_word = '0;
  logic        ej_sop = 1'b0;
  logic        ej_err = 1'b0;
  logic        ej_last = 1'b0;
  logic        out_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        route_done = 1'b0;
  logic        flush_ack = 1'b0;
  logic        count_event = 1'b0;
  logic        traffic = 1'b0;

  // Outputs of each copy
  logic        in_tready_a, in_tready_b;
  logic [7:0]  src_count_a, src_count_b;
  logic [6:0]  src_head_a, src_head_b;
  logic [63:0] src_rd_data_a, src_rd_data_b;
  logic [7:0]  ej_space_a, ej_space_b;
  logic [63:0] out_tdata_a, out_tdata_b;
  logic        out_tvalid_a, out_tvalid_b;
  logic        out_tlast_a, out_tlast_b;
  logic        reg_ack_a, reg_ack_b;
  logic [31:0] reg_rdata_a, reg_rdata_b;
  logic        route_req_a, route_req_b;
  logic        flush_req_a, flush_req_b;

  resets_unit u_a (
    .clk_tree, .clk_noc, .clk_reg,
    .rst_tree_n(rst_tree_a_n), .rst_noc_n(rst_noc_a_n), .rst_reg_n(rst_reg_a_n),
    .in_tdata, .in_tvalid, .in_tlast, .in_tready(in_tready_a),
    .src_count(src_count_a), .src_head(src_head_a), .src_rd_en, .src_rd_addr,
    .src_rd_data(src_rd_data_a), .src_pop,
    .ej_valid, .ej_word, .ej_sop, .ej_err, .ej_last, .ej_space(ej_space_a),
    .out_tdata(out_tdata_a), .out_tvalid(out_tvalid_a), .out_tlast(out_tlast_a), .out_tready,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack(reg_ack_a), .reg_rdata(reg_rdata_a),
    .route_req(route_req_a), .route_done, .flush_req(flush_req_a), .flush_ack, .count_event
  );

  resets_unit u_b (
    .clk_tree, .clk_noc, .clk_reg,
    .rst_tree_n(rst_tree_b_n), .rst_noc_n(rst_noc_b_n), .rst_reg_n(rst_reg_b_n),
    .in_tdata, .in_tvalid, .in_tlast, .in_tready(in_tready_b),
    .src_count(src_count_b), .src_head(src_head_b), .src_rd_en, .src_rd_addr,
    .src_rd_data(src_rd_data_b), .src_pop,
    .ej_valid, .ej_word, .ej_sop, .ej_err, .ej_last, .ej_space(ej_space_b),
    .out_tdata(out_tdata_b), .out_tvalid(out_tvalid_b), .out_tlast(out_tlast_b), .out_tready,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack(reg_ack_b), .reg_rdata(reg_rdata_b),
    .route_req(route_req_b), .route_done, .flush_req(flush_req_b), .flush_ack, .count_event
  );

  // Drawn values, one generator per clock
  function automatic logic [31:0] next_draw(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  logic [31:0] noc_draw = 32'h1234_5678;
  logic [31:0] tree_draw = 32'h9abc_def1;
  logic [31:0] reg_draw = 32'h0f1e_2d3c;

  always @(posedge clk_noc) noc_draw <= next_draw(noc_draw);
  always @(posedge clk_tree) tree_draw <= next_draw(tree_draw);
  always @(posedge clk_reg) reg_draw <= next_draw(reg_draw);

  // Injection packets
  logic [5:0]  in_length = '0;
  logic [5:0]  in_index = '0;
  logic [31:0] in_serial = '0;

  always @(posedge clk_noc) begin
    if (traffic && (!in_tvalid || in_tready_a)) begin
      if (noc_draw[3:0] == 4'd0) begin
        in_tvalid <= 1'b0;
      end else begin
        in_tvalid <= 1'b1;
        in_serial <= in_serial + 32'd1;
        if (in_index == '0) begin
          // Lengths of 0 to 32, with whole-size packets often
          logic [5:0] length;
          length = noc_draw[8] ? 6'(MAX_DATA_WORDS) : 6'(noc_draw[15:10] % 33);
          in_length <= length;
          in_tdata <= {32'hC0DE_0000, 8'd0, 2'b00, length, 8'd0, 2'b00, noc_draw[21:16]};
          in_tlast <= (length == '0);
          in_index <= (length == '0) ? 6'd0 : 6'd1;
        end else begin
          in_tdata <= {in_serial, noc_draw};
          in_tlast <= (in_index == in_length);
          in_index <= (in_index == in_length) ? 6'd0 : in_index + 6'd1;
        end
      end
    end
  end

  // Tree side of the injection buffer pops one word a cycle
  assign src_pop = {5'd0, src_count_a != 8'd0};
  assign src_rd_en = src_count_a != 8'd0;
  assign src_rd_addr = src_head_a;

  // Ejection packets
  logic [5:0] ej_length = '0;
  logic [5:0] ej_index = '0;
  logic       ej_busy = 1'b0;

  always @(posedge clk_tree) begin
    count_event <= tree_draw[7];
    ej_valid <= 1'b0;
    ej_sop <= 1'b0;
    ej_last <= 1'b0;
    ej_err <= 1'b0;
    if (traffic && !ej_busy && ej_space_a >= 8'd40 && tree_draw[1:0] != 2'd0) begin
      logic [5:0] length;
      length = tree_draw[9] ? 6'(MAX_DATA_WORDS) : 6'(tree_draw[15:10] % 33);
      ej_length <= length;
      ej_valid <= 1'b1;
      ej_sop <= 1'b1;
      ej_word <= {32'hE1EC_0000, 8'd0, 2'b00, length, 8'd0, 2'b00, tree_draw[21:16]};
      ej_last <= (length == '0);
      ej_busy <= (length != '0);
      ej_index <= 6'd1;
    end else if (ej_busy && tree_draw[3:2] != 2'd0) begin
      ej_valid <= 1'b1;
      ej_word <= {tree_draw, 26'd0, ej_index};
      ej_err <= tree_draw[30] & tree_draw[29] & tree_draw[28];
      ej_last <= (ej_index == ej_length);
      ej_busy <= (ej_index != ej_length);
      ej_index <= ej_index + 6'd1;
    end
  end

  always @(posedge clk_noc) begin
    out_tready <= traffic && noc_draw[25:24] != 2'd0;
  end

  // Routes and flushes answer one cycle after each request
  always @(posedge clk_tree) begin
    route_done <= route_req_a && !route_done;
    flush_ack <= flush_req_a && !flush_ack;
  end

  // Register accesses, four-phase
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_t;

  access_t access_state = ACCESS_IDLE;
  logic [7:0] access_number = '0;

  always @(posedge clk_reg) begin
    if (traffic) begin
      case (access_state)
        ACCESS_IDLE: begin
          reg_req <= 1'b1;
          access_number <= access_number + 8'd1;
          reg_wdata <= reg_draw;
          case (access_number[1:0])
            2'd0: begin
              reg_write <= 1'b1;
              reg_addr <= 8'h02;
            end
            2'd1: begin
              reg_write <= 1'b1;
              reg_addr <= 8'h40 | {2'd0, reg_draw[13:8]};
            end
            2'd2: begin
              reg_write <= 1'b0;
              reg_addr <= 8'h40 | {2'd0, reg_draw[13:8]};
            end
            default: begin
              reg_write <= 1'b0;
              reg_addr <= {5'd0, reg_draw[10:8]};
            end
          endcase
          access_state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          if (reg_ack_a) begin
            reg_req <= 1'b0;
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          if (!reg_ack_a) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Comparison of the two copies
  // Every register outside the reset synchronizers is compared. A register is
  // marked kept if the reset of the swept domain must keep it.
  int kept_differ;
  int cleared_differ;
  int samples;

  function automatic bit is_kept(input string register_domain, input bit kept_here);
    return kept_here || register_domain != domain;
  endfunction

  task automatic note(input string register_domain, input bit kept_here, input string name, input int edge_index);
    if (is_kept(register_domain, kept_here)) begin
      kept_differ++;
      $display("MISMATCH kept %s (%s domain) differs after edge %0d (pin falls near edge %0d)", name,
               register_domain, edge_index, fall_edge);
    end else begin
      cleared_differ++;
      $display("DIFFER cleared %s (%s domain) after edge %0d", name, register_domain, edge_index);
    end
  endtask

`define CHECK(register_domain, kept_here, path) \
  if (u_a.path !== u_b.path) note(register_domain, kept_here, `"path`", edge_index);

`define CHECK_SYNC(register_domain, path) \
  `CHECK(register_domain, 0, path.capture) \
  `CHECK(register_domain, 0, path.q)

`define CHECK_BUFFER(writer, reader, path) \
  `CHECK(writer, 0, path.wr_in_reset) \
  `CHECK_SYNC(writer, path.u_rd_reset_sync) \
  `CHECK(writer, 1, path.published) \
  `CHECK(writer, 0, path.wr_next) \
  `CHECK(writer, 1, path.publish_hold) \
  `CHECK(writer, 1, path.publish_toggle) \
  `CHECK_SYNC(writer, path.u_ack_sync) \
  `CHECK_SYNC(writer, path.u_freed_sync) \
  `CHECK(writer, 1, path.freed_seen) \
  `CHECK(writer, 0, path.wr_space) \
  `CHECK(reader, 0, path.rd_in_reset) \
  `CHECK_SYNC(reader, path.u_wr_reset_sync) \
  `CHECK_SYNC(reader, path.u_toggle_sync) \
  `CHECK(reader, 1, path.publish_seen) \
  `CHECK(reader, 1, path.publish_ack) \
  `CHECK(reader, 0, path.rd_head) \
  `CHECK(reader, 0, path.rd_count) \
  `CHECK(reader, 1, path.freed) \
  `CHECK(reader, 1, path.freed_gray) \
  `CHECK(reader, 0, path.rd_flushing) \
  `CHECK(reader, 0, path.u_ram.read_done) \
  `CHECK(reader, 0, path.u_ram.rd_data) \
  `CHECK(reader, 0, path.u_ram.u_macro.read_word) \
  `CHECK(reader, 0, path.u_ram.u_macro.read_spoiled) \
  for (int entry = 0; entry < 128; entry++) begin \
    if (u_a.path.u_ram.u_macro.memory[entry] !== u_b.path.u_ram.u_macro.memory[entry]) begin \
      note(writer, 1, $sformatf("%s.u_ram.u_macro.memory[%0d]", `"path`", entry), edge_index); \
    end \
  end

  task automatic compare(input int edge_index);
    samples++;

    // Injection, stream side writes
    `CHECK("noc", 0, u_inject.in_data)
    `CHECK("noc", 0, u_inject.in_valid)
    `CHECK("noc", 0, u_inject.in_last)
    `CHECK("noc", 0, u_inject.ready_before)
    `CHECK("noc", 0, u_inject.mode)
    `CHECK("noc", 0, u_inject.held_header)
    `CHECK("noc", 0, u_inject.packet_start)
    `CHECK("noc", 0, u_inject.data_count)
    `CHECK("noc", 0, u_inject.pending)
    `CHECK("noc", 1, u_inject.pending_word)
    `CHECK("noc", 1, u_inject.pending_addr)
    `CHECK("noc", 1, u_inject.pending_end)
    `CHECK("noc", 0, u_inject.axis_tready)
    `CHECK_SYNC("noc", u_inject.u_busy_sync)
    `CHECK_BUFFER("noc", "tree", u_inject.u_fifo)

    // Ejection, tree side writes
    `CHECK("tree", 0, u_eject.held_header)
    `CHECK("tree", 0, u_eject.packet_start)
    `CHECK("tree", 0, u_eject.data_count)
    `CHECK("tree", 0, u_eject.error_seen)
    `CHECK("tree", 0, u_eject.pending)
    `CHECK("tree", 1, u_eject.pending_word)
    `CHECK("tree", 1, u_eject.pending_addr)
    `CHECK("tree", 1, u_eject.pending_end)
    `CHECK("noc", 0, u_eject.read_sampled)
    `CHECK("noc", 0, u_eject.read_loaded)
    `CHECK("noc", 0, u_eject.remaining)
    `CHECK("noc", 0, u_eject.skid_data[0])
    `CHECK("noc", 0, u_eject.skid_data[1])
    `CHECK("noc", 0, u_eject.skid_data[2])
    `CHECK("noc", 0, u_eject.skid_last[0])
    `CHECK("noc", 0, u_eject.skid_last[1])
    `CHECK("noc", 0, u_eject.skid_last[2])
    `CHECK("noc", 0, u_eject.skid_read)
    `CHECK("noc", 0, u_eject.skid_write)
    `CHECK("noc", 0, u_eject.skid_count)
    `CHECK("noc", 0, u_eject.axis_tvalid)
    `CHECK("noc", 0, u_eject.axis_tdata)
    `CHECK("noc", 0, u_eject.axis_tlast)
    `CHECK_BUFFER("tree", "noc", u_eject.u_fifo)

    // Register port
    `CHECK("reg", 0, u_reg_port.pin_req)
    `CHECK("reg", 0, u_reg_port.pin_write)
    `CHECK("reg", 0, u_reg_port.pin_addr)
    `CHECK("reg", 0, u_reg_port.pin_wdata)
    `CHECK_SYNC("reg", u_reg_port.u_answer_sync)
    `CHECK("reg", 0, u_reg_port.port_state)
    `CHECK("reg", 1, u_reg_port.request)
    `CHECK("reg", 0, u_reg_port.acknowledge)
    `CHECK("reg", 1, u_reg_port.held_write)
    `CHECK("reg", 1, u_reg_port.held_addr)
    `CHECK("reg", 1, u_reg_port.held_wdata)
    `CHECK("reg", 0, u_reg_port.reg_rdata)
    `CHECK_SYNC("tree", u_reg_port.u_request_sync)
    `CHECK("tree", 0, u_reg_port.access_write)
    `CHECK("tree", 0, u_reg_port.access_addr)
    `CHECK("tree", 0, u_reg_port.access_wdata)
    `CHECK("tree", 0, u_reg_port.serve_state)
    `CHECK("tree", 0, u_reg_port.answer)
    `CHECK("tree", 0, u_reg_port.dropped)
    `CHECK("tree", 0, u_reg_port.hold_off)
    `CHECK("tree", 0, u_reg_port.flush_req)
    `CHECK("tree", 0, u_reg_port.flush_class)
    `CHECK("tree", 0, u_reg_port.wait_limit)
    `CHECK("tree", 0, u_reg_port.mismatch_count)
    `CHECK("tree", 0, u_reg_port.unrouted_count)
    `CHECK("tree", 0, u_reg_port.cut_count)
    `CHECK("tree", 0, u_reg_port.flushed_count)
    `CHECK("tree", 0, u_reg_port.answer_data)
  endtask

  // Loads that a reset must not split, sampled in copy A just before the edge
  string events;

  task automatic sample_events();
    events = "";
    if (domain == "noc") begin
      if (u_a.u_inject.close) events = {events, " close"};
      if (u_a.u_inject.pending) events = {events, " publish"};
      if (u_a.u_inject.take_data) events = {events, " reserve"};
      if (u_a.u_eject.issue) events = {events, " read"};
    end else if (domain == "tree") begin
      if (u_a.u_eject.close) events = {events, " close"};
      if (u_a.u_eject.pending) events = {events, " publish"};
      if (u_a.u_eject.take_data) events = {events, " reserve"};
      if (src_pop != '0) events = {events, " read"};
    end else begin
      if (u_a.u_reg_port.port_start) events = {events, " start"};
      if (u_a.u_reg_port.port_state != u_a.u_reg_port.PORT_IDLE) events = {events, " busy"};
    end
  endtask

  // The bench keeps its own time in picoseconds
  longint now_ps = 0;

  task automatic wait_until(input longint time_ps);
    if (time_ps < now_ps) begin
      $display("FAIL resets: wait for %0d ps at %0d ps", time_ps, now_ps);
      $fatal(1);
    end
    #((time_ps - now_ps) / 1000.0);
    now_ps = time_ps;
  endtask

  // Sweep point
  initial begin
    if (!$value$plusargs("domain=%s", domain)) domain = "noc";
    if (!$value$plusargs("edge=%d", fall_edge)) fall_edge = 150;
    if (!$value$plusargs("first=%d", first_edge)) first_edge = fall_edge;
    kept_differ = 0;
    cleared_differ = 0;
    samples = 0;

    if (domain == "noc") begin
      period_ps = NOC_PERIOD_PS;
      start_ps = NOC_START_PS;
    end else if (domain == "tree") begin
      period_ps = TREE_PERIOD_PS;
      start_ps = TREE_START_PS;
    end else if (domain == "reg") begin
      period_ps = REG_PERIOD_PS;
      start_ps = REG_START_PS;
    end else begin
      $display("FAIL resets: unknown domain %s", domain);
      $fatal(1);
    end

    // Power-up with every pin low, then traffic
    wait_until(POWER_UP_PS);
    rst_tree_a_n = 1'b1;
    rst_noc_a_n = 1'b1;
    rst_reg_a_n = 1'b1;
    rst_tree_b_n = 1'b1;
    rst_noc_b_n = 1'b1;
    rst_reg_b_n = 1'b1;
    wait_until(POWER_UP_PS + 20000);
    traffic = 1'b1;

    // Copies agree at every edge of the window up to the one near the fall
    for (int edge_index = first_edge; edge_index <= fall_edge; edge_index++) begin
      longint edge_time;
      edge_time = longint'(start_ps) + longint'(edge_index) * longint'(period_ps);
      if (edge_index == fall_edge) begin
        wait_until(edge_time - PIN_OFFSET_PS - 10);
        sample_events();
        wait_until(edge_time - PIN_OFFSET_PS);
        if (domain == "noc") rst_noc_a_n = 1'b0;
        if (domain == "tree") rst_tree_a_n = 1'b0;
        if (domain == "reg") rst_reg_a_n = 1'b0;
        wait_until(edge_time + PIN_OFFSET_PS);
        if (domain == "noc") rst_noc_b_n = 1'b0;
        if (domain == "tree") rst_tree_b_n = 1'b0;
        if (domain == "reg") rst_reg_b_n = 1'b0;
      end
      wait_until(edge_time + COMPARE_DELAY_PS);
      compare(edge_index);
    end

    // Both copies must then be in reset
    wait_until(now_ps + 8 * period_ps);
    if (domain == "noc" && !(u_a.rst_noc === 1'b1 && u_b.rst_noc === 1'b1) ||
        domain == "tree" && !(u_a.rst_tree === 1'b1 && u_b.rst_tree === 1'b1) ||
        domain == "reg" && !(u_a.rst_reg === 1'b1 && u_b.rst_reg === 1'b1)) begin
      $display("FAIL resets %s edge %0d: a copy is not in reset eight edges after its pin fell", domain, fall_edge);
      $fatal(1);
    end

    $display("RESULT resets %s edge %0d events%s samples %0d kept_differ %0d cleared_differ %0d",
             domain, fall_edge, (events == "") ? " none" : events, samples, kept_differ, cleared_differ);
    if (kept_differ != 0 || cleared_differ != 0) begin
      $display("FAIL resets %s edge %0d", domain, fall_edge);
      $fatal(1);
    end
    $display("PASS resets %s edge %0d", domain, fall_edge);
    $finish;
  end

endmodule
