module tsc_cordic (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        clear,
  input  logic        start,
  input  logic [24:0] x_in,
  input  logic [24:0] y_in,
  input  logic [15:0] angle_offset,
  output logic        request,
  output logic        done,
  output logic        angle_up,
  output logic [15:0] angle_high,
  output logic [15:0] angle_low
);

  // one iteration per cycle: the start cycle folds and does iteration 0, then iterations 1 to 13;
  // iteration 14 only picks angle_high or angle_low by the final sign of y, and T[15] is 0
  logic        running;
  logic [3:0]  step;
  logic [13:1] shift_select;
  logic [13:1] shift_select_low;
  logic [24:0] x;
  logic [24:0] y;
  logic [15:0] z;

  // fold and iteration 0: x = |x| + |y|, y = +/-(|y| - |x|)
  logic        x_negative;
  logic        y_negative;
  logic        y_zero;
  logic        first_up;
  logic        x_invert;
  logic        y_invert;
  logic [24:0] fold_x_sum;
  logic [24:0] fold_x_carry;
  logic [24:0] fold_y_sum;
  logic [24:0] fold_y_carry;
  logic [24:0] x_first;
  logic [24:0] y_first;
  logic [15:0] z_first;

  assign x_negative = x_in[24];
  assign y_negative = y_in[24];
  assign y_zero = y_in == 25'd0;
  assign first_up = x_negative ? y_negative || y_zero : !y_negative;
  assign x_invert = x_negative ^ first_up;
  assign y_invert = y_negative ^ !first_up;

  tsc_carry_save #(.WIDTH(25)) u_fold_x (
    .a    (x_in ^ {25{x_negative}}),
    .b    (y_in ^ {25{y_negative}}),
    .c    ({23'd0, x_negative && y_negative, x_negative ^ y_negative}),
    .sum  (fold_x_sum),
    .carry(fold_x_carry)
  );

  tsc_carry_save #(.WIDTH(25)) u_fold_y (
    .a    (x_in ^ {25{x_invert}}),
    .b    (y_in ^ {25{y_invert}}),
    .c    ({23'd0, x_invert && y_invert, x_invert ^ y_invert}),
    .sum  (fold_y_sum),
    .carry(fold_y_carry)
  );

  assign x_first = fold_x_sum + fold_x_carry;
  assign y_first = fold_y_sum + fold_y_carry;
  assign z_first = {x_negative, 15'd0} + (first_up ? 16'd8192 : 16'd57344);

  // iterations 1 to 13
  logic        up;
  logic [24:0] x_shifted;
  logic [24:0] y_shifted;
  logic [24:0] x_next;
  logic [24:0] y_next;
  logic [15:0] table_value;
  logic [15:0] z_next;

  always_comb begin
    case (step)
      4'd1: table_value = 16'd4836;
      4'd2: table_value = 16'd2555;
      4'd3: table_value = 16'd1297;
      4'd4: table_value = 16'd651;
      4'd5: table_value = 16'd326;
      4'd6: table_value = 16'd163;
      4'd7: table_value = 16'd81;
      4'd8: table_value = 16'd41;
      4'd9: table_value = 16'd20;
      4'd10: table_value = 16'd10;
      4'd11: table_value = 16'd5;
      4'd12: table_value = 16'd3;
      default: table_value = 16'd1;
    endcase
  end

  // the shift is a one-hot select from a register rather than a shifter, to keep it short; the copy
  // for y is kept inverted so that synthesis does not merge it
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    for (int i = 1; i <= 13; i++) begin
      x_shifted = x_shifted | ({25{!shift_select_low[i]}} & 25'($signed(x) >>> i));
      y_shifted = y_shifted | ({25{shift_select[i]}} & 25'($signed(y) >>> i));
    end
  end

  assign up = !y[24];
  assign x_next = x + (y_shifted ^ {25{!up}}) + 25'(!up);
  assign y_next = y + (x_shifted ^ {25{up}}) + 25'(up);
  assign z_next = up ? z + table_value : z - table_value;

  // the offset is wanted three cycles before the last iteration
  assign request = running && step == 4'd10;

  // sequencing
  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      running <= 1'b0;
      step <= 4'd0;
      shift_select <= '0;
      shift_select_low <= '1;
      done <= 1'b0;
    end else begin
      done <= running && step == 4'd13;
      if (start) begin
        running <= 1'b1;
        step <= 4'd1;
        shift_select <= 13'd1;
        shift_select_low <= ~13'd1;
      end else if (running) begin
        running <= step != 4'd13;
        step <= step + 4'd1;
        shift_select <= {shift_select[12:1], 1'b0};
        shift_select_low <= {shift_select_low[12:1], 1'b1};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      x <= x_first;
      y <= y_first;
      z <= z_first;
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // iteration 14 adds +/-1 by the sign of y_next, so both candidates are kept with the offset removed;
  // with T[13] = 1 they are z - offset + 2, z - offset or z - offset - 2, from offsets formed at step 12
  logic [15:0] offset_middle;
  logic [15:0] offset_below;
  logic [15:0] offset_above;

  always_ff @(posedge core_clk) begin
    if (running && step == 4'd12) begin
      offset_middle <= angle_offset;
      offset_below <= angle_offset - 16'd2;
      offset_above <= angle_offset + 16'd2;
    end
    if (running && step == 4'd13) begin
      angle_up <= !y_next[24];
      angle_high <= z - (up ? offset_below : offset_middle);
      angle_low <= z - (up ? offset_middle : offset_above);
    end
  end

endmodule
