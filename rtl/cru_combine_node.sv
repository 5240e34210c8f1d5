// Two-input combine node with exactly NODE_STAGES register stages for every operation.
// The FP64 adder fills all three stages. Every other result is ready in the first
// stage and is carried through two registers to meet it at the output register.
// The node delays op, kind and the error flag alongside the data, so the next level
// takes them from out_op, out_kind and y_err.
module cru_combine_node import cru_pkg::*; (
  input  logic        clk,
  input  logic [2:0]  op,
  input  logic [1:0]  kind,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        a_err,
  input  logic        b_err,
  output logic [63:0] y,
  output logic        y_err,
  output logic [2:0]  out_op,
  output logic [1:0]  out_kind
);

  // Decode
  logic is_float;
  logic is_signed;

  assign is_float = kind == TYPE_FP64;
  assign is_signed = kind == TYPE_SINT;

  // Integer order
  // Flipping the sign bits turns a signed compare into an unsigned one.
  logic [63:0] a_int_key;
  logic [63:0] b_int_key;
  logic        a_int_below;

  assign a_int_key = {a[63] ^ is_signed, a[62:0]};
  assign b_int_key = {b[63] ^ is_signed, b[62:0]};
  assign a_int_below = a_int_key < b_int_key;

  // Float order
  logic [63:0] float_extreme;

  cru_fp64_minmax u_minmax (
    .a(a),
    .b(b),
    .take_max(op == OP_MAX),
    .y(float_extreme)
  );

  // Single-stage results
  logic [63:0] quick;

  always_comb begin
    case (op)
      OP_SUM: quick = a + b;
      OP_MIN: quick = is_float ? float_extreme : (a_int_below ? a : b);
      OP_MAX: quick = is_float ? float_extreme : (a_int_below ? b : a);
      OP_AND: quick = a & b;
      OP_OR: quick = a | b;
      OP_XOR: quick = a ^ b;
      default: quick = 64'd0;
    endcase
  end

  // Float sum
  logic [63:0] float_sum;

  cru_fp64_add u_add (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(float_sum)
  );

  // Stage registers
  logic [63:0] quick_1;
  logic [63:0] quick_2;
  logic [2:0]  op_1;
  logic [2:0]  op_2;
  logic [1:0]  kind_1;
  logic [1:0]  kind_2;
  logic        err_1;
  logic        err_2;

  always_ff @(posedge clk) begin
    quick_1 <= quick;
    quick_2 <= quick_1;
    op_1 <= op;
    op_2 <= op_1;
    kind_1 <= kind;
    kind_2 <= kind_1;
    err_1 <= a_err | b_err;
    err_2 <= err_1;
  end

  // Output register
  always_ff @(posedge clk) begin
    y <= (op_2 == OP_SUM && kind_2 == TYPE_FP64) ? float_sum : quick_2;
    y_err <= err_2;
    out_op <= op_2;
    out_kind <= kind_2;
  end

endmodule
