// Second top of the four-state reset check on the RTL. It starts the two
// registered stages of each reset synchronizer asserted, as a power-up
// whose domain clocks ran while the pins were low would leave them. Left
// unknown, they make every `if (rst)` of the domain take its else branch
// for two edges, which the simulator resolves optimistically, so that a
// register without a reset could come out of them known.
module reset_x_start;
  initial begin
    reset_x_tb.gen_rtl.dut.u_rst_tree.third = 1'b1;
    reset_x_tb.gen_rtl.dut.u_rst_tree.fourth = 1'b1;
    reset_x_tb.gen_rtl.dut.u_rst_noc.third = 1'b1;
    reset_x_tb.gen_rtl.dut.u_rst_noc.fourth = 1'b1;
    reset_x_tb.gen_rtl.dut.u_rst_reg.third = 1'b1;
    reset_x_tb.gen_rtl.dut.u_rst_reg.fourth = 1'b1;
  end
endmodule
