// BF16 x BF16 product as FP32, two register stages
module txe_bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // Operand classes, denormals read as zero
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 7'd0);
  assign b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
  assign a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'd0);
  assign b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);

  // Stage 1: significand product and exponent sum
  logic        mul_sign;
  logic        mul_nan;
  logic        mul_inf;
  logic        mul_zero;
  logic [15:0] mul_mant;
  logic [9:0]  mul_exp;

  always_ff @(posedge clk) begin
    mul_sign <= a[15] ^ b[15];
    mul_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    mul_inf <= a_inf || b_inf;
    mul_zero <= a_zero || b_zero;
    mul_mant <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
    mul_exp <= {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  end

  // Stage 2: normalize by one place, then saturate or flush
  logic [9:0]  norm_exp;
  logic [22:0] norm_frac;
  logic        overflow;
  logic        underflow;

  assign norm_exp = mul_mant[15] ? mul_exp + 10'd1 : mul_exp;
  assign norm_frac = mul_mant[15] ? {mul_mant[14:0], 8'd0} : {mul_mant[13:0], 9'd0};

  // The exponent field is two's complement here, so bit 9 marks a sum below the bias.
  assign underflow = norm_exp[9] || (norm_exp == 10'd0);
  assign overflow = !norm_exp[9] && (norm_exp[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (mul_nan) begin
      product <= txe_pkg::FP32_QNAN;
    end else if (mul_inf || (overflow && !mul_zero)) begin
      product <= {mul_sign, 8'hFF, 23'd0};
    end else if (mul_zero || underflow) begin
      product <= {mul_sign, 31'd0};
    end else begin
      product <= {mul_sign, norm_exp[7:0], norm_frac};
    end
  end

endmodule
