// Binary64 minimum and maximum, with -0 below +0 and the canonical NaN for any NaN input
module cru_fp64_minmax import cru_pkg::*; (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        take_max,
  output logic [63:0] y
);

  logic        a_nan;
  logic        b_nan;
  logic [63:0] a_key;
  logic [63:0] b_key;
  logic        a_below;

  assign a_nan = (a[62:52] == 11'h7FF) && (a[51:0] != 52'd0);
  assign b_nan = (b[62:52] == 11'h7FF) && (b[51:0] != 52'd0);

  // Order keys
  // Inverting a negative value and setting the sign bit of a positive one gives words
  // whose unsigned order is the numeric order, with -0 just below +0.
  assign a_key = a[63] ? ~a : {1'b1, a[62:0]};
  assign b_key = b[63] ? ~b : {1'b1, b[62:0]};
  assign a_below = a_key < b_key;

  always_comb begin
    if (a_nan | b_nan) begin
      y = FP64_QNAN;
    end else if (a_below ^ take_max) begin
      y = a;
    end else begin
      y = b;
    end
  end

endmodule
