module tsc_pilot_tracker (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [17:0] pilot_threshold,
  input  logic        sym_start,
  input  logic        sym_first,
  input  logic [15:0] sym_count,
  input  logic [11:0] sym_window,
  input  logic        word_valid,
  input  logic [10:0] word_index,
  input  logic [31:0] word_low,
  input  logic        sym_abort,
  output logic        ready,
  output logic        busy,
  output logic        fit_done,
  output logic        fit_skipped,
  output logic [27:0] phase_start,
  output logic [27:0] phase_step,
  output logic [27:0] shift_start,
  output logic [27:0] shift_step,
  output logic [16:0] rate
);

  // symbol control
  logic       active;
  logic       fit_pending;
  logic [4:0] fit_step;
  logic       flush;
  logic       word_take;

  assign flush = sym_abort && (active || sym_start);
  assign word_take = word_valid && (active || sym_start) && !sym_abort;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      active <= 1'b0;
    end else if (sym_start) begin
      active <= 1'b1;
    end else if (word_take && word_index == 11'd2047) begin
      active <= 1'b0;
    end
  end

  // the fit is timed from the last pilot, word 2044; fit_step counts the cycles after it
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      fit_step <= 5'd0;
    end else if (word_take && word_index == 11'd2044) begin
      fit_step <= 5'd1;
    end else if (fit_step == 5'd29) begin
      fit_step <= 5'd0;
    end else if (fit_step != 5'd0) begin
      fit_step <= fit_step + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fit_pending <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= fit_step == 5'd29;
      if (word_take && word_index == 11'd2047) begin
        fit_pending <= 1'b1;
      end else if (fit_step == 5'd29) begin
        fit_pending <= 1'b0;
      end
    end
  end

  assign ready = !fit_pending;
  assign busy = active || fit_pending;

  // tracker state
  logic [27:0]        ramp;
  logic [27:0]        phase;
  logic [27:0]        slope_last;
  logic [27:0]        intercept_last;
  logic [16:0]        rate_last;
  logic [15:0]        count_last;
  logic [11:0]        window_last;
  logic               reference_valid;
  logic               started;

  // symbol setup
  logic               setup;
  logic               setup_second;
  logic [15:0]        symbol_count;
  logic [11:0]        symbol_window;
  logic               symbol_first;
  logic [15:0]        count_gap;
  logic               restart_now;
  logic               restart;
  logic               fit_allowed;
  logic [11:0]        window_step;
  logic [9:0]         gap_left;
  logic [27:0]        catch_ramp;
  logic [27:0]        catch_phase;

  assign count_gap = symbol_count - count_last;
  assign restart_now = symbol_first || !started || count_gap == 16'd0 || count_gap > 16'd1024;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      setup <= 1'b0;
      setup_second <= 1'b0;
    end else begin
      setup <= sym_start;
      setup_second <= setup;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sym_start) begin
      symbol_count <= sym_count;
      symbol_window <= sym_window;
      symbol_first <= sym_first;
    end
    if (setup) begin
      restart <= restart_now;
      fit_allowed <= !symbol_first && count_gap == 16'd1 && reference_valid;
      window_step <= restart_now ? 12'd0 : symbol_window - window_last;
    end
  end

  // missing symbols advance the ramp by the last slope, one addition per symbol
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gap_left <= 10'd0;
    end else if (setup) begin
      gap_left <= restart_now ? 10'd0 : count_gap[9:0] - 10'd1;
    end else if (gap_left != 10'd0) begin
      gap_left <= gap_left - 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (setup) begin
      catch_ramp <= '0;
      catch_phase <= '0;
    end else if (gap_left != 10'd0) begin
      catch_ramp <= catch_ramp + slope_last;
      catch_phase <= catch_phase + {intercept_last[23:0], 4'd0};
    end
  end

  // ingest and pilot reference
  logic        reference_enable;
  logic        reference_write;
  logic [7:0]  reference_address;
  logic [31:0] reference_read;
  logic        reference_pending;
  logic [31:0] reference;
  logic        pilot_valid;
  logic [31:0] pilot;
  logic [7:0]  pilot_distance;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reference_enable <= 1'b0;
      reference_pending <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      reference_enable <= word_take && word_index[1:0] == 2'd0;
      reference_pending <= reference_enable && !reference_write;
      pilot_valid <= word_take && word_index[2:0] == 3'd4;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_take && word_index[1:0] == 2'd0) begin
      reference_write <= word_index[2];
      reference_address <= word_index[10:3];
    end
    if (word_take && word_index[2:0] == 3'd4) begin
      pilot <= word_low;
      pilot_distance <= ~word_index[10:3];
    end
    if (reference_pending) begin
      reference <= reference_read;
    end
  end

  tsc_sram_256x32 u_pilot_ref (
    .clk  (core_clk),
    .ce   (reference_enable),
    .we   (reference_write),
    .addr (reference_address),
    .wdata(pilot),
    .rdata(reference_read)
  );

  // conjugate product, split on the reference bytes
  logic signed [15:0] pilot_real;
  logic signed [15:0] pilot_imag;
  logic signed [8:0]  reference_real_low;
  logic signed [7:0]  reference_real_high;
  logic signed [8:0]  reference_imag_low;
  logic signed [7:0]  reference_imag_high;

  assign pilot_real = pilot[15:0];
  assign pilot_imag = pilot[31:16];
  assign reference_real_low = {1'b0, reference[7:0]};
  assign reference_real_high = reference[15:8];
  assign reference_imag_low = {1'b0, reference[23:16]};
  assign reference_imag_high = reference[31:24];

  logic               product_valid;
  logic [7:0]         product_distance;
  logic [15:0]        product_distance_square;
  logic signed [23:0] real_real_low;
  logic signed [23:0] real_real_high;
  logic signed [23:0] imag_imag_low;
  logic signed [23:0] imag_imag_high;
  logic signed [23:0] imag_real_low;
  logic signed [23:0] imag_real_high;
  logic signed [23:0] real_imag_low;
  logic signed [23:0] real_imag_high;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pilot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pilot_valid) begin
      product_distance <= pilot_distance;
      product_distance_square <= pilot_distance * pilot_distance;
      real_real_low <= pilot_real * reference_real_low;
      real_real_high <= pilot_real * reference_real_high;
      imag_imag_low <= pilot_imag * reference_imag_low;
      imag_imag_high <= pilot_imag * reference_imag_high;
      imag_real_low <= pilot_imag * reference_real_low;
      imag_real_high <= pilot_imag * reference_real_high;
      real_imag_low <= pilot_real * reference_imag_low;
      real_imag_high <= pilot_real * reference_imag_high;
    end
  end

  logic               conjugate_valid;
  logic [7:0]         conjugate_distance;
  logic [15:0]        conjugate_distance_square;
  logic signed [32:0] conjugate_real;
  logic signed [32:0] conjugate_imag;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      conjugate_valid <= 1'b0;
    end else begin
      conjugate_valid <= product_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (product_valid) begin
      conjugate_distance <= product_distance;
      conjugate_distance_square <= product_distance_square;
      conjugate_real <= 33'(real_real_low) + 33'(imag_imag_low) + (33'(real_real_high) <<< 8)
                        + (33'(imag_imag_high) <<< 8);
      conjugate_imag <= 33'(imag_real_low) - 33'(real_imag_low) + (33'(imag_real_high) <<< 8)
                        - (33'(real_imag_high) <<< 8);
    end
  end

  // magnitude test: (|cI| + |cQ|) >> 16 >= threshold, as one signed sum
  logic              real_negative;
  logic              imag_negative;
  logic signed [35:0] threshold_margin;
  logic              pilot_ok;

  assign real_negative = conjugate_real[32];
  assign imag_negative = conjugate_imag[32];
  assign threshold_margin = $signed({3'b0, conjugate_real ^ {33{real_negative}}})
                            + $signed({3'b0, conjugate_imag ^ {33{imag_negative}}})
                            + $signed({35'd0, real_negative}) + $signed({35'd0, imag_negative})
                            - $signed({2'b0, pilot_threshold, 16'd0});
  assign pilot_ok = !threshold_margin[35];

  // phase extraction
  logic        angle_valid;
  logic [15:0] angle;
  logic [15:0] angle_offset;
  logic        cordic_fresh;
  logic        cordic_ok;
  logic [7:0]  cordic_distance;
  logic [15:0] cordic_distance_square;

  tsc_cordic u_cordic (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .clear       (flush),
    .start       (conjugate_valid),
    .x_in        ({conjugate_real[32], conjugate_real[32:9]}),
    .y_in        ({conjugate_imag[32], conjugate_imag[32:9]}),
    .angle_offset(angle_offset),
    .angle_valid (angle_valid),
    .angle       (angle)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      cordic_fresh <= 1'b0;
    end else begin
      cordic_fresh <= conjugate_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (conjugate_valid) begin
      cordic_ok <= pilot_ok;
      cordic_distance <= conjugate_distance;
      cordic_distance_square <= conjugate_distance_square;
    end
  end

  // sums over the valid pilots, with distances n = 255 - i counted from the last pilot
  logic [8:0]         pilot_count;
  logic [15:0]        distance_sum;
  logic [22:0]        distance_square_sum;
  logic signed [23:0] unwrapped;
  logic signed [31:0] phase_sum;
  logic signed [39:0] phase_moment;
  logic [15:0]        window_offset;
  logic               sum_stage;
  logic               sum_stage_ok;
  logic               moment_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      sum_stage <= 1'b0;
      moment_stage <= 1'b0;
    end else begin
      sum_stage <= angle_valid && cordic_distance != 8'd0;
      moment_stage <= sum_stage;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sym_start) begin
      pilot_count <= '0;
      distance_sum <= '0;
      distance_square_sum <= '0;
      unwrapped <= '0;
      phase_sum <= '0;
      phase_moment <= '0;
    end else begin
      if (cordic_fresh && cordic_ok) begin
        pilot_count <= pilot_count + 9'd1;
        distance_sum <= distance_sum + 16'(cordic_distance);
        distance_square_sum <= distance_square_sum + 23'(cordic_distance_square);
      end
      if (angle_valid && cordic_ok && cordic_distance != 8'd0) begin
        unwrapped <= unwrapped + 24'($signed(angle));
      end
      if (sum_stage && sum_stage_ok) begin
        phase_sum <= phase_sum + 32'(unwrapped);
      end
      if (moment_stage) begin
        phase_moment <= phase_moment + 40'(phase_sum);
      end
    end
    sum_stage_ok <= cordic_ok;
  end

  // the angle offset removes the window step ramp (16 d m) and the previous unwrapped phase
  always_ff @(posedge core_clk) begin
    if (setup_second) begin
      window_offset <= {window_step[8:0], 7'd0} - {window_step[0], 15'd0};
    end else if (cordic_fresh) begin
      window_offset <= window_offset + {window_step[7:0], 8'd0};
    end
    if (cordic_fresh) begin
      angle_offset <= window_offset + unwrapped[15:0];
    end
  end

  // fit operands once the last pilot is counted
  logic               fit_made;
  logic signed [32:0] fit_phase_sum;
  logic signed [17:0] moment_weight;
  logic signed [24:0] intercept_weight;

  always_ff @(posedge core_clk) begin
    if (fit_step == 5'd5) begin
      fit_made <= fit_allowed && pilot_count >= 9'd2;
      fit_phase_sum <= 33'(phase_sum) + (cordic_ok ? 33'(unwrapped) : 33'd0);
      moment_weight <= {9'd0, pilot_count} * 18'd255 - {1'b0, distance_sum, 1'b0};
      intercept_weight <= {1'b0, distance_square_sum, 1'b0} - {9'd0, distance_sum} * 25'd255;
    end
  end

  logic [28:0] divisor;
  logic [29:0] divisor_double;
  logic [30:0] divisor_triple;
  logic        slope_negative;
  logic [47:0] slope_magnitude;
  logic        intercept_negative;
  logic [55:0] intercept_magnitude;

  tsc_fit_products u_fit_products (
    .core_clk           (core_clk),
    .fit_step           (fit_step),
    .pilot_count        (pilot_count),
    .distance_sum       (distance_sum),
    .distance_square_sum(distance_square_sum),
    .intercept_weight   (intercept_weight),
    .moment_weight      (moment_weight),
    .phase_sum          (fit_phase_sum),
    .phase_moment       (phase_moment),
    .last_valid         (cordic_ok),
    .last_angle         (angle),
    .divisor            (divisor),
    .divisor_double     (divisor_double),
    .divisor_triple     (divisor_triple),
    .slope_negative     (slope_negative),
    .slope_magnitude    (slope_magnitude),
    .intercept_negative (intercept_negative),
    .intercept_magnitude(intercept_magnitude)
  );

  // slope b = trunc(Nb0 2^8 / D0), intercept a = trunc(Na0 2^7 / D0)
  logic        slope_sign;
  logic        intercept_sign;
  logic [27:0] slope_quotient;
  logic [27:0] slope_quotient_negated;
  logic        intercept_overflow;
  logic [27:0] intercept_quotient;
  logic [27:0] intercept_quotient_negated;

  always_ff @(posedge core_clk) begin
    if (fit_step == 5'd14) begin
      slope_sign <= slope_negative;
      intercept_sign <= intercept_negative;
    end
  end

  tsc_divider #(
    .MAGNITUDE_WIDTH(48),
    .SCALE          (8)
  ) u_slope_divider (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .load            (fit_step == 5'd14),
    .magnitude       (slope_magnitude),
    .divisor         (divisor),
    .divisor_double  (divisor_double),
    .divisor_triple  (divisor_triple),
    .overflow        (),
    .quotient        (slope_quotient),
    .quotient_negated(slope_quotient_negated)
  );

  tsc_divider #(
    .MAGNITUDE_WIDTH(56),
    .SCALE          (7)
  ) u_intercept_divider (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .load            (fit_step == 5'd14),
    .magnitude       (intercept_magnitude),
    .divisor         (divisor),
    .divisor_double  (divisor_double),
    .divisor_triple  (divisor_triple),
    .overflow        (intercept_overflow),
    .quotient        (intercept_quotient),
    .quotient_negated(intercept_quotient_negated)
  );

  // ramp and phase bases, formed while the divides run
  logic [27:0] ramp_base;
  logic [27:0] phase_base;
  logic [27:0] start_base;
  logic [27:0] step_base;
  logic [27:0] slope_hold;
  logic [27:0] intercept_hold;
  logic [16:0] rate_hold;
  logic [16:0] shift_hold;

  always_ff @(posedge core_clk) begin
    if (fit_step == 5'd14) begin
      ramp_base <= restart ? 28'd0 : ramp + catch_ramp + {window_step, 16'd0};
      phase_base <= restart ? 28'd0 : phase + catch_phase;
      slope_hold <= restart ? 28'd0 : slope_last;
      intercept_hold <= restart ? 28'd0 : intercept_last;
      rate_hold <= restart ? 17'd0 : rate_last;
    end
    if (fit_step == 5'd15) begin
      start_base <= {ramp_base[16:0], 11'd0} - phase_base;
      step_base <= 28'd0 - ramp_base;
      shift_hold <= 17'd256 - rate_hold;
    end
  end

  // saturation, rate and start values
  localparam logic [27:0] INTERCEPT_LIMIT = 28'h7FF_FFFF;
  localparam logic [27:0] INTERCEPT_LIMIT_NEGATED = 28'h800_0001;

  logic               intercept_saturated;
  logic [27:0]        slope_new;
  logic [27:0]        intercept_new;
  logic [27:0]        slope_next;
  logic [27:0]        intercept_next;
  logic signed [16:0] slope_short;
  logic signed [31:0] rate_product;
  logic signed [31:0] shift_product;
  logic               rate_high;
  logic               rate_low;
  logic [16:0]        rate_new;
  logic [16:0]        shift_new;
  logic [16:0]        rate_next;
  logic [16:0]        shift_next;

  assign intercept_saturated = intercept_overflow || intercept_quotient[27];

  // consecutive valid pilots differ by at most half a turn over 16 subcarriers, so |b| <= 2^23 and the
  // slope never reaches its saturation limit; only the intercept is tested for overflow
  assign slope_new = slope_sign ? slope_quotient_negated : slope_quotient;

  always_comb begin
    if (intercept_saturated) begin
      intercept_new = intercept_sign ? INTERCEPT_LIMIT_NEGATED : INTERCEPT_LIMIT;
    end else begin
      intercept_new = intercept_sign ? intercept_quotient_negated : intercept_quotient;
    end
  end

  assign slope_next = fit_made ? slope_new : slope_hold;
  assign intercept_next = fit_made ? intercept_new : intercept_hold;

  // E = floor(b 15420 / 2^14) with 15420 = 2^14 - 2^10 + 2^6 - 2^2; outside |b| <= 34817 E is clamped,
  // so 17 bits of b are enough, and 2^8 - E = floor((2^22 + 2^14 - 1 - b 15420) / 2^14) is formed beside it
  assign slope_short = slope_sign ? slope_quotient_negated[16:0] : slope_quotient[16:0];
  assign rate_product = (32'(slope_short) <<< 14) - (32'(slope_short) <<< 10) + (32'(slope_short) <<< 6)
                        - (32'(slope_short) <<< 2);
  assign shift_product = 32'sd4210687 - (32'(slope_short) <<< 14) + (32'(slope_short) <<< 10)
                         - (32'(slope_short) <<< 6) + (32'(slope_short) <<< 2);
  assign rate_high = !slope_sign && slope_quotient >= 28'd34818;
  assign rate_low = slope_sign && slope_quotient >= 28'd34817;

  always_comb begin
    if (rate_high) begin
      rate_new = 17'h08000;
      shift_new = 17'h18100;
    end else if (rate_low) begin
      rate_new = 17'h18000;
      shift_new = 17'h08100;
    end else begin
      rate_new = rate_product[30:14];
      shift_new = shift_product[30:14];
    end
  end

  assign rate_next = fit_made ? rate_new : rate_hold;
  assign shift_next = fit_made ? shift_new : shift_hold;

  always_ff @(posedge core_clk) begin
    if (fit_step == 5'd29) begin
      fit_skipped <= !fit_made;
      phase_start <= start_base + {slope_next[16:0], 11'd0} - {intercept_next[23:0], 4'd0};
      phase_step <= step_base - slope_next;
      shift_start <= {shift_next, 11'd0};
      shift_step <= 28'($signed(rate_next));
    end
  end

  // state update
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ramp <= '0;
      phase <= '0;
      slope_last <= '0;
      intercept_last <= '0;
      rate_last <= '0;
      count_last <= '0;
      window_last <= '0;
      started <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      if (fit_step == 5'd29) begin
        ramp <= ramp_base + slope_next;
        phase <= phase_base + {intercept_next[23:0], 4'd0};
        slope_last <= slope_next;
        intercept_last <= intercept_next;
        rate_last <= rate_next;
        count_last <= symbol_count;
        window_last <= symbol_window;
        started <= 1'b1;
        reference_valid <= 1'b1;
      end
      if (sym_abort) begin
        reference_valid <= 1'b0;
      end
    end
  end

  assign rate = rate_last;

endmodule
