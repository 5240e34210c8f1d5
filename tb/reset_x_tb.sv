`timescale 1ns/1ps
// Four-state reset check of the CRU, on the RTL or on a netlist
module reset_x_tb #(
  parameter bit NETLIST = 1'b0,
  parameter int LEAVES = 6
);

  localparam real TREE_PERIOD = 0.941;
  localparam real NOC_PERIOD = 0.909;
  localparam real REG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int TREE_RESET_CYCLES = 11;
  localparam int NOC_RESET_CYCLES = 12;
  localparam int REG_RESET_CYCLES = 1;

  // Clocks, all running from the start
  logic clk_tree = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;

  always #(TREE_PERIOD / 2.0) clk_tree = ~clk_tree;
  always #(NOC_PERIOD / 2.0) clk_noc = ~clk_noc;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Resets, asserted at time 0
  logic rst_tree_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Every input idle
  `define LINK_PINS(i) \
    logic [63:0] link``i``_rx_data = '0; \
    logic link``i``_rx_valid = 1'b0; \
    logic link``i``_rx_sop = 1'b0; \
    logic link``i``_rx_vc = 1'b0; \
    logic link``i``_rx_err = 1'b0; \
    logic [1:0] link``i``_tx_credit = 2'b00; \
    logic [1:0] link``i``_rx_credit; \
    logic [63:0] link``i``_tx_data; \
    logic link``i``_tx_valid; \
    logic link``i``_tx_sop; \
    logic link``i``_tx_vc; \
    logic link``i``_tx_err;

  `LINK_PINS(0)
  `LINK_PINS(1)
  `LINK_PINS(2)
  `LINK_PINS(3)
  `LINK_PINS(4)
  `LINK_PINS(5)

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

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] occ_tree_pulses = 3'd0;
  logic [2:0] occ_noc_pulses = 3'd0;

  // A netlist takes no parameters. The scan outputs are left out of the
  // check, because after stitching each one shows a flop without a reset.
  if (NETLIST) begin : gen_netlist
    cru dut (.*, .scan_in('0), .scan_out());
  end else begin : gen_rtl
    cru #(.LEAVES(LEAVES)) dut (.*, .scan_in('0), .scan_out());
  end

  // Unknown samples by output
  int samples [string];
  int unknown [string];
  realtime first_unknown [string];
  bit running = 1'b1;

  function automatic void sample(string name, bit is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // Data, the error bit and tlast may be unknown only while their valid is low
  function automatic void sample_data(string name, bit is_unknown, logic valid);
    sample(name, is_unknown && valid !== 1'b0);
  endfunction

  `define SAMPLE_LINK(i) \
    sample($sformatf("link%0d_tx_valid", i), $isunknown(link``i``_tx_valid)); \
    sample($sformatf("link%0d_tx_sop", i), $isunknown(link``i``_tx_sop)); \
    sample($sformatf("link%0d_tx_vc", i), $isunknown(link``i``_tx_vc)); \
    sample_data($sformatf("link%0d_tx_err", i), $isunknown(link``i``_tx_err), link``i``_tx_valid); \
    sample($sformatf("link%0d_rx_credit", i), $isunknown(link``i``_rx_credit)); \
    sample_data($sformatf("link%0d_tx_data", i), $isunknown(link``i``_tx_data), link``i``_tx_valid);

  // Outputs are sampled at the falling edge of their own clock, from the rise
  // of their own reset pin to the end
  always @(negedge clk_tree) begin
    if (running && rst_tree_n === 1'b1) begin
      `SAMPLE_LINK(0)
      `SAMPLE_LINK(1)
      `SAMPLE_LINK(2)
      `SAMPLE_LINK(3)
      `SAMPLE_LINK(4)
      `SAMPLE_LINK(5)
    end
  end

  always @(negedge clk_noc) begin
    if (running && rst_noc_n === 1'b1) begin
      sample("axis_in_tready", $isunknown(axis_in_tready));
      sample("axis_out_tvalid", $isunknown(axis_out_tvalid));
      sample_data("axis_out_tlast", $isunknown(axis_out_tlast), axis_out_tvalid);
      sample_data("axis_out_tdata", $isunknown(axis_out_tdata), axis_out_tvalid);
    end
  end

  always @(negedge clk_reg) begin
    if (running && rst_reg_n === 1'b1) begin
      sample("reg_ack", $isunknown(reg_ack));
      sample_data("reg_rdata", $isunknown(reg_rdata), reg_ack);
    end
  end

  // Reset sequence
  // Each pin rises at a falling edge of its clock once it has been low for
  // its minimum number of rising edges. The register reset stays low until
  // the tree reset has risen, so that the tree side's answer is cleared
  // before the register side samples it.
  int idle_cycles = 600;
  realtime tree_release;
  realtime noc_release;
  realtime reg_release;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    fork
      begin
        repeat (TREE_RESET_CYCLES) @(posedge clk_tree);
        @(negedge clk_tree);
        rst_tree_n = 1'b1;
        tree_release = $realtime;
      end
      begin
        repeat (NOC_RESET_CYCLES) @(posedge clk_noc);
        @(negedge clk_noc);
        rst_noc_n = 1'b1;
        noc_release = $realtime;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        wait (rst_tree_n === 1'b1);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_release = $realtime;
      end
    join
    $display("reset_x: rst_tree_n, rst_noc_n and rst_reg_n rose at %0.3f, %0.3f and %0.3f ns",
             tree_release, noc_release, reg_release);
    repeat (idle_cycles) @(posedge clk_tree);
    running = 1'b0;
    report();
    $finish;
  end

  // Summary
  task automatic report();
    int total_samples = 0;
    int total_unknown = 0;
    int failing = 0;
    foreach (samples[name]) begin
      total_samples += samples[name];
      total_unknown += unknown[name];
      if (unknown[name] != 0) begin
        failing++;
        $display("UNKNOWN %s %0d of %0d samples, first at %0.3f ns", name, unknown[name], samples[name],
                 first_unknown[name]);
      end
    end
    $display("RESULT reset_x outputs=%0d samples=%0d unknown=%0d failing=%0d idle_cycles=%0d",
             samples.num(), total_samples, total_unknown, failing, idle_cycles);
    if (failing != 0) begin
      $error("reset_x: %0d outputs were unknown after reset", failing);
    end
  endtask

endmodule
