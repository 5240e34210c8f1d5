// Reset synchronizer, asserted with the pin and released two edges after it rises
module cru_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic second_n;

  // Kit flip-flops with asynchronous set and clear, so the reset also holds
  // in simulation when the pin is low from time zero without an edge. The
  // first stage is cleared and the second set, so the first stage's QN feeds
  // the second directly.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(second_n)
  );

  // Scan owns every register in test mode
  assign rst = ~second_n & ~test_mode;

endmodule
