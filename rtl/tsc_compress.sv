module tsc_compress #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // one level of 3:2 compressors on every full group of three rows, then the rest recursively
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS <= 2) begin : g_done
    assign sum = rows[0];
    assign carry = ROWS == 2 ? rows[ROWS-1] : '0;
  end else begin : g_level
    logic [WIDTH-1:0] next [NEXT_ROWS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      tsc_carry_save #(.WIDTH(WIDTH)) u_save (
        .a    (rows[3*g]),
        .b    (rows[3*g+1]),
        .c    (rows[3*g+2]),
        .sum  (next[2*g]),
        .carry(next[2*g+1])
      );
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign next[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    if (NEXT_ROWS == 2) begin : g_last
      assign sum = next[0];
      assign carry = next[1];
    end else begin : g_more
      tsc_compress #(.WIDTH(WIDTH), .ROWS(NEXT_ROWS)) u_next (
        .rows (next),
        .sum  (sum),
        .carry(carry)
      );
    end
  end

endmodule
