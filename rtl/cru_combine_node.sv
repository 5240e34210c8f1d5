// Two-input combine node with exactly NODE_STAGES register stages for every operation.
// Stage 1 registers both operands, one magnitude compare of their low 63 bits with the
// min/max choice that follows from it, and the FP64 adder's exponent distance. Stage 2
// forms the integer, bitwise and min/max results and the FP64 addition, and stage 3
// rounds the sum and picks the output. Op, kind and the error flag travel alongside,
// so the next level takes them from out_op, out_kind and y_err.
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

  // Register copies
  // A select that reaches all 64 result bits is registered once for each 8 bits, since
  // a tree of buffers on one register would cost more than the stage can spare.
  localparam int GROUP = 8;
  localparam int GROUPS = 8;

  // Decode
  logic is_float;
  logic is_signed;
  logic is_max;
  logic is_order;

  assign is_float = kind == TYPE_FP64;
  assign is_signed = kind == TYPE_SINT;
  assign is_max = op == OP_MAX;
  assign is_order = (op == OP_MIN) || (op == OP_MAX);

  // Magnitude order of the low 63 bits, shared by min, max and the FP64 adder
  logic below;
  logic equal;

  assign below = a[62:0] < b[62:0];
  assign equal = a[62:0] == b[62:0];

  // Integer order
  // With equal sign bits the low bits decide. Otherwise the negative value is lower
  // when signed, and the one with bit 63 clear when unsigned.
  logic int_lower;

  assign int_lower = (a[63] == b[63]) ? below : (is_signed ? a[63] : b[63]);

  // Float order
  logic float_take_a;
  logic float_nan;

  cru_fp64_minmax u_minmax (
    .a(a),
    .b(b),
    .below(below),
    .equal(equal),
    .take_max(is_max),
    .take_a(float_take_a),
    .nan(float_nan)
  );

  // Result choice
  logic take_a;
  logic take_nan;

  assign take_a = is_float ? float_take_a : (int_lower ^ is_max);
  assign take_nan = is_float & float_nan;

  // Stage 1 registers
  // The min/max choice is registered apart from the operation, so the compare drives
  // one group of copies and the operation decode another.
  logic [63:0]       a_1;
  logic [63:0]       b_1;
  logic [GROUPS-1:0] sum_1;
  logic [GROUPS-1:0] order_1;
  logic [GROUPS-1:0] take_a_1;
  logic [GROUPS-1:0] nan_1;
  logic [GROUPS-1:0] and_1;
  logic [GROUPS-1:0] or_1;
  logic [GROUPS-1:0] xor_1;
  logic              float_sum_1;
  logic [2:0]        op_1;
  logic [1:0]        kind_1;
  logic              err_1;

  always_ff @(posedge clk) begin
    a_1 <= a;
    b_1 <= b;
    sum_1 <= {GROUPS{op == OP_SUM}};
    order_1 <= {GROUPS{is_order & ~take_nan}};
    take_a_1 <= {GROUPS{take_a}};
    nan_1 <= {GROUPS{is_order & take_nan}};
    and_1 <= {GROUPS{op == OP_AND}};
    or_1 <= {GROUPS{op == OP_OR}};
    xor_1 <= {GROUPS{op == OP_XOR}};
    float_sum_1 <= (op == OP_SUM) && is_float;
    op_1 <= op;
    kind_1 <= kind;
    err_1 <= a_err | b_err;
  end

  // Float sum
  logic [63:0] float_sum;

  cru_fp64_add u_add (
    .clk(clk),
    .a(a),
    .b(b),
    .swap(below),
    .same(equal),
    .a_1(a_1),
    .b_1(b_1),
    .sum(float_sum)
  );

  // Integer and bitwise results
  // Operations 6 and 7 select nothing and give 0.
  logic [63:0] int_sum;
  logic [63:0] quick;

  assign int_sum = a_1 + b_1;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      quick[i] = (sum_1[i / GROUP] & int_sum[i])
               | (order_1[i / GROUP] & take_a_1[i / GROUP] & a_1[i])
               | (order_1[i / GROUP] & ~take_a_1[i / GROUP] & b_1[i])
               | (nan_1[i / GROUP] & FP64_QNAN[i])
               | (and_1[i / GROUP] & a_1[i] & b_1[i])
               | (or_1[i / GROUP] & (a_1[i] | b_1[i]))
               | (xor_1[i / GROUP] & (a_1[i] ^ b_1[i]));
    end
  end

  // Stage 2 registers
  logic [63:0]       quick_2;
  logic [GROUPS-1:0] float_sum_2;
  logic [2:0]        op_2;
  logic [1:0]        kind_2;
  logic              err_2;

  always_ff @(posedge clk) begin
    quick_2 <= quick;
    float_sum_2 <= {GROUPS{float_sum_1}};
    op_2 <= op_1;
    kind_2 <= kind_1;
    err_2 <= err_1;
  end

  // Output register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      y[i] <= float_sum_2[i / GROUP] ? float_sum[i] : quick_2[i];
    end
    y_err <= err_2;
    out_op <= op_2;
    out_kind <= kind_2;
  end

endmodule
