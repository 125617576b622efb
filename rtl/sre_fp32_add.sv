// FP32 adder, round to nearest even, three register stages
//
// Stage 1 orders the operands by magnitude and aligns the smaller one, keeping
// guard, round and sticky bits. Stage 2 adds or subtracts and works out the
// normalizing shift, which is limited so that tiny results stay subnormal.
// Stage 3 shifts, rounds and picks the special results (NaN gives 0x7FC00000).
module sre_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // Operand fields
  logic       a_sign;
  logic       b_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_frac = a[22:0];
  assign b_frac = b[22:0];

  // Special operands
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic nan_in;
  logic inf_in;
  logic inf_sign_in;

  assign a_nan = (a_exp == 8'hFF) && (a_frac != '0);
  assign b_nan = (b_exp == 8'hFF) && (b_frac != '0);
  assign a_inf = (a_exp == 8'hFF) && (a_frac == '0);
  assign b_inf = (b_exp == 8'hFF) && (b_frac == '0);
  assign nan_in = a_nan || b_nan || (a_inf && b_inf && (a_sign != b_sign));
  assign inf_in = a_inf || b_inf;
  assign inf_sign_in = a_inf ? a_sign : b_sign;

  // Order by magnitude
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exp;
  logic [7:0]  small_exp;
  logic [23:0] big_mant;
  logic [23:0] small_mant;
  logic [7:0]  exp_diff;

  assign a_larger = a[30:0] >= b[30:0];
  assign big_sign = a_larger ? a_sign : b_sign;
  assign big_exp = a_larger ? ((a_exp == '0) ? 8'd1 : a_exp) : ((b_exp == '0) ? 8'd1 : b_exp);
  assign small_exp = a_larger ? ((b_exp == '0) ? 8'd1 : b_exp) : ((a_exp == '0) ? 8'd1 : a_exp);
  assign big_mant = a_larger ? {a_exp != '0, a_frac} : {b_exp != '0, b_frac};
  assign small_mant = a_larger ? {b_exp != '0, b_frac} : {a_exp != '0, a_frac};
  assign exp_diff = big_exp - small_exp;

  // Align the smaller operand
  logic [25:0] small_ext;
  logic [25:0] shifted;
  logic [25:0] lost_mask;
  logic        sticky;
  logic        far;

  assign small_ext = {small_mant, 2'b00};
  assign far = exp_diff >= 8'd26;
  assign shifted = far ? '0 : (small_ext >> exp_diff[4:0]);
  assign lost_mask = far ? '1 : ((26'd1 << exp_diff[4:0]) - 26'd1);
  assign sticky = |(small_ext & lost_mask);

  // Stage 1 registers
  logic        s1_sign;
  logic        s1_sub;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [26:0] s1_small;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_sign <= big_sign;
      s1_sub <= a_sign ^ b_sign;
      s1_nan <= nan_in;
      s1_inf <= inf_in;
      s1_inf_sign <= inf_sign_in;
      s1_exp <= big_exp;
      s1_big <= big_mant;
      s1_small <= {shifted, sticky};
    end
  end

  // Add or subtract
  logic [27:0] big_wide;
  logic [27:0] small_wide;
  logic [27:0] raw;

  assign big_wide = {1'b0, s1_big, 3'b000};
  assign small_wide = {1'b0, s1_small};
  assign raw = s1_sub ? (big_wide - small_wide) : (big_wide + small_wide);

  // Leading zeros of the raw sum
  logic [4:0] lead_zeros;

  always_comb begin
    lead_zeros = 5'd28;
    for (int i = 0; i <= 27; i++) begin
      if (raw[i]) begin
        lead_zeros = 5'(27 - i);
      end
    end
  end

  // Normalizing shift, held back so that the exponent stays at 1 or above
  logic       carry_out;
  logic [7:0] left_max;
  logic [4:0] left_want;
  logic [4:0] left_shift;
  logic [8:0] norm_exp;

  assign carry_out = raw[27];
  assign left_max = s1_exp - 8'd1;
  assign left_want = (lead_zeros == '0) ? 5'd0 : lead_zeros - 5'd1;
  assign left_shift = (carry_out || (raw == '0)) ? 5'd0 : (({3'b000, left_want} > left_max) ? left_max[4:0] : left_want);
  assign norm_exp = carry_out ? ({1'b0, s1_exp} + 9'd1) : ({1'b0, s1_exp} - {4'd0, left_shift});

  // Stage 2 registers
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero;
  logic        s2_carry;
  logic [4:0]  s2_shift;
  logic [8:0]  s2_exp;
  logic [27:0] s2_raw;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_sign <= s1_sign;
      s2_zero_sign <= s1_sign && !s1_sub;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_inf_sign <= s1_inf_sign;
      s2_zero <= raw == '0;
      s2_carry <= carry_out;
      s2_shift <= left_shift;
      s2_exp <= norm_exp;
      s2_raw <= raw;
    end
  end

  // Normalize
  logic [26:0] norm;
  logic [27:0] shifted_left;

  assign shifted_left = s2_raw << s2_shift;
  assign norm = s2_carry ? {s2_raw[27:2], s2_raw[1] | s2_raw[0]} : shifted_left[26:0];

  // Round to nearest even; a carry out of the fraction moves into the exponent
  logic        round_up;
  logic [7:0]  exp_field;
  logic [30:0] rounded;
  logic        overflow;

  assign round_up = norm[2] && (norm[1] || norm[0] || norm[3]);
  assign exp_field = norm[26] ? s2_exp[7:0] : 8'd0;
  assign rounded = {exp_field, norm[25:3]} + {30'd0, round_up};
  assign overflow = norm[26] && (s2_exp >= 9'd255);

  // Result
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = QNAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= result;
    end
  end

endmodule
