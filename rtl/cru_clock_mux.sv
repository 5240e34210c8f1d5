// Glitch-free clock mux at the root of a clock tree. Each input has a branch
// enable that is synchronized on the falling edge of that input's own clock,
// so a branch opens and closes only while its clock is low, and a branch opens
// only after the other one has closed. The test branch is cleared
// asynchronously by the raw reset pin, so a mux that powers up on the test
// side without a test clock still opens its functional branch.
module cru_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  input  logic rst_n,
  output logic clk_out
);

  logic func_capture;
  logic func_on;
  logic test_capture;
  logic test_on;

  // Functional branch
  always_ff @(negedge clk_func) begin
    func_capture <= ~select_test & ~test_on;
    func_on <= func_capture;
  end

  // Test branch
  always_ff @(negedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      test_capture <= 1'b0;
      test_on <= 1'b0;
    end else begin
      test_capture <= select_test & ~func_on;
      test_on <= test_capture;
    end
  end

  assign clk_out = (clk_func & func_on) | (clk_test & test_on);

endmodule
