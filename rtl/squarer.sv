// Square of a signed value from its folded partial products
module squarer #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0]   value,
  output logic        [2*WIDTH-2:0] square
);

  localparam int SUM_WIDTH = 2 * WIDTH - 1;

  // The value is -2^(W-1) * sign + low, so its square is low^2 plus a term of
  // the sign bit. Each cross product of low appears once, at twice its weight.
  logic [WIDTH-2:0]     low;
  logic                 sign;
  logic [SUM_WIDTH-1:0] sign_row;

  assign low  = value[WIDTH-2:0];
  assign sign = value[WIDTH-1];

  assign sign_row = {SUM_WIDTH{sign}}
                  & ((SUM_WIDTH'(1) << (SUM_WIDTH - 1)) - (SUM_WIDTH'(low) << WIDTH));

  always_comb begin
    square = sign_row;
    for (int i = 0; i < WIDTH - 1; i++) begin
      square = square + ({SUM_WIDTH{low[i]}}
                       & ((SUM_WIDTH'(1) << (2 * i)) | (SUM_WIDTH'(low >> (i + 1)) << (2 * i + 2))));
    end
  end

endmodule
