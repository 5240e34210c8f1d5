// On-chip clock controller. In functional mode the glitch-free mux passes the
// PLL clock. In test mode it passes the OR of scan_clk, gated by scan_en for
// shift, and a gate on the PLL clock that opens for exactly `pulses` cycles
// (0 to 4) once the synchronized scan_en has fallen. The tester holds scan_clk
// low through capture and changes scan_en only while scan_clk is low, and the
// pulse gate is closed through shift, so the OR never glitches.
module cru_occ (
  input  logic       clk_pll,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] pulses,
  output logic       clk_out
);

  // Capture pulse count on the PLL clock
  logic       scan_en_sync;
  logic       scan_en_last;
  logic [2:0] remaining;
  logic       pulse_enable;

  cru_sync #(.WIDTH(1)) u_scan_en_sync (
    .clk(clk_pll),
    .rst(1'b0),
    .d(scan_en),
    .q(scan_en_sync)
  );

  // The count needs no reset, because it is cleared while test_mode is low
  // and while scan_en is high, which also keeps the pulse gate shut through
  // shift.
  always_ff @(posedge clk_pll) begin
    scan_en_last <= scan_en_sync;
    if (!test_mode || scan_en_sync) begin
      remaining <= 3'd0;
    end else if (scan_en_last) begin
      remaining <= pulses;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  assign pulse_enable = remaining != 3'd0;

  // Test clock
  logic capture_clk;
  logic shift_clk;
  logic test_clk;

  cru_clock_gate u_capture_gate (
    .clk(clk_pll),
    .enable(pulse_enable),
    .test_enable(1'b0),
    .gclk(capture_clk)
  );

  cru_clock_gate u_shift_gate (
    .clk(scan_clk),
    .enable(scan_en),
    .test_enable(1'b0),
    .gclk(shift_clk)
  );

  assign test_clk = shift_clk | capture_clk;

  // Root mux
  cru_clock_mux u_mux (
    .clk_func(clk_pll),
    .clk_test(test_clk),
    .select_test(test_mode),
    .rst_n(rst_n),
    .clk_out(clk_out)
  );

endmodule
