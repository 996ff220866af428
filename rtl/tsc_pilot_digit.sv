module tsc_pilot_digit (
  input  logic [4:0]  bits,
  input  logic [75:0] multiples,
  input  logic        subtract,
  output logic [19:0] row,
  output logic        negative
);

  // radix-16 digit -8 b4 + 4 b3 + 2 b2 + b1 + b0, magnitude 0 to 8 selected from the reference multiples
  logic [3:0]  folded;
  logic [3:0]  magnitude;
  logic [18:0] single;
  logic [18:0] triple;
  logic [18:0] fivefold;
  logic [18:0] sevenfold;
  logic [18:0] chosen;

  assign folded = bits[3:0] ^ {4{bits[4]}};
  assign magnitude = {1'b0, folded[3:1]} + {3'd0, folded[0]};
  assign single = multiples[18:0];
  assign triple = multiples[37:19];
  assign fivefold = multiples[56:38];
  assign sevenfold = multiples[75:57];

  always_comb begin
    case (magnitude)
      4'd1: chosen = single;
      4'd2: chosen = {single[17:0], 1'b0};
      4'd3: chosen = triple;
      4'd4: chosen = {single[16:0], 2'b0};
      4'd5: chosen = fivefold;
      4'd6: chosen = {triple[17:0], 1'b0};
      4'd7: chosen = sevenfold;
      4'd8: chosen = {single[15:0], 3'b0};
      default: chosen = '0;
    endcase
  end

  assign negative = bits[4] ^ subtract;
  assign row = {chosen[18], chosen} ^ {20{negative}};

endmodule
