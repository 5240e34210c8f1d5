// Clock controllers A and B and the register-port mux, wired as in the CRU
module occ_dut (
  input  logic       clk_tree,
  input  logic       clk_noc,
  input  logic       clk_reg,
  input  logic       scan_clk,
  input  logic       rst_tree_n,
  input  logic       rst_noc_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] occ_tree_pulses,
  input  logic [2:0] occ_noc_pulses,
  output logic       clk_tree_root,
  output logic       clk_noc_root,
  output logic       clk_reg_root
);

  cru_occ u_occ_tree (
    .clk_pll(clk_tree),
    .scan_clk(scan_clk),
    .rst_n(rst_tree_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(occ_tree_pulses),
    .clk_out(clk_tree_root)
  );

  cru_occ u_occ_noc (
    .clk_pll(clk_noc),
    .scan_clk(scan_clk),
    .rst_n(rst_noc_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(occ_noc_pulses),
    .clk_out(clk_noc_root)
  );

  cru_clock_mux u_mux_reg (
    .clk_func(clk_reg),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .rst_n(rst_reg_n),
    .clk_out(clk_reg_root)
  );

endmodule
