// Four of ten logic cells are SLVT, with a tap, fill and a macro beside them
module cru (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire [27:0] rd;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  OR2x2_ASAP7_75t_L u7 (.A(n6), .B(a), .Y(n7));
  XOR2xp5_ASAP7_75t_R u8 (.A(n7), .B(b), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(n9));
  INVx1_ASAP7_75t_R u10 (.A(n9), .Y(y));
  fakeram7_64x28 u_table (.clk(clk), .ce_in(a), .we_in(b), .addr_in({n1, n2, n3, n4, n5, n6}),
    .wd_in({28{n7}}), .rd_out(rd));
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLER_ASAP7_75t_R fill_1 ();
  FILLERxp5_ASAP7_75t_R fill_2 ();
endmodule
