// Kit flip-flop with asynchronous clear and set, as the reset synchronizer
// uses it
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);
  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule

// The synchronizer's output, as the registers behind it sample it at rising
// edges, is never high at one edge alone
module reset_pulse (
  input logic clk,
  input logic rst_n
);
  logic rst;
  logic [1:0] started = 2'b00;
  logic [1:0] seen = 2'b00;

  cru_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );

  always_ff @(posedge clk) begin
    started <= (started == 2'b11) ? started : started + 2'b01;
    seen <= {seen[0], rst};
  end

  // The pin is low at power-up, and the two stages without a set hold
  // unknown values until it has been clocked through them
  always_comb begin
    if (started == 2'b00) assume (!rst_n);
  end

  always_ff @(posedge clk) begin
    if (started == 2'b11 && seen == 2'b01) assert (rst);
  end
endmodule
