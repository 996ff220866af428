module tsc_cordic (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        clear,
  input  logic        start,
  input  logic [24:0] x_in,
  input  logic [24:0] y_in,
  input  logic [15:0] angle_offset,
  output logic        angle_valid,
  output logic [15:0] angle
);

  // two iterations per cycle: step 0 does the half-turn fold and iteration 0, step s (1 to 6)
  // iterations 2s-1 and 2s, step 7 iteration 13 and the sign-only iteration 14
  logic        running;
  logic [2:0]  step;
  logic [24:0] x;
  logic [24:0] y;
  logic [15:0] z;

  logic [2:0]  step_now;
  logic        fold;
  logic [24:0] x_first;
  logic [24:0] y_first;
  logic [15:0] z_first;
  logic [24:0] x_shift_first;
  logic [24:0] y_shift_first;
  logic [15:0] table_first;
  logic [24:0] x_second;
  logic [24:0] y_second;
  logic [15:0] z_second;
  logic [24:0] x_shift_second;
  logic [24:0] y_shift_second;
  logic [15:0] table_second;
  logic        up_first;
  logic        up_second;
  logic [25:0] x_sum_first;
  logic [25:0] y_sum_first;
  logic [25:0] x_sum_second;
  logic [25:0] y_sum_second;

  assign step_now = start ? 3'd0 : step;
  assign fold = x_in[24];

  // first iteration of the cycle
  always_comb begin
    case (step_now)
      3'd1: begin
        x_shift_first = {{1{x[24]}}, x[24:1]};
        y_shift_first = {{1{y[24]}}, y[24:1]};
        table_first = 16'd4836;
      end
      3'd2: begin
        x_shift_first = {{3{x[24]}}, x[24:3]};
        y_shift_first = {{3{y[24]}}, y[24:3]};
        table_first = 16'd1297;
      end
      3'd3: begin
        x_shift_first = {{5{x[24]}}, x[24:5]};
        y_shift_first = {{5{y[24]}}, y[24:5]};
        table_first = 16'd326;
      end
      3'd4: begin
        x_shift_first = {{7{x[24]}}, x[24:7]};
        y_shift_first = {{7{y[24]}}, y[24:7]};
        table_first = 16'd81;
      end
      3'd5: begin
        x_shift_first = {{9{x[24]}}, x[24:9]};
        y_shift_first = {{9{y[24]}}, y[24:9]};
        table_first = 16'd20;
      end
      3'd6: begin
        x_shift_first = {{11{x[24]}}, x[24:11]};
        y_shift_first = {{11{y[24]}}, y[24:11]};
        table_first = 16'd5;
      end
      3'd7: begin
        x_shift_first = {{13{x[24]}}, x[24:13]};
        y_shift_first = {{13{y[24]}}, y[24:13]};
        table_first = 16'd1;
      end
      default: begin
        x_shift_first = x_in;
        y_shift_first = y_in;
        table_first = 16'd0;
      end
    endcase
  end

  // the fold negates both inputs when x is negative; otherwise rotate toward y = 0
  assign up_first = start ? fold : y[24];
  assign x_sum_first = {start ? 25'd0 : x, 1'b1} + {(start ? x_shift_first : y_shift_first) ^ {25{up_first}}, up_first};
  assign y_sum_first = {start ? 25'd0 : y, 1'b1} + {(start ? y_shift_first : x_shift_first) ^ {25{start ? fold : ~y[24]}}, start ? fold : ~y[24]};
  assign x_first = x_sum_first[25:1];
  assign y_first = y_sum_first[25:1];
  assign z_first = start ? {fold, 15'd0} : (y[24] ? z - table_first : z + table_first);

  // second iteration of the cycle
  always_comb begin
    case (step_now)
      3'd1: begin
        x_shift_second = {{2{x_first[24]}}, x_first[24:2]};
        y_shift_second = {{2{y_first[24]}}, y_first[24:2]};
        table_second = 16'd2555;
      end
      3'd2: begin
        x_shift_second = {{4{x_first[24]}}, x_first[24:4]};
        y_shift_second = {{4{y_first[24]}}, y_first[24:4]};
        table_second = 16'd651;
      end
      3'd3: begin
        x_shift_second = {{6{x_first[24]}}, x_first[24:6]};
        y_shift_second = {{6{y_first[24]}}, y_first[24:6]};
        table_second = 16'd163;
      end
      3'd4: begin
        x_shift_second = {{8{x_first[24]}}, x_first[24:8]};
        y_shift_second = {{8{y_first[24]}}, y_first[24:8]};
        table_second = 16'd41;
      end
      3'd5: begin
        x_shift_second = {{10{x_first[24]}}, x_first[24:10]};
        y_shift_second = {{10{y_first[24]}}, y_first[24:10]};
        table_second = 16'd10;
      end
      3'd6: begin
        x_shift_second = {{12{x_first[24]}}, x_first[24:12]};
        y_shift_second = {{12{y_first[24]}}, y_first[24:12]};
        table_second = 16'd3;
      end
      3'd7: begin
        x_shift_second = 25'd0;
        y_shift_second = 25'd0;
        table_second = 16'd1;
      end
      default: begin
        x_shift_second = x_first;
        y_shift_second = y_first;
        table_second = 16'd8192;
      end
    endcase
  end

  assign up_second = y_first[24];
  assign x_sum_second = {x_first, 1'b1} + {y_shift_second ^ {25{up_second}}, up_second};
  assign y_sum_second = {y_first, 1'b1} + {x_shift_second ^ {25{~up_second}}, ~up_second};
  assign x_second = x_sum_second[25:1];
  assign y_second = y_sum_second[25:1];

  // the unwrap offset is taken out of the angle in the last step
  always_comb begin
    if (step_now == 3'd7) begin
      z_second = (up_second ? z_first - table_second : z_first + table_second) - angle_offset;
    end else begin
      z_second = up_second ? z_first - table_second : z_first + table_second;
    end
  end

  // sequencing
  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      running <= 1'b0;
      step <= 3'd0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= running && step == 3'd7;
      if (start) begin
        running <= 1'b1;
        step <= 3'd1;
      end else if (running) begin
        running <= step != 3'd7;
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start || running) begin
      x <= x_second;
      y <= y_second;
      z <= z_second;
    end
    if (running && step == 3'd7) begin
      angle <= z_second;
    end
  end

endmodule
