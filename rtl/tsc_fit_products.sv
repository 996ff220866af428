module tsc_fit_products (
  input  logic               core_clk,
  input  logic [5:0]         fit_step,
  input  logic [8:0]         pilot_count,
  input  logic [15:0]        distance_sum,
  input  logic [22:0]        distance_square_sum,
  input  logic signed [32:0] phase_sum,
  input  logic signed [39:0] phase_moment,
  input  logic               last_valid,
  input  logic [15:0]        last_angle,
  output logic [28:0]        divisor,
  output logic [29:0]        divisor_double,
  output logic [30:0]        divisor_triple,
  output logic               slope_negative,
  output logic [47:0]        slope_magnitude,
  output logic               intercept_negative,
  output logic [55:0]        intercept_magnitude
);

  // steps (fit_step, cycles after the last pilot's word):
  //   1      weight Ca = 2 T2 - 255 T1; 7 weight Cr = 255 S0 - 2 T1 (S0 with the last pilot from step 7)
  //   8-11   D0 = S0 T2 - T1 T1 in the slope accumulator, 12 to binary, 13 triple
  //   13-16  slope T1 Y0 - S0 R, 13-17 intercept Ca Y0 + Cr R, most significant digits first
  //   18-19  the last pilot's angle w times T1 and Ca added in, 20 numerators, 21 magnitudes to the dividers
  logic [24:0] intercept_weight;
  logic [17:0] moment_weight;

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd1) begin
      intercept_weight <= {distance_square_sum, 1'b0} + 25'(distance_sum) - {1'b0, distance_sum, 8'd0};
    end
    if (fit_step == 6'd7) begin
      moment_weight <= {1'b0, pilot_count, 8'd0} - 18'(pilot_count) - {1'b0, distance_sum, 1'b0};
    end
  end

  // phases, one step ahead of the decode
  logic denominator_run;
  logic denominator_first;
  logic slope_run;
  logic slope_first;
  logic intercept_run;
  logic intercept_first;
  logic angle_first;
  logic angle_second;

  always_ff @(posedge core_clk) begin
    denominator_run <= fit_step >= 6'd7 && fit_step <= 6'd10;
    denominator_first <= fit_step == 6'd7;
    slope_run <= fit_step >= 6'd12 && fit_step <= 6'd15;
    slope_first <= fit_step == 6'd12;
    intercept_run <= fit_step >= 6'd12 && fit_step <= 6'd16;
    intercept_first <= fit_step == 6'd12;
    angle_first <= fit_step == 6'd17;
    angle_second <= fit_step == 6'd18;
  end

  // short operands, shifted out most significant digits first; a subtracted operand is inverted,
  // which negates each of its radix-4 digits
  logic [16:0] slope_digits_a;
  logic [16:0] slope_digits_b;
  logic [30:0] intercept_digits_a;
  logic [30:0] intercept_digits_b;

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd7) begin
      slope_digits_a <= {7'd0, pilot_count, 1'b0};
      slope_digits_b <= ~{distance_sum, 1'b0};
    end else if (fit_step == 6'd12) begin
      slope_digits_a <= {distance_sum, 1'b0};
      slope_digits_b <= ~{7'd0, pilot_count, 1'b0};
    end else begin
      slope_digits_a <= {slope_digits_a[12:0], 4'd0};
      slope_digits_b <= {slope_digits_b[12:0], 4'd0};
    end
    if (fit_step == 6'd12) begin
      intercept_digits_a <= {{5{intercept_weight[24]}}, intercept_weight, 1'b0};
      intercept_digits_b <= {{12{moment_weight[17]}}, moment_weight, 1'b0};
    end else begin
      intercept_digits_a <= {intercept_digits_a[24:0], 6'd0};
      intercept_digits_b <= {intercept_digits_b[24:0], 6'd0};
    end
  end

  // operands by phase; the angle's eight digits are split over two steps and shifted through the
  // long operands, since the totals are not shifted then
  logic [4:0]         slope_bits_a;
  logic [4:0]         slope_bits_b;
  logic [32:0]        slope_long_a;
  logic [39:0]        slope_long_b;
  logic [6:0]         intercept_bits_a;
  logic [6:0]         intercept_bits_b;
  logic [32:0]        intercept_long_a;
  logic [39:0]        intercept_long_b;
  logic signed [39:0] weight_wide;

  assign weight_wide = 40'($signed(intercept_weight));

  always_comb begin
    if (angle_first) begin
      slope_bits_a = {last_angle[3:0], 1'b0};
      slope_bits_b = last_angle[7:3];
      slope_long_a = 33'(distance_sum);
      slope_long_b = 40'(distance_sum) << 4;
      intercept_bits_a = {last_angle[5:0], 1'b0};
      intercept_bits_b = last_angle[11:5];
      intercept_long_a = weight_wide[32:0];
      intercept_long_b = weight_wide << 6;
    end else if (angle_second) begin
      slope_bits_a = last_angle[11:7];
      slope_bits_b = last_angle[15:11];
      slope_long_a = 33'(distance_sum) << 8;
      slope_long_b = 40'(distance_sum) << 12;
      intercept_bits_a = 7'd0;
      intercept_bits_b = {{2{last_angle[15]}}, last_angle[15:11]};
      intercept_long_a = weight_wide[32:0];
      intercept_long_b = weight_wide << 12;
    end else begin
      slope_bits_a = slope_digits_a[16:12];
      slope_bits_b = slope_digits_b[16:12];
      slope_long_a = denominator_run ? 33'(distance_square_sum) : phase_sum;
      slope_long_b = denominator_run ? 40'(distance_sum) : phase_moment;
      intercept_bits_a = intercept_digits_a[30:24];
      intercept_bits_b = intercept_digits_b[30:24];
      intercept_long_a = phase_sum;
      intercept_long_b = phase_moment;
    end
  end

  logic [47:0] slope_sum;
  logic [47:0] slope_carry;
  logic [55:0] intercept_sum;
  logic [55:0] intercept_carry;
  logic        angle_take;

  assign angle_take = (angle_first || angle_second) && last_valid;

  tsc_fit_accumulator #(
    .WIDTH  (48),
    .A_WIDTH(33),
    .B_WIDTH(40),
    .DIGITS (2)
  ) u_slope (
    .core_clk   (core_clk),
    .enable     (denominator_run || slope_run || angle_take),
    .first      (denominator_first || slope_first),
    .shift      (!angle_take),
    .long_a     (slope_long_a),
    .long_b     (slope_long_b),
    .bits_a     (slope_bits_a),
    .bits_b     (slope_bits_b),
    .total_sum  (slope_sum),
    .total_carry(slope_carry)
  );

  tsc_fit_accumulator #(
    .WIDTH  (56),
    .A_WIDTH(33),
    .B_WIDTH(40),
    .DIGITS (3)
  ) u_intercept (
    .core_clk   (core_clk),
    .enable     (intercept_run || angle_take),
    .first      (intercept_first),
    .shift      (!angle_take),
    .long_a     (intercept_long_a),
    .long_b     (intercept_long_b),
    .bits_a     (intercept_bits_a),
    .bits_b     (intercept_bits_b),
    .total_sum  (intercept_sum),
    .total_carry(intercept_carry)
  );

  // denominator D0 = S0 T2 - T1 T1, below 2^29
  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd12) begin
      divisor <= slope_sum[28:0] + slope_carry[28:0];
    end
    if (fit_step == 6'd13) begin
      divisor_triple <= 31'(divisor) + {1'b0, divisor, 1'b0};
    end
  end

  assign divisor_double = {divisor, 1'b0};

  // numerators modulo their widths, with their magnitudes from N and N - 1 summed side by side,
  // since -N is ~(N - 1); the dividers load them at step 21
  logic [47:0] slope_numerator;
  logic [47:0] slope_less_sum;
  logic [47:0] slope_less_carry;
  logic [47:0] slope_less;
  logic [55:0] intercept_numerator;
  logic [55:0] intercept_less_sum;
  logic [55:0] intercept_less_carry;
  logic [55:0] intercept_less;

  tsc_carry_save #(.WIDTH(48)) u_slope_less (
    .a    (slope_sum),
    .b    (slope_carry),
    .c    ('1),
    .sum  (slope_less_sum),
    .carry(slope_less_carry)
  );

  tsc_carry_save #(.WIDTH(56)) u_intercept_less (
    .a    (intercept_sum),
    .b    (intercept_carry),
    .c    ('1),
    .sum  (intercept_less_sum),
    .carry(intercept_less_carry)
  );

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd20) begin
      slope_numerator <= slope_sum + slope_carry;
      slope_less <= slope_less_sum + slope_less_carry;
      intercept_numerator <= intercept_sum + intercept_carry;
      intercept_less <= intercept_less_sum + intercept_less_carry;
    end
  end

  assign slope_negative = slope_numerator[47];
  assign slope_magnitude = slope_negative ? ~slope_less : slope_numerator;
  assign intercept_negative = intercept_numerator[55];
  assign intercept_magnitude = intercept_negative ? ~intercept_less : intercept_numerator;

endmodule
