// FP32 add, round to nearest even, denormals flushed, three register stages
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

  // Order by magnitude
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        swap;
  logic [30:0] big_mag;
  logic [30:0] small_mag;
  logic        big_sign;

  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];
  assign swap = b_mag > a_mag;
  assign big_mag = swap ? b_mag : a_mag;
  assign small_mag = swap ? a_mag : b_mag;
  assign big_sign = swap ? b[31] : a[31];

  // Align the smaller significand, keeping guard, round and sticky
  logic [7:0]  exp_diff;
  logic [4:0]  shift;
  logic [23:0] small_mant;
  logic [49:0] small_wide;

  assign exp_diff = big_mag[30:23] - small_mag[30:23];
  assign shift = (exp_diff > 8'd26) ? 5'd26 : exp_diff[4:0];
  assign small_mant = {small_mag[30:23] != 8'd0, small_mag[22:0]};
  assign small_wide = {small_mant, 26'd0} >> shift;

  // Stage 1 registers
  logic        al_sign;
  logic        al_sub;
  logic [7:0]  al_exp;
  logic [23:0] al_big;
  logic [25:0] al_small;
  logic        al_sticky;
  logic        al_nan;
  logic        al_inf;
  logic        al_inf_sign;
  logic        al_zero_sign;

  always_ff @(posedge clk) begin
    al_sign <= big_sign;
    al_sub <= a[31] ^ b[31];
    al_exp <= big_mag[30:23];
    al_big <= {big_mag[30:23] != 8'd0, big_mag[22:0]};
    al_small <= small_wide[49:24];
    al_sticky <= small_wide[23:0] != 24'd0;
    al_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    al_inf <= a_inf || b_inf;
    al_inf_sign <= a_inf ? a[31] : b[31];
    al_zero_sign <= a[31] && b[31];
  end

  // Significand add or subtract, three low bits are guard, round and sticky
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] raw;

  assign big_ext = {1'b0, al_big, 3'b000};
  assign small_ext = {1'b0, al_small, al_sticky};
  assign raw = al_sub ? big_ext - small_ext : big_ext + small_ext;

  // Leading zeros below the carry bit
  logic [4:0] lead;

  always_comb begin
    lead = 5'd26;
    for (int bit_index = 0; bit_index <= 26; bit_index++) begin
      if (raw[bit_index]) begin
        lead = 5'(26 - bit_index);
      end
    end
  end

  // Stage 2 registers
  logic        ad_sign;
  logic [7:0]  ad_exp;
  logic [27:0] ad_raw;
  logic [4:0]  ad_lead;
  logic        ad_nan;
  logic        ad_inf;
  logic        ad_inf_sign;
  logic        ad_zero_sign;

  always_ff @(posedge clk) begin
    ad_sign <= al_sign;
    ad_exp <= al_exp;
    ad_raw <= raw;
    ad_lead <= lead;
    ad_nan <= al_nan;
    ad_inf <= al_inf;
    ad_inf_sign <= al_inf_sign;
    ad_zero_sign <= al_zero_sign;
  end

  // Normalize
  logic [26:0] norm;
  logic [9:0]  norm_exp;
  logic        raw_zero;

  assign raw_zero = ad_raw == 28'd0;

  always_comb begin
    if (ad_raw[27]) begin
      norm = {ad_raw[27:2], ad_raw[1] | ad_raw[0]};
      norm_exp = {2'b00, ad_exp} + 10'd1;
    end else begin
      norm = ad_raw[26:0] << ad_lead;
      norm_exp = {2'b00, ad_exp} - {5'd0, ad_lead};
    end
  end

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exp;
  logic [22:0] final_frac;

  assign round_up = norm[2] && (norm[1] || norm[0] || norm[3]);
  assign rounded = {1'b0, norm[26:3]} + {24'd0, round_up};
  assign final_exp = rounded[24] ? norm_exp + 10'd1 : norm_exp;
  assign final_frac = rounded[24] ? rounded[23:1] : rounded[22:0];

  // Stage 3 result
  always_ff @(posedge clk) begin
    if (ad_nan) begin
      sum <= txe_pkg::FP32_QNAN;
    end else if (ad_inf) begin
      sum <= {ad_inf_sign, 8'hFF, 23'd0};
    end else if (raw_zero) begin
      sum <= {ad_zero_sign, 31'd0};
    end else if (final_exp[9] || (final_exp == 10'd0)) begin
      sum <= {ad_sign, 31'd0};
    end else if (final_exp >= 10'd255) begin
      sum <= {ad_sign, 8'hFF, 23'd0};
    end else begin
      sum <= {ad_sign, final_exp[7:0], final_frac};
    end
  end

endmodule
