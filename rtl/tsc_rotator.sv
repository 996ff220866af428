module tsc_rotator (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  input  logic [27:0] phase_start,
  input  logic [27:0] phase_step,

  output logic        out_valid,
  output logic [63:0] out_data
);

  // in_data follows in_valid and in_first by three cycles, the depth of the coefficient pipeline
  localparam int DATA_DELAY = 3;
  localparam int LATENCY = DATA_DELAY + 3;

  // phase accumulators, offset by half an index step so that the index is a plain bit field
  localparam logic [27:0] HALF_STEP = 28'h0020000;

  logic [26:0] step;
  logic [27:0] phase_even;
  logic [27:0] phase_odd;

  always_ff @(posedge core_clk) begin
    if (in_valid & in_first) begin
      step <= phase_step[26:0];
      phase_even <= phase_start + HALF_STEP;
      phase_odd <= phase_start + phase_step + HALF_STEP;
    end else if (in_valid) begin
      phase_even <= phase_even + {step, 1'b0};
      phase_odd <= phase_odd + {step, 1'b0};
    end
  end

  // table lookup
  logic [14:0] cosine [2];
  logic [14:0] sine [2];

  tsc_sincos u_sincos_even (
    .index (phase_even[25:18]),
    .cosine(cosine[0]),
    .sine  (sine[0])
  );

  tsc_sincos u_sincos_odd (
    .index (phase_odd[25:18]),
    .cosine(cosine[1]),
    .sine  (sine[1])
  );

  logic [14:0] table_cosine [2];
  logic [14:0] table_sine [2];
  logic [1:0]  quarter [2];

  always_ff @(posedge core_clk) begin
    table_cosine <= cosine;
    table_sine <= sine;
    quarter[0] <= phase_even[27:26];
    quarter[1] <= phase_odd[27:26];
  end

  // quarter select
  logic signed [15:0] coef_cos [2];
  logic signed [15:0] coef_sin [2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      case (quarter[side])
        2'd0: begin
          coef_cos[side] <= signed'({1'b0, table_cosine[side]});
          coef_sin[side] <= signed'({1'b0, table_sine[side]});
        end
        2'd1: begin
          coef_cos[side] <= -signed'({1'b0, table_sine[side]});
          coef_sin[side] <= signed'({1'b0, table_cosine[side]});
        end
        2'd2: begin
          coef_cos[side] <= -signed'({1'b0, table_cosine[side]});
          coef_sin[side] <= -signed'({1'b0, table_sine[side]});
        end
        default: begin
          coef_cos[side] <= signed'({1'b0, table_sine[side]});
          coef_sin[side] <= -signed'({1'b0, table_cosine[side]});
        end
      endcase
    end
  end

  // partial products, each coefficient split at its byte boundary
  function automatic logic signed [23:0] product_high(input logic [15:0] sample, input logic [7:0] coef_high);
    return 24'(signed'(sample)) * 24'(signed'(coef_high));
  endfunction

  function automatic logic signed [23:0] product_low(input logic [15:0] sample, input logic [7:0] coef_low);
    return 24'(signed'(sample)) * 24'(signed'({1'b0, coef_low}));
  endfunction

  // per subcarrier: xI co - xQ si and xI si + xQ co, high and low parts of the coefficients
  logic signed [25:0] high_term [2][2];
  logic signed [25:0] low_term [2][2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      high_term[side][0] <= 26'(product_high(in_data[32*side +: 16], coef_cos[side][15:8]))
                          - 26'(product_high(in_data[32*side+16 +: 16], coef_sin[side][15:8]));
      high_term[side][1] <= 26'(product_high(in_data[32*side +: 16], coef_sin[side][15:8]))
                          + 26'(product_high(in_data[32*side+16 +: 16], coef_cos[side][15:8]));
      low_term[side][0] <= 26'(product_low(in_data[32*side +: 16], coef_cos[side][7:0]))
                         - 26'(product_low(in_data[32*side+16 +: 16], coef_sin[side][7:0]));
      low_term[side][1] <= 26'(product_low(in_data[32*side +: 16], coef_sin[side][7:0]))
                         + 26'(product_low(in_data[32*side+16 +: 16], coef_cos[side][7:0]));
    end
  end

  // combine, with the rounding constant
  logic signed [33:0] total [2][2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < 2; part++) begin
        total[side][part] <= (34'(high_term[side][part]) <<< 8) + 34'(low_term[side][part]) + 34'sd16384;
      end
    end
  end

  // scale by 2^-15 and saturate
  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    logic signed [18:0] scaled;
    scaled = 19'(value >>> 15);
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_ff @(posedge core_clk) begin
    out_data[15:0] <= saturate(total[0][0]);
    out_data[31:16] <= saturate(total[0][1]);
    out_data[47:32] <= saturate(total[1][0]);
    out_data[63:48] <= saturate(total[1][1]);
  end

  logic [LATENCY-1:0] valid_delay;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_delay[LATENCY-1];

endmodule
