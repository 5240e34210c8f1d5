`timescale 1ns/1ps
// Top-level testbench of the CRU
module cru_tb;
  import cru_model::*;
  import cru_tb_pkg::*;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int TREE_RESET_CYCLES = 11;
  localparam int NOC_RESET_CYCLES = 12;
  localparam int REG_RESET_CYCLES = 1;

  localparam real NOC_PERIOD = 0.909;
  localparam real REG_PERIOD = 10.0;
  localparam int REG_TIMEOUT = 400;

  // Register map
  localparam int REG_ID = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_WAIT_LIMIT = 8'h02;
  localparam int REG_FLUSH = 8'h03;
  localparam int REG_COUNT_MISMATCH = 8'h04;
  localparam int REG_COUNT_UNROUTED = 8'h05;
  localparam int REG_COUNT_CUT = 8'h06;
  localparam int REG_COUNT_FLUSHED = 8'h07;
  localparam int REG_ROUTE = 8'h40;
  localparam logic [31:0] WAIT_LIMIT_RESET = 32'h000F_FFFF;

  real tree_period = 0.941;
  int down_latency_bound = 6;
  string test_name = "workload";
  int unsigned seed = 1;
  int leaves = 6;

  // Clocks and resets
  logic clk_tree = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_tree_n = 1'b1;
  logic rst_noc_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Link pins
  logic [63:0] rx_data [LINKS];
  logic rx_valid [LINKS];
  logic rx_sop [LINKS];
  logic rx_vc [LINKS];
  logic rx_err [LINKS];
  logic [1:0] rx_credit [LINKS];
  logic [63:0] tx_data [LINKS];
  logic tx_valid [LINKS];
  logic tx_sop [LINKS];
  logic tx_vc [LINKS];
  logic tx_err [LINKS];
  logic [1:0] tx_credit [LINKS];

  // Stream and register pins
  logic [63:0] axis_in_tdata = '0;
  logic axis_in_tvalid = 1'b0;
  logic axis_in_tlast = 1'b0;
  logic axis_in_tready;
  logic [63:0] axis_out_tdata;
  logic axis_out_tvalid;
  logic axis_out_tlast;
  logic axis_out_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test pins
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] occ_tree_pulses = 3'd0;
  logic [2:0] occ_noc_pulses = 3'd0;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      rx_data[i] = '0;
      rx_valid[i] = 1'b0;
      rx_sop[i] = 1'b0;
      rx_vc[i] = 1'b0;
      rx_err[i] = 1'b0;
      tx_credit[i] = 2'b00;
    end
  end

  cru dut (
    .clk_tree(clk_tree),
    .clk_noc(clk_noc),
    .clk_reg(clk_reg),
    .scan_clk(scan_clk),
    .rst_tree_n(rst_tree_n),
    .rst_noc_n(rst_noc_n),
    .rst_reg_n(rst_reg_n),
    .link0_rx_data(rx_data[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_sop(rx_sop[0]),
    .link0_rx_vc(rx_vc[0]),
    .link0_rx_err(rx_err[0]),
    .link0_rx_credit(rx_credit[0]),
    .link0_tx_data(tx_data[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_sop(tx_sop[0]),
    .link0_tx_vc(tx_vc[0]),
    .link0_tx_err(tx_err[0]),
    .link0_tx_credit(tx_credit[0]),
    .link1_rx_data(rx_data[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_sop(rx_sop[1]),
    .link1_rx_vc(rx_vc[1]),
    .link1_rx_err(rx_err[1]),
    .link1_rx_credit(rx_credit[1]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_sop(tx_sop[1]),
    .link1_tx_vc(tx_vc[1]),
    .link1_tx_err(tx_err[1]),
    .link1_tx_credit(tx_credit[1]),
    .link2_rx_data(rx_data[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_sop(rx_sop[2]),
    .link2_rx_vc(rx_vc[2]),
    .link2_rx_err(rx_err[2]),
    .link2_rx_credit(rx_credit[2]),
    .link2_tx_data(tx_data[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_sop(tx_sop[2]),
    .link2_tx_vc(tx_vc[2]),
    .link2_tx_err(tx_err[2]),
    .link2_tx_credit(tx_credit[2]),
    .link3_rx_data(rx_data[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_sop(rx_sop[3]),
    .link3_rx_vc(rx_vc[3]),
    .link3_rx_err(rx_err[3]),
    .link3_rx_credit(rx_credit[3]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_sop(tx_sop[3]),
    .link3_tx_vc(tx_vc[3]),
    .link3_tx_err(tx_err[3]),
    .link3_tx_credit(tx_credit[3]),
    .link4_rx_data(rx_data[4]),
    .link4_rx_valid(rx_valid[4]),
    .link4_rx_sop(rx_sop[4]),
    .link4_rx_vc(rx_vc[4]),
    .link4_rx_err(rx_err[4]),
    .link4_rx_credit(rx_credit[4]),
    .link4_tx_data(tx_data[4]),
    .link4_tx_valid(tx_valid[4]),
    .link4_tx_sop(tx_sop[4]),
    .link4_tx_vc(tx_vc[4]),
    .link4_tx_err(tx_err[4]),
    .link4_tx_credit(tx_credit[4]),
    .link5_rx_data(rx_data[5]),
    .link5_rx_valid(rx_valid[5]),
    .link5_rx_sop(rx_sop[5]),
    .link5_rx_vc(rx_vc[5]),
    .link5_rx_err(rx_err[5]),
    .link5_rx_credit(rx_credit[5]),
    .link5_tx_data(tx_data[5]),
    .link5_tx_valid(tx_valid[5]),
    .link5_tx_sop(tx_sop[5]),
    .link5_tx_vc(tx_vc[5]),
    .link5_tx_err(tx_err[5]),
    .link5_tx_credit(tx_credit[5]),
    .axis_in_tdata(axis_in_tdata),
    .axis_in_tvalid(axis_in_tvalid),
    .axis_in_tlast(axis_in_tlast),
    .axis_in_tready(axis_in_tready),
    .axis_out_tdata(axis_out_tdata),
    .axis_out_tvalid(axis_out_tvalid),
    .axis_out_tlast(axis_out_tlast),
    .axis_out_tready(axis_out_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .occ_tree_pulses(occ_tree_pulses),
    .occ_noc_pulses(occ_noc_pulses)
  );

  // Models
  scoreboard board;
  link_partner partners [LINKS];
  stream_master cores_in;
  stream_slave cores_out;

  // Bench copy of the routes and of the counters
  logic [27:0] routes [64];
  int expect_mismatch;
  int expect_unrouted;
  int expect_cut;
  int expect_flushed;
  int next_tag;

  // Reset tracking of the stream and register domains
  bit noc_reset;
  longint noc_reset_edge;
  bit noc_judged;
  bit reg_reset;
  int reg_reset_edges;
  bit reg_judged;
  int tree_reset_noc_edges;
  int tree_reset_reg_edges;
  longint reg_cycle;

  // At power-up a domain's outputs are judged from this many edges after its
  // reset pin falls. The controller's mux opens its functional branch within
  // two falling edges (PAITA-CRU plan, Resets; Clocking, resets and the
  // two-clock buffers), so the first edge that reaches the domain may be the
  // third. The reset's assertion is registered twice in the domain, the logic
  // clears one edge later and an output register behind it one edge after
  // that. Until then the outputs hold their power-up state.
  localparam int POWER_UP_EDGES = 6;

  // A reset during operation quiets the outputs within this many edges: two
  // for the registered assertion, one for the logic, one for the output
  // register
  localparam int RESET_EDGES = 4;

  // Tree clock: link partners and pin checks
  always @(posedge clk_tree) begin
    tree_cycle++;
    now_ns = $realtime;
    if (rst_tree_n !== 1'b1) begin
      if (!tree_reset) begin
        tree_reset_edge = tree_cycle;
      end
      tree_reset = 1'b1;
      if (tree_cycle - tree_reset_edge >= POWER_UP_EDGES) begin
        tree_judged = 1'b1;
      end
    end else if (tree_reset) begin
      tree_reset = 1'b0;
      tree_release_edge = tree_cycle;
    end
    if (tree_judged && !tree_reset) begin
      for (int i = 0; i < LINKS; i++) begin
        if ($isunknown(tx_valid[i]) || $isunknown(tx_sop[i]) || $isunknown(rx_credit[i])
            || (tx_valid[i] === 1'b1 && ($isunknown(tx_vc[i]) || $isunknown(tx_err[i])))
            || (tx_sop[i] === 1'b1 && $isunknown(tx_vc[i]))) begin
          fail($sformatf("link %0d control output unknown", i));
        end
      end
    end
    if (partners[0] != null) begin
      for (int i = 0; i < LINKS; i++) begin
        partners[i].step(tx_data[i], tx_valid[i], tx_sop[i], tx_vc[i], tx_err[i], rx_credit[i]);
      end
    end
  end

  always @(negedge clk_tree) begin
    if (partners[0] != null) begin
      for (int i = 0; i < LINKS; i++) begin
        rx_data[i] = partners[i].drive.data;
        rx_valid[i] = partners[i].drive.valid;
        rx_sop[i] = partners[i].drive.sop;
        rx_vc[i] = partners[i].drive.vc;
        rx_err[i] = partners[i].drive.err;
        tx_credit[i] = partners[i].drive.credit;
      end
    end
  end

  // Stream clock: the cores and the stream checks
  always @(posedge clk_noc) begin
    noc_cycle++;
    if (rst_noc_n !== 1'b1) begin
      if (!noc_reset) begin
        noc_reset_edge = noc_cycle;
      end
      noc_reset = 1'b1;
      if (noc_cycle - noc_reset_edge >= POWER_UP_EDGES) begin
        noc_judged = 1'b1;
      end
    end else begin
      noc_reset = 1'b0;
    end
    if (rst_tree_n === 1'b1 && tree_reset_noc_edges > 0) begin
      tree_release_noc = noc_cycle;
    end
    tree_reset_noc_edges = (rst_tree_n !== 1'b1) ? tree_reset_noc_edges + 1 : 0;

    if (noc_judged) begin
      if (!noc_reset && ($isunknown(axis_in_tready) || $isunknown(axis_out_tvalid)
                         || (axis_out_tvalid === 1'b1 && $isunknown(axis_out_tlast)))) begin
        fail($sformatf("stream control output unknown: axis_in_tready %b, axis_out_tvalid %b, axis_out_tlast %b",
                       axis_in_tready, axis_out_tvalid, axis_out_tlast));
      end
      if (noc_reset && noc_cycle - noc_reset_edge >= RESET_EDGES && (axis_in_tready !== 1'b0 || axis_out_tvalid !== 1'b0)) begin
        fail($sformatf("axis_in_tready %b, axis_out_tvalid %b during the stream reset", axis_in_tready, axis_out_tvalid));
      end
      if (tree_reset_noc_edges >= RESET_EDGES + 3 && axis_in_tready !== 1'b0) begin
        fail($sformatf("axis_in_tready high %0d stream cycles into the tree reset", tree_reset_noc_edges));
      end
    end

    if (cores_in != null && !capture_step) begin
      cores_in.step(noc_judged && axis_in_tready === 1'b1, noc_reset);
      cores_out.step(noc_judged ? axis_out_tvalid : 1'b0, axis_out_tdata, axis_out_tlast, noc_reset || !noc_judged);
    end
  end

  always @(negedge clk_noc) begin
    if (capture_step) begin
      axis_in_tvalid = 1'b0;
      axis_out_tready = capture_ready;
    end else if (cores_in != null) begin
      axis_in_tvalid = cores_in.valid;
      axis_in_tdata = cores_in.data;
      axis_in_tlast = cores_in.last;
      axis_out_tready = cores_out.ready;
    end
  end

  // Capture of the stream domain
  // The stream models stand aside, and every change at the stream pins must
  // come with a rising edge of clk_noc, the clock that the capture pulses
  // are taken from. Each new ejected word is one pulse.
  bit capture_step;
  bit capture_ready;
  int capture_words;
  realtime noc_rise;

  always @(posedge clk_noc) begin
    noc_rise = $realtime;
  end

  always @(axis_out_tdata or axis_out_tvalid or axis_out_tlast or axis_in_tready) begin
    if (capture_step && $realtime - noc_rise > 0.05) begin
      fail($sformatf("stream pins changed %0.3f ns after the last clk_noc rising edge in test mode",
                     $realtime - noc_rise));
    end
  end

  always @(axis_out_tdata) begin
    if (capture_step) begin
      capture_words++;
    end
  end

  // Register clock: handshake checks
  logic ack_before = 1'b0;
  logic [31:0] rdata_before;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (rst_reg_n !== 1'b1) begin
      reg_reset = 1'b1;
      reg_reset_edges++;
      if (reg_reset_edges >= POWER_UP_EDGES + 1) begin
        reg_judged = 1'b1;
      end
    end else begin
      reg_reset = 1'b0;
      reg_reset_edges = 0;
    end
    tree_reset_reg_edges = (rst_tree_n !== 1'b1) ? tree_reset_reg_edges + 1 : 0;

    if (reg_judged) begin
      if (reg_reset) begin
        if (reg_reset_edges >= RESET_EDGES && reg_ack !== 1'b0) begin
          fail("reg_ack high during the register reset");
        end
      end else begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack unknown");
        end
        if (reg_ack === 1'b1 && ack_before !== 1'b1 && reg_req !== 1'b1) begin
          fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before) begin
          fail("reg_rdata changed while reg_ack was high");
        end
        if (reg_ack === 1'b1 && ack_before !== 1'b1 && tree_reset_reg_edges >= 3) begin
          fail("reg_ack rose while the tree domain was in reset");
        end
      end
    end
    // The acknowledge can stay high for a few edges after the pin falls, so
    // it is followed through the reset too
    ack_before = reg_judged ? reg_ack : 1'b0;
    rdata_before = reg_rdata;
  end

  // Waiting
  task automatic tree_cycles(int count);
    repeat (count) @(posedge clk_tree);
  endtask

  task automatic noc_cycles(int count);
    repeat (count) @(posedge clk_noc);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // Register master, four-phase
  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address[7:0];
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
      @(negedge clk_reg);
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the access to address %h", address));
    end
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic check_register(int address, logic [31:0] expected, string name, logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  task automatic set_route(int cls, logic [27:0] route);
    write_register(REG_ROUTE + cls, {4'h0, route});
    routes[cls] = route;
  endtask

  task automatic check_counters();
    check_register(REG_COUNT_MISMATCH, 32'(expect_mismatch), "COUNT_MISMATCH");
    check_register(REG_COUNT_UNROUTED, 32'(expect_unrouted), "COUNT_UNROUTED");
    check_register(REG_COUNT_CUT, 32'(expect_cut), "COUNT_CUT");
    check_register(REG_COUNT_FLUSHED, 32'(expect_flushed), "COUNT_FLUSHED");
  endtask

  // Values
  function automatic logic [63:0] fp64_special();
    case (random_range(0, 21))
      0: return 64'h0000_0000_0000_0000;
      1: return 64'h8000_0000_0000_0000;
      2: return 64'h7FF0_0000_0000_0000;
      3: return 64'hFFF0_0000_0000_0000;
      4: return 64'h7FF8_0000_0000_0000;
      5: return 64'h7FF0_0000_0000_0001;
      6: return 64'hFFF8_0000_0000_0123;
      7: return 64'h0000_0000_0000_0001;
      8: return 64'h000F_FFFF_FFFF_FFFF;
      9: return 64'h8000_0000_0000_0001;
      10: return 64'h7FEF_FFFF_FFFF_FFFF;
      11: return 64'hFFEF_FFFF_FFFF_FFFF;
      12: return 64'h3FF0_0000_0000_0000;
      13: return 64'h3CA0_0000_0000_0000;
      14: return 64'h3FF0_0000_0000_0001;
      15: return 64'h0010_0000_0000_0000;
      16: return 64'h4340_0000_0000_0000;
      17: return 64'hC340_0000_0000_0000;
      18: return 64'h7E37_E43C_8800_759C;
      19: return 64'hFE37_E43C_8800_759C;
      20: return 64'hBFF0_0000_0000_0000;
      default: return 64'h800F_FFFF_FFFF_FFFF;
    endcase
  endfunction

  function automatic logic [63:0] fp64_normal(int spread = 30);
    logic [63:0] value;
    value = random64();
    value[62:52] = 11'(1023 + random_range(-spread, spread));
    return value;
  endfunction

  function automatic logic [63:0] random_value(int kind, bit specials = 1'b1);
    if (kind == TYPE_FP64) begin
      if (specials && chance(40)) begin
        return fp64_special();
      end
      return fp64_normal();
    end
    if (specials && chance(25)) begin
      case (random_range(0, 4))
        0: return 64'h0;
        1: return '1;
        2: return 64'h8000_0000_0000_0000;
        3: return 64'h7FFF_FFFF_FFFF_FFFF;
        default: return 64'h1;
      endcase
    end
    return random64();
  endfunction

  function automatic cru_packet make_part(int cls, int op, int kind, int length, bit specials = 1'b1);
    cru_packet part;
    part = new();
    part.add(make_header(cls, op, kind, length));
    for (int k = 0; k < length; k++) begin
      part.add(random_value(kind, specials));
    end
    return part;
  endfunction

  function automatic int random_length();
    if (chance(15)) begin
      return 0;
    end
    if (chance(25)) begin
      return MAX_LENGTH;
    end
    return random_range(1, 12);
  endfunction

  // Traffic with its expected results
  function automatic void expect_result(int cls, cru_packet result, int tag, bit optional = 1'b0);
    logic [27:0] route;
    expect_group group;
    route = routes[cls];
    group = new();
    if (route_root(route)) begin
      for (int d = 0; d < 7; d++) begin
        if (route_down(route)[d]) begin
          board.expect_down(d, cls, d == EJECT ? eject_view(result) : result, tag, optional, group);
        end
      end
    end else begin
      board.expect_up(cls, route_parent(route), result, tag, optional);
    end
  endfunction

  // Sends one part per contributor, in port order, each after a random skew
  function automatic int post_reduction(int cls, cru_packet parts[$], int skew = 0);
    logic [27:0] route;
    cru_packet result;
    bit malformed;
    int tag;
    int part;
    route = routes[cls];
    tag = next_tag++;
    if (parts.size() == 0 || parts.size() != $countones(route_contributors(route))) begin
      fail($sformatf("bench: %0d parts for class %0d, whose route %h has %0d contributors", parts.size(), cls,
                     route, $countones(route_contributors(route))));
      return tag;
    end
    result = reduce(parts, leaves, malformed);
    if (malformed) begin
      expect_mismatch++;
    end
    expect_result(cls, result, tag);
    part = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (route_contributors(route)[s]) begin
        if (s == LOCAL_SOURCE) begin
          cores_in.push_packet(parts[part], tag, tree_cycle + random_range(0, skew));
        end else begin
          partners[s].push(0, parts[part], tree_cycle + random_range(0, skew), tag);
        end
        part++;
      end
    end
    return tag;
  endfunction

  function automatic void send_part(int source, cru_packet part, longint start, int tag);
    if (source == LOCAL_SOURCE) begin
      cores_in.push_packet(part, tag, start);
    end else begin
      partners[source].push(0, part, start, tag);
    end
  endfunction

  function automatic int post_random_reduction(int cls, int op, int kind, int length, int skew = 0,
                                               bit specials = 1'b1);
    cru_packet parts[$];
    for (int s = 0; s < SOURCES; s++) begin
      if (route_contributors(routes[cls])[s]) begin
        parts.push_back(make_part(cls, op, kind, length, specials));
      end
    end
    return post_reduction(cls, parts, skew);
  endfunction

  // A down packet from a link, broadcast when that link is the class's parent
  function automatic int post_down(int link, cru_packet packet, int delay = 0);
    logic [27:0] route;
    expect_group group;
    int cls;
    int tag;
    cls = header_class(packet.words[0]);
    route = routes[cls];
    tag = next_tag++;
    group = new();
    partners[link].push(1, packet, tree_cycle + delay, tag);
    if (route_valid(route) && !route_root(route) && route_parent(route) == link) begin
      for (int d = 0; d < 7; d++) begin
        if (route_down(route)[d]) begin
          board.expect_down(d, cls, d == EJECT ? eject_view(down_view(packet)) : down_view(packet), tag, 1'b0,
                            group);
        end
      end
    end else begin
      expect_unrouted++;
    end
    return tag;
  endfunction

  function automatic void post_stray(int source, cru_packet packet);
    if (source == LOCAL_SOURCE) begin
      cores_in.push_packet(packet, -1, tree_cycle);
    end else begin
      partners[source].push(0, packet, tree_cycle, -1);
    end
    expect_unrouted++;
  endfunction

  function automatic bit traffic_idle();
    for (int i = 0; i < LINKS; i++) begin
      if (!partners[i].idle()) begin
        return 1'b0;
      end
    end
    return cores_in.idle() && board.pending() == 0;
  endfunction

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk_tree);
      waited++;
    end
    if (!traffic_idle()) begin
      fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
      for (int i = 0; i < LINKS; i++) begin
        if (!partners[i].idle()) begin
          fail($sformatf("link %0d partner still has %0d up and %0d down packets to send (state %0d, credits %0d/%0d)",
                         i, partners[i].queue[0].size() + (partners[i].current[0] != null),
                         partners[i].queue[1].size() + (partners[i].current[1] != null),
                         partners[i].state, partners[i].credits[0], partners[i].credits[1]));
        end
      end
      if (!cores_in.idle()) begin
        fail($sformatf("the cores still have %0d words to inject", cores_in.words.size()));
      end
      board.report_missing();
    end
    tree_cycles(40);
    board.drop_optional();
  endtask

  // Every entry freed returns its credit
  task automatic check_credits_home();
    tree_cycles(40);
    for (int i = 0; i < LINKS; i++) begin
      if (partners[i].state == FAR_UP && !partners[i].withhold[0] && !partners[i].withhold[1]) begin
        if (partners[i].credits[0] != UP_CREDITS || partners[i].credits[1] != DOWN_CREDITS) begin
          fail($sformatf("link %0d holds %0d up and %0d down credits when idle, expected %0d and %0d", i,
                         partners[i].credits[0], partners[i].credits[1], UP_CREDITS, DOWN_CREDITS));
        end
      end
    end
  endtask

  task automatic wait_links(int limit, bit [5:0] links = 6'h3F);
    int waited;
    bit all_up;
    waited = 0;
    do begin
      all_up = 1'b1;
      for (int i = 0; i < LINKS; i++) begin
        if (links[i] && !partners[i].link_up()) all_up = 1'b0;
      end
      if (!all_up) begin
        @(posedge clk_tree);
        waited++;
      end
    end while (!all_up && waited < limit);
    if (!all_up) begin
      for (int i = 0; i < LINKS; i++) begin
        if (links[i] && !partners[i].link_up()) begin
          fail($sformatf("link %0d not up after %0d cycles (far state %0d, %0d requests and %0d replies from the CRU)",
                         i, limit, partners[i].state, partners[i].near_requests, partners[i].near_replies));
        end
      end
    end
  endtask

  // Resets
  task automatic pulse_tree_reset(int cycles);
    @(negedge clk_tree);
    rst_tree_n = 1'b0;
    tree_cycles(cycles);
    @(negedge clk_tree);
    rst_tree_n = 1'b1;
  endtask

  task automatic pulse_noc_reset(int cycles);
    @(negedge clk_noc);
    rst_noc_n = 1'b0;
    noc_cycles(cycles);
    @(negedge clk_noc);
    rst_noc_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_cycles(cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // What a tree reset takes away: link traffic, results, routes, counters
  // and published injection packets. A packet that the cores are part way
  // through is flushed if its last word crosses before the tree side leaves
  // its reset, and otherwise arrives with no route.
  int straddling_tag = -2;
  longint tree_release_noc;
  function automatic void forget_tree_state();
    board.clear_links();
    board.make_optional(1'b0, 1'b1);
    for (int i = 0; i < LINKS; i++) begin
      partners[i].clear_queues();
    end
    cores_in.clear_waiting();
    for (int c = 0; c < 64; c++) begin
      routes[c] = '0;
    end
    expect_mismatch = 0;
    expect_unrouted = 0;
    straddling_tag = -2;
    if (cores_in.valid) begin
      straddling_tag = cores_in.tags[0];
    end else if (cores_in.in_packet) begin
      straddling_tag = cores_in.tag_in_flight;
    end
    expect_cut = 0;
    expect_flushed = 0;
  endfunction

  task automatic wait_cores_idle(int limit);
    int waited;
    waited = 0;
    while (!cores_in.idle() && waited < limit) begin
      @(posedge clk_tree);
      waited++;
    end
    if (!cores_in.idle()) begin
      fail("the injection stream does not take the cores' words");
    end
    for (int i = 0; i < cores_in.recent_tags.size(); i++) begin
      if (straddling_tag != -2 && cores_in.recent_tags[i] == straddling_tag
          && cores_in.recent_cycles[i] > tree_release_noc) begin
        expect_unrouted = 1;
      end
    end
    straddling_tag = -2;
  endtask

  // All resets fall at the start and are held past every minimum length
  task automatic bring_up(bit [5:0] links = 6'h3F);
    logic [31:0] id;
    reg_cycles(6);
    fork
      begin
        tree_cycles(random_range(0, 4));
        @(negedge clk_tree);
        rst_tree_n = 1'b1;
      end
      begin
        noc_cycles(random_range(0, 4));
        @(negedge clk_noc);
        rst_noc_n = 1'b1;
      end
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    read_register(REG_ID, id);
    leaves = int'(id[7:0]);
    if (id[31:8] !== 24'h4352_01 || leaves < 4 || leaves > 6) begin
      fail($sformatf("ID reads %h, expected 0x435201 with LEAVES 4 to 6", id));
      leaves = 6;
    end
    wait_links(800, links);
  endtask

  // Sustained traffic as a middle node, up and down at once
  task automatic test_workload();
    localparam int CLASS = 1;
    localparam int PARENT = 3;
    localparam int CHILD = 0;
    localparam int PACKETS = 80;
    localparam int WARMUP = 400;
    localparam int WINDOW = 1980;
    localparam int FULL_RATE_PERCENT = 99;
    cru_packet down;
    int up_words;
    int down_words;
    int parent_words;
    real window_start;
    real window_ns;
    bit starved;

    bring_up();
    set_route(CLASS, make_route(7'b100_0111, PARENT, 1'b0, 7'b100_0111));
    for (int p = 0; p < PACKETS; p++) begin
      void'(post_random_reduction(CLASS, OP_SUM, TYPE_FP64, MAX_LENGTH, 0, 1'b0));
      down = make_part(CLASS, OP_SUM, TYPE_FP64, MAX_LENGTH, 1'b0);
      void'(post_down(PARENT, down));
    end

    tree_cycles(WARMUP);
    up_words = 0;
    down_words = 0;
    parent_words = 0;
    @(posedge clk_tree);
    window_start = $realtime;
    repeat (WINDOW) begin
      @(posedge clk_tree);
      if (tx_valid[PARENT] === 1'b1 && tx_vc[PARENT] === 1'b0) up_words++;
      if (tx_valid[CHILD] === 1'b1 && tx_vc[CHILD] === 1'b1) down_words++;
      if (rx_valid[PARENT] === 1'b1 && rx_vc[PARENT] === 1'b1) parent_words++;
    end
    window_ns = $realtime - window_start;
    starved = partners[CHILD].queue[0].size() == 0 || partners[PARENT].queue[1].size() == 0;
    if (starved) begin
      fail("the workload ran out of packets inside the window");
    end
    $display("FIGURE up_mbps %0.1f", up_words * 64.0 * 1000.0 / window_ns);
    $display("FIGURE down_mbps %0.1f", down_words * 64.0 * 1000.0 / window_ns);
    $display("workload: %0d up and %0d down words in %0d cycles (%0.3f ns), the parent sent %0d down words",
             up_words, down_words, WINDOW, window_ns, parent_words);
    if (up_words < WINDOW * FULL_RATE_PERCENT / 100 || down_words < WINDOW * FULL_RATE_PERCENT / 100) begin
      fail($sformatf("%0d up and %0d down words in %0d cycles, below one word a cycle each way",
                     up_words, down_words, WINDOW));
    end

    drain(4000, "workload");
    check_credits_home();
    check_counters();
  endtask

  // Random routes, operations, values and skew
  task automatic test_random();
    int classes [$];
    int cls;
    int op;
    int kind;
    int count;
    bit [6:0] contributors;
    bit [6:0] down;
    int parent;
    bit root;

    bring_up();
    for (int i = 0; i < LINKS; i++) begin
      partners[i].gap_percent[0] = random_range(0, 40);
      partners[i].gap_percent[1] = random_range(0, 30);
      partners[i].credit_percent = random_range(50, 100);
    end
    cores_in.gap_percent = 25;
    cores_out.stall_percent = 30;

    while (classes.size() < 6) begin
      cls = random_range(0, 63);
      if (cls inside {classes}) continue;
      classes.push_back(cls);
      root = chance(30);
      parent = classes.size() - 1;
      do begin
        contributors = 7'(random32());
        if (!root) contributors[parent] = 1'b0;
        count = $countones(contributors);
      end while (count == 0 || count > leaves);
      do begin
        down = 7'(random32());
        if (!root) down[parent] = 1'b0;
      end while (down == 0);
      set_route(cls, make_route(contributors, parent, root, down));
    end

    for (int event_index = 0; event_index < 120; event_index++) begin
      cls = classes[random_range(0, classes.size() - 1)];
      if (!route_root(routes[cls]) && chance(30)) begin
        void'(post_down(route_parent(routes[cls]),
                        make_part(cls, random_range(0, 5), random_range(0, 2), random_length())));
      end else begin
        op = random_range(0, 5);
        kind = random_range(0, 2);
        void'(post_random_reduction(cls, op, kind, random_length(), 40));
      end
      if (chance(30)) begin
        tree_cycles(random_range(0, 60));
      end
    end
    drain(12000, "random");
    for (int i = 0; i < LINKS; i++) begin
      partners[i].credit_percent = 100;
    end
    check_credits_home();
    check_counters();
  endtask

  // Classes with more contributors than leaves
  localparam int CANCEL = 12;
  localparam real TWO_PASS_CYCLES = 66.0;

  // Back-to-back 32-word packets from all seven sources, with the partners
  // at the full credit loop. The rate is taken between result headers at the
  // output, after the first few packets.
  task automatic two_pass_rate(bit root, output real cycles_per_packet);
    localparam int RATE = 16;
    localparam int PACKETS = 26;
    localparam int SETTLE = 5;
    int output_link;
    longint headers[$];
    int waited;
    string where;

    output_link = root ? 0 : 5;
    set_route(RATE, root ? make_route(7'h7F, 0, 1'b1, 7'h7F) : make_route(7'h7F, output_link, 1'b0, 7'h00));
    for (int p = 0; p < PACKETS; p++) begin
      void'(post_random_reduction(RATE, OP_SUM, TYPE_FP64, MAX_LENGTH, 0, 1'b0));
    end
    waited = 0;
    while (headers.size() < PACKETS && waited < PACKETS * 200) begin
      @(posedge clk_tree);
      waited++;
      if (tx_valid[output_link] === 1'b1 && tx_sop[output_link] === 1'b1 && tx_vc[output_link] === root
          && tx_data[output_link][5:0] == 6'(RATE)) begin
        headers.push_back(tree_cycle);
      end
    end
    cycles_per_packet = 0.0;
    if (headers.size() < PACKETS) begin
      fail($sformatf("two_pass: %0d of %0d results left link %0d", headers.size(), PACKETS, output_link));
    end else begin
      cycles_per_packet = real'(headers[PACKETS - 1] - headers[SETTLE]) / real'(PACKETS - 1 - SETTLE);
    end
    where = root ? "at the root" : "to the parent";
    $display("two_pass: LEAVES %0d, seven sources %s, %0d packets of 33 words, %0.2f cycles a packet on link %0d",
             leaves, where, PACKETS - 1 - SETTLE, cycles_per_packet, output_link);
    drain(4000, {"two_pass rate ", where});
  endtask

  task automatic test_two_pass();
    localparam int ALL = 7;
    localparam int FIVE = 8;
    localparam int SIX = 9;
    localparam int CANCEL_WORDS = 26;
    localparam int AHEAD = 10;
    localparam int BARRIER = 11;
    localparam int PAIRS = 10;
    localparam int PAIR_SKEW = 8;
    real to_parent;
    real at_root;
    real worst;
    int up_before;
    int results;
    int link_barriers;
    int ejected_barriers;

    bring_up();
    two_pass_rate(1'b0, to_parent);
    two_pass_rate(1'b1, at_root);
    worst = (to_parent > at_root) ? to_parent : at_root;
    $display("two_pass: slower of the two, %0.2f cycles a packet", worst);
    if (worst > TWO_PASS_CYCLES) begin
      fail($sformatf("a seven-source class took %0.2f cycles a packet with %0d leaves, the bound is %0.0f", worst,
                     leaves, TWO_PASS_CYCLES));
    end

    for (int i = 0; i < LINKS; i++) begin
      partners[i].gap_percent[0] = 20;
    end
    cores_out.stall_percent = 20;
    set_route(ALL, make_route(7'h7F, 0, 1'b1, 7'h7F));
    set_route(FIVE, make_route(7'b100_1111, 5, 1'b0, 7'b100_1111));
    set_route(SIX, make_route(7'b101_1111, 5, 1'b0, 7'b101_1111));

    for (int op = 0; op < 6; op++) begin
      for (int kind = 0; kind < 3; kind++) begin
        void'(post_random_reduction(ALL, op, kind, random_range(1, 6), 30));
      end
    end
    for (int p = 0; p < 6; p++) begin
      void'(post_random_reduction(ALL, OP_SUM, TYPE_FP64, MAX_LENGTH, 30));
    end
    drain(8000, "two_pass, seven sources");

    for (int p = 0; p < 8; p++) begin
      void'(post_random_reduction(FIVE, p % 2 == 0 ? OP_SUM : random_range(0, 5),
                                  p % 3 == 0 ? TYPE_FP64 : random_range(0, 2), random_range(1, 32), 30));
    end
    drain(6000, "two_pass, five sources");
    for (int p = 0; p < 8; p++) begin
      void'(post_random_reduction(SIX, p % 2 == 0 ? OP_SUM : random_range(0, 5),
                                  p % 3 == 0 ? TYPE_FP64 : random_range(0, 2), random_range(1, 32), 30));
    end
    drain(6000, "two_pass, six sources");

    // two-pass and single-pass classes back to back on the same sources
    for (int i = 0; i < LINKS; i++) begin
      partners[i].gap_percent[0] = 0;
    end
    cores_out.stall_percent = 0;
    for (int p = 0; p < 12; p++) begin
      void'(post_random_reduction(p % 3 == 2 ? SIX : ALL, p % 2 == 0 ? OP_SUM : OP_MAX,
                                  p % 4 == 0 ? TYPE_FP64 : TYPE_SIGNED, random_range(0, 6)));
    end
    drain(6000, "two_pass, classes interleaved");

    // FP64 differences that lose every possible number of leading bits, in each node
    set_route(CANCEL, make_route(7'b000_1111, 5, 1'b0, 7'b000_1111));
    for (int node = 0; node < 3; node++) begin
      for (int distance = 0; distance < 2; distance++) begin
        for (int half = 0; half < 2; half++) begin
          post_cancellation(node, distance, half * CANCEL_WORDS, CANCEL_WORDS);
        end
      end
    end
    drain(6000, "two_pass, cancellation");

    // barriers behind a two-pass packet at the cores
    // With four leaves the cores are the whole second group of AHEAD, so each
    // BARRIER header reaches the cores' head while AHEAD's second passes still
    // read the cores.
    set_route(AHEAD, make_route(7'b100_1111, 5, 1'b0, 7'b100_1111));
    set_route(BARRIER, make_route(7'b101_0000, 0, 1'b1, 7'b101_0000));
    up_before = board.matched_up;
    for (int p = 0; p < PAIRS; p++) begin
      void'(post_random_reduction(AHEAD, OP_SUM, TYPE_FP64, MAX_LENGTH, PAIR_SKEW, 1'b0));
      void'(post_random_reduction(BARRIER, OP_OR, TYPE_UNSIGNED, 0, PAIR_SKEW));
      tree_cycles(random_range(30, 90));
    end
    drain(4000, "two_pass, barriers behind at the cores");
    results = board.matched_up - up_before;
    link_barriers = board.class_matched[4][BARRIER];
    ejected_barriers = board.class_matched[EJECT][BARRIER];
    $display("two_pass: %0d pairs at the cores, %0d results on link 5, %0d barriers on link 4 and %0d ejected",
             PAIRS, results, link_barriers, ejected_barriers);
    if (results != PAIRS || link_barriers != PAIRS || ejected_barriers != PAIRS) begin
      fail($sformatf("two_pass: %0d pairs at the cores gave %0d results, %0d barriers on link 4 and %0d ejected",
                     PAIRS, results, link_barriers, ejected_barriers));
    end

    check_credits_home();
    check_counters();
  endtask

  // Two operands at most one exponent apart whose difference has its leading
  // one at fraction bit `position`. The difference is exact.
  function automatic void cancelling_pair(int position, int distance, output logic [63:0] larger,
                                          output logic [63:0] smaller);
    logic [51:0] fraction;
    fraction = (52'd1 << position) | (52'(random64()) & ((52'd1 << position) - 52'd1));
    if (distance == 0) begin
      larger = {1'b0, 11'd1023, fraction};
      smaller = {1'b0, 11'd1023, 52'd0};
    end else begin
      larger = {1'b0, 11'd1024, 52'd0};
      smaller = {1'b0, 11'd1023, ~(fraction - 52'd1)};
    end
    if (chance(50)) begin
      larger[63] = 1'b1;
      smaller[63] = 1'b1;
    end
  endfunction

  // Leaves 0 to 3 carry link 0 to 3. Node 0 is the pair (0,1), node 1 the pair
  // (2,3) and node 2 the next level, whose operands are leaves 0 and 2 when
  // leaves 1 and 3 hold -0.
  function automatic void post_cancellation(int node, int distance, int first, int count);
    localparam logic [63:0] MINUS_ZERO = 64'h8000_0000_0000_0000;
    cru_packet parts[$];
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] leaf [4];
    cru_packet part;
    for (int i = 0; i < 4; i++) begin
      part = new();
      part.add(make_header(CANCEL, OP_SUM, TYPE_FP64, count));
      parts.push_back(part);
    end
    for (int k = 0; k < count; k++) begin
      cancelling_pair(first + k, distance, larger, smaller);
      smaller[63] = ~smaller[63];
      for (int i = 0; i < 4; i++) begin
        leaf[i] = MINUS_ZERO;
      end
      case (node)
        0: begin
          leaf[0] = larger;
          leaf[1] = smaller;
        end
        1: begin
          leaf[2] = larger;
          leaf[3] = smaller;
        end
        default: begin
          leaf[0] = larger;
          leaf[2] = smaller;
        end
      endcase
      for (int i = 0; i < 4; i++) begin
        parts[i].add(leaf[i]);
      end
    end
    void'(post_reduction(CANCEL, parts, 10));
  endfunction

  // Malformed and unrouted packets, which never stall the block
  task automatic test_errors();
    localparam int PAIR = 10;
    localparam int LOCAL = 11;
    localparam int UNROUTED = 12;
    localparam int SINGLE = 13;
    localparam int WAITING = 14;
    localparam int BEHIND = 15;
    localparam int PARENT = 3;
    int partner;
    int result_link;
    bit malformed;
    cru_packet a;
    cru_packet b;
    cru_packet parts[$];
    logic [63:0] words[$];
    bit lasts[$];
    cru_packet delivered[$];
    int tag;

    bring_up();
    set_route(PAIR, make_route(7'b000_0011, PARENT, 1'b0, 7'b000_0011));
    set_route(LOCAL, make_route(7'b100_0000, 0, 1'b1, 7'b100_0100));
    set_route(SINGLE, make_route(7'b000_0001, PARENT, 1'b0, 7'b000_0001));

    // headers that differ in op, type and length
    a = make_part(PAIR, OP_SUM, TYPE_UNSIGNED, 4);
    b = make_part(PAIR, OP_MAX, TYPE_UNSIGNED, 4);
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_SUM, TYPE_SIGNED, 4);
    b = make_part(PAIR, OP_SUM, TYPE_FP64, 4);
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_MIN, TYPE_SIGNED, 4);
    b = make_part(PAIR, OP_MIN, TYPE_SIGNED, 6);
    void'(post_reduction(PAIR, '{a, b}, 20));

    // reserved op and type
    a = make_part(PAIR, 6, TYPE_UNSIGNED, 2);
    b = make_part(PAIR, 6, TYPE_UNSIGNED, 2);
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, 7, TYPE_FP64, 0);
    b = make_part(PAIR, 7, TYPE_FP64, 0);
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_XOR, 3, 3);
    b = make_part(PAIR, OP_XOR, 3, 3);
    void'(post_reduction(PAIR, '{a, b}, 20));

    // length fields above 32, sent with 32 data words
    a = make_part(PAIR, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    b = make_part(PAIR, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    a.words[0][21:16] = 6'd40;
    b.words[0][21:16] = 6'd63;
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_OR, TYPE_UNSIGNED, MAX_LENGTH);
    b = make_part(PAIR, OP_OR, TYPE_UNSIGNED, MAX_LENGTH);
    b.words[0][21:16] = 6'd33;
    void'(post_reduction(PAIR, '{a, b}, 20));

    // an error flag, word error bits and reserved header bits
    a = make_part(PAIR, OP_AND, TYPE_UNSIGNED, 5);
    b = make_part(PAIR, OP_AND, TYPE_UNSIGNED, 5);
    b.words[0][24] = 1'b1;
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_SUM, TYPE_FP64, 6);
    b = make_part(PAIR, OP_SUM, TYPE_FP64, 6);
    a.err[2] = 1'b1;
    b.err[5] = 1'b1;
    void'(post_reduction(PAIR, '{a, b}, 20));
    a = make_part(PAIR, OP_MAX, TYPE_SIGNED, 3);
    b = make_part(PAIR, OP_MAX, TYPE_SIGNED, 3);
    a.words[0][63:25] = random64();
    a.words[0][23:22] = 2'b11;
    a.words[0][15:14] = 2'b10;
    b.words[0][11] = 1'b1;
    b.words[0][7:6] = 2'b11;
    tag = post_reduction(PAIR, '{a, b}, 20);

    // up packets with no route, or from a source outside the mask
    post_stray(0, make_part(UNROUTED, OP_SUM, TYPE_UNSIGNED, 5));
    post_stray(2, make_part(PAIR, OP_SUM, TYPE_UNSIGNED, 3));
    post_stray(LOCAL_SOURCE, make_part(UNROUTED, OP_XOR, TYPE_UNSIGNED, 2));
    post_stray(4, make_part(LOCAL, OP_SUM, TYPE_UNSIGNED, 0));

    // down packets with no route, from a link that is not the parent, at the root
    void'(post_down(PARENT, make_part(UNROUTED, OP_SUM, TYPE_UNSIGNED, 4)));
    void'(post_down(4, make_part(PAIR, OP_SUM, TYPE_UNSIGNED, 4)));
    void'(post_down(PARENT, make_part(LOCAL, OP_SUM, TYPE_UNSIGNED, 2)));
    a = make_part(PAIR, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    a.words[0][21:16] = 6'd48;
    void'(post_down(PARENT, a));

    // injected packets whose tlast disagrees with the length
    for (int shape = 0; shape < 6; shape++) begin
      int length;
      int data_words;
      words.delete();
      lasts.delete();
      delivered.delete();
      case (shape)
        0: begin length = 8; data_words = 3; end
        1: begin length = 4; data_words = 6; end
        2: begin length = 32; data_words = 35; end
        3: begin length = 40; data_words = 32; end
        4: begin length = 2; data_words = 0; end
        default: begin length = 5; data_words = 5; end
      endcase
      words.push_back(make_header(LOCAL, OP_SUM, TYPE_UNSIGNED, length));
      lasts.push_back(data_words == 0);
      for (int k = 0; k < data_words; k++) begin
        words.push_back(random64());
        lasts.push_back(k == data_words - 1);
      end
      inject_view(words, lasts, delivered);
      tag = next_tag++;
      cores_in.push_raw(words, lasts, tag, tree_cycle);
      begin
        bit malformed;
        cru_packet result;
        result = reduce('{delivered[0]}, leaves, malformed);
        if (malformed) expect_mismatch++;
        expect_result(LOCAL, result, tag);
      end
    end
    a = make_part(LOCAL, 6, TYPE_SIGNED, 1);
    void'(post_reduction(LOCAL, '{a}, 0));

    drain(6000, "errors");

    // normal traffic goes on
    for (int p = 0; p < 4; p++) begin
      void'(post_random_reduction(PAIR, random_range(0, 5), random_range(0, 2), random_range(1, 32), 20));
      void'(post_random_reduction(SINGLE, random_range(0, 5), random_range(0, 2), random_range(0, 32), 20));
      void'(post_down(PARENT, make_part(PAIR, OP_SUM, TYPE_UNSIGNED, random_range(0, 32))));
    end
    drain(6000, "errors, traffic after");

    // A malformed packet arrives behind a head that waits for its partner,
    // on every source in turn
    for (int source = 0; source < SOURCES; source++) begin
      partner = (source + 3) % SOURCES;
      result_link = 0;
      while (result_link == source || result_link == partner) result_link++;
      set_route(WAITING, make_route(7'(1 << source) | 7'(1 << partner), result_link, 1'b0, 7'b000_0000));
      set_route(BEHIND, make_route(7'(1 << source), result_link, 1'b0, 7'b000_0000));
      for (int variant = 0; variant < 2; variant++) begin
        a = make_part(WAITING, OP_SUM, TYPE_UNSIGNED, 6);
        b = make_part(WAITING, OP_SUM, TYPE_UNSIGNED, 6);
        tag = next_tag++;
        expect_result(WAITING, reduce(source < partner ? '{a, b} : '{b, a}, leaves, malformed), tag);
        send_part(source, a, tree_cycle, tag);
        void'(post_reduction(BEHIND, '{variant == 0 ? make_part(BEHIND, 6, TYPE_UNSIGNED, 2)
                                                   : make_part(BEHIND, OP_SUM, 3, 2)}, 0));
        send_part(partner, b, tree_cycle + 120, tag);
        drain(2000, "errors, malformed packet behind a waiting head");
      end
    end
    check_credits_home();
    check_counters();
  endtask

  task automatic check_status(bit waiting, int source, int cls, string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[8] !== waiting || (waiting && (int'(status[11:9]) != source || int'(status[21:16]) != cls))) begin
      fail($sformatf("%s: STATUS reads %h, expected wait flag %0d, source %0d, class %0d", what, status,
                     waiting, source, cls));
    end
  endtask

  task automatic flush_class(int cls, int discarded);
    write_register(REG_FLUSH, 32'(cls));
    expect_flushed += discarded;
  endtask

  // Long waits, STATUS and FLUSH
  task automatic test_flush();
    localparam int LATE = 20;
    localparam int FIRST = 10;
    localparam int SECOND = 21;
    localparam int CORE_FIRST = 30;
    localparam int CORE_SECOND = 31;
    localparam int BEHIND = 40;
    localparam int STALLED = 41;
    localparam int PAUSED = 42;
    localparam int WAIT = 150;
    cru_packet a;
    cru_packet b;
    cru_packet c;
    cru_packet d;
    cru_packet result;
    bit malformed;
    int tag;
    int waited;

    bring_up();
    set_route(LATE, make_route(7'b000_0011, 3, 1'b0, 7'b000_0011));
    set_route(FIRST, make_route(7'b000_1001, 5, 1'b0, 7'b000_1001));
    set_route(SECOND, make_route(7'b000_1001, 5, 1'b0, 7'b000_1001));
    set_route(CORE_FIRST, make_route(7'b100_0010, 4, 1'b0, 7'b100_0010));
    set_route(CORE_SECOND, make_route(7'b100_0010, 4, 1'b0, 7'b100_0010));
    set_route(BEHIND, make_route(7'b000_0101, 3, 1'b0, 7'b000_0101));
    write_register(REG_WAIT_LIMIT, WAIT);
    check_register(REG_WAIT_LIMIT, WAIT, "WAIT_LIMIT");
    check_status(1'b0, 0, 0, "idle");

    // a late contributor is waited for without error
    a = make_part(LATE, OP_SUM, TYPE_FP64, 8);
    b = make_part(LATE, OP_SUM, TYPE_FP64, 8);
    tag = next_tag++;
    result = reduce('{a, b}, leaves, malformed);
    expect_result(LATE, result, tag);
    partners[0].push(0, a, tree_cycle, tag);
    partners[1].push(0, b, tree_cycle + 700, tag);
    tree_cycles(2 * WAIT);
    check_status(1'b1, 0, LATE, "late contributor");
    drain(2000, "late contributor");
    check_status(1'b0, 0, 0, "after the late contributor");

    // two classes whose heads can't meet: opposite orders at links 0 and 3
    a = make_part(FIRST, OP_XOR, TYPE_UNSIGNED, 6);
    b = make_part(SECOND, OP_MIN, TYPE_SIGNED, 6);
    c = make_part(SECOND, OP_MIN, TYPE_SIGNED, 6);
    d = make_part(FIRST, OP_XOR, TYPE_UNSIGNED, 6);
    tag = next_tag++;
    result = reduce('{b, c}, leaves, malformed);
    expect_result(SECOND, result, tag);
    partners[0].push(0, a, tree_cycle, tag);
    partners[0].push(0, b, tree_cycle, tag);
    partners[3].push(0, c, tree_cycle, tag);
    partners[3].push(0, d, tree_cycle, tag);
    tree_cycles(2 * WAIT + 60);
    check_status(1'b1, 0, FIRST, "opposite orders");
    flush_class(FIRST, 1);
    tree_cycles(200);
    if (board.up_items[SECOND].size() != 0) begin
      fail("the second class did not combine after the first was flushed at link 0");
    end
    tree_cycles(2 * WAIT);
    check_status(1'b1, 3, FIRST, "opposite orders, left at link 3");
    flush_class(FIRST, 1);
    tree_cycles(50);
    check_status(1'b0, 0, 0, "opposite orders, flushed");

    // the same between link 1 and the cores
    a = make_part(CORE_FIRST, OP_SUM, TYPE_UNSIGNED, 4);
    b = make_part(CORE_SECOND, OP_SUM, TYPE_UNSIGNED, 4);
    c = make_part(CORE_SECOND, OP_SUM, TYPE_UNSIGNED, 4);
    d = make_part(CORE_FIRST, OP_SUM, TYPE_UNSIGNED, 4);
    tag = next_tag++;
    result = reduce('{a, d}, leaves, malformed);
    expect_result(CORE_FIRST, result, tag);
    partners[1].push(0, a, tree_cycle, tag);
    partners[1].push(0, b, tree_cycle, tag);
    cores_in.push_packet(c, tag, tree_cycle);
    cores_in.push_packet(d, tag, tree_cycle);
    tree_cycles(2 * WAIT + 60);
    check_status(1'b1, 1, CORE_FIRST, "opposite orders at the cores");
    flush_class(CORE_SECOND, 1);
    tree_cycles(200);
    if (board.up_items[CORE_FIRST].size() != 0) begin
      fail("the first class did not combine after the second was flushed at the cores");
    end
    tree_cycles(2 * WAIT);
    check_status(1'b1, 1, CORE_SECOND, "opposite orders at the cores, left at link 1");
    flush_class(CORE_SECOND, 1);
    tree_cycles(50);
    check_status(1'b0, 0, 0, "opposite orders at the cores, flushed");

    // a packet arriving behind the head is kept
    a = make_part(BEHIND, OP_SUM, TYPE_UNSIGNED, 3);
    b = make_part(BEHIND, OP_SUM, TYPE_UNSIGNED, 5);
    c = make_part(BEHIND, OP_SUM, TYPE_UNSIGNED, 5);
    partners[0].push(0, a, tree_cycle, -1);
    partners[0].push(0, b, tree_cycle, -1);
    tree_cycles(100);
    flush_class(BEHIND, 1);
    tag = next_tag++;
    result = reduce('{b, c}, leaves, malformed);
    expect_result(BEHIND, result, tag);
    partners[2].push(0, c, tree_cycle, tag);
    drain(2000, "flush with a packet behind the head");

    // a head packet flushed before all of its words have arrived
    a = make_part(BEHIND, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    partners[0].push(0, a, tree_cycle, -1, 6);
    waited = 0;
    while (!(partners[0].current[0] != null && partners[0].current[0].sent == 6) && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(40);
    flush_class(BEHIND, 1);
    if (partners[0].current[0] != null) begin
      partners[0].current[0].released = 1'b1;
    end else begin
      fail("the partly sent packet did not reach its pause");
    end
    tree_cycles(60);
    void'(post_random_reduction(BEHIND, OP_MAX, TYPE_UNSIGNED, 7, 10));
    drain(2000, "flush of a partly arrived packet");

    // a flush is not held up by another class whose packet is still arriving
    set_route(STALLED, make_route(7'b000_0100, 3, 1'b0, 7'b000_0100));
    a = make_part(STALLED, OP_SUM, TYPE_UNSIGNED, 12);
    tag = next_tag++;
    result = reduce('{a}, leaves, malformed);
    expect_result(STALLED, result, tag);
    partners[2].push(0, a, tree_cycle, tag, 4);
    partners[0].push(0, make_part(FIRST, OP_XOR, TYPE_UNSIGNED, 3), tree_cycle, -1);
    tree_cycles(100);
    flush_class(FIRST, 1);
    if (partners[2].current[0] != null) begin
      partners[2].current[0].released = 1'b1;
    end
    drain(2000, "flush while another class is still arriving");

    // link 0 stops in mid-packet after its partner has sent every word
    set_route(PAUSED, make_route(7'b000_0011, 4, 1'b0, 7'b000_0011));
    for (int pause = 1; pause <= 5; pause += 2) begin
      a = make_part(PAUSED, OP_XOR, TYPE_UNSIGNED, 20);
      b = make_part(PAUSED, OP_XOR, TYPE_UNSIGNED, 20);
      tag = next_tag++;
      expect_result(PAUSED, reduce('{a, b}, leaves, malformed), tag);
      partners[1].push(0, b, tree_cycle, tag);
      partners[0].push(0, a, tree_cycle, tag, pause);
      waited = 0;
      while (!(partners[0].current[0] != null && partners[0].current[0].sent == pause) && waited < 500) begin
        @(posedge clk_tree);
        waited++;
      end
      tree_cycles(60);
      if (partners[0].current[0] != null) begin
        partners[0].current[0].released = 1'b1;
      end else begin
        fail("link 0's packet did not reach its pause");
      end
      drain(2000, "link 0 paused in mid-packet");
    end

    flush_behind_early_start();
    check_status(1'b0, 0, 0, "end");
    check_credits_home();
    check_counters();
  endtask

  // A flush of a two-pass class while a barrier of another class starts in
  // the slots behind its first passes. The write is swept one tree cycle a
  // trial, up to the cycles just after that start. The flush must wait for the
  // end of the packet being combined and then discard the next packet on all
  // five sources, so that a later packet still meets its own contributions.
  task automatic flush_behind_early_start();
    localparam int TWO_PASS = 50;
    localparam int BARRIER = 51;
    localparam int PARENT = 5;
    localparam int SPREAD = 5;
    localparam int TRIALS = 30;
    localparam int BARRIER_DELAY = 20;
    // The first trial's flush reaches the scheduler about 2 cycles before the
    // next packet of the class could start. A later flush lets that packet
    // start first, and the flush then rightly waits for its end.
    localparam int FLUSH_REG_CYCLES = 5;
    // The request reaches the scheduler about 8 tree cycles after reg_req
    // rises, and the last second pass leaves link 5 about 25 cycles after it
    // is read
    localparam int REQUEST_CYCLES = 8;
    localparam int RESULT_CYCLES = 25;
    cru_packet parts[$];
    cru_packet barrier;
    bit malformed;
    int tag;
    int during;
    int wrong;
    longint start;
    longint request_cycle;
    longint result_end;
    logic [31:0] flushed;

    set_route(TWO_PASS, make_route(7'b001_1111, PARENT, 1'b0, 7'b001_1111));
    set_route(BARRIER, make_route(7'b010_0000, 0, 1'b1, 7'b010_0000));
    during = 0;
    wrong = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      @(posedge clk_reg);
      start = tree_cycle + trial;

      // the first packet is combined, the second is flushed
      parts.delete();
      for (int s = 0; s < SPREAD; s++) begin
        parts.push_back(make_part(TWO_PASS, OP_SUM, TYPE_FP64, MAX_LENGTH, 1'b0));
      end
      tag = next_tag++;
      expect_result(TWO_PASS, reduce(parts, leaves, malformed), tag);
      for (int s = 0; s < SPREAD; s++) begin
        partners[s].push(0, parts[s], start, tag);
        partners[s].push(0, make_part(TWO_PASS, OP_SUM, TYPE_UNSIGNED, 4), start, -1);
      end
      barrier = make_part(BARRIER, OP_OR, TYPE_UNSIGNED, 0);
      tag = next_tag++;
      expect_result(BARRIER, reduce('{barrier}, leaves, malformed), tag);
      partners[PARENT].push(0, barrier, start + BARRIER_DELAY, tag);

      request_cycle = -1;
      result_end = -1;
      fork
        begin
          reg_cycles(FLUSH_REG_CYCLES);
          flush_class(TWO_PASS, SPREAD);
        end
        begin
          @(posedge reg_req);
          request_cycle = tree_cycle;
        end
        begin
          int words;
          int waited;
          words = 0;
          waited = 0;
          while (words <= MAX_LENGTH && waited < 2000) begin
            @(posedge clk_tree);
            waited++;
            if (tx_valid[PARENT] === 1'b1 && tx_vc[PARENT] === 1'b0) begin
              if (tx_sop[PARENT] === 1'b1) begin
                words = (tx_data[PARENT][5:0] == 6'(TWO_PASS)) ? 1 : 0;
              end else if (words > 0) begin
                words++;
              end
            end
          end
          if (words > MAX_LENGTH) begin
            result_end = tree_cycle;
          end
        end
      join
      if (result_end < 0) begin
        fail($sformatf("flush behind an early start, trial %0d: no result of the first packet", trial));
      end else if (request_cycle + REQUEST_CYCLES < result_end - RESULT_CYCLES) begin
        during++;
      end

      // a later packet meets its own contributions
      fork
        begin
          void'(post_random_reduction(TWO_PASS, OP_XOR, TYPE_UNSIGNED, (trial % 2 == 0) ? 4 : 6));
          drain(2000, $sformatf("flush behind an early start, trial %0d", trial));
        end
        read_register(REG_COUNT_FLUSHED, flushed);
      join
      if (flushed !== 32'(expect_flushed)) begin
        fail($sformatf("flush behind an early start, trial %0d: COUNT_FLUSHED reads %0d, expected %0d", trial,
                       flushed, expect_flushed));
        wrong++;

        // clear what is left at the heads before the next trial
        flush_class(TWO_PASS, 0);
        tree_cycles(40);
        read_register(REG_COUNT_FLUSHED, flushed);
        expect_flushed = int'(flushed);
      end
    end
    $display("flush: %0d of %0d trials landed the flush while the two-pass packet was combined, %0d counted wrong",
             during, TRIALS, wrong);
  endtask

  // One child without down credits while another class streams down
  task automatic test_down_block();
    localparam int BLOCKED = 50;
    localparam int STREAM = 51;
    localparam int ROOTED = 52;
    localparam int FIFO_CLASS = 53;
    localparam int STEP_CLASS = 54;
    localparam int ROOM_CLASS = 40;
    localparam int PACKETS = 20;
    int posted;
    longint start;
    longint span;

    bring_up();
    set_route(BLOCKED, make_route(7'b000_0000, 5, 1'b0, 7'b000_0100));
    set_route(STREAM, make_route(7'b000_0000, 4, 1'b0, 7'b100_0011));
    set_route(ROOTED, make_route(7'b000_1000, 0, 1'b1, 7'b100_0100));
    partners[2].withhold[1] = 1'b1;

    // 33 words leave 20 credits, 20 words fit exactly, then none is left
    void'(post_down(5, make_part(BLOCKED, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH)));
    void'(post_down(5, make_part(BLOCKED, OP_SUM, TYPE_UNSIGNED, DOWN_CREDITS - MAX_LENGTH - 2)));
    void'(post_down(5, make_part(BLOCKED, OP_SUM, TYPE_UNSIGNED, 0)));
    void'(post_down(5, make_part(BLOCKED, OP_OR, TYPE_UNSIGNED, 9)));
    tree_cycles(300);
    if (board.pending_at(2, BLOCKED) != 2) begin
      fail($sformatf("link 2 took %0d of the 4 blocked packets before its credits ran out, expected 2",
                     4 - board.pending_at(2, BLOCKED)));
    end
    void'(post_random_reduction(ROOTED, OP_SUM, TYPE_FP64, 8));

    start = tree_cycle;
    for (int p = 0; p < PACKETS; p++) begin
      void'(post_down(4, make_part(STREAM, OP_SUM, TYPE_FP64, MAX_LENGTH)));
    end
    while (board.class_matched[0][STREAM] < PACKETS && tree_cycle - start < PACKETS * 33 * 2 + 400) begin
      @(posedge clk_tree);
    end
    if (board.class_matched[0][STREAM] < PACKETS || board.class_matched[1][STREAM] < PACKETS) begin
      fail($sformatf("the stream to links 0 and 1 stopped behind the blocked link: %0d and %0d of %0d packets",
                     board.class_matched[0][STREAM], board.class_matched[1][STREAM], PACKETS));
    end else begin
      span = board.class_last[0][STREAM] - board.class_first[0][STREAM];
      $display("down_block: %0d packets of 33 words reached link 0 in %0d cycles while link 2 was blocked",
               PACKETS, span);
      if (span > (PACKETS - 1) * 33 + 40) begin
        fail($sformatf("the stream to link 0 slowed to %0d cycles for %0d packets", span, PACKETS));
      end
    end
    if (board.pending_at(2, BLOCKED) != 2 || board.pending_at(2, ROOTED) != 1) begin
      fail("link 2 received a packet without whole-packet credit");
    end

    partners[2].release_credits(1);
    drain(3000, "down_block");

    // Short packets queue in link 2's down FIFO while their child is blocked
    set_route(FIFO_CLASS, make_route(7'b000_0000, 2, 1'b0, 7'b000_0011));
    partners[0].withhold[1] = 1'b1;
    for (int p = 0; p < 12; p++) begin
      void'(post_down(2, make_part(FIFO_CLASS, OP_SUM, TYPE_UNSIGNED, p % 4 == 3 ? MAX_LENGTH : p % 3)));
    end
    tree_cycles(300);
    partners[0].release_credits(1);
    drain(3000, "down_block, link 2 held");

    // Lone two-word packets, which leave each down FIFO's read pointer at
    // every entry in turn
    for (int link = 0; link < LINKS; link++) begin
      set_route(STEP_CLASS + link, make_route(7'b000_0000, link, 1'b0, 7'(1 << ((link + 1) % LINKS))));
      for (int p = 0; p < DOWN_CREDITS + 3; p++) begin
        void'(post_down(link, make_part(STEP_CLASS + link, OP_SUM, TYPE_UNSIGNED, 1), p * 16));
      end
    end
    drain((DOWN_CREDITS + 3) * 16 + 2000, "down_block, lone packets");

    // One packet of every length to each link and to the cores, spaced so
    // that each is admitted with its destination's credits or space all
    // returned. A room flag of one length that reads wrong holds its packet
    // for good.
    for (int target = 0; target <= LINKS; target++) begin
      set_route(ROOM_CLASS + target, make_route(7'b000_0000, (target + 1) % LINKS, 1'b0, 7'(1 << target)));
      for (int length = 0; length <= MAX_LENGTH; length++) begin
        void'(post_down((target + 1) % LINKS, make_part(ROOM_CLASS + target, OP_SUM, TYPE_UNSIGNED, length), length * 64));
      end
      drain((MAX_LENGTH + 1) * 64 + 2000, $sformatf("down_block, every length to destination %0d", target));
    end
    check_credits_home();
    check_counters();
  endtask

  // Route writes and reads under barrier traffic, and the down-path bound
  bit barriers;

  task automatic test_routes();
    localparam int DOWN = 60;
    localparam int UP = 61;
    localparam int SPARE = 62;
    localparam int MOVED = 63;
    localparam int PARENT = 3;
    logic [27:0] value;
    logic [31:0] seen;
    int latency;
    int worst;

    bring_up();
    set_route(DOWN, make_route(7'b000_0000, PARENT, 1'b0, 7'b100_0001));
    set_route(UP, make_route(7'b000_0010, PARENT, 1'b0, 7'b000_0010));
    barriers = 1'b1;
    fork
      while (barriers) begin
        if (partners[PARENT].queue[1].size() < 40) begin
          void'(post_down(PARENT, make_part(DOWN, OP_SUM, TYPE_UNSIGNED, 0)));
        end
        if (partners[1].queue[0].size() < 40) begin
          void'(post_random_reduction(UP, OP_SUM, TYPE_UNSIGNED, 0));
        end
        @(posedge clk_tree);
      end
    join_none
    tree_cycles(100);
    for (int i = 0; i < 3; i++) begin
      value = 28'(random32());
      set_route(SPARE, value);
      check_register(REG_ROUTE + SPARE, {4'h0, value}, "ROUTE during barrier traffic");
      set_route(DOWN, routes[DOWN]);
      check_register(REG_ROUTE + DOWN, {4'h0, routes[DOWN]}, "ROUTE of the class in flight");
    end
    barriers = 1'b0;
    $display("routes: %0d down and %0d up barriers passed during the route accesses",
             board.class_matched[0][DOWN], board.matched_up);
    drain(3000, "routes, barriers");

    // down path when idle
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      tree_cycles(random_range(30, 60));
      void'(post_down(PARENT, make_part(DOWN, OP_SUM, TYPE_UNSIGNED, 0)));
      drain(200, "routes, latency");
      latency = int'(partners[0].down_header_seen - partners[PARENT].down_header_taken);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE down_latency_cycles %0d", worst);
    if (worst > down_latency_bound || worst <= 0) begin
      fail($sformatf("down path took %0d cycles from the parent's pins to the child's, the bound is %0d",
                     worst, down_latency_bound));
    end

    // a rewritten down mask takes effect
    set_route(MOVED, make_route(7'b000_0000, PARENT, 1'b0, 7'b000_0010));
    void'(post_down(PARENT, make_part(MOVED, OP_SUM, TYPE_UNSIGNED, 4)));
    drain(500, "routes, first mask");
    set_route(MOVED, make_route(7'b000_0000, PARENT, 1'b0, 7'b100_0100));
    void'(post_down(PARENT, make_part(MOVED, OP_SUM, TYPE_UNSIGNED, 4)));
    drain(500, "routes, second mask");
    check_credits_home();
    check_counters();
  endtask

  // A tree reset alone: what it takes away is forgotten once it has acted
  task automatic tree_reset_alone(int cycles);
    @(negedge clk_tree);
    rst_tree_n = 1'b0;
    tree_cycles(2);
    forget_tree_state();
    tree_cycles(cycles - 2);
    @(negedge clk_tree);
    rst_tree_n = 1'b1;
  endtask

  // Each link's port asks for a restart on leaving the reset
  task automatic check_requests_after_reset(bit [5:0] links);
    longint released;
    bit found;
    released = tree_release_edge;
    for (int i = 0; i < LINKS; i++) begin
      if (links[i]) begin
        found = 1'b0;
        for (int r = 0; r < partners[i].request_edges.size(); r++) begin
          if (partners[i].request_edges[r] >= released && partners[i].request_edges[r] <= released + 12) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("link %0d sent no request marker within 12 cycles of the tree reset", i));
        end
      end
    end
  endtask

  // A partner's request on one link in mid-traffic both ways
  task automatic restart_one_link(int link);
    localparam int PAUSE = 7;
    localparam int HELD_PACKETS = 5;
    int other;
    int cut_class;
    int stream_class;
    int up_class;
    cru_packet part;
    cru_packet local_part;
    cru_packet closed;
    cru_packet result;
    bit malformed;
    int tag;
    int waited;

    other = (link + 3) % LINKS;
    cut_class = 20 + link;
    stream_class = 26 + link;
    up_class = 32 + link;
    set_route(cut_class, make_route(7'b100_0000 | 7'(1 << link), 0, 1'b1, 7'b100_0000 | 7'(1 << ((link + 1) % LINKS))));
    set_route(stream_class, make_route(7'b000_0000, other, 1'b0, 7'(1 << link)));
    set_route(up_class, make_route(7'(1 << other), link, 1'b0, 7'(1 << other)));

    for (int p = 0; p < 6; p++) begin
      void'(post_down(other, make_part(stream_class, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH)));
      void'(post_random_reduction(up_class, OP_XOR, TYPE_UNSIGNED, random_range(1, MAX_LENGTH)));
    end
    part = make_part(cut_class, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    local_part = make_part(cut_class, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    tag = next_tag++;
    partners[link].push(0, part, tree_cycle, tag, PAUSE);
    cores_in.push_packet(local_part, tag, tree_cycle);
    waited = 0;
    while (!(partners[link].current[0] != null && partners[link].current[0].sent == PAUSE) && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(20);
    closed = new();
    for (int k = 0; k < PAUSE; k++) begin
      closed.add(part.words[k], part.err[k]);
    end
    for (int k = PAUSE; k <= MAX_LENGTH; k++) begin
      closed.add(64'h0, 1'b1);
    end
    result = reduce('{closed, local_part}, leaves, malformed);
    expect_result(cut_class, result, tag);
    expect_cut++;
    if (board.pending_at(link, stream_class) < 2) begin
      fail($sformatf("the down stream to link %0d was not under way at its restart", link));
    end
    partners[link].restart(0);
    wait_links(800, 6'(1 << link));

    // The partner returns no freed up entry for a while, so credits kept
    // from before the request would show as words beyond its 128 entries.
    partners[link].withhold[0] = 1'b1;
    for (int p = 0; p < HELD_PACKETS; p++) begin
      void'(post_random_reduction(up_class, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH));
    end
    tree_cycles(HELD_PACKETS * 33 + 200);
    if (partners[link].withheld[0] > UP_CREDITS) begin
      fail($sformatf("link %0d took %0d up words after its restart with %0d credits returned", link,
                     partners[link].withheld[0], UP_CREDITS));
    end
    partners[link].release_credits(0);
    drain(3000, $sformatf("restart of link %0d", link));
    check_register(REG_STATUS, 32'h3F, $sformatf("STATUS after the restart of link %0d", link), 32'h3F);
    check_credits_home();
    check_counters();
  endtask

  // Link restarts: a partner's request mid-packet, tree resets, lost requests
  task automatic test_restart();
    localparam int CUT = 54;
    localparam int STREAM = 55;
    localparam int BUSY = 56;
    localparam int PAUSE = 10;
    cru_packet part;
    cru_packet local_part;
    cru_packet closed;
    cru_packet result;
    bit malformed;
    int tag;
    int waited;
    int requests;
    logic [31:0] status;

    bring_up();
    set_route(CUT, make_route(7'b100_0010, 0, 1'b1, 7'b100_0100));
    set_route(STREAM, make_route(7'b000_0000, 5, 1'b0, 7'b000_0010));
    set_route(BUSY, make_route(7'b001_0000, 0, 1'b0, 7'b001_0000));

    // link 1 restarts while it sends a contribution and receives a down stream
    for (int p = 0; p < 6; p++) begin
      void'(post_down(5, make_part(STREAM, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH)));
    end
    part = make_part(CUT, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    local_part = make_part(CUT, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
    tag = next_tag++;
    partners[1].push(0, part, tree_cycle, tag, PAUSE);
    cores_in.push_packet(local_part, tag, tree_cycle);
    waited = 0;
    while (!(partners[1].current[0] != null && partners[1].current[0].sent == PAUSE) && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(20);
    closed = new();
    for (int k = 0; k < PAUSE; k++) begin
      closed.add(part.words[k], part.err[k]);
    end
    for (int k = PAUSE; k <= MAX_LENGTH; k++) begin
      closed.add(64'h0, 1'b1);
    end
    result = reduce('{closed, local_part}, leaves, malformed);
    expect_result(CUT, result, tag);
    expect_cut++;
    if (board.pending_at(1, STREAM) < 2) begin
      fail("the down stream to link 1 was not under way at the restart");
    end
    partners[1].restart(0);
    wait_links(800, 6'b00_0010);
    drain(3000, "restart of link 1");
    if (partners[1].near_cut == 0) begin
      fail("no packet to link 1 was cut by its restart");
    end
    check_register(REG_STATUS, 32'h3F, "STATUS after the restart of link 1", 32'h3F);
    check_credits_home();
    check_counters();

    // every link in turn restarts while it carries a cut contribution, a
    // down stream and up results of a class whose parent it is
    for (int link = 0; link < LINKS; link++) begin
      restart_one_link(link);
    end

    // a tree reset alone with the links idle
    tree_cycles(50);
    tree_reset_alone(20);
    wait_links(800);
    check_requests_after_reset(6'h3F);
    set_route(BUSY, make_route(7'b001_0000, 0, 1'b0, 7'b001_0000));
    set_route(STREAM, make_route(7'b000_0000, 5, 1'b0, 7'b000_0010));
    void'(post_random_reduction(BUSY, OP_SUM, TYPE_FP64, 12));
    void'(post_down(5, make_part(STREAM, OP_MIN, TYPE_SIGNED, 12)));
    drain(2000, "after a tree reset with the links idle");
    check_credits_home();
    check_counters();

    // a tree reset alone while every link is busy in both directions
    for (int p = 0; p < 10; p++) begin
      void'(post_random_reduction(BUSY, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH));
      void'(post_down(5, make_part(STREAM, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH)));
      for (int i = 0; i < LINKS; i++) begin
        partners[i].push(0, make_part(40 + i, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH), tree_cycle, -1);
      end
    end
    tree_cycles(100);
    tree_reset_alone(20);
    wait_links(800);
    check_requests_after_reset(6'h3F);
    wait_cores_idle(500);
    tree_cycles(40);
    set_route(BUSY, make_route(7'b001_0000, 0, 1'b0, 7'b001_0000));
    set_route(STREAM, make_route(7'b000_0000, 5, 1'b0, 7'b000_0010));
    set_route(CUT, make_route(7'b100_0010, 0, 1'b1, 7'b100_0100));
    for (int p = 0; p < 4; p++) begin
      void'(post_random_reduction(BUSY, OP_MAX, TYPE_FP64, random_range(0, 32)));
      void'(post_random_reduction(CUT, OP_SUM, TYPE_SIGNED, random_range(0, 32), 20));
      void'(post_down(5, make_part(STREAM, OP_XOR, TYPE_UNSIGNED, random_range(0, 32))));
    end
    drain(3000, "after a tree reset with the links busy");
    check_credits_home();
    check_counters();

    // requests lost: link 4's partner is itself in reset through the tree
    // reset, and link 2's partner asks while the tree is still in reset
    requests = partners[4].near_requests;
    partners[4].restart(400);
    partners[2].restart(2);
    tree_reset_alone(30);
    waited = 0;
    while (partners[4].state == FAR_RESET && waited < 1000) begin
      @(posedge clk_tree);
      waited++;
    end
    if (partners[4].near_requests - requests < 3) begin
      fail($sformatf("link 4 sent %0d request markers while its partner was in reset, expected one every %0d cycles",
                     partners[4].near_requests - requests, REQUEST_INTERVAL));
    end
    wait_links(800);
    set_route(BUSY, make_route(7'b001_0000, 0, 1'b0, 7'b001_0000));
    void'(post_random_reduction(BUSY, OP_AND, TYPE_UNSIGNED, 9));
    drain(2000, "after the lost requests");
    check_register(REG_STATUS, 32'h3F, "STATUS after the lost requests", 32'h3F);
    check_credits_home();
    check_counters();

    // restarts whose closing needs buffer space that only the scheduler frees
    stall_recover = 1'b1;
    restart_full_buffer_root();
    restart_full_buffer_below();
    restart_stress();
    stall_recover = 1'b0;
  endtask

  // Contributions kept by tag, so that a result can be made again when a
  // restart cuts one of them
  class reduction_record;
    int tag;
    int cls;
    int sources[$];
    cru_packet parts[$];
  endclass

  reduction_record records[$];

  function automatic int post_recorded_reduction(int cls, int op, int kind, int length, int skew);
    reduction_record record;
    record = new();
    record.cls = cls;
    for (int s = 0; s < SOURCES; s++) begin
      if (route_contributors(routes[cls])[s]) begin
        record.sources.push_back(s);
        record.parts.push_back(make_part(cls, op, kind, length));
      end
    end
    record.tag = post_reduction(cls, record.parts, skew);
    records.push_back(record);
    return record.tag;
  endfunction

  // A partner restarts. The contribution that it is part way through is
  // closed by the CRU after the words already sent, so its result changes.
  function automatic void restart_cutting(int link);
    send_item item;
    cru_packet result;
    bit malformed;
    item = partners[link].current[0];
    if (item != null && item.sent > 0) begin
      foreach (records[r]) begin
        if (records[r].tag == item.tag) begin
          foreach (records[r].sources[i]) begin
            if (records[r].sources[i] == link) records[r].parts[i] = close_packet(item.packet, item.sent);
          end
          result = reduce(records[r].parts, leaves, malformed);
          board.replace(item.tag, result, eject_view(result));
        end
      end
      expect_cut++;
    end
    partners[link].restart(0);
  endfunction

  function automatic string link_states();
    string text;
    text = "";
    for (int i = 0; i < LINKS; i++) begin
      string state;
      case (partners[i].near_state)
        NEAR_UP: state = "Up";
        NEAR_QUIET: state = "Quiet";
        NEAR_DOWN: state = "Down";
        default: state = "unknown";
      endcase
      text = {text, $sformatf(" link %0d %s", i, state)};
    end
    return text;
  endfunction

  // A hang is reported once, and only a tree reset brings the node back, so
  // the steps after it still run
  task automatic recover_from_hang(string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    fail($sformatf("watchdog: no word, credit or stream transfer for %0d cycles in %s, %0d packets outstanding; STATUS %h;%s",
                   STALL_CYCLES, what, board.pending(), status, link_states()));
    for (int i = 0; i < LINKS; i++) begin
      if (partners[i].state == FAR_DOWN) begin
        fail($sformatf("link %0d: its partner's requests go unanswered", i));
      end
    end
    tree_reset_alone(20);
    wait_links(800);
    wait_cores_idle(500);
    tree_cycles(40);
    board.drop_optional();
    records.delete();
  endtask

  task automatic drain_watched(int limit, string what, output bit hung);
    int waited;
    waited = 0;
    hung = 1'b0;
    while (!traffic_idle() && waited < limit && stall_count < STALL_CYCLES) begin
      @(posedge clk_tree);
      waited++;
    end
    if (stall_count >= STALL_CYCLES) begin
      hung = 1'b1;
      recover_from_hang(what);
      return;
    end
    drain(limit, what);
  endtask

  // The restarted port has replied, is Up, and STATUS says so
  task automatic check_restarted(int link, int replies, string what);
    wait_links(800, 6'(1 << link));
    if (partners[link].near_replies <= replies) begin
      fail($sformatf("%s: link %0d came up without its reply", what, link));
    end
    check_register(REG_STATUS, 32'h3F, $sformatf("STATUS after %s", what), 32'h3F);
  endtask

  task automatic report_lost(int link, string what);
    $display("restart: %s, %0d packets for link %0d lost whole while it was not Up", what, board.lost(link), link);
  endtask

  // At a root, link 2 restarts with its buffer full and the header of a
  // fifth packet in it, while link 4 has sent nothing yet. Closing needs 32
  // free entries, which only the scheduler can give.
  task automatic restart_full_buffer_root();
    localparam int CLASS = 9;
    localparam int FULL = 2;
    localparam int LATE = 4;
    int lengths [5] = '{32, 32, 32, 27, 32};
    cru_packet full_parts[$];
    cru_packet late_parts[$];
    int tags [5];
    int replies;
    int waited;
    bit malformed;
    bit hung;
    string what;

    what = "the restart of link 2 with its buffer full, at a root";
    set_route(CLASS, make_route(7'b001_0100, 0, 1'b1, 7'b101_0100));
    for (int p = 0; p < 5; p++) begin
      full_parts.push_back(make_part(CLASS, OP_SUM, TYPE_UNSIGNED, lengths[p]));
      late_parts.push_back(make_part(CLASS, OP_SUM, TYPE_UNSIGNED, lengths[p]));
      tags[p] = next_tag++;
      partners[FULL].push(0, full_parts[p], tree_cycle, tags[p], p == 4 ? 1 : -1);
    end
    waited = 0;
    while (!(partners[FULL].current[0] != null && partners[FULL].current[0].packet == full_parts[4]
             && partners[FULL].current[0].sent == 1) && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(20);
    if (waited >= 500 || partners[FULL].credits[0] != 0) begin
      fail($sformatf("%s: link 2's partner did not fill the buffer (%0d credits left)", what,
                     partners[FULL].credits[0]));
    end
    for (int p = 0; p < 5; p++) begin
      expect_result(CLASS, reduce('{p == 4 ? close_packet(full_parts[p], 1) : full_parts[p], late_parts[p]}, leaves,
                                  malformed), tags[p]);
    end
    expect_cut++;
    replies = partners[FULL].near_replies;
    partners[FULL].restart(0);
    for (int p = 0; p < 5; p++) begin
      partners[LATE].push(0, late_parts[p], tree_cycle + 100, tags[p]);
    end
    drain_watched(4000, what, hung);
    if (hung) return;
    check_restarted(FULL, replies, what);

    // results admitted after the restart reach every destination
    for (int p = 0; p < 4; p++) begin
      void'(post_random_reduction(CLASS, random_range(0, 5), random_range(0, 2), random_range(0, 32), 30));
    end
    drain_watched(3000, {what, ", traffic after it"}, hung);
    if (hung) return;
    report_lost(FULL, what);
    flush_class(CLASS, 0);
    check_credits_home();
    check_counters();
  endtask

  // Below the root, link 5 restarts with its buffer full of class 7, whose
  // other contributor has not sent yet. Class 8, from link 3, has link 5 as
  // its parent and starts first.
  task automatic restart_full_buffer_below();
    localparam int UPPER = 7;
    localparam int LOWER = 8;
    localparam int FULL = 5;
    localparam int OTHER = 1;
    localparam int SINGLE = 3;
    cru_packet full_parts[$];
    cru_packet other_parts[$];
    cru_packet part;
    int tags [4];
    int tag;
    int replies;
    int waited;
    int sent;
    bit malformed;
    bit hung;
    string what;

    what = "the restart of link 5 with its buffer full, below the root";
    set_route(UPPER, make_route(7'b010_0010, 0, 1'b0, 7'b010_0010));
    set_route(LOWER, make_route(7'b000_1000, FULL, 1'b0, 7'b000_1000));
    for (int p = 0; p < 4; p++) begin
      full_parts.push_back(make_part(UPPER, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH));
      other_parts.push_back(make_part(UPPER, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH));
      tags[p] = next_tag++;
      partners[FULL].push(0, full_parts[p], tree_cycle, tags[p]);
    end
    waited = 0;
    while (!(partners[FULL].current[0] != null && partners[FULL].current[0].packet == full_parts[3]
             && partners[FULL].credits[0] == 0) && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(20);
    sent = partners[FULL].current[0] != null ? partners[FULL].current[0].sent : 0;
    if (sent != UP_CREDITS - 3 * (MAX_LENGTH + 1)) begin
      fail($sformatf("%s: the fourth packet stopped after %0d words, expected %0d", what, sent,
                     UP_CREDITS - 3 * (MAX_LENGTH + 1)));
    end
    for (int p = 0; p < 4; p++) begin
      part = (p == 3) ? close_packet(full_parts[p], sent) : full_parts[p];
      expect_result(UPPER, reduce('{other_parts[p], part}, leaves, malformed), tags[p]);
    end
    expect_cut++;
    replies = partners[FULL].near_replies;
    partners[FULL].restart(0);
    for (int p = 0; p < 6; p++) begin
      part = make_part(LOWER, OP_SUM, TYPE_UNSIGNED, MAX_LENGTH);
      tag = next_tag++;
      expect_result(LOWER, reduce('{part}, leaves, malformed), tag);
      partners[SINGLE].push(0, part, tree_cycle + 20, tag);
    end
    for (int p = 0; p < 4; p++) begin
      partners[OTHER].push(0, other_parts[p], tree_cycle + 100, tags[p]);
    end
    drain_watched(4000, what, hung);
    if (hung) return;
    check_restarted(FULL, replies, what);

    // results admitted after the restart reach link 5 and link 0
    for (int p = 0; p < 3; p++) begin
      void'(post_random_reduction(LOWER, random_range(0, 5), random_range(0, 2), random_range(0, 32), 10));
      void'(post_random_reduction(UPPER, random_range(0, 5), random_range(0, 2), random_range(0, 32), 30));
    end
    drain_watched(3000, {what, ", traffic after it"}, hung);
    if (hung) return;
    report_lost(FULL, what);
    flush_class(UPPER, 0);
    check_credits_home();
    check_counters();
  endtask

  // Random traffic of a root class while two of its children restart about
  // 100 cycles apart
  task automatic restart_stress();
    localparam int CLASS = 18;
    localparam int ROUNDS = 4;
    localparam int FIRST = 1;
    localparam int SECOND = 3;
    int replies [2];
    bit hung;
    string what;

    set_route(CLASS, make_route(7'b100_1011, 0, 1'b1, 7'b100_1011));
    for (int i = 0; i < LINKS; i++) begin
      partners[i].gap_percent[0] = random_range(0, 20);
    end
    cores_in.gap_percent = 10;
    cores_out.stall_percent = 10;
    records.delete();
    for (int round = 0; round < ROUNDS; round++) begin
      what = $sformatf("round %0d of random restarts of links 1 and 3", round);
      for (int p = 0; p < 10; p++) begin
        void'(post_recorded_reduction(CLASS, random_range(0, 5), random_range(0, 2),
                                      chance(60) ? MAX_LENGTH : random_length(), 150));
      end
      tree_cycles(random_range(40, 300));
      replies[0] = partners[FIRST].near_replies;
      replies[1] = partners[SECOND].near_replies;
      restart_cutting(FIRST);
      tree_cycles(random_range(80, 120));
      restart_cutting(SECOND);
      drain_watched(6000, what, hung);
      if (hung) begin
        set_route(CLASS, make_route(7'b100_1011, 0, 1'b1, 7'b100_1011));
        continue;
      end
      check_restarted(FIRST, replies[0], what);
      check_restarted(SECOND, replies[1], what);
      records.delete();
    end
    report_lost(FIRST, "random restarts");
    report_lost(SECOND, "random restarts");
    for (int i = 0; i < LINKS; i++) begin
      partners[i].gap_percent[0] = 0;
    end
    cores_in.gap_percent = 0;
    cores_out.stall_percent = 0;
    flush_class(CLASS, 0);
    check_credits_home();
    check_counters();
  endtask

  // Traffic that runs on through the resets of one domain
  localparam int RESET_LOOP = 60;
  localparam int RESET_UP = 61;
  localparam int RESET_DOWN = 62;
  bit background;
  bit background_paused;
  bit access_done;
  logic [31:0] access_value;

  task automatic set_reset_routes();
    set_route(RESET_LOOP, make_route(7'b100_0000, 0, 1'b1, 7'b100_0001));
    set_route(RESET_UP, make_route(7'b000_0010, 2, 1'b0, 7'b000_0010));
    set_route(RESET_DOWN, make_route(7'b000_0000, 3, 1'b0, 7'b101_0000));
  endtask

  task automatic background_traffic();
    while (background) begin
      if (!background_paused && !tree_reset && board.pending() < 16) begin
        void'(post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), random_range(1, 16), 10));
        void'(post_random_reduction(RESET_UP, random_range(0, 5), random_range(0, 2), random_range(1, 16), 10));
        void'(post_down(3, make_part(RESET_DOWN, random_range(0, 5), random_range(0, 2), random_range(0, 16))));
      end
      tree_cycles(random_range(5, 25));
    end
  endtask

  task automatic start_background();
    background = 1'b1;
    background_paused = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  task automatic read_in_background(int address, int delay);
    access_done = 1'b0;
    fork
      begin
        tree_cycles(delay);
        read_register(address, access_value);
        access_done = 1'b1;
      end
    join_none
  endtask

  task automatic write_in_background(int address, logic [31:0] data);
    access_done = 1'b0;
    fork
      begin
        write_register(address, data);
        access_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_access();
    int waited;
    waited = 0;
    while (!access_done && waited < 20000) begin
      @(posedge clk_tree);
      waited++;
    end
    if (!access_done) begin
      fail("a register access across a reset never finished");
    end
  endtask

  // A packet whose last word crossed just before a stream reset may not
  // have been published yet, so it may be lost
  function automatic void unpublished_optional();
    for (int i = 0; i < cores_in.recent_tags.size(); i++) begin
      if (noc_reset_edge - cores_in.recent_cycles[i] <= 4) begin
        board.make_tag_optional(cores_in.recent_tags[i]);
      end
    end
  endfunction

  task automatic cancel_cut_injections();
    foreach (cores_in.cut_tags[i]) begin
      board.cancel(cores_in.cut_tags[i]);
    end
    cores_in.forget_cuts();
  endtask

  // A stream reset in the middle of both streams
  task automatic stream_reset_mid_traffic(int cycles);
    int waited;
    waited = 0;
    while (!(cores_in.in_packet && cores_out.current != null) && waited < 3000) begin
      @(posedge clk_noc);
      waited++;
    end
    background_paused = 1'b1;
    void'(post_random_reduction(RESET_LOOP, OP_SUM, TYPE_UNSIGNED, 5));
    board.make_optional(1'b0, 1'b1);
    pulse_noc_reset(cycles);
    board.make_optional(1'b0, 1'b1);
    unpublished_optional();
    cancel_cut_injections();
    tree_cycles(20);
    background_paused = 1'b0;
  endtask

  task automatic test_resets();
    bring_up();
    set_reset_routes();
    start_background();
    tree_cycles(300);

    // register reset with a read in flight, its request held across the reset
    @(posedge clk_reg);
    read_in_background(REG_ROUTE + RESET_UP, 0);
    reg_cycles(2);
    pulse_reg_reset(6);
    wait_access();
    if (access_value !== {4'h0, routes[RESET_UP]}) begin
      fail($sformatf("ROUTE read across a register reset gave %h, expected %h", access_value, routes[RESET_UP]));
    end
    write_register(REG_WAIT_LIMIT, 32'h1234);
    check_register(REG_WAIT_LIMIT, 32'h1234, "WAIT_LIMIT after the register reset");
    check_register(REG_ROUTE + RESET_LOOP, {4'h0, routes[RESET_LOOP]}, "ROUTE after the register reset");
    tree_cycles(200);

    // stream reset in the middle of an injected and an ejected packet
    stream_reset_mid_traffic(12);
    tree_cycles(400);

    // tree reset in mid-traffic, with a register read that waits for it
    background = 1'b0;
    fork
      tree_reset_alone(60);
      read_in_background(REG_WAIT_LIMIT, 4);
    join
    wait_access();
    if (access_value !== WAIT_LIMIT_RESET) begin
      fail($sformatf("WAIT_LIMIT read during the tree reset gave %h, expected the reset value", access_value));
    end
    wait_links(800);
    check_requests_after_reset(6'h3F);
    wait_cores_idle(500);
    tree_cycles(60);
    set_reset_routes();
    start_background();
    tree_cycles(500);
    background = 1'b0;
    drain(4000, "resets");
    check_credits_home();
    check_counters();
  endtask

  // Capture of the stream domain alone, on the RTL
  task automatic test_capture();
    bring_up();
    capture_stream_domain();
  endtask

  // Test mode with scan_clk held low, so that no shift edge reaches a
  // domain, and controller A at 0 pulses. Controller B's pulses move a
  // waiting ejected packet on by one word each. Pulses may be lost while
  // the mux first opens its test side, and exactly the programmed number
  // must arrive after that. The stream reset then restarts the functional
  // clock, which scan_clk would otherwise have to do.
  task automatic capture_stream_domain();
    localparam int CAPTURE = 61;
    localparam int PULSES [5] = '{4, 3, 1, 0, 2};
    cru_packet part;
    int tag;
    int waited;

    set_route(CAPTURE, make_route(7'b000_0001, 0, 1'b1, 7'b100_0000));
    part = new();
    part.add(make_header(CAPTURE, OP_OR, TYPE_UNSIGNED, MAX_LENGTH));
    for (int k = 0; k < MAX_LENGTH; k++) begin
      part.add({32'hCA97_0000, 32'(k + 1)});
    end
    cores_out.stall_percent = 100;
    tag = post_reduction(CAPTURE, '{part});
    waited = 0;
    while (axis_out_tvalid !== 1'b1 && waited < 500) begin
      @(posedge clk_tree);
      waited++;
    end
    tree_cycles(100);
    if (axis_out_tvalid !== 1'b1) begin
      fail("no ejected packet waits for the capture step");
    end
    board.cancel(tag);

    @(negedge clk_noc);
    capture_step = 1'b1;
    capture_ready = 1'b0;
    scan_en = 1'b1;
    noc_cycles(2);
    test_mode = 1'b1;
    noc_cycles(20);
    capture_ready = 1'b1;
    noc_cycles(4);
    for (int i = 0; i < 5; i++) begin
      occ_noc_pulses = 3'(PULSES[i]);
      noc_cycles(4);
      capture_words = 0;
      @(negedge clk_noc);
      scan_en = 1'b0;
      noc_cycles(16);
      @(negedge clk_noc);
      scan_en = 1'b1;
      noc_cycles(4);
      $display("capture %0d: %0d stream pulses programmed, the ejected packet moved by %0d words",
               i + 1, PULSES[i], capture_words);
      if (i == 0 ? capture_words > PULSES[i] : capture_words != PULSES[i]) begin
        fail($sformatf("capture %0d of %0d stream pulses moved the ejected packet by %0d words",
                       i + 1, PULSES[i], capture_words));
      end
    end
    occ_noc_pulses = 3'd0;
    noc_cycles(2);
    test_mode = 1'b0;
    capture_ready = 1'b0;
    noc_cycles(10);

    // The stream outputs are judged as at power-up, since the mux starts
    // again from its test side
    @(negedge clk_noc);
    noc_judged = 1'b0;
    capture_step = 1'b0;
    cores_out.stall_percent = 0;
    pulse_noc_reset(NOC_RESET_CYCLES);

    // every domain works again
    tree_cycles(100);
    void'(post_random_reduction(CAPTURE, OP_SUM, TYPE_UNSIGNED, 5));
    drain(2000, "resets, after test mode");
    check_counters();
  endtask

  // The resets at their minimum lengths, swept over transfers between clocks
  task automatic test_reset_min();
    logic [31:0] value;
    int tag;
    int round_trip;
    int packets;
    longint sent_at;
    int waited;

    bring_up();
    set_route(RESET_LOOP, make_route(7'b100_0000, 0, 1'b1, 7'b100_0000));

    // register reset at each cycle of a write
    for (int k = 0; k < 8; k++) begin
      value = 32'(random_range(1, 32'hF_FFFE));
      @(posedge clk_reg);
      write_in_background(REG_WAIT_LIMIT, value);
      reg_cycles(k);
      pulse_reg_reset(REG_RESET_CYCLES);
      wait_access();
      check_register(REG_WAIT_LIMIT, value, $sformatf("WAIT_LIMIT after a register reset %0d cycles into its write", k));
    end

    // the round trip from the injection's last word to the ejected header
    packets = cores_out.packets;
    tag = post_random_reduction(RESET_LOOP, OP_SUM, TYPE_UNSIGNED, 2);
    waited = 0;
    while (cores_in.completed_tag != tag && waited < 1000) begin
      @(posedge clk_noc);
      waited++;
    end
    sent_at = noc_cycle;
    while (cores_out.packets == packets && waited < 2000) begin
      @(posedge clk_noc);
      waited++;
    end
    round_trip = int'(noc_cycle - sent_at);
    $display("reset_min: %0d stream cycles from tlast in to the ejected packet", round_trip);

    // stream reset at each cycle of that trip
    for (int k = 0; k <= round_trip + 2; k++) begin
      tag = post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), 2);
      waited = 0;
      while (cores_in.completed_tag != tag && waited < 1000) begin
        @(posedge clk_noc);
        waited++;
      end
      noc_cycles(k);
      board.make_tag_optional(tag);
      pulse_noc_reset(NOC_RESET_CYCLES);
      cancel_cut_injections();
      void'(post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), 3));
      drain(1000, $sformatf("stream reset %0d cycles after the injected tlast", k));
    end

    // tree reset over the same trip, every other cycle
    for (int k = 0; k <= round_trip + 2; k += 2) begin
      tag = post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), 2);
      waited = 0;
      while (cores_in.completed_tag != tag && waited < 1000) begin
        @(posedge clk_noc);
        waited++;
      end
      noc_cycles(k);
      board.make_tag_optional(tag);
      tree_reset_alone(TREE_RESET_CYCLES);
      wait_cores_idle(500);
      set_route(RESET_LOOP, make_route(7'b100_0000, 0, 1'b1, 7'b100_0000));
      expect_unrouted = 0;
      void'(post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), 3));
      drain(1000, $sformatf("tree reset %0d stream cycles after the injected tlast", k));
    end
    check_register(REG_COUNT_MISMATCH, 32'h0, "COUNT_MISMATCH after the tree reset sweep");

    // tree reset at each cycle of a register write
    for (int k = 0; k < 7; k++) begin
      value = 32'(random_range(1, 32'hF_FFFE));
      @(posedge clk_reg);
      write_in_background(REG_WAIT_LIMIT, value);
      reg_cycles(k);
      tree_reset_alone(TREE_RESET_CYCLES);
      wait_access();
      read_register(REG_WAIT_LIMIT, access_value);
      if (access_value !== value && access_value !== WAIT_LIMIT_RESET) begin
        fail($sformatf("WAIT_LIMIT reads %h after a tree reset %0d cycles into the write of %h", access_value, k, value));
      end
    end

    // all three at once, at their minimum lengths
    set_route(RESET_LOOP, make_route(7'b100_0000, 0, 1'b1, 7'b100_0000));
    tag = post_random_reduction(RESET_LOOP, OP_SUM, TYPE_FP64, 30);
    board.make_tag_optional(tag);
    // the tree reset lies inside the stream reset, overlapping it by the
    // minimum of 11 tree cycles
    fork
      begin
        @(negedge clk_noc);
        rst_noc_n = 1'b0;
        pulse_tree_reset(TREE_RESET_CYCLES);
        @(negedge clk_noc);
        rst_noc_n = 1'b1;
      end
      pulse_reg_reset(REG_RESET_CYCLES);
      begin
        tree_cycles(2);
        forget_tree_state();
      end
    join
    unpublished_optional();
    cancel_cut_injections();
    wait_links(800);
    check_register(REG_WAIT_LIMIT, WAIT_LIMIT_RESET, "WAIT_LIMIT after all resets");
    check_register(REG_ROUTE + RESET_LOOP, 32'h0, "ROUTE valid bit after all resets", 32'h0004_0000);
    wait_cores_idle(500);
    tree_cycles(40);
    set_route(RESET_LOOP, make_route(7'b100_0000, 0, 1'b1, 7'b100_0001));
    expect_unrouted = 0;
    for (int p = 0; p < 4; p++) begin
      void'(post_random_reduction(RESET_LOOP, random_range(0, 5), random_range(0, 2), random_range(0, 32)));
    end
    drain(2000, "after all resets");
    check_credits_home();
    check_register(REG_COUNT_MISMATCH, 32'h0, "COUNT_MISMATCH after all resets");
    check_register(REG_COUNT_CUT, 32'h0, "COUNT_CUT after all resets");
  endtask

  // Register map, reset values, counters and route read-back
  task automatic test_registers();
    localparam int STRAY = 44;
    localparam int BAD = 45;
    localparam int HELD = 46;
    localparam int CUT = 47;
    logic [31:0] value;
    logic [27:0] route;
    int unmapped [6] = '{8'h08, 8'h1F, 8'h3F, 8'h80, 8'hA7, 8'hFF};
    int cls;
    int waited;

    // link 5's partner stays silent, so its STATUS bit stays low
    partners[5].restart(1000000);
    bring_up(6'h1F);
    check_register(REG_ID, {24'h4352_01, 8'(leaves)}, "ID");
    check_register(REG_STATUS, 32'h0000_001F, "STATUS with link 5 down");
    check_register(REG_WAIT_LIMIT, WAIT_LIMIT_RESET, "WAIT_LIMIT reset value");
    check_register(REG_FLUSH, 32'h0, "FLUSH");
    check_counters();
    for (int i = 0; i < 6; i++) begin
      cls = (i == 0) ? 0 : (i == 1) ? 63 : random_range(1, 62);
      check_register(REG_ROUTE + cls, 32'h0, $sformatf("ROUTE[%0d] valid bit at reset", cls), 32'h0004_0000);
    end
    partners[5].reset_left = 0;
    wait_links(800);
    check_register(REG_STATUS, 32'h0000_003F, "STATUS with every link up");

    // read-only and write-only registers
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, {24'h4352_01, 8'(leaves)}, "ID after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0000_003F, "STATUS after a write");
    write_register(REG_FLUSH, 32'd33);
    check_register(REG_FLUSH, 32'h0, "FLUSH after a write");

    // WAIT_LIMIT holds bits 19:0
    write_register(REG_WAIT_LIMIT, 32'hFFFF_FFFF);
    check_register(REG_WAIT_LIMIT, 32'h000F_FFFF, "WAIT_LIMIT after all ones");
    write_register(REG_WAIT_LIMIT, 32'h0005_A5A5);
    check_register(REG_WAIT_LIMIT, 32'h0005_A5A5, "WAIT_LIMIT");

    // routes read back all 28 bits, reserved ones too
    for (int i = 0; i < 5; i++) begin
      cls = random_range(0, 40);
      route = (i == 0) ? 28'hFFF_FFFF : 28'(random32());
      write_register(REG_ROUTE + cls, (i == 0) ? 32'hFFFF_FFFF : {4'h0, route});
      check_register(REG_ROUTE + cls, {4'h0, route}, $sformatf("ROUTE[%0d]", cls));
      write_register(REG_ROUTE + cls, 32'h0);
    end

    // other addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, $sformatf("unmapped address %h", unmapped[i]));
    end
    check_register(REG_WAIT_LIMIT, 32'h0005_A5A5, "WAIT_LIMIT after writes to unmapped addresses");
    check_register(REG_STATUS, 32'h0000_003F, "STATUS after writes to unmapped addresses");

    // an event for every counter
    set_route(BAD, make_route(7'b000_0001, 3, 1'b0, 7'b000_0001));
    set_route(HELD, make_route(7'b000_0011, 3, 1'b0, 7'b000_0011));
    set_route(CUT, make_route(7'b000_0100, 3, 1'b0, 7'b000_0100));
    for (int p = 0; p < 3; p++) begin
      post_stray(0, make_part(STRAY, OP_SUM, TYPE_UNSIGNED, 2));
    end
    for (int p = 0; p < 2; p++) begin
      void'(post_reduction(BAD, '{make_part(BAD, 7, TYPE_UNSIGNED, 1)}));
    end
    partners[0].push(0, make_part(HELD, OP_SUM, TYPE_UNSIGNED, 3), tree_cycle, -1);
    partners[2].push(0, make_part(CUT, OP_SUM, TYPE_UNSIGNED, 20), tree_cycle, -1, 4);
    tree_cycles(100);
    begin
      cru_packet closed;
      cru_packet sent;
      cru_packet result;
      bit malformed;
      int tag;
      sent = partners[2].current[0] != null ? partners[2].current[0].packet : null;
      if (sent == null) begin
        fail("the packet to be cut never started");
      end else begin
        closed = new();
        for (int k = 0; k <= 20; k++) begin
          closed.add(k < 4 ? sent.words[k] : 64'h0, k >= 4);
        end
        tag = next_tag++;
        result = reduce('{closed}, leaves, malformed);
        expect_result(CUT, result, tag);
        expect_cut++;
        partners[2].restart(0);
      end
    end
    wait_links(800);
    flush_class(HELD, 1);
    drain(2000, "registers, counter events");
    check_counters();
    check_counters();

    // a write clears a counter, whatever its data
    write_register(REG_COUNT_MISMATCH, 32'hFFFF_FFFF);
    write_register(REG_COUNT_UNROUTED, 32'h0000_0001);
    write_register(REG_COUNT_CUT, 32'h0);
    write_register(REG_COUNT_FLUSHED, 32'h1234_5678);
    expect_mismatch = 0;
    expect_unrouted = 0;
    expect_cut = 0;
    expect_flushed = 0;
    check_counters();
    check_credits_home();
  endtask

  // Known results that the model must give before it judges the design
  function automatic void check_word(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("model: %s gives %h, expected %h", what, seen, expected));
    end
  endfunction

  function automatic void check_model();
    logic [63:0] values[$];
    logic [63:0] first;
    cru_packet parts[$];
    cru_packet result;
    cru_packet delivered[$];
    logic [63:0] words[$];
    bit lasts[$];
    bit malformed;

    // rounding, zeros, infinities, NaN and subnormals
    check_word("1 + 2^-53", fp64_sum(64'h3FF0_0000_0000_0000, 64'h3CA0_0000_0000_0000), 64'h3FF0_0000_0000_0000);
    check_word("(1 + 2^-52) + 2^-53", fp64_sum(64'h3FF0_0000_0000_0001, 64'h3CA0_0000_0000_0000),
               64'h3FF0_0000_0000_0002);
    check_word("+0 + -0", fp64_sum(64'h0, 64'h8000_0000_0000_0000), 64'h0);
    check_word("-0 + -0", fp64_sum(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000), 64'h8000_0000_0000_0000);
    check_word("1 + -1", fp64_sum(64'h3FF0_0000_0000_0000, 64'hBFF0_0000_0000_0000), 64'h0);
    check_word("+Inf + -Inf", fp64_sum(64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000), CANONICAL_NAN);
    check_word("sNaN + 1", fp64_sum(64'h7FF0_0000_0000_0001, 64'h3FF0_0000_0000_0000), CANONICAL_NAN);
    check_word("subnormal sum", fp64_sum(64'h0000_0000_0000_0001, 64'h0000_0000_0000_0001), 64'h0000_0000_0000_0002);
    check_word("largest + largest", fp64_sum(64'h7FEF_FFFF_FFFF_FFFF, 64'h7FEF_FFFF_FFFF_FFFF), 64'h7FF0_0000_0000_0000);
    check_word("-largest + -largest", fp64_sum(64'hFFEF_FFFF_FFFF_FFFF, 64'hFFEF_FFFF_FFFF_FFFF), 64'hFFF0_0000_0000_0000);
    check_word("MIN(-0, +0)", combine(OP_MIN, TYPE_FP64, 64'h0, 64'h8000_0000_0000_0000), 64'h8000_0000_0000_0000);
    check_word("MAX(-0, +0)", combine(OP_MAX, TYPE_FP64, 64'h8000_0000_0000_0000, 64'h0), 64'h0);
    check_word("MIN(1, NaN)", combine(OP_MIN, TYPE_FP64, 64'h3FF0_0000_0000_0000, 64'hFFF8_0000_0000_0123), CANONICAL_NAN);
    check_word("MAX(-Inf, -1)", combine(OP_MAX, TYPE_FP64, 64'hFFF0_0000_0000_0000, 64'hBFF0_0000_0000_0000),
               64'hBFF0_0000_0000_0000);
    check_word("MIN(-2, -1)", combine(OP_MIN, TYPE_FP64, 64'hC000_0000_0000_0000, 64'hBFF0_0000_0000_0000),
               64'hC000_0000_0000_0000);
    check_word("signed MIN(-1, 1)", combine(OP_MIN, TYPE_SIGNED, '1, 64'h1), '1);
    check_word("unsigned MIN(-1, 1)", combine(OP_MIN, TYPE_UNSIGNED, '1, 64'h1), 64'h1);
    check_word("signed MAX(min, 0)", combine(OP_MAX, TYPE_SIGNED, 64'h8000_0000_0000_0000, 64'h0), 64'h0);
    check_word("integer sum wraps", combine(OP_SUM, TYPE_UNSIGNED, '1, 64'h2), 64'h1);
    check_word("FP64 AND is bitwise", combine(OP_AND, TYPE_FP64, 64'h7FF8_0000_0000_0001, 64'hFFF0_0000_0000_0003),
               64'h7FF0_0000_0000_0001);
    values = '{64'h7FF0_0000_0000_0001};
    check_word("one NaN contributor", reduce_word(OP_SUM, TYPE_FP64, 4, values), CANONICAL_NAN);
    check_word("one bitwise contributor", reduce_word(OP_XOR, TYPE_FP64, 6, values), 64'h7FF0_0000_0000_0001);
    values = '{64'h8000_0000_0000_0000};
    check_word("one -0 contributor", reduce_word(OP_SUM, TYPE_FP64, 5, values), 64'h8000_0000_0000_0000);

    // tree order: 2^53, 1, 1, -2^53, 1, 1 on six contributors
    values = '{64'h4340_0000_0000_0000, 64'h3FF0_0000_0000_0000, 64'h3FF0_0000_0000_0000,
               64'hC340_0000_0000_0000, 64'h3FF0_0000_0000_0000, 64'h3FF0_0000_0000_0000};
    first = fp64_sum(fp64_sum(values[0], values[1]), fp64_sum(values[2], values[3]));
    check_word("six contributors on 6 leaves", reduce_word(OP_SUM, TYPE_FP64, 6, values),
               fp64_sum(first, fp64_sum(values[4], values[5])));
    check_word("six contributors on 5 leaves", reduce_word(OP_SUM, TYPE_FP64, 5, values),
               fp64_sum(fp64_sum(first, values[4]), values[5]));
    check_word("six contributors on 4 leaves", reduce_word(OP_SUM, TYPE_FP64, 4, values),
               fp64_sum(fp64_sum(first, values[4]), values[5]));
    check_word("tree pairs before it adds", first, 64'h3FF0_0000_0000_0000);
    values.push_back(64'hC340_0000_0000_0000);
    check_word("seven contributors on 6 leaves", reduce_word(OP_SUM, TYPE_FP64, 6, values),
               fp64_sum(fp64_sum(first, fp64_sum(values[4], values[5])), values[6]));
    check_word("seven contributors on 4 leaves", reduce_word(OP_SUM, TYPE_FP64, 4, values),
               fp64_sum(fp64_sum(first, values[4]), fp64_sum(values[5], values[6])));

    // mismatched headers give an error barrier with the first contributor's fields
    parts.delete();
    parts.push_back(make_part(9, OP_MIN, TYPE_SIGNED, 3));
    parts.push_back(make_part(9, OP_MAX, TYPE_SIGNED, 3));
    result = reduce(parts, 6, malformed);
    check_word("mismatched headers", result.words[0], make_header(9, OP_MIN, TYPE_SIGNED, 0, 1'b1));
    if (!malformed || result.size() != 1) begin
      fail("model: a mismatch must count and give a barrier");
    end

    // an early tlast shortens the packet and sets its error flag
    words = '{make_header(3, OP_OR, TYPE_UNSIGNED, 8), 64'h1, 64'h2, 64'h3};
    lasts = '{1'b0, 1'b0, 1'b0, 1'b1};
    inject_view(words, lasts, delivered);
    check_word("early tlast", delivered[0].words[0], make_header(3, OP_OR, TYPE_UNSIGNED, 3, 1'b1));
  endfunction

  // Clocks at random phases
  task automatic run_clock_tree(real phase);
    real edge_time;
    edge_time = phase;
    forever begin
      #(edge_time - $realtime);
      clk_tree = 1'b1;
      edge_time += tree_period / 2.0;
      #(edge_time - $realtime);
      clk_tree = 1'b0;
      edge_time += tree_period / 2.0;
    end
  endtask

  task automatic run_clock_noc(real phase);
    real edge_time;
    edge_time = phase;
    forever begin
      #(edge_time - $realtime);
      clk_noc = 1'b1;
      edge_time += NOC_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_noc = 1'b0;
      edge_time += NOC_PERIOD / 2.0;
    end
  endtask

  task automatic run_clock_reg(real phase);
    real edge_time;
    edge_time = phase;
    forever begin
      #(edge_time - $realtime);
      clk_reg = 1'b1;
      edge_time += REG_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_reg = 1'b0;
      edge_time += REG_PERIOD / 2.0;
    end
  endtask

  // Progress watchdog. While traffic is outstanding, some word, credit or
  // stream transfer must appear at the ports within STALL_CYCLES. The
  // restart steps report a hang themselves and go on after a tree reset.
  localparam int STALL_CYCLES = 2000;
  bit stall_recover = 1'b0;
  bit stream_moved = 1'b0;
  int stall_count = 0;

  always @(posedge clk_noc) begin
    if ((axis_in_tvalid === 1'b1 && axis_in_tready === 1'b1) || (axis_out_tvalid === 1'b1 && axis_out_tready === 1'b1)) begin
      stream_moved = 1'b1;
    end
  end

  always @(posedge clk_tree) begin
    bit moved;
    moved = stream_moved;
    stream_moved = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      if (tx_valid[i] === 1'b1 || rx_credit[i] !== 2'b00) moved = 1'b1;
    end
    if (partners[0] == null || tree_reset || moved || traffic_idle()) begin
      stall_count = 0;
    end else begin
      stall_count++;
    end
    if (stall_count == STALL_CYCLES && !stall_recover) begin
      fail($sformatf("watchdog: no word, credit or stream transfer for %0d cycles with %0d packets outstanding;%s",
                     STALL_CYCLES, board.pending(), link_states()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog: no run takes more than 40,000 tree cycles
  task automatic watchdog();
    #(40000 * tree_period);
    fail($sformatf("watchdog: test %s still running after %0.1f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", tree_period));
    // The specification's bound is 6; the latency check's fault case lowers it
    void'($value$plusargs("down_latency_bound=%d", down_latency_bound));
    seed_random(seed);
    board = new();
    for (int i = 0; i < LINKS; i++) begin
      partners[i] = new(i, board);
    end
    cores_in = new();
    cores_out = new(board);
    for (int c = 0; c < 64; c++) begin
      routes[c] = '0;
    end
    $display("cru_tb: test %s, seed %0d, tree period %0.3f ns", test_name, seed, tree_period);
    check_model();

    // every reset falls just after time zero, so that it acts asynchronously
    #0.01;
    rst_tree_n = 1'b0;
    rst_noc_n = 1'b0;
    rst_reg_n = 1'b0;

    fork
      run_clock_tree(0.05 + (random32() % 1000) * tree_period / 1000.0);
      run_clock_noc(0.05 + (random32() % 1000) * NOC_PERIOD / 1000.0);
      run_clock_reg(0.05 + (random32() % 1000) * REG_PERIOD / 1000.0);
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "two_pass": test_two_pass();
      "errors": test_errors();
      "flush": test_flush();
      "down_block": test_down_block();
      "routes": test_routes();
      "restart": test_restart();
      "resets": test_resets();
      "capture": test_capture();
      "reset_min": test_reset_min();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    $display("cru_tb: test %s ends at %0.1f ns, tree cycle %0d", test_name, $realtime, tree_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
