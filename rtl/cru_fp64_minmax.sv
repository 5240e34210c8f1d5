// Binary64 minimum and maximum choice, with -0 below +0 and the canonical NaN for any NaN input
module cru_fp64_minmax import cru_pkg::*; (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        below,
  input  logic        equal,
  input  logic        take_max,
  output logic        take_a,
  output logic        nan
);

  // below and equal compare a[62:0] with b[62:0], as the node computes them once
  logic a_nan;
  logic b_nan;
  logic a_lower;

  assign a_nan = (a[62:52] == 11'h7FF) && (a[51:0] != 52'd0);
  assign b_nan = (b[62:52] == 11'h7FF) && (b[51:0] != 52'd0);
  assign nan = a_nan | b_nan;

  // Numeric order
  // Of two signs the negative value is lower, -0 included. Two negative values take the
  // reverse of their magnitude order.
  always_comb begin
    if (a[63] != b[63]) begin
      a_lower = a[63];
    end else if (a[63]) begin
      a_lower = ~below & ~equal;
    end else begin
      a_lower = below;
    end
  end

  assign take_a = a_lower ^ take_max;

endmodule
