module tsc_booth_row #(
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 32
) (
  input  logic [IN_WIDTH-1:0]  multiplicand,
  input  logic [2:0]           bits,
  output logic [OUT_WIDTH-1:0] row,
  output logic                 negative
);

  // radix-4 digit -2 b2 + b1 + b0; a negative row is inverted and its +1 is returned as negative
  logic               one;
  logic               two;
  logic [OUT_WIDTH-1:0] single;
  logic [OUT_WIDTH-1:0] double;

  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  assign negative = bits[2] & ~(bits[1] & bits[0]);
  assign single = OUT_WIDTH'($signed(multiplicand));
  assign double = {single[OUT_WIDTH-2:0], 1'b0};
  assign row = (({OUT_WIDTH{one}} & single) | ({OUT_WIDTH{two}} & double)) ^ {OUT_WIDTH{negative}};

endmodule
