module tsc_divider #(
  parameter int MAGNITUDE_WIDTH = 48,
  parameter int SCALE = 8
) (
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       load,
  input  logic [MAGNITUDE_WIDTH-1:0] magnitude,
  input  logic [28:0]                divisor,
  input  logic [29:0]                divisor_double,
  input  logic [30:0]                divisor_triple,
  output logic                       overflow,
  output logic [27:0]                quotient,
  output logic [27:0]                quotient_less
);

  // the dividend is magnitude 2^SCALE; its bits above 27 start the remainder
  localparam int HEAD_WIDTH = MAGNITUDE_WIDTH + SCALE - 28;
  localparam int REMAINDER_WIDTH = HEAD_WIDTH > 29 ? HEAD_WIDTH : 29;

  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [27:0]                dividend_low;
  logic [3:0]                 steps_left;

  logic [30:0] partial;
  logic [31:0] less_single;
  logic [31:0] less_double;
  logic [31:0] less_triple;
  logic [1:0]  digit;
  // bits 30:29 of the new remainder are zero, since it is below the divisor
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0] remainder_next;
  // verilator lint_on UNUSEDSIGNAL

  assign partial = {remainder[28:0], dividend_low[27:26]};
  assign less_single = {1'b0, partial} - {3'b0, divisor};
  assign less_double = {1'b0, partial} - {2'b0, divisor_double};
  assign less_triple = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_triple[31]) begin
      digit = 2'd3;
      remainder_next = less_triple[30:0];
    end else if (!less_double[31]) begin
      digit = 2'd2;
      remainder_next = less_double[30:0];
    end else if (!less_single[31]) begin
      digit = 2'd1;
      remainder_next = less_single[30:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial;
    end
  end

  logic running;
  logic overflow_test;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      steps_left <= 4'd0;
      running <= 1'b0;
      overflow_test <= 1'b0;
    end else begin
      overflow_test <= load;
      if (load) begin
        steps_left <= 4'd14;
        running <= 1'b1;
      end else if (running) begin
        steps_left <= steps_left - 4'd1;
        running <= steps_left != 4'd1;
      end
    end
  end

  // quotient_less is kept as quotient - 1 by digit selection alone, so -quotient is ~quotient_less
  always_ff @(posedge core_clk) begin
    if (load) begin
      remainder <= REMAINDER_WIDTH'(magnitude >> (28 - SCALE));
      dividend_low <= {magnitude[27-SCALE:0], SCALE'(0)};
      quotient <= '0;
      quotient_less <= '1;
    end else if (running) begin
      remainder <= REMAINDER_WIDTH'(remainder_next);
      dividend_low <= {dividend_low[25:0], 2'b00};
      quotient <= {quotient[25:0], digit};
      quotient_less <= digit == 2'd0 ? {quotient_less[25:0], 2'd3} : {quotient[25:0], digit - 2'd1};
    end
    if (overflow_test) begin
      overflow <= remainder >= REMAINDER_WIDTH'(divisor);
    end
  end

endmodule
