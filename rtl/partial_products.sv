// First stage of a split signed multiply: a times each half of b, registered
module partial_products #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT   = 8
) (
  input  logic                                   clk,
  input  logic signed [A_WIDTH-1:0]              a,
  input  logic signed [B_WIDTH-1:0]              b,
  output logic signed [A_WIDTH+SPLIT:0]          low,
  output logic signed [A_WIDTH+B_WIDTH-SPLIT-1:0] high
);

  localparam int LOW_WIDTH  = A_WIDTH + SPLIT + 1;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

  // The low half is unsigned, so it gets a zero sign bit
  logic signed [SPLIT:0]           b_low;
  logic signed [B_WIDTH-SPLIT-1:0] b_high;

  assign b_low  = {1'b0, b[SPLIT-1:0]};
  assign b_high = b[B_WIDTH-1:SPLIT];

  always_ff @(posedge clk) begin
    low  <= LOW_WIDTH'(a) * LOW_WIDTH'(b_low);
    high <= HIGH_WIDTH'(a) * HIGH_WIDTH'(b_high);
  end

endmodule
