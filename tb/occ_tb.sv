`timescale 1ns/1ps
// Testbench of clock controllers A and B and the register-port clock mux
module occ_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int OUTPUTS = 3;
  localparam int SOURCES = 4;
  localparam int SCAN = 3;
  localparam int MAX_PULSES = 4;
  localparam real MIN_PHASE = 0.45;
  localparam real SPACING_TOLERANCE = 0.002;
  localparam int SWITCH_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam realtime WATCHDOG = 20000.0;

  // Sources 0 to 2 are the functional clocks of outputs 0 to 2
  localparam int PERIOD_PS [SOURCES] = '{941, 909, 10000, 10000};
  localparam string OUTPUT_NAME [OUTPUTS] = '{"clk_tree", "clk_noc", "clk_reg"};
  localparam string SOURCE_NAME [SOURCES] = '{"clk_tree PLL", "clk_noc PLL", "clk_reg", "scan_clk"};

  typedef enum int {
    FREE,
    FUNC,
    SWITCH_TEST,
    SHIFT,
    CAPTURE,
    REG_CAPTURE,
    SWITCH_FUNC,
    STOPPED,
    KINDS
  } window_kind_t;

  localparam string KIND_NAME [KINDS] = '{"free", "func", "switch to test", "shift", "capture",
                                          "register capture", "switch to func", "stopped"};

  // Tester pins
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [2:0] occ_tree_pulses;
  logic [2:0] occ_noc_pulses;
  logic rst_n [OUTPUTS];

  // Free-running clocks and controller outputs
  logic clock_in [OUTPUTS];
  wire clk_out [OUTPUTS];

  // The file list gives occ_dut, either the RTL in tb/occ_dut.sv or a routed
  // netlist with its controller outputs brought out
  occ_dut u_dut (
    .clk_tree(clock_in[0]),
    .clk_noc(clock_in[1]),
    .clk_reg(clock_in[2]),
    .scan_clk(scan_clk),
    .rst_tree_n(rst_n[0]),
    .rst_noc_n(rst_n[1]),
    .rst_reg_n(rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .occ_tree_pulses(occ_tree_pulses),
    .occ_noc_pulses(occ_noc_pulses),
    .clk_tree_root(clk_out[0]),
    .clk_noc_root(clk_out[1]),
    .clk_reg_root(clk_out[2])
  );

  // Source edge records, written before each clock is driven
  realtime last_rise [SOURCES];
  realtime last_fall [SOURCES];
  int source_rises [SOURCES];

  // Output state
  logic level [OUTPUTS];
  bit known [OUTPUTS];
  bit armed [OUTPUTS];
  bit x_allowed [OUTPUTS];
  bit have_edge [OUTPUTS];
  realtime edge_time [OUTPUTS];
  int edge_source [OUTPUTS];
  int out_rises [OUTPUTS][SOURCES];
  int edges_checked [OUTPUTS];
  real min_high [OUTPUTS][SOURCES];
  real min_low [OUTPUTS][SOURCES];
  int mode_rises [OUTPUTS][KINDS][SOURCES];
  real mode_min_high [OUTPUTS][KINDS];
  real mode_min_low [OUTPUTS][KINDS];

  // Window state
  window_kind_t kind [OUTPUTS];
  realtime window_start [OUTPUTS];
  int start_out_rises [OUTPUTS][SOURCES];
  int start_source_rises [OUTPUTS][SOURCES];
  bit new_source_seen [OUTPUTS];
  realtime capture_rise [OUTPUTS][MAX_PULSES + 1];
  int capture_count [OUTPUTS];
  int expected_pulses [OUTPUTS];
  int windows_closed [OUTPUTS][KINDS];
  int switch_swallowed_max [OUTPUTS];
  real latency_min [OUTPUTS];
  real latency_max [OUTPUTS];
  int captures_done [2][MAX_PULSES + 1];

  int errors;
  int seed;
  bit verbose;
  string violate;
  realtime scan_base;
  longint scan_cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.4f ns: %s", $realtime, message);
    end
  endfunction

  function automatic real period(int source);
    return PERIOD_PS[source] / 1000.0;
  endfunction

  function automatic string edge_name(bit rising);
    string name;
    name = "falling";
    if (rising) begin
      name = "rising";
    end
    return name;
  endfunction

  function automatic string phase_name(bit rising);
    string name;
    name = "high";
    if (rising) begin
      name = "low";
    end
    return name;
  endfunction

  // Free-running clocks
  task automatic run_clock(int source, int offset_ps);
    longint k;
    realtime target;
    k = 0;
    clock_in[source] = 1'b0;
    forever begin
      k++;
      target = (offset_ps + (k * PERIOD_PS[source]) / 2) / 1000.0;
      #(target - $realtime);
      if (k % 2 == 1) begin
        last_rise[source] = $realtime;
        source_rises[source]++;
        clock_in[source] = 1'b1;
      end else begin
        last_fall[source] = $realtime;
        clock_in[source] = 1'b0;
      end
    end
  endtask

  // Edge attribution
  function automatic int cause(int out, bit rising);
    int candidates [2];
    realtime now;
    int found;
    now = $realtime;
    candidates[0] = out;
    candidates[1] = SCAN;
    found = -1;
    foreach (candidates[c]) begin
      int s;
      s = candidates[c];
      if ((rising && last_rise[s] == now) || (!rising && last_fall[s] == now)) begin
        if (found < 0 || (have_edge[out] && s == edge_source[out])) begin
          found = s;
        end
      end
    end
    return found;
  endfunction

  // Edge and phase checks on every output edge
  function automatic void observe(int out, logic value);
    int source;
    bit rising;
    real width;
    real ratio;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (armed[out] && !x_allowed[out]) begin
        fail($sformatf("%s output went to %b", OUTPUT_NAME[out], value));
      end
      known[out] = 1'b0;
      have_edge[out] = 1'b0;
      level[out] = value;
      return;
    end
    if (!known[out]) begin
      known[out] = 1'b1;
      level[out] = value;
      return;
    end
    if (value === level[out]) begin
      return;
    end
    level[out] = value;
    rising = value;
    source = cause(out, rising);
    if (!armed[out]) begin
      have_edge[out] = 1'b0;
      return;
    end
    edges_checked[out]++;
    if (source < 0) begin
      fail($sformatf("%s %s edge with no source clock edge at the same time",
                     OUTPUT_NAME[out], edge_name(rising)));
      have_edge[out] = 1'b0;
      return;
    end

    if (have_edge[out]) begin
      width = $realtime - edge_time[out];
      ratio = width / period(source);
      if (!rising && edge_source[out] != source) begin
        fail($sformatf("%s high phase of %0.4f ns starts on %s and ends on %s",
                       OUTPUT_NAME[out], width, SOURCE_NAME[edge_source[out]], SOURCE_NAME[source]));
      end else if (ratio < MIN_PHASE) begin
        fail($sformatf("%s runt %s phase of %0.4f ns before this %s edge (%0.1f%% of %0.3f ns)",
                       OUTPUT_NAME[out], phase_name(rising), width, SOURCE_NAME[source],
                       100.0 * ratio, period(source)));
      end
      if (rising && ratio < min_low[out][source]) begin
        min_low[out][source] = ratio;
      end
      if (!rising && ratio < min_high[out][source]) begin
        min_high[out][source] = ratio;
      end
      if (rising && ratio < mode_min_low[out][kind[out]]) begin
        mode_min_low[out][kind[out]] = ratio;
      end
      if (!rising && ratio < mode_min_high[out][kind[out]]) begin
        mode_min_high[out][kind[out]] = ratio;
      end
    end
    have_edge[out] = 1'b1;
    edge_time[out] = $realtime;
    edge_source[out] = source;
    if (rising) begin
      count_rise(out, source);
    end
  endfunction

  // Pulse accounting within the current window
  function automatic void count_rise(int out, int source);
    out_rises[out][source]++;
    mode_rises[out][kind[out]][source]++;
    case (kind[out])
      SWITCH_TEST: begin
        if (source == SCAN) begin
          new_source_seen[out] = 1'b1;
        end else if (new_source_seen[out]) begin
          fail($sformatf("%s functional pulse after a shift pulse while entering test mode", OUTPUT_NAME[out]));
        end
      end
      SWITCH_FUNC: begin
        if (source != SCAN) begin
          new_source_seen[out] = 1'b1;
        end else if (new_source_seen[out]) begin
          fail($sformatf("%s shift pulse after a functional pulse while leaving test mode", OUTPUT_NAME[out]));
        end
      end
      CAPTURE: begin
        if (source != SCAN) begin
          if (capture_count[out] <= MAX_PULSES) begin
            capture_rise[out][capture_count[out]] = $realtime;
          end
          capture_count[out]++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_watch
    always @(clk_out[i]) begin
      observe(i, clk_out[i]);
    end
  end

  // Window checks
  function automatic void close_window(int out);
    int functional;
    int shifted;
    int functional_in;
    int shift_in;
    functional = out_rises[out][out] - start_out_rises[out][out];
    shifted = out_rises[out][SCAN] - start_out_rises[out][SCAN];
    functional_in = source_rises[out] - start_source_rises[out][out];
    shift_in = source_rises[SCAN] - start_source_rises[out][SCAN];
    windows_closed[out][kind[out]]++;
    case (kind[out])
      FUNC: begin
        if (functional != functional_in || shifted != 0 || functional_in == 0) begin
          fail($sformatf("%s functional window from %0.3f ns: %0d of %0d functional pulses, %0d shift pulses",
                         OUTPUT_NAME[out], window_start[out], functional, functional_in, shifted));
        end
      end
      SHIFT: begin
        if (shifted != shift_in || functional != 0) begin
          fail($sformatf("%s shift window from %0.3f ns: %0d of %0d shift pulses, %0d functional pulses",
                         OUTPUT_NAME[out], window_start[out], shifted, shift_in, functional));
        end
      end
      CAPTURE: begin
        check_capture(out, functional, shifted);
      end
      REG_CAPTURE: begin
        if (shifted != (out == 2 ? 1 : 0) || functional != 0) begin
          fail($sformatf("%s register capture from %0.3f ns: %0d shift and %0d functional pulses",
                         OUTPUT_NAME[out], window_start[out], shifted, functional));
        end
      end
      SWITCH_TEST: begin
        if (shift_in - shifted > switch_swallowed_max[out]) begin
          switch_swallowed_max[out] = shift_in - shifted;
        end
      end
      SWITCH_FUNC, STOPPED, FREE: begin
      end
      default: begin
        fail("unknown window");
      end
    endcase
  endfunction

  function automatic void check_capture(int out, int functional, int shifted);
    real latency;
    int expected;
    expected = out == 2 ? 0 : expected_pulses[out];
    if (functional != expected || shifted != 0) begin
      fail($sformatf("%s capture from %0.3f ns: %0d functional pulses for %0d programmed, %0d shift pulses",
                     OUTPUT_NAME[out], window_start[out], functional, expected, shifted));
    end
    for (int p = 1; p < capture_count[out] && p <= MAX_PULSES; p++) begin
      real spacing;
      spacing = capture_rise[out][p] - capture_rise[out][p - 1];
      if (spacing > period(out) + SPACING_TOLERANCE || spacing < period(out) - SPACING_TOLERANCE) begin
        fail($sformatf("%s capture pulses %0d and %0d are %0.4f ns apart, not one PLL period",
                       OUTPUT_NAME[out], p, p + 1, spacing));
      end
    end
    if (capture_count[out] > 0) begin
      latency = (capture_rise[out][0] - window_start[out]) / period(out);
      if (verbose) begin
        $display("capture at %0.3f ns: %s %0d pulses, first after %0.2f periods", window_start[out],
                 OUTPUT_NAME[out], functional, latency);
      end
      if (latency < latency_min[out]) begin
        latency_min[out] = latency;
      end
      if (latency > latency_max[out]) begin
        latency_max[out] = latency;
      end
    end
    if (out < 2 && functional == expected && expected >= 0 && expected <= MAX_PULSES) begin
      captures_done[out][expected]++;
    end
  endfunction

  function automatic void open_window_for(int out, window_kind_t next);
    close_window(out);
    kind[out] = next;
    window_start[out] = $realtime;
    for (int s = 0; s < SOURCES; s++) begin
      start_out_rises[out][s] = out_rises[out][s];
      start_source_rises[out][s] = source_rises[s];
    end
    new_source_seen[out] = 1'b0;
    capture_count[out] = 0;
  endfunction

  function automatic void open_window(window_kind_t next);
    for (int out = 0; out < OUTPUTS; out++) begin
      open_window_for(out, next);
    end
  endfunction

  // Tester cycles on a 10 ns grid, rising at the start of each cycle
  task automatic cycle(bit pulse);
    realtime start;
    do begin
      scan_cycle++;
      start = scan_base + scan_cycle * period(SCAN);
    end while (start <= $realtime);
    #(start - $realtime);
    if (pulse) begin
      last_rise[SCAN] = $realtime;
      source_rises[SCAN]++;
      scan_clk = 1'b1;
    end
    #(period(SCAN) / 2);
    if (pulse) begin
      last_fall[SCAN] = $realtime;
      scan_clk = 1'b0;
    end
  endtask

  task automatic cycles(int count, bit pulse);
    repeat (count) begin
      cycle(pulse);
    end
  endtask

  // Tester actions fall at a random time in the low half of the cycle
  task automatic settle_low();
    #(($urandom_range(500, 4000) + 0.3) * 1ps * 1.0);
  endtask

  task automatic set_pulses(int tree, int noc);
    settle_low();
    occ_tree_pulses = tree[2:0];
    occ_noc_pulses = noc[2:0];
    expected_pulses[0] = tree;
    expected_pulses[1] = noc;
  endtask

  // Functional to test: scan_en first, then test_mode, then the setup cycles
  task automatic enter_test();
    set_pulses(0, 0);
    cycles($urandom_range(1, 3), 1'b1);
    settle_low();
    scan_en = 1'b1;
    cycles($urandom_range(1, 3), 1'b1);
    settle_low();
    test_mode = 1'b1;
    open_window(SWITCH_TEST);
    cycles(SWITCH_CYCLES, 1'b1);
    settle_low();
    open_window(SHIFT);
  endtask

  task automatic leave_test(bit stop_scan_clk);
    set_pulses(0, 0);
    cycles($urandom_range(1, 2), 1'b1);
    settle_low();
    test_mode = 1'b0;
    open_window(SWITCH_FUNC);
    cycles(SWITCH_CYCLES, 1'b1);
    settle_low();
    open_window(FUNC);
    cycles($urandom_range(0, 3), 1'b1);
    settle_low();
    scan_en = 1'b0;
    cycles($urandom_range(2, 4), !stop_scan_clk);
  endtask

  // Shift, then capture with scan_clk held low
  task automatic capture(int tree, int noc);
    bit violation;
    cycles($urandom_range(1, 3), 1'b1);
    set_pulses(tree, noc);
    cycles($urandom_range(1, 3), 1'b1);
    violation = violate == "scan_en" && tree > 0;
    if (violation) begin
      do begin
        scan_cycle++;
      end while (scan_base + scan_cycle * period(SCAN) <= $realtime);
      #(scan_base + scan_cycle * period(SCAN) - $realtime);
      last_rise[SCAN] = $realtime;
      source_rises[SCAN]++;
      scan_clk = 1'b1;
      #1.0;
      scan_en = 1'b0;
      open_window(CAPTURE);
      #(period(SCAN) / 2 - 1.0);
      last_fall[SCAN] = $realtime;
      scan_clk = 1'b0;
    end else begin
      settle_low();
      scan_en = 1'b0;
      open_window(CAPTURE);
    end
    cycles($urandom_range(3, 4), 1'b0);
    settle_low();
    scan_en = 1'b1;
    open_window(SHIFT);
  endtask

  task automatic capture_reg();
    cycles($urandom_range(1, 3), 1'b1);
    set_pulses(0, 0);
    cycles(1, 1'b1);
    settle_low();
    scan_en = 1'b0;
    open_window(REG_CAPTURE);
    cycles(1, 1'b0);
    cycles(1, 1'b1);
    cycles(1, 1'b0);
    settle_low();
    scan_en = 1'b1;
    open_window(SHIFT);
  endtask

  // Domain reset pulse, with the output judged after the settling cycles
  task automatic pulse_reset(int out, bit rejudge);
    #($urandom_range(0, 20000) * 1ps * 1.0 + 0.6ps);
    rst_n[out] = 1'b0;
    armed[out] = 1'b1;
    if (rejudge) begin
      #(SETTLE_CYCLES * period(out));
      x_allowed[out] = 1'b0;
      open_window_for(out, FUNC);
      #((RESET_CYCLES - SETTLE_CYCLES) * period(out));
    end else begin
      #(RESET_CYCLES * period(out));
    end
    rst_n[out] = 1'b1;
  endtask

  task automatic pulse_resets(bit rejudge);
    fork
      pulse_reset(0, rejudge);
      pulse_reset(1, rejudge);
      pulse_reset(2, rejudge);
    join
  endtask

  // Functional mode ignores every test pin but test_mode
  task automatic functional_noise();
    repeat (3) begin
      set_pulses($urandom_range(1, MAX_PULSES), $urandom_range(1, MAX_PULSES));
      cycles($urandom_range(1, 3), 1'($urandom_range(0, 1)));
      settle_low();
      scan_en = ~scan_en;
      cycles($urandom_range(1, 3), 1'($urandom_range(0, 1)));
    end
    settle_low();
    scan_en = 1'b0;
    cycles(2, 1'b0);
  endtask

  function automatic void report();
    for (int out = 0; out < OUTPUTS; out++) begin
      $display("RESULT %s: %0d edges checked, %0d functional and %0d shift pulses", OUTPUT_NAME[out],
               edges_checked[out], out_rises[out][out], out_rises[out][SCAN]);
      $display("RESULT %s: narrowest high %0.1f%% and low %0.1f%% of the PLL or clk_reg period, high %0.1f%% and low %0.1f%% of scan_clk",
               OUTPUT_NAME[out], 100.0 * min_high[out][out], 100.0 * min_low[out][out],
               100.0 * min_high[out][SCAN], 100.0 * min_low[out][SCAN]);
      $display("RESULT %s: windows func %0d, shift %0d, capture %0d, register capture %0d, switches %0d and %0d, stopped %0d",
               OUTPUT_NAME[out], windows_closed[out][FUNC], windows_closed[out][SHIFT],
               windows_closed[out][CAPTURE], windows_closed[out][REG_CAPTURE],
               windows_closed[out][SWITCH_TEST], windows_closed[out][SWITCH_FUNC], windows_closed[out][STOPPED]);
      $display("RESULT %s: at most %0d shift pulses held back on entering test mode", OUTPUT_NAME[out],
               switch_swallowed_max[out]);
      if (out < 2) begin
        $display("RESULT %s: first capture pulse %0.1f to %0.1f PLL periods after scan_en falls", OUTPUT_NAME[out],
                 latency_min[out], latency_max[out]);
        $display("RESULT %s: correct captures of 0, 1, 2, 3 and 4 pulses: %0d %0d %0d %0d %0d", OUTPUT_NAME[out],
                 captures_done[out][0], captures_done[out][1], captures_done[out][2], captures_done[out][3],
                 captures_done[out][4]);
      end
    end

    // Pulses and narrowest phases by the window in which each edge fell
    for (int out = 0; out < OUTPUTS; out++) begin
      for (int k = 0; k < KINDS; k++) begin
        string high;
        string low;
        if (windows_closed[out][k] == 0 && mode_rises[out][k][out] == 0 && mode_rises[out][k][SCAN] == 0) begin
          continue;
        end
        high = "none";
        low = "none";
        if (mode_min_high[out][k] < 1.0e8) begin
          high = $sformatf("%0.1f%%", 100.0 * mode_min_high[out][k]);
        end
        if (mode_min_low[out][k] < 1.0e8) begin
          low = $sformatf("%0.1f%%", 100.0 * mode_min_low[out][k]);
        end
        $display("RESULT %s %s: %0d windows, %0d functional and %0d shift pulses, narrowest high %s and low %s",
                 OUTPUT_NAME[out], KIND_NAME[k], windows_closed[out][k], mode_rises[out][k][out],
                 mode_rises[out][k][SCAN], high, low);
      end
    end
  endfunction

  // Everything that the run must have exercised
  function automatic void check_coverage();
    for (int out = 0; out < 2; out++) begin
      for (int n = 0; n <= MAX_PULSES; n++) begin
        if (captures_done[out][n] == 0) begin
          fail($sformatf("%s: no correct capture of %0d pulses", OUTPUT_NAME[out], n));
        end
      end
    end
    for (int out = 0; out < OUTPUTS; out++) begin
      if (windows_closed[out][FUNC] < 3 || windows_closed[out][SHIFT] == 0 || windows_closed[out][CAPTURE] == 0 ||
          windows_closed[out][REG_CAPTURE] == 0 || windows_closed[out][SWITCH_TEST] == 0 ||
          windows_closed[out][SWITCH_FUNC] == 0 || windows_closed[out][STOPPED] == 0) begin
        fail($sformatf("%s: a mode or switch was never judged", OUTPUT_NAME[out]));
      end
      if (min_high[out][SCAN] > 1.0 || min_high[out][out] > 1.0) begin
        fail($sformatf("%s: no complete pulse measured from one of its sources", OUTPUT_NAME[out]));
      end
    end
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish");
    report();
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "watchdog");
  end

  // Test sequence
  initial begin
    int order [$];
    seed = 1;
    violate = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("violate=%s", violate));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // Power-up in functional mode with scan_clk stopped
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    occ_tree_pulses = 3'd0;
    occ_noc_pulses = 3'd0;
    for (int out = 0; out < OUTPUTS; out++) begin
      rst_n[out] = 1'b1;
      kind[out] = FREE;
      x_allowed[out] = 1'b1;
      latency_min[out] = 1.0e9;
      for (int s = 0; s < SOURCES; s++) begin
        min_high[out][s] = 2.0;
        min_low[out][s] = 2.0;
      end
      for (int k = 0; k < KINDS; k++) begin
        mode_min_high[out][k] = 1.0e9;
        mode_min_low[out][k] = 1.0e9;
      end
    end
    fork
      run_clock(0, $urandom_range(0, PERIOD_PS[0] - 1));
      run_clock(1, $urandom_range(0, PERIOD_PS[1] - 1));
      run_clock(2, $urandom_range(0, PERIOD_PS[2] - 1));
    join_none
    scan_base = ($urandom_range(0, PERIOD_PS[SCAN] - 1) + 0.3) * 1ps * 1.0;
    scan_cycle = 0;
    $display("seed %0d", seed);

    pulse_resets(1'b1);
    cycles(4, 1'b0);

    // A reset with the functional clock running must not stop it
    pulse_resets(1'b0);
    cycles(4, 1'b0);

    // Every pair of pulse counts, in random order over two sessions
    for (int n = 0; n < (MAX_PULSES + 1) * (MAX_PULSES + 1); n++) begin
      order.push_back(n);
    end
    order.shuffle();

    enter_test();
    for (int n = 0; n < 13; n++) begin
      capture(order[n] / (MAX_PULSES + 1), order[n] % (MAX_PULSES + 1));
    end
    capture_reg();
    leave_test(1'b0);
    functional_noise();

    enter_test();
    capture_reg();
    for (int n = 13; n < order.size(); n++) begin
      capture(order[n] / (MAX_PULSES + 1), order[n] % (MAX_PULSES + 1));
    end
    leave_test(1'b1);

    // Test mode left with scan_clk stopped: only the reset pin restarts the functional clock
    enter_test();
    cycles(2, 1'b1);
    settle_low();
    test_mode = 1'b0;
    open_window(STOPPED);
    cycles(4, 1'b0);
    settle_low();
    scan_en = 1'b0;
    pulse_resets(1'b1);
    cycles(4, 1'b0);

    open_window(FREE);
    check_coverage();
    report();
    $display("RESULT run ended at %0.1f ns", $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end
endmodule
