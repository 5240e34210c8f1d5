// IEEE 754 binary64 adder in three stages, round to nearest even, subnormals kept.
// Stage 1 finds the exponent distance and the sticky bit's trailing-zero count. Stage 2
// takes the smaller operand by the node's magnitude compare, aligns it and adds or
// subtracts, and anticipates the leading zeros of a difference. Stage 3 rounds a result
// that moves at most two places, and normalizes one with three or more leading zeros,
// which is always exact.
module cru_fp64_add import cru_pkg::*; (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        swap,
  input  logic        same,
  input  logic [63:0] a_1,
  input  logic [63:0] b_1,
  output logic [63:0] sum
);

  // swap is a[62:0] < b[62:0] and same is a[62:0] == b[62:0], from the node's compare.
  // a_1 and b_1 are the node's stage 1 registers of the operands.

  // Register copies
  // A shift step or select reaches a whole significand, and the buffer tree that it
  // would need costs more than the stage has to spare. Each group of 8 bits therefore
  // has its own copy of the select register, and a shift step has one in each
  // polarity, because the flip-flops have an inverted output only.
  localparam int GROUP = 8;
  localparam int GROUPS = 8;

  // Leading zeros, 64 for a zero word, in a tree of pairs with the high half first
  function automatic logic [6:0] leading_zeros(input logic [63:0] word);
    logic [31:0]      pair_any;
    logic [31:0]      pair_count;
    logic [15:0]      quad_any;
    logic [15:0][1:0] quad_count;
    logic [7:0]       oct_any;
    logic [7:0][2:0]  oct_count;
    logic [3:0]       hex_any;
    logic [3:0][3:0]  hex_count;
    logic [1:0]       half_any;
    logic [1:0][4:0]  half_count;
    for (int k = 0; k < 32; k++) begin
      pair_any[k] = word[2 * k + 1] | word[2 * k];
      pair_count[k] = ~word[2 * k + 1];
    end
    for (int k = 0; k < 16; k++) begin
      quad_any[k] = pair_any[2 * k + 1] | pair_any[2 * k];
      quad_count[k] = pair_any[2 * k + 1] ? {1'b0, pair_count[2 * k + 1]} : {1'b1, pair_count[2 * k]};
    end
    for (int k = 0; k < 8; k++) begin
      oct_any[k] = quad_any[2 * k + 1] | quad_any[2 * k];
      oct_count[k] = quad_any[2 * k + 1] ? {1'b0, quad_count[2 * k + 1]} : {1'b1, quad_count[2 * k]};
    end
    for (int k = 0; k < 4; k++) begin
      hex_any[k] = oct_any[2 * k + 1] | oct_any[2 * k];
      hex_count[k] = oct_any[2 * k + 1] ? {1'b0, oct_count[2 * k + 1]} : {1'b1, oct_count[2 * k]};
    end
    for (int k = 0; k < 2; k++) begin
      half_any[k] = hex_any[2 * k + 1] | hex_any[2 * k];
      half_count[k] = hex_any[2 * k + 1] ? {1'b0, hex_count[2 * k + 1]} : {1'b1, hex_count[2 * k]};
    end
    if (half_any[1]) begin
      return {2'b00, half_count[1]};
    end else if (half_any[0]) begin
      return {2'b01, half_count[0]};
    end
    return 7'd64;
  endfunction

  // Trailing zeros of a significand with its two low zero bits, 64 when it is zero
  function automatic logic [6:0] trailing_zeros(input logic [52:0] significand);
    logic [54:0] wide;
    logic [63:0] reversed;
    wide = {significand, 2'b00};
    reversed = '0;
    for (int k = 0; k < 55; k++) begin
      reversed[63 - k] = wide[k];
    end
    return leading_zeros(reversed);
  endfunction

  // Unpack
  // A subnormal counts as exponent 1, which only sets the low bit of a zero field.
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
  assign a_exp = {a[62:53], a[52] | (a[62:52] == 11'd0)};
  assign b_exp = {b[62:53], b[52] | (b[62:52] == 11'd0)};
  assign a_sig = {a[62:52] != 11'd0, a[51:0]};
  assign b_sig = {b[62:52] != 11'd0, b[51:0]};
  assign a_inf = (a[62:52] == 11'h7FF) && (a[51:0] == 52'd0);
  assign b_inf = (b[62:52] == 11'h7FF) && (b[51:0] == 52'd0);
  assign a_nan = (a[62:52] == 11'h7FF) && (a[51:0] != 52'd0);
  assign b_nan = (b[62:52] == 11'h7FF) && (b[51:0] != 52'd0);

  // Exponent distance
  // The distance and the larger exponent follow the exponents' own order, so the
  // magnitude compare only reaches registers in this stage. The order and the far case
  // (a distance of 64 or more) come from comparisons, and the distance itself only
  // needs the low six bits of a difference. A far operand is cleared by the operand
  // select in stage 2.
  logic        b_exp_above;
  logic [5:0]  a_over_b;
  logic [5:0]  b_over_a;
  logic [5:0]  distance;
  logic        far;

  assign b_exp_above = b_exp > a_exp;
  assign a_over_b = a_exp[5:0] - b_exp[5:0];
  assign b_over_a = b_exp[5:0] - a_exp[5:0];
  assign distance = b_exp_above ? b_over_a : a_over_b;
  assign far = ({1'b0, a_exp} >= {1'b0, b_exp} + 12'd64) || ({1'b0, b_exp} >= {1'b0, a_exp} + 12'd64);

  // Stage 1 registers
  // The stop decode in stage 2 has its own copy of the larger exponent.
  logic [GROUPS-1:0]      s1_big_b;
  logic [GROUPS-1:0]      s1_small_a;
  logic [GROUPS-1:0]      s1_small_b;
  logic [5:0][GROUPS-1:0] s1_step;
  logic [5:0][GROUPS-1:0] s1_step_n;
  logic [GROUPS-1:0]      s1_subtract;
  logic                   s1_swap;
  logic [5:0]             s1_distance;
  logic                   s1_far;
  logic [6:0]             s1_a_trailing;
  logic [6:0]             s1_b_trailing;
  logic                   s1_a_nonzero;
  logic                   s1_b_nonzero;
  logic [10:0]            s1_exp;
  logic [10:0]            s1_stop_exp;
  logic                   s1_sign;
  logic                   s1_zero;
  logic                   s1_zero_sign;
  logic                   s1_nan;
  logic                   s1_inf;

  always_ff @(posedge clk) begin
    s1_big_b <= {GROUPS{swap}};
    s1_small_a <= {GROUPS{swap & ~far}};
    s1_small_b <= {GROUPS{~swap & ~far}};
    for (int step = 0; step < 6; step++) begin
      s1_step[step] <= {GROUPS{distance[step]}};
      s1_step_n[step] <= {GROUPS{~distance[step]}};
    end
    s1_subtract <= {GROUPS{a_sign ^ b_sign}};
    s1_swap <= swap;
    s1_distance <= distance;
    s1_far <= far;
    s1_a_trailing <= trailing_zeros(a_sig);
    s1_b_trailing <= trailing_zeros(b_sig);
    s1_a_nonzero <= a_sig != 53'd0;
    s1_b_nonzero <= b_sig != 53'd0;
    s1_exp <= b_exp_above ? b_exp : a_exp;
    s1_stop_exp <= b_exp_above ? b_exp : a_exp;
    s1_sign <= swap ? b_sign : a_sign;
    s1_zero <= same & ((a_sign ^ b_sign) | (a[62:0] == 63'd0));
    s1_zero_sign <= a_sign & b_sign;
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    s1_inf <= a_inf | b_inf;
  end

  // Pick the operands
  logic [52:0] a_sig_1;
  logic [52:0] b_sig_1;
  logic [52:0] big_sig;
  logic [52:0] small_sig;
  logic [54:0] small_wide;

  assign a_sig_1 = {a_1[62:52] != 11'd0, a_1[51:0]};
  assign b_sig_1 = {b_1[62:52] != 11'd0, b_1[51:0]};

  always_comb begin
    for (int i = 0; i < 53; i++) begin
      big_sig[i] = s1_big_b[i / GROUP] ? b_sig_1[i] : a_sig_1[i];
      small_sig[i] = (s1_small_a[i / GROUP] & a_sig_1[i]) | (s1_small_b[i / GROUP] & b_sig_1[i]);
    end
  end

  assign small_wide = {small_sig, 2'b00};

  // Align
  // Six steps from the low distance bit up, on a word padded with zeros above.
  logic [6:0][86:0] align_step;
  logic [54:0]      small_aligned;

  always_comb begin
    align_step[0] = {32'd0, small_wide};
    for (int step = 1; step < 7; step++) begin
      align_step[step] = '0;
      for (int i = 0; i < 55; i++) begin
        align_step[step][i] = (s1_step_n[step - 1][i / GROUP] & align_step[step - 1][i])
                            | (s1_step[step - 1][i / GROUP] & align_step[step - 1][i + (1 << (step - 1))]);
      end
    end
  end

  assign small_aligned = align_step[6][54:0];

  // Sticky bit of the alignment
  // A bit is lost when the lowest one of the operand lies below the distance.
  logic [6:0] small_trailing;
  logic       small_nonzero;
  logic       sticky;

  assign small_trailing = s1_swap ? s1_a_trailing : s1_b_trailing;
  assign small_nonzero = s1_swap ? s1_a_nonzero : s1_b_nonzero;
  assign sticky = s1_far ? small_nonzero : (small_trailing < {1'b0, s1_distance});

  // Add or subtract
  // The frame is carry, 53 significand bits, guard, round and sticky. A difference is
  // never negative, because the larger magnitude is always the minuend. The sticky bit
  // passes to bit 0 unchanged, so it only decides the carry into bit 1.
  logic [55:0] big_frame;
  logic [55:0] small_frame;
  logic [55:0] upper;
  logic [56:0] total;

  assign big_frame = {1'b0, big_sig, 2'b00};

  always_comb begin
    for (int i = 0; i < 55; i++) begin
      small_frame[i] = small_aligned[i] ^ s1_subtract[i / GROUP];
    end
    small_frame[55] = s1_subtract[55 / GROUP];
  end

  assign upper = big_frame + small_frame + {55'd0, s1_subtract[0] & ~sticky};
  assign total = {upper, sticky};

  // Exponent limit
  // A stop bit at position 56 - exp keeps the normalizing shift at or below exp. A
  // result under the smallest normal is then left subnormal with an exponent field of 0.
  logic [56:0] stop;

  assign stop = (s1_stop_exp <= 11'd56) ? (57'd1 << (6'd56 - s1_stop_exp[5:0])) : 57'd0;

  // Leading zeros of a difference
  // Only operands at most one exponent apart can lose three or more leading bits, so
  // the anticipation takes the operand after the first alignment step alone. Position
  // i is marked where the operands differ and bit i - 1 does not borrow. The first mark
  // is the leading one or the bit above it.
  logic [56:0] near_big;
  logic [56:0] near_small;
  logic [56:0] marks;
  logic [6:0]  marked_zeros;
  logic [5:0]  lead;
  logic [56:0] above_stop;
  logic        capped;

  assign near_big = {1'b0, big_sig, 3'b000};
  assign near_small = {1'b0, align_step[1][54:0], 1'b0};

  always_comb begin
    marks[0] = near_big[0] ^ near_small[0];
    for (int i = 1; i < 57; i++) begin
      marks[i] = (near_big[i] ^ near_small[i]) & (near_big[i - 1] | ~near_small[i - 1]);
    end
  end

  assign marked_zeros = leading_zeros({marks | stop, 7'h00});
  assign lead = marked_zeros[5:0];

  // The count is capped when no mark lies above the stop bit.
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      above_stop[i] = {1'b0, s1_stop_exp} + 12'(i) > 12'd56;
    end
  end

  assign capped = (s1_stop_exp <= 11'd56) && ((marks & above_stop) == 57'd0);

  // Stage 2 registers
  // The exponents that stage 3 can need, from exp - 2 to exp + 2, are registered
  // ready made with their overflow, so no carry chain follows the rounding there.
  // exp - 2 wraps for exp 1, which never takes the shift by two.
  logic [56:0]            s2_total;
  logic [GROUPS-1:0]      s2_top;
  logic [GROUPS-1:0]      s2_second;
  logic [GROUPS-1:0]      s2_third;
  logic [GROUPS-1:0]      s2_exp_one;
  logic [GROUPS-1:0]      s2_exp_two;
  logic [5:0][GROUPS-1:0] s2_lead;
  logic [5:0][GROUPS-1:0] s2_lead_n;
  logic [GROUPS-1:0]      s2_capped;
  logic [4:0][11:0]       s2_exp_near;
  logic [4:0]             s2_exp_over;
  logic                   s2_sign;
  logic [GROUPS-1:0]      s2_special;
  logic                   s2_special_sign;
  logic                   s2_special_ones;
  logic                   s2_special_quiet;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_top <= {GROUPS{total[56]}};
    s2_second <= {GROUPS{total[55]}};
    s2_third <= {GROUPS{total[54]}};
    s2_exp_one <= {GROUPS{s1_exp == 11'd1}};
    s2_exp_two <= {GROUPS{s1_exp == 11'd2}};
    for (int step = 0; step < 6; step++) begin
      s2_lead[step] <= {GROUPS{lead[step]}};
      s2_lead_n[step] <= {GROUPS{~lead[step]}};
    end
    s2_capped <= {GROUPS{capped}};
    for (int offset = 0; offset < 5; offset++) begin
      s2_exp_near[offset] <= {1'b0, s1_exp} + 12'(offset) - 12'd2;
      s2_exp_over[offset] <= {1'b0, s1_exp} + 12'(offset) - 12'd2 >= 12'h7FF;
    end
    s2_sign <= s1_sign;
    s2_special <= {GROUPS{s1_nan | s1_inf | s1_zero}};
    s2_special_sign <= s1_nan ? 1'b0 : (s1_inf ? s1_sign : s1_zero_sign);
    s2_special_ones <= s1_nan | s1_inf;
    s2_special_quiet <= s1_nan;
  end

  // Choice of path
  // The stop bits at 55 and 54 stand for exponents 1 and 2. Each group of bits has its
  // own copy of the choice, and copies 4 to 7 also serve one single-bit select each.
  logic [GROUPS-1:0] keep;
  logic [GROUPS-1:0] by_one;
  logic [GROUPS-1:0] by_two;
  logic [GROUPS-1:0] exact;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      keep[group] = s2_top[group];
      by_one[group] = ~s2_top[group] & (s2_second[group] | s2_exp_one[group]);
      by_two[group] = ~s2_top[group] & ~(s2_second[group] | s2_exp_one[group]) & (s2_third[group] | s2_exp_two[group]);
      exact[group] = ~s2_top[group] & ~(s2_second[group] | s2_exp_one[group]) & ~(s2_third[group] | s2_exp_two[group]);
    end
  end

  // Round a result that moves by at most two
  // The increment goes into the unshifted sum at the kept bit that the shift will
  // make the lowest, bit 4, 3 or 2, and the shift follows. A bit above it flips when
  // every bit between is set, which comes from one prefix AND of the sum from bit 4 up.
  // The top two bits that the shift keeps are the carry and the leading one, and they
  // pick the exponent from the ready-made ones, exp - shift up to exp - shift + 2. A
  // subnormal that rounds up becomes normal in the same way.
  logic [6:0][56:0] ones_step;
  logic [56:0]      ones;
  logic [2:0]       guard;
  logic [2:0]       rest;
  logic [2:0]       lowest;
  logic             round_up;
  logic             carry_in;
  logic [57:0]      incremented;
  logic [55:0]      chosen_bits;
  logic [2:0]       carry;
  logic [2:0]       leading;
  logic [2:0]       overflow;
  logic [11:0]      exp_chosen;

  // ones[m] is the AND of s2_total[m:4], built in six steps of a Kogge-Stone network
  assign ones_step[0] = {s2_total[56:4], 4'hF};

  for (genvar step = 1; step < 7; step++) begin : g_ones
    for (genvar m = 0; m < 57; m++) begin : g_bit
      if (m - (1 << (step - 1)) >= 4) begin : g_join
        assign ones_step[step][m] = ones_step[step - 1][m] & ones_step[step - 1][m - (1 << (step - 1))];
      end else begin : g_keep
        assign ones_step[step][m] = ones_step[step - 1][m];
      end
    end
  end

  assign ones = ones_step[6];

  // Rounding bits for each shift
  always_comb begin
    for (int shift = 0; shift < 3; shift++) begin
      guard[shift] = s2_total[3 - shift];
      lowest[shift] = s2_total[4 - shift];
    end
    rest[0] = |s2_total[2:0];
    rest[1] = |s2_total[1:0];
    rest[2] = s2_total[0];
  end

  assign round_up = (keep[4] & guard[0] & (rest[0] | lowest[0]))
                  | (by_one[4] & guard[1] & (rest[1] | lowest[1]))
                  | (by_two[4] & guard[2] & (rest[2] | lowest[2]));

  // The carry reaches bit 4 from an increment at bit 3 or 2 through the set bits
  assign carry_in = round_up & (keep[5] | (by_one[5] & s2_total[3]) | (by_two[5] & s2_total[3] & s2_total[2]));

  always_comb begin
    incremented[1:0] = s2_total[1:0];
    incremented[2] = s2_total[2] ^ (round_up & by_two[6]);
    incremented[3] = s2_total[3] ^ (round_up & (by_one[6] | (by_two[6] & s2_total[2])));
    incremented[4] = s2_total[4] ^ carry_in;
    for (int m = 5; m < 57; m++) begin
      incremented[m] = s2_total[m] ^ (carry_in & ones[m - 1]);
    end
    incremented[57] = carry_in & ones[56];
  end

  // Shift by the choice of path
  always_comb begin
    for (int i = 0; i < 56; i++) begin
      chosen_bits[i] = (keep[i / GROUP] & incremented[i + 2])
                     | (by_one[i / GROUP] & incremented[i + 1])
                     | (by_two[i / GROUP] & incremented[i]);
    end
  end

  // The exponent is exp - 2 + index, where the index is 2 - shift plus twice the
  // carry or once the leading one. A copy of the carry into bit 4 of its own keeps the
  // fraction's fan-out off this path.
  logic       exp_carry_in;
  logic [4:0] exp_index;

  assign exp_carry_in = round_up & (keep[7] | (by_one[7] & s2_total[3]) | (by_two[7] & s2_total[3] & s2_total[2]));

  always_comb begin
    carry[0] = exp_carry_in & ones[56];
    leading[0] = s2_total[56] ^ (exp_carry_in & ones[55]);
    carry[1] = leading[0];
    leading[1] = s2_total[55] ^ (exp_carry_in & ones[54]);
    carry[2] = leading[1];
    leading[2] = s2_total[54] ^ (exp_carry_in & ones[53]);
    for (int shift = 0; shift < 3; shift++) begin
      if (carry[shift]) begin
        overflow[shift] = s2_exp_over[4 - shift];
      end else if (leading[shift]) begin
        overflow[shift] = s2_exp_over[3 - shift];
      end else begin
        overflow[shift] = s2_exp_over[2 - shift];
      end
    end
    exp_index[4] = keep[7] & carry[0];
    exp_index[3] = (keep[7] & ~carry[0] & leading[0]) | (by_one[7] & carry[1]);
    exp_index[2] = (keep[7] & ~carry[0] & ~leading[0]) | (by_one[7] & ~carry[1] & leading[1]) | (by_two[7] & carry[2]);
    exp_index[1] = (by_one[7] & ~carry[1] & ~leading[1]) | (by_two[7] & ~carry[2] & leading[2]);
    exp_index[0] = by_two[7] & ~carry[2] & ~leading[2];
    exp_chosen = '0;
    for (int offset = 0; offset < 5; offset++) begin
      exp_chosen = exp_chosen | (exp_index[offset] ? s2_exp_near[offset] : 12'd0);
    end
  end

  // Normalize a result with three or more leading zeros
  // Such a result is a difference of operands at most one exponent apart, shifted by
  // at most one place, so nothing lies below the guard bit and no rounding is needed.
  // The anticipated count can be one short, which the last step makes up, except where
  // the exponent limit stopped it. The shift runs in six steps on a word padded with
  // zeros below. The two exponents take different copies of the count, so synthesis
  // can't share one subtraction between them behind the late correction.
  logic [6:0][88:0]  normal_step;
  logic [56:0]       anticipated;
  logic [56:0]       anticipated_up;
  logic [GROUPS-1:0] short_by_one;
  logic [56:0]       normal;
  logic [5:0]        count_below;
  logic [5:0]        count_above;
  logic [11:0]       exp_below;
  logic [11:0]       exp_above;
  logic [11:0]       exp_field;
  logic [63:0]       exact_word;

  always_comb begin
    normal_step[0] = {s2_total, 32'd0};
    for (int step = 1; step < 7; step++) begin
      normal_step[step] = '0;
      for (int i = 32; i < 89; i++) begin
        normal_step[step][i] = (s2_lead_n[step - 1][(i - 32) / GROUP] & normal_step[step - 1][i])
                             | (s2_lead[step - 1][(i - 32) / GROUP] & normal_step[step - 1][i - (1 << (step - 1))]);
      end
    end
  end

  assign anticipated = normal_step[6][88:32];
  assign anticipated_up = {anticipated[55:0], 1'b0};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      short_by_one[group] = ~s2_capped[group] & ~anticipated[56];
    end
    for (int i = 0; i < 57; i++) begin
      normal[i] = short_by_one[i / GROUP] ? anticipated_up[i] : anticipated[i];
    end
  end

  always_comb begin
    for (int step = 0; step < 6; step++) begin
      count_below[step] = s2_lead[step][0];
      count_above[step] = s2_lead[step][1];
    end
  end

  assign exp_below = s2_exp_near[2] - {6'd0, count_below};
  assign exp_above = s2_exp_near[3] - {6'd0, count_above};

  always_comb begin
    if (s2_capped[7]) begin
      exp_field = {11'd0, anticipated[56]};
    end else if (short_by_one[7]) begin
      exp_field = exp_below;
    end else begin
      exp_field = exp_above;
    end
  end

  assign exact_word = {exp_field, normal[55:4]};

  // Results
  // Each group of bits picks its own overflow, so no single net reaches all of them.
  logic [63:0]       special_word;
  logic [63:0]       infinite_word;
  logic [63:0]       rounded_word;
  logic [GROUPS-1:0] group_overflow;

  assign special_word = {s2_special_sign, {11{s2_special_ones}}, s2_special_quiet, 51'd0};
  assign infinite_word = {s2_sign, 11'h7FF, 52'd0};
  assign rounded_word = {s2_sign, exp_chosen[10:0], chosen_bits[53:2]};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_overflow[group] = (keep[group] & overflow[0]) | (by_one[group] & overflow[1]) | (by_two[group] & overflow[2]);
    end
    for (int i = 0; i < 64; i++) begin
      if (s2_special[i / GROUP]) begin
        sum[i] = special_word[i];
      end else if (exact[i / GROUP]) begin
        sum[i] = (i == 63) ? s2_sign : exact_word[i];
      end else if (group_overflow[i / GROUP]) begin
        sum[i] = infinite_word[i];
      end else begin
        sum[i] = rounded_word[i];
      end
    end
  end

endmodule
