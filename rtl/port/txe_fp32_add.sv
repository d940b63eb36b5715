// FP32 add, round to nearest even, denormals flushed, six register stages
module txe_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Operand classes
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  logic [30:0] a_mag;
  logic [30:0] b_mag;

  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];

  // Alignment distance from the exponents alone, so it does not wait for the full compare
  logic [8:0] diff_ab;
  logic [7:0] diff_ba;
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;

  assign diff_ab = {1'b0, a_mag[30:23]} - {1'b0, b_mag[30:23]};
  assign diff_ba = b_mag[30:23] - a_mag[30:23];
  assign shift_ab = (diff_ab[7:0] > 8'd26) ? 5'd26 : diff_ab[4:0];
  assign shift_ba = (diff_ba > 8'd26) ? 5'd26 : diff_ba[4:0];

  // Stage 1: compare
  logic [30:0] cm_a;
  logic [30:0] cm_b;
  logic        cm_swap;
  logic [4:0]  cm_shift;
  logic        cm_sign_a;
  logic        cm_sign_b;
  logic        cm_nan;
  logic        cm_inf;
  logic        cm_inf_sign;
  logic        cm_zero_sign;

  always_ff @(posedge clk) begin
    cm_a <= a_mag;
    cm_b <= b_mag;
    cm_swap <= b_mag > a_mag;
    cm_shift <= diff_ab[8] ? shift_ba : shift_ab;
    cm_sign_a <= a[31];
    cm_sign_b <= b[31];
    cm_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    cm_inf <= a_inf || b_inf;
    cm_inf_sign <= a_inf ? a[31] : b[31];
    cm_zero_sign <= a[31] && b[31];
  end

  // Order by magnitude and align the smaller significand
  logic [30:0] big_mag;
  logic [30:0] small_mag;
  logic [23:0] small_mant;
  logic [25:0] small_wide;
  logic [23:0] lost_mask;
  logic        sticky;
  logic [27:0] small_ext;
  logic        subtract;

  assign big_mag = cm_swap ? cm_b : cm_a;
  assign small_mag = cm_swap ? cm_a : cm_b;
  assign small_mant = {small_mag[30:23] != 8'd0, small_mag[22:0]};
  assign small_wide = {small_mant, 2'b00} >> cm_shift;
  assign subtract = cm_sign_a ^ cm_sign_b;

  // Sticky from a mask on the unshifted significand, in parallel with the shifter
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost_mask[bit_index] = (bit_index + 2) < int'(cm_shift);
    end
  end

  assign sticky = (small_mant & lost_mask) != 24'd0;
  assign small_ext = {1'b0, small_wide, sticky};

  // Stage 2: aligned operands, the smaller one already inverted for a subtract
  logic        al_sign;
  logic        al_sub;
  logic [7:0]  al_exp;
  logic [23:0] al_big;
  logic [27:0] al_small;
  logic        al_nan;
  logic        al_inf;
  logic        al_inf_sign;
  logic        al_zero_sign;

  always_ff @(posedge clk) begin
    al_sign <= cm_swap ? cm_sign_b : cm_sign_a;
    al_sub <= subtract;
    al_exp <= big_mag[30:23];
    al_big <= {big_mag[30:23] != 8'd0, big_mag[22:0]};
    al_small <= subtract ? ~small_ext : small_ext;
    al_nan <= cm_nan;
    al_inf <= cm_inf;
    al_inf_sign <= cm_inf_sign;
    al_zero_sign <= cm_zero_sign;
  end

  // Stage 3: raw sum, the three low bits are guard, round and sticky
  logic        ad_sign;
  logic [7:0]  ad_exp;
  logic [27:0] ad_raw;
  logic        ad_nan;
  logic        ad_inf;
  logic        ad_inf_sign;
  logic        ad_zero_sign;

  // The carry-in rides on an extra low bit so that this stays a single two-input adder.
  logic [27:0] raw_sum;
  logic        raw_low;

  assign {raw_sum, raw_low} = {1'b0, al_big, 3'b000, 1'b1} + {al_small, al_sub};

  always_ff @(posedge clk) begin
    ad_sign <= al_sign;
    ad_exp <= al_exp;
    ad_raw <= raw_sum;
    ad_nan <= al_nan;
    ad_inf <= al_inf;
    ad_inf_sign <= al_inf_sign;
    ad_zero_sign <= al_zero_sign;
  end

  // Leading zeros below the carry bit
  logic [4:0] lead;

  always_comb begin
    lead = 5'd26;
    for (int bit_index = 0; bit_index <= 26; bit_index++) begin
      if (ad_raw[bit_index]) begin
        lead = 5'(26 - bit_index);
      end
    end
  end

  // Stage 4: leading-zero count, with the exponent steps that normalizing can need
  logic        lz_sign;
  logic [7:0]  lz_exp;
  logic [7:0]  lz_exp_up;
  logic [7:0]  lz_exp_up2;
  logic        lz_exp_top;
  logic        lz_exp_near_top;
  logic [27:0] lz_raw;
  logic [4:0]  lz_lead;
  logic        lz_zero;
  logic        lz_nan;
  logic        lz_inf;
  logic        lz_inf_sign;
  logic        lz_zero_sign;

  always_ff @(posedge clk) begin
    lz_sign <= ad_sign;
    lz_exp <= ad_exp;
    lz_exp_up <= ad_exp + 8'd1;
    lz_exp_up2 <= ad_exp + 8'd2;
    lz_exp_top <= ad_exp == 8'd254;
    lz_exp_near_top <= ad_exp >= 8'd253;
    lz_raw <= ad_raw;
    lz_lead <= lead;
    lz_zero <= ad_raw == 28'd0;
    lz_nan <= ad_nan;
    lz_inf <= ad_inf;
    lz_inf_sign <= ad_inf_sign;
    lz_zero_sign <= ad_zero_sign;
  end

  // Normalize. A finite exponent is at most 254, so only a carry out can overflow
  // before rounding, and only a left shift can underflow.
  logic [26:0] norm;
  logic [7:0]  norm_exp;
  logic [7:0]  norm_exp_up;
  logic        norm_low;
  logic        norm_low_up;
  logic        norm_high;
  logic        norm_high_up;

  always_comb begin
    if (lz_raw[27]) begin
      norm = {lz_raw[27:2], lz_raw[1] | lz_raw[0]};
      norm_exp = lz_exp_up;
      norm_exp_up = lz_exp_up2;
      norm_low = 1'b0;
      norm_low_up = 1'b0;
      norm_high = lz_exp_top;
      norm_high_up = lz_exp_near_top;
    end else begin
      norm = lz_raw[26:0] << lz_lead;
      norm_exp = lz_exp - {3'd0, lz_lead};
      norm_exp_up = lz_exp_up - {3'd0, lz_lead};
      norm_low = lz_exp <= {3'd0, lz_lead};
      norm_low_up = lz_exp < {3'd0, lz_lead};
      norm_high = 1'b0;
      norm_high_up = lz_exp_top && (lz_lead == 5'd0);
    end
  end

  // Stage 5: normalized sum, with the range checks for both rounding outcomes
  logic        nm_sign;
  logic [26:0] nm_mant;
  logic [7:0]  nm_exp;
  logic [7:0]  nm_exp_up;
  logic        nm_low;
  logic        nm_low_up;
  logic        nm_high;
  logic        nm_high_up;
  logic        nm_special;
  logic [31:0] nm_special_value;

  always_ff @(posedge clk) begin
    nm_sign <= lz_sign;
    nm_mant <= norm;
    nm_exp <= norm_exp;
    nm_exp_up <= norm_exp_up;
    nm_low <= norm_low;
    nm_low_up <= norm_low_up;
    nm_high <= norm_high;
    nm_high_up <= norm_high_up;
    nm_special <= lz_nan || lz_inf || lz_zero;
    if (lz_nan) begin
      nm_special_value <= txe_pkg::FP32_QNAN;
    end else if (lz_inf) begin
      nm_special_value <= {lz_inf_sign, 8'hFF, 23'd0};
    end else begin
      nm_special_value <= {lz_zero_sign, 31'd0};
    end
  end

  // Round to nearest even. The increment does not wait for the round decision.
  logic        round_up;
  logic [22:0] mant_up;
  logic        carry;
  logic [22:0] frac;

  assign round_up = nm_mant[2] && (nm_mant[1] || nm_mant[0] || nm_mant[3]);
  assign mant_up = nm_mant[25:3] + 23'd1;
  assign carry = round_up && (nm_mant[26:3] == 24'hFF_FFFF);
  assign frac = round_up ? mant_up : nm_mant[25:3];

  // Stage 6: result
  always_ff @(posedge clk) begin
    if (nm_special) begin
      sum <= nm_special_value;
    end else if (carry ? nm_low_up : nm_low) begin
      sum <= {nm_sign, 31'd0};
    end else if (carry ? nm_high_up : nm_high) begin
      sum <= {nm_sign, 8'hFF, 23'd0};
    end else begin
      sum <= {nm_sign, carry ? nm_exp_up : nm_exp, frac};
    end
  end

endmodule
