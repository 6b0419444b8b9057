// Pipelined FP32 adder with flush to zero and a canonical NaN.
module trf_fp32_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // VALID PIPELINE
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // STAGE CLOCK GATES
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  trf_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  trf_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  trf_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  trf_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  // STAGE 1: UNPACK, FLUSH AND ORDER BY MAGNITUDE
  logic        a_sign;
  logic [7:0]  a_exp;
  logic [22:0] a_frac;
  logic        b_sign;
  logic [7:0]  b_exp;
  logic [22:0] b_frac;

  assign a_sign = in_a[31];
  assign a_exp = in_a[30:23];
  assign a_frac = in_a[22:0];
  assign b_sign = in_b[31];
  assign b_exp = in_b[30:23];
  assign b_frac = in_b[22:0];

  logic a_normal;
  logic b_normal;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_normal = |a_exp;
  assign b_normal = |b_exp;
  assign a_top = &a_exp;
  assign b_top = &b_exp;
  assign a_nan = a_top & (|a_frac);
  assign b_nan = b_top & (|b_frac);
  assign a_inf = a_top & ~(|a_frac);
  assign b_inf = b_top & ~(|b_frac);

  // A denormal input is a zero of its sign, so its fraction is dropped here.
  logic [22:0] a_frac_kept;
  logic [22:0] b_frac_kept;

  assign a_frac_kept = a_frac & {23{a_normal}};
  assign b_frac_kept = b_frac & {23{b_normal}};

  logic       swap;
  logic       subtract;
  logic [7:0] exp_diff_ab;
  logic [7:0] exp_diff_ba;
  logic [7:0] exp_diff;

  assign swap = in_b[30:0] > in_a[30:0];
  assign subtract = a_sign ^ b_sign;
  assign exp_diff_ab = a_exp - b_exp;
  assign exp_diff_ba = b_exp - a_exp;
  assign exp_diff = swap ? exp_diff_ba : exp_diff_ab;

  logic        s1_big_sign;
  logic [7:0]  s1_big_exp;
  logic [22:0] s1_big_frac;
  logic [23:0] s1_small_mantissa;
  logic        s1_nan;

  assign s1_big_sign = swap ? b_sign : a_sign;
  assign s1_big_exp = swap ? b_exp : a_exp;
  assign s1_big_frac = swap ? b_frac_kept : a_frac_kept;
  assign s1_small_mantissa = swap ? {a_normal, a_frac_kept} : {b_normal, b_frac_kept};
  assign s1_nan = a_nan | b_nan | (a_inf & b_inf & subtract);

  logic        r1_big_sign;
  logic        r1_subtract;
  logic [7:0]  r1_big_exp;
  logic [4:0]  r1_shift;
  logic        r1_shift_out;
  logic [22:0] r1_big_frac;
  logic [23:0] r1_small_mantissa;
  logic        r1_nan;

  always_ff @(posedge clk_1) begin
    r1_big_sign <= s1_big_sign;
    r1_subtract <= subtract;
    r1_big_exp <= s1_big_exp;
    r1_shift <= exp_diff[4:0];
    r1_shift_out <= |exp_diff[7:5];
    r1_big_frac <= s1_big_frac;
    r1_small_mantissa <= s1_small_mantissa;
    r1_nan <= s1_nan;
  end

  // STAGE 2: ALIGN AND ADD
  // The smaller mantissa keeps a guard and a round bit, and every bit shifted
  // below them is ORed into a sticky bit in the least significant place.
  logic [54:0] small_wide;
  logic [26:0] small_aligned;
  logic [27:0] big_operand;
  logic [27:0] small_operand;
  logic [27:0] s2_sum;

  assign small_wide = {r1_small_mantissa, 31'b0} >> r1_shift;
  assign small_aligned = r1_shift_out ? {26'b0, |r1_small_mantissa} : {small_wide[54:29], |small_wide[28:0]};
  assign big_operand = {1'b0, |r1_big_exp, r1_big_frac, 3'b000};
  assign small_operand = {1'b0, small_aligned} ^ {28{r1_subtract}};
  assign s2_sum = big_operand + small_operand + {27'b0, r1_subtract};

  logic [27:0] r2_sum;
  logic [7:0]  r2_big_exp;
  logic        r2_big_sign;
  logic        r2_subtract;
  logic        r2_nan;

  always_ff @(posedge clk_2) begin
    r2_sum <= s2_sum;
    r2_big_exp <= r1_big_exp;
    r2_big_sign <= r1_big_sign;
    r2_subtract <= r1_subtract;
    r2_nan <= r1_nan;
  end

  // STAGE 3: NORMALIZE
  // Leading zeros are counted as a tree over 32 bits. The four pad bits are
  // ones, so a zero sum counts 28 and the shift stays in range.
  logic [31:0] lead_bits;
  logic [15:0] pair_any;
  logic [15:0] pair_count;
  logic [7:0]  quad_any;
  logic [15:0] quad_count;
  logic [3:0]  octet_any;
  logic [11:0] octet_count;
  logic        upper_any;
  logic [7:0]  half_count;
  logic [4:0]  lead_zeros;

  assign lead_bits = {r2_sum, 4'b1111};

  always_comb begin
    for (int node = 0; node < 16; node++) begin
      pair_any[node] = lead_bits[2*node+1] | lead_bits[2*node];
      pair_count[node] = ~lead_bits[2*node+1];
    end
    for (int node = 0; node < 8; node++) begin
      quad_any[node] = pair_any[2*node+1] | pair_any[2*node];
      quad_count[2*node+1] = ~pair_any[2*node+1];
      quad_count[2*node] = pair_any[2*node+1] ? pair_count[2*node+1] : pair_count[2*node];
    end
    for (int node = 0; node < 4; node++) begin
      octet_any[node] = quad_any[2*node+1] | quad_any[2*node];
      octet_count[3*node+2] = ~quad_any[2*node+1];
      octet_count[3*node+:2] = quad_any[2*node+1] ? quad_count[4*node+2+:2] : quad_count[4*node+:2];
    end
    for (int node = 0; node < 2; node++) begin
      half_count[4*node+3] = ~octet_any[2*node+1];
      half_count[4*node+:3] = octet_any[2*node+1] ? octet_count[6*node+3+:3] : octet_count[6*node+:3];
    end
    upper_any = octet_any[3] | octet_any[2];
    lead_zeros[4] = ~upper_any;
    lead_zeros[3:0] = upper_any ? half_count[7:4] : half_count[3:0];
  end

  logic [26:0] normalized;
  logic        s3_zero;
  logic        s3_inf;

  assign normalized = r2_sum[26:0] << lead_zeros;
  assign s3_zero = ~(|r2_sum);
  assign s3_inf = (&r2_big_exp) & ~r2_nan;

  logic [22:0] r3_frac;
  logic        r3_guard;
  logic        r3_sticky;
  logic [7:0]  r3_big_exp;
  logic [4:0]  r3_lead_zeros;
  logic        r3_zero;
  logic        r3_big_sign;
  logic        r3_subtract;
  logic        r3_nan;
  logic        r3_inf;

  always_ff @(posedge clk_3) begin
    r3_frac <= normalized[26:4];
    r3_guard <= normalized[3];
    r3_sticky <= |normalized[2:0];
    r3_big_exp <= r2_big_exp;
    r3_lead_zeros <= lead_zeros;
    r3_zero <= s3_zero;
    r3_big_sign <= r2_big_sign;
    r3_subtract <= r2_subtract;
    r3_nan <= r2_nan;
    r3_inf <= s3_inf;
  end

  // STAGE 4: EXPONENT AND ROUNDING DECISION
  // Results below the normal range are exact in an add, so the exponent
  // before rounding is enough to flush them.
  logic [9:0] s4_exp;
  logic       round_up;
  logic       tiny;
  logic       huge;
  logic       s4_sign;

  assign s4_exp = {2'b00, r3_big_exp} + 10'd1 - {5'b00000, r3_lead_zeros};
  assign round_up = r3_guard & (r3_sticky | r3_frac[0]);
  assign tiny = s4_exp[9] | ~(|s4_exp[8:0]);
  assign huge = ~s4_exp[9] & (s4_exp[8] | (&s4_exp[7:0]));

  // An exact zero keeps the sign only when both operands had it. A flushed
  // result keeps the sign of the exact result.
  assign s4_sign = (r3_zero & ~r3_inf) ? (r3_big_sign & ~r3_subtract) : r3_big_sign;

  logic [22:0] r4_frac;
  logic [7:0]  r4_exp;
  logic        r4_round_up;
  logic        r4_huge;
  logic        r4_sign;
  logic        r4_nan;
  logic        r4_inf;
  logic        r4_zero;

  always_ff @(posedge clk_4) begin
    r4_frac <= r3_frac;
    r4_exp <= s4_exp[7:0];
    r4_round_up <= round_up;
    r4_huge <= huge;
    r4_sign <= s4_sign;
    r4_nan <= r3_nan;
    r4_inf <= r3_inf;
    r4_zero <= r3_zero | tiny;
  end

  // STAGE 5: ROUND, PACK AND SPECIAL CASES
  // A carry out of the fraction steps the exponent field, so a rounded 254
  // becomes the encoding of infinity.
  logic [30:0] rounded;

  assign rounded = {r4_exp, r4_frac} + {30'b0, r4_round_up};

  always_comb begin
    if (r4_nan) begin
      out_sum = CANONICAL_NAN;
    end else if (r4_inf) begin
      out_sum = {r4_sign, 8'hFF, 23'b0};
    end else if (r4_zero) begin
      out_sum = {r4_sign, 31'b0};
    end else if (r4_huge | (&rounded[30:23])) begin
      out_sum = {r4_sign, 8'hFF, 23'b0};
    end else begin
      out_sum = {r4_sign, rounded};
    end
  end

endmodule
