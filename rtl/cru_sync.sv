// Two-flop synchronizer for a level from another clock domain
module cru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= d;
    if (rst) begin
      q <= '0;
    end else begin
      q <= capture;
    end
  end

endmodule
