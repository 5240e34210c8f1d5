// Two scan chains of SDFH flops, five and four long, stitched as the flow does
module cru (clk_tree, clk_noc, clk_reg, scan_clk, rst_tree_n, rst_noc_n, rst_reg_n,
    link0_rx_valid, link0_tx_valid, test_mode, scan_en, scan_in, scan_out);
  input clk_tree;
  input clk_noc;
  input clk_reg;
  input scan_clk;
  input rst_tree_n;
  input rst_noc_n;
  input rst_reg_n;
  input link0_rx_valid;
  output link0_tx_valid;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_root;
  wire d1;
  wire d3;
  wire a0;
  wire a1;
  wire a2;
  wire a3;
  wire a4;
  wire b0;
  wire b1;
  wire b2;
  wire b3;

  BUFx4_ASAP7_75t_R clock_buffer (.A(scan_clk), .Y(clk_root));
  INVx1_ASAP7_75t_R data_inverter (.A(a0), .Y(d1));
  NAND2xp5_ASAP7_75t_L data_gate (.A(a2), .B(link0_rx_valid), .Y(d3));

  SDFHx1_ASAP7_75t_R \u_tree.state_reg[0]  (.CLK(clk_root), .D(link0_rx_valid), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \u_tree.state_reg[1]  (.CLK(clk_root), .D(d1), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx2_ASAP7_75t_R \u_tree.state_reg[2]  (.CLK(clk_root), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_SL \u_tree.state_reg[3]  (.CLK(clk_root), .D(d3), .SE(scan_en), .SI(a2), .QN(a3));
  SDFHx1_ASAP7_75t_R \u_tree.state_reg[4]  (.CLK(clk_root), .D(a3), .SE(scan_en), .SI(a3), .QN(a4));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(a4), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \u_noc.count_reg[0]  (.CLK(clk_root), .D(a4), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R \u_noc.count_reg[1]  (.CLK(clk_root), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_L \u_noc.count_reg[2]  (.CLK(clk_root), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_R \u_noc.count_reg[3]  (.CLK(clk_root), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
  BUFx2_ASAP7_75t_SL scan_out_buffer_1 (.A(b3), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R link_buffer (.A(b3), .Y(link0_tx_valid));
endmodule
