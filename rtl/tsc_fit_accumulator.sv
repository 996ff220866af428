module tsc_fit_accumulator #(
  parameter int WIDTH = 48,
  parameter int A_WIDTH = 33,
  parameter int B_WIDTH = 40,
  parameter int DIGITS = 3
) (
  input  logic                core_clk,
  input  logic                enable,
  input  logic                first,
  input  logic                shift,
  input  logic [A_WIDTH-1:0]  long_a,
  input  logic [B_WIDTH-1:0]  long_b,
  input  logic [2*DIGITS:0]   bits_a,
  input  logic [2*DIGITS:0]   bits_b,
  output logic [WIDTH-1:0]    total_sum,
  output logic [WIDTH-1:0]    total_carry
);

  // total = total 2^(2 DIGITS) (or total, without shift) + radix-4 digits of the short operands
  // times the long operands, kept in carry-save form
  localparam int ROWS = 2 * DIGITS + 3;

  logic [WIDTH-1:0]  rows [ROWS];
  logic [DIGITS-1:0] negative_a;
  logic [DIGITS-1:0] negative_b;

  for (genvar j = 0; j < DIGITS; j++) begin : g_rows
    logic [WIDTH-1:0] full_a;
    logic [WIDTH-1:0] full_b;

    tsc_booth_row #(.IN_WIDTH(A_WIDTH), .OUT_WIDTH(WIDTH)) u_row_a (
      .multiplicand(long_a),
      .bits        (bits_a[2*j+2:2*j]),
      .row         (full_a),
      .negative    (negative_a[j])
    );

    tsc_booth_row #(.IN_WIDTH(B_WIDTH), .OUT_WIDTH(WIDTH)) u_row_b (
      .multiplicand(long_b),
      .bits        (bits_b[2*j+2:2*j]),
      .row         (full_b),
      .negative    (negative_b[j])
    );

    // a negative row's +1 goes into the free low bits of the next row, the last ones into their own row
    if (j == 0) begin : g_first
      assign rows[0] = full_a;
      assign rows[1] = full_b;
    end else begin : g_next
      assign rows[2*j] = (full_a << (2 * j)) | (WIDTH'(negative_a[j-1]) << (2 * j - 2));
      assign rows[2*j+1] = (full_b << (2 * j)) | (WIDTH'(negative_b[j-1]) << (2 * j - 2));
    end
  end

  assign rows[2*DIGITS] = WIDTH'({negative_a[DIGITS-1] & negative_b[DIGITS-1],
                                  negative_a[DIGITS-1] ^ negative_b[DIGITS-1]}) << (2 * DIGITS - 2);

  always_comb begin
    if (first) begin
      rows[2*DIGITS+1] = '0;
      rows[2*DIGITS+2] = '0;
    end else if (shift) begin
      rows[2*DIGITS+1] = total_sum << (2 * DIGITS);
      rows[2*DIGITS+2] = total_carry << (2 * DIGITS);
    end else begin
      rows[2*DIGITS+1] = total_sum;
      rows[2*DIGITS+2] = total_carry;
    end
  end

  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  tsc_compress #(.WIDTH(WIDTH), .ROWS(ROWS)) u_compress (
    .rows (rows),
    .sum  (next_sum),
    .carry(next_carry)
  );

  always_ff @(posedge core_clk) begin
    if (enable) begin
      total_sum <= next_sum;
      total_carry <= next_carry;
    end
  end

endmodule
