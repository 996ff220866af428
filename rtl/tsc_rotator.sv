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

  // in_data follows in_valid and in_first by four cycles, the depth of the coefficient pipeline
  localparam int DATA_DELAY = 4;
  localparam int LATENCY = DATA_DELAY + 4;

  // phase accumulators, offset by half an index step so that the index is a plain bit field
  localparam logic [27:0] HALF_STEP = 28'h0020000;

  // The start values are formed ahead, because phase_start and phase_step settle at least three cycles
  // before in_first and stay until the next symbol.
  logic [27:0] even_start;
  logic [27:0] odd_start;

  always_ff @(posedge core_clk) begin
    even_start <= phase_start + HALF_STEP;
    odd_start <= even_start + phase_step;
  end

  logic [26:0] step;
  logic [27:0] phase_even;
  logic [27:0] phase_odd;

  always_ff @(posedge core_clk) begin
    if (in_valid & in_first) begin
      step <= phase_step[26:0];
      phase_even <= even_start;
      phase_odd <= odd_start;
    end else if (in_valid) begin
      phase_even <= phase_even + {step, 1'b0};
      phase_odd <= phase_odd + {step, 1'b0};
    end
  end

  // table index
  logic [7:0] index [2];
  logic [1:0] index_quarter [2];

  always_ff @(posedge core_clk) begin
    index[0] <= phase_even[25:18];
    index[1] <= phase_odd[25:18];
    index_quarter[0] <= phase_even[27:26];
    index_quarter[1] <= phase_odd[27:26];
  end

  // table lookup
  logic [14:0] cosine [2];
  logic [14:0] sine [2];

  tsc_sincos u_sincos_even (
    .index (index[0]),
    .cosine(cosine[0]),
    .sine  (sine[0])
  );

  tsc_sincos u_sincos_odd (
    .index (index[1]),
    .cosine(cosine[1]),
    .sine  (sine[1])
  );

  logic [14:0] table_cosine [2];
  logic [14:0] table_sine [2];
  logic [1:0]  quarter [2];

  always_ff @(posedge core_clk) begin
    table_cosine <= cosine;
    table_sine <= sine;
    quarter <= index_quarter;
  end

  // radix-4 digits {negative, double, single} of a coefficient magnitude
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits[3*digit] = bits[2*digit+1] ^ bits[2*digit];
      digits[3*digit+1] = bits[2*digit+2] ? ~bits[2*digit+1] & ~bits[2*digit] : bits[2*digit+1] & bits[2*digit];
      digits[3*digit+2] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
    end
    return digits;
  endfunction

  // Quarter select on the digits: odd quarters swap the tables, and a negative coefficient inverts the
  // sign of every digit. Three digit sets are kept per side: co, si and -si.
  localparam logic [23:0] NEGATIVE = 24'o44444444;

  logic [23:0] coef_cos [2];
  logic [23:0] coef_sin [2];
  logic [23:0] coef_minus_sin [2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      logic [23:0] cos_digits;
      logic [23:0] sin_digits;
      cos_digits = booth_digits({1'b0, quarter[side][0] ? table_sine[side] : table_cosine[side]});
      sin_digits = booth_digits({1'b0, quarter[side][0] ? table_cosine[side] : table_sine[side]});
      coef_cos[side] <= cos_digits ^ (NEGATIVE & {24{quarter[side][1] ^ quarter[side][0]}});
      coef_sin[side] <= sin_digits ^ (NEGATIVE & {24{quarter[side][1]}});
      coef_minus_sin[side] <= sin_digits ^ (NEGATIVE & {24{~quarter[side][1]}});
    end
  end

  // One row per digit, with its sign bit inverted so that the row is never negative. The constant
  // below takes back the offsets, and a negative row's +1 sits in the free low bits of the next row.
  localparam int WIDTH = 34;
  localparam logic [WIDTH-1:0] ROW_OFFSETS = 34'h055550000;
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(2) * (~ROW_OFFSETS + WIDTH'(1)) + WIDTH'(16384);

  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit);
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] row;
    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    row = (({17{digit[0]}} & single) | ({17{digit[1]}} & double)) ^ {17{digit[2]}};
    return {~row[16], row[15:0]};
  endfunction

  // products per output part: xI co and xQ (-si) for the real part, xI si and xQ co for the imaginary part
  logic [WIDTH-1:0] rows [2][2][2][9];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < 2; part++) begin
        for (int product = 0; product < 2; product++) begin
          logic [15:0] multiplicand;
          logic [23:0] digits;
          multiplicand = in_data[32*side+16*product +: 16];
          if (part == 0) begin
            digits = product == 0 ? coef_cos[side] : coef_minus_sin[side];
          end else begin
            digits = product == 0 ? coef_sin[side] : coef_cos[side];
          end
          for (int digit = 0; digit < 8; digit++) begin
            logic [WIDTH-1:0] row;
            row = WIDTH'(booth_row(multiplicand, digits[3*digit +: 3])) << (2 * digit);
            if (digit > 0) begin
              row[2*digit-2] = digits[3*digit-1];
            end
            rows[side][part][digit / 4][2 * (digit % 4) + product] = row;
          end
          rows[side][part][product][8] = WIDTH'(digits[23]) << 14;
        end
      end
    end
  end

  // partial products to four rows in carry-save form, in groups of four digits
  logic [WIDTH-1:0] group_sum [2][2][2];
  logic [WIDTH-1:0] group_carry [2][2][2];
  logic [WIDTH-1:0] partial [2][2][4];

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar part = 0; part < 2; part++) begin : g_part
      for (genvar group = 0; group < 2; group++) begin : g_group
        tsc_compress #(.WIDTH(WIDTH), .ROWS(9)) u_compress (
          .rows (rows[side][part][group]),
          .sum  (group_sum[side][part][group]),
          .carry(group_carry[side][part][group])
        );
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < 2; part++) begin
        for (int group = 0; group < 2; group++) begin
          partial[side][part][2*group] <= group_sum[side][part][group];
          partial[side][part][2*group+1] <= group_carry[side][part][group];
        end
      end
    end
  end

  // four rows and the constant to two
  logic [WIDTH-1:0] merge_rows [2][2][5];
  logic [WIDTH-1:0] merge_sum [2][2];
  logic [WIDTH-1:0] merge_carry [2][2];
  logic [WIDTH-1:0] pair_sum [2][2];
  logic [WIDTH-1:0] pair_carry [2][2];

  for (genvar side = 0; side < 2; side++) begin : g_merge_side
    for (genvar part = 0; part < 2; part++) begin : g_merge_part
      for (genvar row = 0; row < 4; row++) begin : g_row
        assign merge_rows[side][part][row] = partial[side][part][row];
      end

      assign merge_rows[side][part][4] = CONSTANT;

      tsc_compress #(.WIDTH(WIDTH), .ROWS(5)) u_merge (
        .rows (merge_rows[side][part]),
        .sum  (merge_sum[side][part]),
        .carry(merge_carry[side][part])
      );
    end
  end

  always_ff @(posedge core_clk) begin
    pair_sum <= merge_sum;
    pair_carry <= merge_carry;
  end

  // final add
  logic signed [33:0] total [2][2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < 2; part++) begin
        total[side][part] <= signed'(pair_sum[side][part] + pair_carry[side][part]);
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
