// Reset synchronizer, caught from the pin at any phase and asserted and
// released only at edges of its own clock
module cru_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic second_n;
  logic third;
  logic fourth;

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

  // Registered assertion
  // The pin sets u_second at any phase of the clock, so we pass it through
  // two more flip-flops before it reaches the domain. Every other register
  // then sees rst change only at an edge, and a register that the reset keeps
  // holds either its old or its new value, never a mix of the two.
  always_ff @(posedge clk) begin
    third <= ~second_n;
    fourth <= third;
  end

  // Scan owns every register in test mode
  assign rst = fourth & ~test_mode;

endmodule
