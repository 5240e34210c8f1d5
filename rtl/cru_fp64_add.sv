// IEEE 754 binary64 adder in three stages, round to nearest even, subnormals kept.
// Stage 1 unpacks both operands, orders them by magnitude and aligns the smaller
// significand, keeping guard, round and sticky bits. Stage 2 adds or subtracts and
// counts leading zeros, with the count stopped where the result would fall below the
// smallest normal exponent. Stage 3 normalizes, rounds and packs, and the caller
// registers `sum` as the end of the third stage.
module cru_fp64_add import cru_pkg::*; (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  // Unpack
  logic        a_sign;
  logic        b_sign;
  logic [10:0] a_exp;
  logic [10:0] b_exp;
  logic [52:0] a_sig;
  logic [52:0] b_sig;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_sign = a[63];
  assign b_sign = b[63];
  assign a_exp = (a[62:52] == 11'd0) ? 11'd1 : a[62:52];
  assign b_exp = (b[62:52] == 11'd0) ? 11'd1 : b[62:52];
  assign a_sig = {a[62:52] != 11'd0, a[51:0]};
  assign b_sig = {b[62:52] != 11'd0, b[51:0]};
  assign a_inf = (a[62:52] == 11'h7FF) && (a[51:0] == 52'd0);
  assign b_inf = (b[62:52] == 11'h7FF) && (b[51:0] == 52'd0);
  assign a_nan = (a[62:52] == 11'h7FF) && (a[51:0] != 52'd0);
  assign b_nan = (b[62:52] == 11'h7FF) && (b[51:0] != 52'd0);

  // Order by magnitude
  logic        swap;
  logic [10:0] a_minus_b;
  logic [10:0] b_minus_a;
  logic [10:0] exp_diff;
  logic [5:0]  shift;
  logic [52:0] big_sig;
  logic [52:0] small_sig;
  logic [10:0] big_exp;
  logic        big_sign;

  assign swap = b[62:0] > a[62:0];
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign exp_diff = swap ? b_minus_a : a_minus_b;
  assign shift = (exp_diff > 11'd63) ? 6'd63 : exp_diff[5:0];
  assign big_sig = swap ? b_sig : a_sig;
  assign small_sig = swap ? a_sig : b_sig;
  assign big_exp = swap ? b_exp : a_exp;
  assign big_sign = swap ? b_sign : a_sign;

  // Align the smaller operand
  logic [54:0] small_wide;
  logic [54:0] small_aligned;
  logic [54:0] lost_mask;
  logic        sticky;

  assign small_wide = {small_sig, 2'b00};
  assign small_aligned = small_wide >> shift;
  assign lost_mask = ~({55{1'b1}} << shift);
  assign sticky = |(small_wide & lost_mask);

  // Stage 1 registers
  logic [52:0] s1_big_sig;
  logic [54:0] s1_small;
  logic        s1_sticky;
  logic [10:0] s1_exp;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    s1_big_sig <= big_sig;
    s1_small <= small_aligned;
    s1_sticky <= sticky;
    s1_exp <= big_exp;
    s1_sign <= big_sign;
    s1_subtract <= a_sign ^ b_sign;
    s1_zero_sign <= a_sign & b_sign;
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    s1_inf <= a_inf | b_inf;
  end

  // Add or subtract
  // The frame is carry, 53 significand bits, guard, round and sticky. A difference is
  // never negative, because the larger magnitude is always the minuend.
  logic [56:0] big_frame;
  logic [56:0] small_frame;
  logic [56:0] total;

  assign big_frame = {1'b0, s1_big_sig, 3'b000};
  assign small_frame = {1'b0, s1_small, s1_sticky};
  assign total = big_frame + (s1_subtract ? ~small_frame : small_frame) + {56'd0, s1_subtract};

  // Leading zeros, limited by the exponent
  // A stop bit at position 56 - exp keeps the normalizing shift at or below exp. A
  // result under the smallest normal is then left subnormal with an exponent field of 0.
  // The seven low ones cap the count at 57 when the sum is zero.
  logic [56:0] stop;
  logic [63:0] marked;
  logic [5:0]  lead;

  assign stop = (s1_exp <= 11'd56) ? (57'd1 << (6'd56 - s1_exp[5:0])) : 57'd0;
  assign marked = {total | stop, 7'h7F};

  // Count in a tree of pairs, the high half of each pair first
  logic [31:0]      pair_any;
  logic [31:0]      pair_count;
  logic [15:0]      quad_any;
  logic [15:0][1:0] quad_count;
  logic [7:0]       oct_any;
  logic [7:0][2:0]  oct_count;
  logic [3:0]       hex_any;
  logic [3:0][3:0]  hex_count;
  logic [1:0][4:0]  half_count;
  logic             upper_any;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pair_any[i] = marked[2 * i + 1] | marked[2 * i];
      pair_count[i] = ~marked[2 * i + 1];
    end
    for (int i = 0; i < 16; i++) begin
      quad_any[i] = pair_any[2 * i + 1] | pair_any[2 * i];
      quad_count[i] = pair_any[2 * i + 1] ? {1'b0, pair_count[2 * i + 1]} : {1'b1, pair_count[2 * i]};
    end
    for (int i = 0; i < 8; i++) begin
      oct_any[i] = quad_any[2 * i + 1] | quad_any[2 * i];
      oct_count[i] = quad_any[2 * i + 1] ? {1'b0, quad_count[2 * i + 1]} : {1'b1, quad_count[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      hex_any[i] = oct_any[2 * i + 1] | oct_any[2 * i];
      hex_count[i] = oct_any[2 * i + 1] ? {1'b0, oct_count[2 * i + 1]} : {1'b1, oct_count[2 * i]};
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = hex_any[2 * i + 1] ? {1'b0, hex_count[2 * i + 1]} : {1'b1, hex_count[2 * i]};
    end
    upper_any = hex_any[3] | hex_any[2];
    lead = upper_any ? {1'b0, half_count[1]} : {1'b1, half_count[0]};
  end

  // Stage 2 registers
  logic [56:0] s2_total;
  logic [5:0]  s2_lead;
  logic [10:0] s2_exp;
  logic        s2_sign;
  logic        s2_zero;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_lead <= lead;
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_zero <= total == 57'd0;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
  end

  // Normalize and round
  // After the shift the leading one, if any, sits at bit 56. The packed word is the
  // exponent less one plus the significand with its leading one. A carry out of the
  // rounding then moves into the exponent, and a subnormal that rounds up becomes normal.
  logic [56:0] normal;
  logic [52:0] kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [11:0] exp_less_one;
  logic [63:0] packed_word;
  logic        overflow;

  assign normal = s2_total << s2_lead;
  assign kept = normal[56:4];
  assign guard = normal[3];
  assign rest = |normal[2:0];
  assign round_up = guard & (rest | kept[0]);
  assign exp_less_one = {1'b0, s2_exp} - {6'd0, s2_lead};
  assign packed_word = {exp_less_one, 52'd0} + {11'd0, kept} + {63'd0, round_up};
  assign overflow = packed_word[63] | (&packed_word[62:52]);

  // Special results
  always_comb begin
    if (s2_nan) begin
      sum = FP64_QNAN;
    end else if (s2_inf | overflow) begin
      sum = {s2_sign, 11'h7FF, 52'd0};
    end else if (s2_zero) begin
      sum = {s2_zero_sign, 63'd0};
    end else begin
      sum = {s2_sign, packed_word[62:0]};
    end
  end

endmodule
