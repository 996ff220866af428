module tsc_leakage_corrector
  import tsc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         rd_valid,
  input  logic [11:0]  rd_index,
  input  logic [63:0]  rd_data,
  input  logic [27:0]  rd_phase_start,
  input  logic [27:0]  rd_phase_step,
  input  logic [27:0]  rd_shift_start,
  input  logic [27:0]  rd_shift_step,

  input  logic         kt_write,
  input  logic [7:0]   kt_addr,
  input  logic [127:0] kt_data,

  output logic         corr_valid,
  output logic         corr_first,
  output logic [63:0]  corr_data,
  output logic [27:0]  corr_phase_start,
  output logic [27:0]  corr_phase_step
);

  localparam int TAPS = KERNEL_TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;

  logic slot_first;
  logic slot_word;

  assign slot_first = rd_valid & rd_index == 12'd0;
  assign slot_word = rd_valid & rd_index != 12'd0;

  // shift accumulators, holding the kernel address of word s-1 while slot s arrives
  logic [27:0] shift_even;
  logic [27:0] shift_odd;
  logic        table_on;

  always_ff @(posedge core_clk) begin
    if (slot_first) begin
      shift_even <= rd_shift_start;
      shift_odd <= rd_shift_start + rd_shift_step;
    end else if (slot_word) begin
      shift_even <= shift_even + {rd_shift_step[26:0], 1'b0};
      shift_odd <= shift_odd + {rd_shift_step[26:0], 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_on <= 1'b0;
    end else if (slot_first) begin
      table_on <= 1'b1;
    end else if (rd_valid & rd_index[11]) begin
      table_on <= 1'b0;
    end
  end

  // kernel tables, written only while the block is idle
  logic [127:0] table_even;
  logic [127:0] table_odd;

  tsc_sram_256x128 u_kernel_even (
    .clk  (core_clk),
    .ce   (table_on | kt_write),
    .we   (kt_write),
    .addr (kt_write ? kt_addr : shift_even[27:20]),
    .wdata(kt_data),
    .rdata(table_even)
  );

  tsc_sram_256x128 u_kernel_odd (
    .clk  (core_clk),
    .ce   (table_on | kt_write),
    .we   (kt_write),
    .addr (kt_write ? kt_addr : shift_odd[27:20]),
    .wdata(kt_data),
    .rdata(table_odd)
  );

  logic [31:0] taps [2][TAPS];

  always_ff @(posedge core_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      taps[0][tap] <= table_even[32*tap +: 32];
      taps[1][tap] <= table_odd[32*tap +: 32];
    end
  end

  // data delayed to meet its taps
  logic [63:0] delay_data [2];
  logic [1:0]  delay_first;
  logic [1:0]  delay_word;
  logic [1:0]  delay_output_first;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      delay_first <= '0;
      delay_word <= '0;
      delay_output_first <= '0;
    end else begin
      delay_first <= {delay_first[0], slot_first};
      delay_word <= {delay_word[0], slot_word};
      delay_output_first <= {delay_output_first[0], slot_word & rd_index == 12'd1};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_data[0] <= rd_data;
    delay_data[1] <= delay_data[0];
  end

  // previous words; word -1 reads as zero
  logic [63:0] previous_word;
  logic [31:0] previous_high;

  always_ff @(posedge core_clk) begin
    if (delay_first[1]) begin
      previous_word <= delay_data[1];
      previous_high <= '0;
    end else if (delay_word[1]) begin
      previous_word <= delay_data[1];
      previous_high <= previous_word[63:32];
    end
  end

  // subcarriers 2w-1 to 2w+3 around output word w
  logic [31:0] window [5];

  assign window[0] = previous_high;
  assign window[1] = previous_word[31:0];
  assign window[2] = previous_word[63:32];
  assign window[3] = delay_data[1][31:0];
  assign window[4] = delay_data[1][63:32];

  // partial products, each 16 x 16 product split at the sample's byte boundary
  function automatic logic signed [23:0] product_high(input logic [15:0] tap, input logic [7:0] sample_high);
    return 24'(signed'(tap)) * 24'(signed'(sample_high));
  endfunction

  function automatic logic signed [23:0] product_low(input logic [15:0] tap, input logic [7:0] sample_low);
    return 24'(signed'(tap)) * 24'(signed'({1'b0, sample_low}));
  endfunction

  // per output and tap: hI xI - hQ xQ and hI xQ + hQ xI, high and low parts of the samples
  logic signed [25:0] high_term [2][TAPS][2];
  logic signed [25:0] low_term [2][TAPS][2];

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        high_term[side][tap][0] <= 26'(product_high(taps[side][tap][15:0], window[tap - CENTRE + 1 + side][15:8]))
                                 - 26'(product_high(taps[side][tap][31:16], window[tap - CENTRE + 1 + side][31:24]));
        high_term[side][tap][1] <= 26'(product_high(taps[side][tap][15:0], window[tap - CENTRE + 1 + side][31:24]))
                                 + 26'(product_high(taps[side][tap][31:16], window[tap - CENTRE + 1 + side][15:8]));
        low_term[side][tap][0] <= 26'(product_low(taps[side][tap][15:0], window[tap - CENTRE + 1 + side][7:0]))
                                - 26'(product_low(taps[side][tap][31:16], window[tap - CENTRE + 1 + side][23:16]));
        low_term[side][tap][1] <= 26'(product_low(taps[side][tap][15:0], window[tap - CENTRE + 1 + side][23:16]))
                                + 26'(product_low(taps[side][tap][31:16], window[tap - CENTRE + 1 + side][7:0]));
      end
    end
  end

  // sum over the taps, with the rounding constant
  logic signed [35:0] total_next [2][2];
  logic signed [35:0] total [2][2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < 2; part++) begin
        total_next[side][part] = 36'sd8192;
        for (int tap = 0; tap < TAPS; tap++) begin
          total_next[side][part] = total_next[side][part] + (36'(high_term[side][tap][part]) <<< 8) + 36'(low_term[side][tap][part]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    total <= total_next;
  end

  // scale by 2^-14 and saturate
  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    logic signed [21:0] scaled;
    scaled = 22'(value >>> 14);
    if (scaled > 22'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_ff @(posedge core_clk) begin
    corr_data[15:0] <= saturate(total[0][0]);
    corr_data[31:16] <= saturate(total[0][1]);
    corr_data[47:32] <= saturate(total[1][0]);
    corr_data[63:48] <= saturate(total[1][1]);
  end

  // Valid and first run three cycles ahead of corr_data, so that the rotator can form its coefficients in
  // time. The phase values are taken by the rotator with corr_first.
  assign corr_valid = delay_word[1];
  assign corr_first = delay_output_first[1];
  assign corr_phase_start = rd_phase_start;
  assign corr_phase_step = rd_phase_step;

endmodule
