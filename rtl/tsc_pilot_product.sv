module tsc_pilot_product (
  input  logic        core_clk,
  input  logic        row_enable,
  input  logic        enable,
  input  logic        first,
  input  logic [8:0]  bits_a,
  input  logic [75:0] multiples_a,
  input  logic        subtract_a,
  input  logic [8:0]  bits_b,
  input  logic [75:0] multiples_b,
  input  logic        subtract_b,
  output logic [32:0] product_sum,
  output logic [32:0] product_carry
);

  // pilot_a ra + pilot_b rb (or minus) in carry-save form, two radix-16 digits of each pilot component a
  // cycle, high byte first; multiples holds r, 3r, 5r and 7r of the reference component, 19 bits each.
  // The selected rows are registered and summed in the next cycle.
  logic [19:0] select_a [2];
  logic [19:0] select_b [2];
  logic [1:0]  select_negative_a;
  logic [1:0]  select_negative_b;
  logic [19:0] row_a [2];
  logic [19:0] row_b [2];
  logic [1:0]  negative_a;
  logic [1:0]  negative_b;

  for (genvar k = 0; k < 2; k++) begin : g_digits
    tsc_pilot_digit u_digit_a (
      .bits     (bits_a[4*k+4:4*k]),
      .multiples(multiples_a),
      .subtract (subtract_a),
      .row      (select_a[k]),
      .negative (select_negative_a[k])
    );

    tsc_pilot_digit u_digit_b (
      .bits     (bits_b[4*k+4:4*k]),
      .multiples(multiples_b),
      .subtract (subtract_b),
      .row      (select_b[k]),
      .negative (select_negative_b[k])
    );
  end

  always_ff @(posedge core_clk) begin
    if (row_enable) begin
      row_a <= select_a;
      row_b <= select_b;
      negative_a <= select_negative_a;
      negative_b <= select_negative_b;
    end
  end

  // rows are not sign-extended: each sign bit is inverted and 2^19 of every row is taken off through
  // the first cycle's start value, which the second cycle scales by 2^8.
  localparam logic [32:0] START = 33'h1_FEEE_F000;

  logic [32:0] rows [6];
  logic [32:0] previous_sum;
  logic [32:0] previous_carry;
  logic [32:0] next_sum;
  logic [32:0] next_carry;

  assign previous_sum = (first ? START : {product_sum[24:0], 8'd0}) | {28'd0, negative_a[1], 4'd0};
  assign previous_carry = (first ? 33'd0 : {product_carry[24:0], 8'd0}) | {28'd0, negative_b[1], 4'd0};
  assign rows[0] = 33'({~row_a[0][19], row_a[0][18:0]});
  assign rows[1] = 33'({~row_b[0][19], row_b[0][18:0]});
  assign rows[2] = (33'({~row_a[1][19], row_a[1][18:0]}) << 4) | {32'd0, negative_a[0]};
  assign rows[3] = (33'({~row_b[1][19], row_b[1][18:0]}) << 4) | {32'd0, negative_b[0]};
  assign rows[4] = previous_sum;
  assign rows[5] = previous_carry;

  tsc_compress #(.WIDTH(33), .ROWS(6)) u_compress (
    .rows (rows),
    .sum  (next_sum),
    .carry(next_carry)
  );

  always_ff @(posedge core_clk) begin
    if (enable) begin
      product_sum <= next_sum;
      product_carry <= next_carry;
    end
  end

endmodule
