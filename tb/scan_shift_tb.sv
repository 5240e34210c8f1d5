`timescale 1ns/1ps
// Scan shift of a stitched netlist, printing every scan output once a cycle
// and every chain flop at the end
module scan_shift_tb #(
  parameter int CHAINS = 80
);

  localparam real TREE_PERIOD = 0.941;
  localparam real NOC_PERIOD = 0.909;
  localparam real REG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // The PLL clocks run throughout, and scan_clk is driven by the tester
  logic clk_tree = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;

  always #(TREE_PERIOD / 2.0) clk_tree = ~clk_tree;
  always #(NOC_PERIOD / 2.0) clk_noc = ~clk_noc;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  logic rst_tree_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic snapshot = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  task automatic scan_pulse();
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
  endtask

  // Chain c gets 0011 repeated, started c places along, and its complement
  // from cycle phase + c
  function automatic logic driven(int chain, int cycle, int phase);
    logic value;
    value = 1'(((cycle - 1 + chain) >> 1) & 1);
    return (cycle > phase + chain) ? ~value : value;
  endfunction

  int cycles = 0;
  int phase = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("phase=%d", phase)) begin
      $fatal(1, "scan_shift: +cycles and +phase are needed");
    end

    // Functional reset, which also clears the test branches of the clock muxes
    #40.0;
    rst_tree_n = 1'b1;
    rst_noc_n = 1'b1;
    rst_reg_n = 1'b1;
    #40.0;

    // Into test mode with scan_clk low, then the four pulses that open the
    // test branches
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    #(SCAN_PERIOD);
    repeat (4) scan_pulse();

    // Shift, with each output read at the end of the cycle
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven(chain, cycle, phase);
      end
      scan_pulse();
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    snapshot = 1'b1;
    #(SCAN_PERIOD);
    $display("RESULT scan_shift chains=%0d cycles=%0d phase=%0d", CHAINS, cycles, phase);
    $finish;
  end

endmodule
