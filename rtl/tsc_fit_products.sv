module tsc_fit_products (
  input  logic               core_clk,
  input  logic [4:0]         fit_step,
  input  logic [8:0]         pilot_count,
  input  logic [15:0]        distance_sum,
  input  logic [22:0]        distance_square_sum,
  input  logic signed [24:0] intercept_weight,
  input  logic signed [17:0] moment_weight,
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

  // Two multiply-accumulators take one 40 x 10 bit chunk product per cycle, in the order below (fit_step).
  //   slope:     1-3 D0' = S0 T2 - T1 T1, 6-8 T1 Y0 - S0 R, 11-12 + T1 w
  //   intercept: 6-10 (2 T2 - 255 T1) Y0 + (255 S0 - 2 T1) R, 11-12 + (2 T2 - 255 T1) w
  // The last pilot's angle w arrives at step 11; its own count and T2 term finish D0 at step 5.
  logic signed [39:0] slope_wide;
  logic signed [9:0]  slope_chunk;
  logic [1:0]         slope_shift;
  logic               slope_subtract;
  logic               slope_take;
  logic               slope_first;
  logic signed [39:0] intercept_wide;
  logic signed [9:0]  intercept_chunk;
  logic [1:0]         intercept_shift;
  logic               intercept_take;
  logic               intercept_first;

  always_comb begin
    slope_wide = 40'(phase_sum);
    slope_chunk = {2'b0, distance_sum[7:0]};
    slope_shift = 2'd0;
    slope_subtract = 1'b0;
    slope_take = 1'b1;
    slope_first = 1'b0;
    case (fit_step)
      5'd1: begin
        slope_wide = 40'(distance_square_sum);
        slope_chunk = {1'b0, pilot_count};
        slope_first = 1'b1;
      end
      5'd2: begin
        slope_wide = 40'(distance_sum);
        slope_subtract = 1'b1;
      end
      5'd3: begin
        slope_wide = 40'(distance_sum);
        slope_chunk = {2'b0, distance_sum[15:8]};
        slope_shift = 2'd1;
        slope_subtract = 1'b1;
      end
      5'd6: begin
        slope_first = 1'b1;
      end
      5'd7: begin
        slope_chunk = {2'b0, distance_sum[15:8]};
        slope_shift = 2'd1;
      end
      5'd8: begin
        slope_wide = phase_moment;
        slope_chunk = {1'b0, pilot_count};
        slope_subtract = 1'b1;
      end
      5'd11: begin
        slope_wide = 40'(distance_sum);
        slope_chunk = {2'b0, last_angle[7:0]};
        slope_take = last_valid;
      end
      5'd12: begin
        slope_wide = 40'(distance_sum);
        slope_chunk = 10'($signed(last_angle[15:8]));
        slope_shift = 2'd1;
        slope_take = last_valid;
      end
      default: begin
        slope_take = 1'b0;
      end
    endcase
  end

  always_comb begin
    intercept_wide = 40'(phase_sum);
    intercept_chunk = {2'b0, intercept_weight[7:0]};
    intercept_shift = 2'd0;
    intercept_take = 1'b1;
    intercept_first = 1'b0;
    case (fit_step)
      5'd6: begin
        intercept_first = 1'b1;
      end
      5'd7: begin
        intercept_chunk = {2'b0, intercept_weight[15:8]};
        intercept_shift = 2'd1;
      end
      5'd8: begin
        intercept_chunk = 10'($signed(intercept_weight[24:16]));
        intercept_shift = 2'd3;
      end
      5'd9: begin
        intercept_wide = phase_moment;
        intercept_chunk = {1'b0, moment_weight[8:0]};
      end
      5'd10: begin
        intercept_wide = phase_moment;
        intercept_chunk = 10'($signed(moment_weight[17:9]));
        intercept_shift = 2'd2;
      end
      5'd11: begin
        intercept_wide = 40'(intercept_weight);
        intercept_chunk = {2'b0, last_angle[7:0]};
        intercept_take = last_valid;
      end
      5'd12: begin
        intercept_wide = 40'(intercept_weight);
        intercept_chunk = 10'($signed(last_angle[15:8]));
        intercept_shift = 2'd1;
        intercept_take = last_valid;
      end
      default: begin
        intercept_take = 1'b0;
      end
    endcase
  end

  // chunk products
  logic signed [49:0] slope_product;
  logic [1:0]         slope_product_shift;
  logic               slope_product_subtract;
  logic               slope_product_take;
  logic               slope_product_first;
  logic signed [49:0] intercept_product;
  logic [1:0]         intercept_product_shift;
  logic               intercept_product_take;
  logic               intercept_product_first;

  always_ff @(posedge core_clk) begin
    slope_product_take <= slope_take;
    intercept_product_take <= intercept_take;
    if (slope_take) begin
      slope_product <= slope_wide * slope_chunk;
      slope_product_shift <= slope_shift;
      slope_product_subtract <= slope_subtract;
      slope_product_first <= slope_first;
    end
    if (intercept_take) begin
      intercept_product <= intercept_wide * intercept_chunk;
      intercept_product_shift <= intercept_shift;
      intercept_product_first <= intercept_first;
    end
  end

  // accumulation, modulo the width of each numerator; shift codes 0, 1, 2, 3 are 0, 8, 9, 16 bits
  logic [47:0] slope_term;
  logic [55:0] intercept_term;
  logic [47:0] slope_sum;
  logic [55:0] intercept_sum;

  always_comb begin
    case (slope_product_shift)
      2'd1: slope_term = 48'(slope_product) << 8;
      default: slope_term = 48'(slope_product);
    endcase
    case (intercept_product_shift)
      2'd1: intercept_term = 56'(intercept_product) << 8;
      2'd2: intercept_term = 56'(intercept_product) << 9;
      2'd3: intercept_term = 56'(intercept_product) << 16;
      default: intercept_term = 56'(intercept_product);
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (slope_product_take) begin
      slope_sum <= (slope_product_first ? 48'd0 : slope_sum) + (slope_term ^ {48{slope_product_subtract}})
                   + 48'(slope_product_subtract);
    end
    if (intercept_product_take) begin
      intercept_sum <= (intercept_product_first ? 56'd0 : intercept_sum) + intercept_term;
    end
  end

  // denominator D0 = S0 T2 - T1 T1 with the last pilot's count added
  always_ff @(posedge core_clk) begin
    if (fit_step == 5'd5) begin
      divisor <= slope_sum[28:0] + (last_valid ? 29'(distance_square_sum) : 29'd0);
    end
    if (fit_step == 5'd6) begin
      divisor_double <= {divisor, 1'b0};
      divisor_triple <= 31'(divisor) + 31'({divisor, 1'b0});
    end
  end

  // magnitudes for the dividers, read at step 14
  assign slope_negative = slope_sum[47];
  assign slope_magnitude = slope_negative ? 48'd0 - slope_sum : slope_sum;
  assign intercept_negative = intercept_sum[55];
  assign intercept_magnitude = intercept_negative ? 56'd0 - intercept_sum : intercept_sum;

endmodule
