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
  logic [5:0] fit_step;
  logic       flush;
  logic       word_take;

  localparam int PILOT_DELAY = 1;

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

  // the fit is timed from the last pilot, word 2044; fit_step counts the cycles after it, less the
  // pipeline stages ahead of the phase extraction
  localparam logic [5:0] LAST_STEP = 6'd38;

  logic [1:0] last_pilot_delay;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      last_pilot_delay <= '0;
    end else begin
      last_pilot_delay <= {last_pilot_delay[0], word_take && word_index == 11'd2044};
    end
  end

  // A fit whose symbol is complete (fit_pending) runs to its end: an abort then belongs to the
  // next symbol, which may start while the fit runs.
  always_ff @(posedge core_clk) begin
    if (core_rst || (flush && !fit_pending)) begin
      fit_step <= 6'd0;
    end else if (last_pilot_delay[PILOT_DELAY-1]) begin
      fit_step <= 6'd1;
    end else if (fit_step == LAST_STEP) begin
      fit_step <= 6'd0;
    end else if (fit_step != 6'd0) begin
      fit_step <= fit_step + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fit_pending <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= fit_step == LAST_STEP;
      if (word_take && word_index == 11'd2047) begin
        fit_pending <= 1'b1;
      end else if (fit_step == LAST_STEP) begin
        fit_pending <= 1'b0;
      end
    end
  end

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
  logic [2:0]         clear_delay;
  logic               sums_clear;
  logic [15:0]        symbol_count;
  logic [11:0]        symbol_window;
  logic               symbol_first;
  logic [15:0]        count_gap;
  logic               restart_now;
  logic               restart;
  logic               restart_second;
  logic               restart_third;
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

  // A symbol may start 15 cycles after the previous one's last word, while that symbol's fit
  // still reads the sums (up to fit step 19, cycle 20 after word 2044, which is cycle 2 after
  // the earliest start). The sums are therefore cleared 5 cycles after the start, which is still
  // 6 cycles before the first pilot's count (cycle 11 after the start) and 14 before its angle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_delay <= '0;
    end else begin
      clear_delay <= {clear_delay[1:0], setup_second};
    end
  end

  assign sums_clear = clear_delay[2];

  always_ff @(posedge core_clk) begin
    if (sym_start) begin
      symbol_count <= sym_count;
      symbol_window <= sym_window;
      symbol_first <= sym_first;
    end
    restart_second <= restart;
    restart_third <= restart_second;
    if (setup) begin
      restart <= restart_now;
      fit_allowed <= !symbol_first && count_gap == 16'd1 && reference_valid;
      window_step <= restart_now ? 12'd0 : symbol_window - window_last;
    end
  end

  // missing symbols advance the ramp by the last slope, one addition per symbol, once the
  // previous symbol's fit has written that slope
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gap_left <= 10'd0;
    end else if (setup) begin
      gap_left <= restart_now ? 10'd0 : count_gap[9:0] - 10'd1;
    end else if (gap_left != 10'd0 && !fit_pending) begin
      gap_left <= gap_left - 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (setup) begin
      catch_ramp <= '0;
      catch_phase <= '0;
    end else if (gap_left != 10'd0 && !fit_pending) begin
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
  logic        reference_loaded;
  logic [31:0] reference;
  logic        pilot_valid;
  logic        pilot_odd;
  logic [31:0] pilot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reference_enable <= 1'b0;
      reference_pending <= 1'b0;
      reference_loaded <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      reference_enable <= word_take && word_index[1:0] == 2'd0;
      reference_pending <= reference_enable && !reference_write;
      reference_loaded <= reference_pending;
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
      pilot_odd <= word_index[3];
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

  // reference multiples r, 3r, 5r and 7r, formed before the pilot arrives
  logic signed [18:0] reference_real;
  logic signed [18:0] reference_imag;
  logic [75:0]        multiples_real;
  logic [75:0]        multiples_imag;

  assign reference_real = 19'($signed(reference[15:0]));
  assign reference_imag = 19'($signed(reference[31:16]));

  always_ff @(posedge core_clk) begin
    if (reference_loaded) begin
      multiples_real <= {(reference_real <<< 3) - reference_real, (reference_real <<< 2) + reference_real,
                         (reference_real <<< 1) + reference_real, reference_real};
      multiples_imag <= {(reference_imag <<< 3) - reference_imag, (reference_imag <<< 2) + reference_imag,
                         (reference_imag <<< 1) + reference_imag, reference_imag};
    end
  end

  // conjugate product cI = pI rI + pQ rQ, cQ = pQ rI - pI rQ: the high and then the low pilot bytes
  // selected, then into carry-save totals, then the sums
  logic        product_second;
  logic        product_third;
  logic        product_valid;
  logic        product_odd;
  logic [8:0]  real_bits;
  logic [8:0]  imag_bits;
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;

  assign real_bits = product_second ? {pilot[7:0], 1'b0} : {pilot[15:8], pilot[7]};
  assign imag_bits = product_second ? {pilot[23:16], 1'b0} : {pilot[31:24], pilot[23]};

  tsc_pilot_product u_real_product (
    .core_clk     (core_clk),
    .row_enable   (pilot_valid || product_second),
    .enable       (product_second || product_third),
    .first        (product_second),
    .bits_a       (real_bits),
    .multiples_a  (multiples_real),
    .subtract_a   (1'b0),
    .bits_b       (imag_bits),
    .multiples_b  (multiples_imag),
    .subtract_b   (1'b0),
    .product_sum  (real_sum),
    .product_carry(real_carry)
  );

  tsc_pilot_product u_imag_product (
    .core_clk     (core_clk),
    .row_enable   (pilot_valid || product_second),
    .enable       (product_second || product_third),
    .first        (product_second),
    .bits_a       (imag_bits),
    .multiples_a  (multiples_real),
    .subtract_a   (1'b0),
    .bits_b       (real_bits),
    .multiples_b  (multiples_imag),
    .subtract_b   (1'b1),
    .product_sum  (imag_sum),
    .product_carry(imag_carry)
  );

  logic               conjugate_valid;
  logic               conjugate_odd;
  logic signed [32:0] conjugate_real;
  logic signed [32:0] conjugate_imag;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      product_second <= 1'b0;
      product_third <= 1'b0;
      product_valid <= 1'b0;
      conjugate_valid <= 1'b0;
    end else begin
      product_second <= pilot_valid;
      product_third <= product_second;
      product_valid <= product_third;
      conjugate_valid <= product_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pilot_valid) begin
      product_odd <= pilot_odd;
    end
    if (product_valid) begin
      conjugate_odd <= product_odd;
      conjugate_real <= real_sum + real_carry;
      conjugate_imag <= imag_sum + imag_carry;
    end
  end

  // magnitude test ((|cI| + |cQ|) >> 16) >= threshold, over two cycles
  logic        real_negative;
  logic        imag_negative;
  logic [33:0] magnitude_sum_next;
  logic [33:0] magnitude_carry_next;
  logic        magnitude_valid;
  logic        magnitude_odd;
  logic [33:0] magnitude;
  logic        ok_valid;
  logic        ok_now;
  logic        even_ok;
  logic        odd_ok;

  assign real_negative = conjugate_real[32];
  assign imag_negative = conjugate_imag[32];

  tsc_carry_save #(.WIDTH(34)) u_magnitude (
    .a    ({1'b0, conjugate_real ^ {33{real_negative}}}),
    .b    ({1'b0, conjugate_imag ^ {33{imag_negative}}}),
    .c    ({32'd0, real_negative && imag_negative, real_negative ^ imag_negative}),
    .sum  (magnitude_sum_next),
    .carry(magnitude_carry_next)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      magnitude_valid <= 1'b0;
      ok_valid <= 1'b0;
    end else begin
      magnitude_valid <= conjugate_valid;
      ok_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (conjugate_valid) begin
      magnitude_odd <= conjugate_odd;
      magnitude <= magnitude_sum_next + magnitude_carry_next;
    end
    if (magnitude_valid) begin
      ok_now <= magnitude >= {pilot_threshold, 16'd0};
      if (magnitude_odd) begin
        odd_ok <= magnitude >= {pilot_threshold, 16'd0};
      end else begin
        even_ok <= magnitude >= {pilot_threshold, 16'd0};
      end
    end
  end

  // count sums over the valid pilots, with distances n = 255 - i counted from the last pilot
  logic [8:0]  pilot_count;
  logic [15:0] distance_sum;
  logic [22:0] distance_square_sum;
  logic [7:0]  distance;
  logic [15:0] distance_square;

  always_ff @(posedge core_clk) begin
    if (sums_clear) begin
      pilot_count <= '0;
      distance_sum <= '0;
      distance_square_sum <= '0;
      distance <= 8'd255;
      distance_square <= 16'd65025;
    end else if (ok_valid) begin
      if (ok_now) begin
        pilot_count <= pilot_count + 9'd1;
        distance_sum <= distance_sum + 16'(distance);
        distance_square_sum <= distance_square_sum + 23'(distance_square);
      end
      distance <= distance - 8'd1;
      distance_square <= distance_square - {7'd0, distance, 1'b0} + 16'd1;
    end
  end

  // phase extraction, even and odd pilots in two units
  logic        even_request;
  logic        even_done;
  logic        even_up;
  logic [15:0] even_high;
  logic [15:0] even_low;
  logic        odd_request;
  logic        odd_done;
  logic        odd_up;
  logic [15:0] odd_high;
  logic [15:0] odd_low;
  logic [15:0] angle_offset;

  tsc_cordic u_cordic_even (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .clear       (flush),
    .start       (conjugate_valid && !conjugate_odd),
    .x_in        ({conjugate_real[32], conjugate_real[32:9]}),
    .y_in        ({conjugate_imag[32], conjugate_imag[32:9]}),
    .angle_offset(angle_offset),
    .request     (even_request),
    .done        (even_done),
    .angle_up    (even_up),
    .angle_high  (even_high),
    .angle_low   (even_low)
  );

  tsc_cordic u_cordic_odd (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .clear       (flush),
    .start       (conjugate_valid && conjugate_odd),
    .x_in        ({conjugate_real[32], conjugate_real[32:9]}),
    .y_in        ({conjugate_imag[32], conjugate_imag[32:9]}),
    .angle_offset(angle_offset),
    .request     (odd_request),
    .done        (odd_done),
    .angle_up    (odd_up),
    .angle_high  (odd_high),
    .angle_low   (odd_low)
  );

  // the angle offset removes the window step ramp (16 d m) and the previous unwrapped phase
  logic [15:0]        window_offset;
  logic signed [23:0] unwrapped;

  always_ff @(posedge core_clk) begin
    if (setup_second) begin
      window_offset <= {window_step[8:0], 7'd0} - {window_step[0], 15'd0};
    end else if (even_request || odd_request) begin
      window_offset <= window_offset + {window_step[7:0], 8'd0};
    end
    if (even_request || odd_request) begin
      angle_offset <= window_offset + unwrapped[15:0];
    end
  end

  // unwrap and phase sums
  logic               angle_valid;
  logic               angle_ok;
  logic [15:0]        difference;
  logic               sum_stage;
  logic               moment_wait;
  logic               moment_stage;
  logic signed [31:0] phase_sum;
  logic signed [39:0] phase_moment;

  assign angle_valid = even_done || odd_done;
  assign angle_ok = odd_done ? odd_ok : even_ok;

  always_comb begin
    if (odd_done) begin
      difference = odd_up ? odd_high : odd_low;
    end else begin
      difference = even_up ? even_high : even_low;
    end
  end

  // every pilot adds the running sum to the moment, valid or not, so that it becomes sum n u
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      sum_stage <= 1'b0;
      moment_wait <= 1'b0;
      moment_stage <= 1'b0;
    end else begin
      sum_stage <= angle_valid && angle_ok;
      moment_wait <= angle_valid;
      moment_stage <= moment_wait;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sums_clear) begin
      unwrapped <= '0;
      phase_sum <= '0;
      phase_moment <= '0;
    end else begin
      if (angle_valid && angle_ok) begin
        unwrapped <= unwrapped + 24'($signed(difference));
      end
      if (sum_stage) begin
        phase_sum <= phase_sum + 32'(unwrapped);
      end
      if (moment_stage) begin
        phase_moment <= phase_moment + 40'(phase_sum);
      end
    end
  end

  // fit operands: the last pilot's own unwrapped phase u + w enters as u here and as w at steps 18 and 19
  logic               fit_made;
  logic signed [32:0] fit_phase_sum;

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd7) begin
      fit_made <= fit_allowed && pilot_count >= 9'd2;
    end
    if (fit_step == 6'd12) begin
      fit_phase_sum <= 33'(phase_sum) + (odd_ok ? 33'(unwrapped) : 33'd0);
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
    .phase_sum          (fit_phase_sum),
    .phase_moment       (phase_moment),
    .last_valid         (odd_ok),
    .last_angle         (odd_up ? odd_high : odd_low),
    .divisor            (divisor),
    .divisor_double     (divisor_double),
    .divisor_triple     (divisor_triple),
    .slope_negative     (slope_negative),
    .slope_magnitude    (slope_magnitude),
    .intercept_negative (intercept_negative),
    .intercept_magnitude(intercept_magnitude)
  );

  // slope b = trunc(Nb0 2^8 / D0), intercept a = trunc(Na0 2^7 / D0)
  logic        divide_load;
  logic        slope_sign;
  logic        intercept_sign;
  logic        slope_overflow;
  logic [27:0] slope_quotient;
  logic [27:0] slope_quotient_less;
  logic        intercept_overflow;
  logic [27:0] intercept_quotient;
  logic [27:0] intercept_quotient_less;

  always_ff @(posedge core_clk) begin
    divide_load <= fit_step == 6'd20;
    if (fit_step == 6'd21) begin
      slope_sign <= slope_negative;
      intercept_sign <= intercept_negative;
    end
  end

  tsc_divider #(
    .MAGNITUDE_WIDTH(48),
    .SCALE          (8)
  ) u_slope_divider (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .load          (divide_load),
    .magnitude     (slope_magnitude),
    .divisor       (divisor),
    .divisor_double(divisor_double),
    .divisor_triple(divisor_triple),
    .overflow      (slope_overflow),
    .quotient      (slope_quotient),
    .quotient_less (slope_quotient_less)
  );

  tsc_divider #(
    .MAGNITUDE_WIDTH(56),
    .SCALE          (7)
  ) u_intercept_divider (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .load          (divide_load),
    .magnitude     (intercept_magnitude),
    .divisor       (divisor),
    .divisor_double(divisor_double),
    .divisor_triple(divisor_triple),
    .overflow      (intercept_overflow),
    .quotient      (intercept_quotient),
    .quotient_less (intercept_quotient_less)
  );

  // values kept when the fit is skipped, and the start value bases
  logic [27:0] start_base;
  logic [27:0] step_base;
  logic [27:0] slope_hold;
  logic [27:0] intercept_hold;
  logic [16:0] rate_hold;

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd15) begin
      slope_hold <= restart ? 28'd0 : slope_last;
      intercept_hold <= restart_second ? 28'd0 : intercept_last;
      rate_hold <= restart_third ? 17'd0 : rate_last;
    end
    if (fit_step == 6'd17) begin
      start_base <= {ramp[16:0], 11'd0} - phase;
      step_base <= 28'd0 - ramp;
    end
  end

  // the last steps; their registers load every cycle where the operands hold from then on
  logic select_stage;
  logic phase_enable;
  logic last_enable;
  logic state_enable;

  always_ff @(posedge core_clk) begin
    select_stage <= fit_step == 6'd35;
    phase_enable <= select_stage;
    last_enable <= fit_step == LAST_STEP - 6'd1;
    state_enable <= phase_enable;
  end

  // step 35: one-hot selects; the last quotient digit is still to come, so bit 25 is the final bit 27
  localparam logic [27:0] LIMIT = 28'h7FF_FFFF;
  localparam logic [27:0] LIMIT_NEGATED = 28'h800_0001;

  logic       slope_saturated;
  logic       slope_saturating;
  logic       intercept_saturating;
  logic [4:0] slope_select;
  logic [4:0] intercept_select;

  assign slope_saturated = slope_overflow || slope_quotient[27];
  assign slope_saturating = slope_overflow || slope_quotient[25];
  assign intercept_saturating = intercept_overflow || intercept_quotient[25];

  always_ff @(posedge core_clk) begin
    if (fit_step == 6'd35) begin
      slope_select <= {!fit_made,
                       fit_made && slope_saturating && !slope_sign,
                       fit_made && slope_saturating && slope_sign,
                       fit_made && !slope_saturating && !slope_sign,
                       fit_made && !slope_saturating && slope_sign};
      intercept_select <= {!fit_made,
                           fit_made && intercept_saturating && !intercept_sign,
                           fit_made && intercept_saturating && intercept_sign,
                           fit_made && !intercept_saturating && !intercept_sign,
                           fit_made && !intercept_saturating && intercept_sign};
    end
  end

  // step 36: new slope and intercept, rate limits
  logic [27:0] slope_next;
  logic [27:0] intercept_next;
  logic        rate_high;
  logic        rate_low;

  always_ff @(posedge core_clk) begin
    slope_next <= ({28{slope_select[4]}} & slope_hold)
                | ({28{slope_select[3]}} & LIMIT)
                | ({28{slope_select[2]}} & LIMIT_NEGATED)
                | ({28{slope_select[1]}} & slope_quotient)
                | ({28{slope_select[0]}} & ~slope_quotient_less);
    intercept_next <= ({28{intercept_select[4]}} & intercept_hold)
                    | ({28{intercept_select[3]}} & LIMIT)
                    | ({28{intercept_select[2]}} & LIMIT_NEGATED)
                    | ({28{intercept_select[1]}} & intercept_quotient)
                    | ({28{intercept_select[0]}} & ~intercept_quotient_less);
    rate_high <= !slope_sign && (slope_saturated || slope_quotient >= 28'd34818);
    rate_low <= slope_sign && (slope_saturated || slope_quotient >= 28'd34817);
  end

  // ramp and phase advance by one adder each: missing symbols at step 14, the window step at 15
  // and the new slope and intercept at 37; a restart clears them after the first additions
  logic        ramp_add;
  logic        phase_add;
  logic        ramp_clear;
  logic        phase_clear;
  logic [27:0] ramp_addend;
  logic [27:0] phase_addend;

  always_ff @(posedge core_clk) begin
    ramp_add <= fit_step == 6'd13 || fit_step == 6'd14 || fit_step == 6'd36;
    phase_add <= fit_step == 6'd13 || fit_step == 6'd36;
    phase_clear <= fit_step == 6'd14 && restart_third;
    ramp_clear <= fit_step == 6'd15 && restart_third;
    if (fit_step == 6'd13) begin
      ramp_addend <= catch_ramp;
      phase_addend <= catch_phase;
    end else if (fit_step == 6'd14) begin
      ramp_addend <= {window_step, 16'd0};
    end else begin
      ramp_addend <= ({28{slope_select[4]}} & slope_hold)
                   | ({28{slope_select[3]}} & LIMIT)
                   | ({28{slope_select[2]}} & LIMIT_NEGATED)
                   | ({28{slope_select[1]}} & slope_quotient)
                   | ({28{slope_select[0]}} & ~slope_quotient_less);
      phase_addend <= {intercept_hold[23:0], 4'd0} & {28{intercept_select[4]}}
                    | {LIMIT[23:0], 4'd0} & {28{intercept_select[3]}}
                    | {LIMIT_NEGATED[23:0], 4'd0} & {28{intercept_select[2]}}
                    | {intercept_quotient[23:0], 4'd0} & {28{intercept_select[1]}}
                    | {~intercept_quotient_less[23:0], 4'd0} & {28{intercept_select[0]}};
    end
  end

  // step 37: E = floor(b 15420 / 2^14) with 15420 = 2^14 - 2^10 + 2^6 - 2^2 from the new slope;
  // outside |b| <= 34817 E is clamped, so 17 bits of b are enough, and 2^8 - E =
  // floor((2^22 + 2^14 - 1 - b 15420) / 2^14) is formed beside it
  logic [31:0] slope_wide;
  logic [31:0] rate_first_sum;
  logic [31:0] rate_first_carry;
  logic [31:0] rate_sum_next;
  logic [31:0] rate_carry_next;
  logic [31:0] shift_first_sum;
  logic [31:0] shift_first_carry;
  logic [31:0] shift_second_sum;
  logic [31:0] shift_second_carry;
  logic [31:0] shift_sum_next;
  logic [31:0] shift_carry_next;

  assign slope_wide = 32'($signed(slope_next[16:0]));

  // each negated row's +1 goes into a free carry bit
  tsc_carry_save #(.WIDTH(32)) u_rate_first (
    .a    (slope_wide << 14),
    .b    (~(slope_wide << 10)),
    .c    (slope_wide << 6),
    .sum  (rate_first_sum),
    .carry(rate_first_carry)
  );

  tsc_carry_save #(.WIDTH(32)) u_rate_second (
    .a    (rate_first_sum),
    .b    (rate_first_carry | 32'd1),
    .c    (~(slope_wide << 2)),
    .sum  (rate_sum_next),
    .carry(rate_carry_next)
  );

  tsc_carry_save #(.WIDTH(32)) u_shift_first (
    .a    (~(slope_wide << 14)),
    .b    (slope_wide << 10),
    .c    (~(slope_wide << 6)),
    .sum  (shift_first_sum),
    .carry(shift_first_carry)
  );

  tsc_carry_save #(.WIDTH(32)) u_shift_second (
    .a    (shift_first_sum),
    .b    (shift_first_carry | 32'd1),
    .c    (slope_wide << 2),
    .sum  (shift_second_sum),
    .carry(shift_second_carry)
  );

  tsc_carry_save #(.WIDTH(32)) u_shift_third (
    .a    (shift_second_sum),
    .b    (shift_second_carry | 32'd1),
    .c    (32'h0040_3FFF),
    .sum  (shift_sum_next),
    .carry(shift_carry_next)
  );

  logic [31:0] rate_sum;
  logic [31:0] rate_carry;
  logic [31:0] shift_sum;
  logic [31:0] shift_carry;
  logic [3:0]  rate_select;
  logic [16:0] shift_hold;
  logic [27:0] start_partial;

  always_ff @(posedge core_clk) begin
    if (phase_enable) begin
      phase_step <= step_base - slope_next;
    end
    rate_sum <= rate_sum_next;
    rate_carry <= rate_carry_next | 32'd1;
    shift_sum <= shift_sum_next;
    shift_carry <= shift_carry_next;
    rate_select <= {!fit_made,
                    fit_made && rate_high,
                    fit_made && rate_low,
                    fit_made && !rate_high && !rate_low};
    shift_hold <= 17'd256 - rate_hold;
    start_partial <= start_base + {slope_next[16:0], 11'd0};
  end

  // step 38: start values and rate
  logic [31:0] rate_total;
  logic [31:0] shift_total;
  logic [16:0] rate_next;
  logic [16:0] shift_next;

  assign rate_total = rate_sum + rate_carry;
  assign shift_total = shift_sum + shift_carry;
  assign rate_next = ({17{rate_select[3]}} & rate_hold)
                   | ({17{rate_select[2]}} & 17'h08000)
                   | ({17{rate_select[1]}} & 17'h18000)
                   | ({17{rate_select[0]}} & 17'(rate_total >> 14));
  assign shift_next = ({17{rate_select[3]}} & shift_hold)
                    | ({17{rate_select[2]}} & 17'h18100)
                    | ({17{rate_select[1]}} & 17'h08100)
                    | ({17{rate_select[0]}} & 17'(shift_total >> 14));

  always_ff @(posedge core_clk) begin
    if (last_enable) begin
      fit_skipped <= !fit_made;
      phase_start <= start_partial - {intercept_next[23:0], 4'd0};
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
      if (ramp_clear) begin
        ramp <= '0;
      end else if (ramp_add) begin
        ramp <= ramp + ramp_addend;
      end
      if (phase_clear) begin
        phase <= '0;
      end else if (phase_add) begin
        phase <= phase + phase_addend;
      end
      if (state_enable) begin
        slope_last <= slope_next;
        intercept_last <= intercept_next;
      end
      if (last_enable) begin
        rate_last <= rate_next;
      end
      // the next symbol's setup may come before this fit ends, so the count, window and
      // reference of a complete symbol are recorded at its last word
      if (word_take && word_index == 11'd2047) begin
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
