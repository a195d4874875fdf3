// Adds the engine's two pair sums of a cavity, two cycles apart, and rounds and saturates them into the output port registers
module output_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        pair_valid,
  input  logic        pair_second,
  input  logic [2:0]  pair_cavity,
  input  logic [34:0] pair_probe_re,
  input  logic [34:0] pair_probe_im,
  input  logic [34:0] pair_refl_re,
  input  logic [34:0] pair_refl_im,
  output logic        cv_out_valid,
  output logic [2:0]  cv_out_index,
  output logic [63:0] cv_out_iq
);

  localparam int PARTS = 4;
  localparam logic signed [36:0] HALF = 37'sd16384;

  logic signed [34:0] pair_part [PARTS-1:0];
  logic signed [34:0] first_part [PARTS-1:0];
  logic signed [36:0] sum [PARTS-1:0];
  logic               sum_valid;
  logic [2:0]         sum_cavity;
  logic [15:0]        rounded [PARTS-1:0];

  assign pair_part[0] = pair_probe_re;
  assign pair_part[1] = pair_probe_im;
  assign pair_part[2] = pair_refl_re;
  assign pair_part[3] = pair_refl_im;

  // First pair sum, modes 0 and 1
  logic first_clk;

  clock_gate u_first_gate (.clk, .enable (pair_valid & ~pair_second), .scan_en, .gated_clk (first_clk));

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < PARTS; n++) begin
        first_part[n] <= '0;
      end
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        first_part[n] <= pair_part[n];
      end
    end
  end

  // Sum of both pairs, with the rounding half
  // The sums take a clock edge only when the engine presents a cavity's second pair sum.
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= run & pair_valid & pair_second;
    end
  end

  clock_gate u_sum_gate (.clk, .enable (pair_valid & pair_second), .scan_en, .gated_clk (sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_cavity <= 3'd0;
      for (int n = 0; n < PARTS; n++) begin
        sum[n] <= '0;
      end
    end else begin
      sum_cavity <= pair_cavity;
      for (int n = 0; n < PARTS; n++) begin
        sum[n] <= 37'(first_part[n]) + 37'(pair_part[n]) + HALF;
      end
    end
  end

  // Shift and saturate
  always_comb begin
    for (int n = 0; n < PARTS; n++) begin
      if (sum[n][36] && !(&sum[n][35:30])) begin
        rounded[n] = 16'h8000;
      end else if (!sum[n][36] && (|sum[n][35:30])) begin
        rounded[n] = 16'h7fff;
      end else begin
        rounded[n] = sum[n][30:15];
      end
    end
  end

  // Output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_out_valid <= 1'b0;
      cv_out_index <= 3'd0;
      cv_out_iq <= 64'd0;
    end else begin
      cv_out_valid <= sum_valid & run;
      if (sum_valid && run) begin
        cv_out_index <= sum_cavity;
        cv_out_iq <= {rounded[3], rounded[2], rounded[1], rounded[0]};
      end
    end
  end

  // The engine gives a cavity's two pair sums two cycles apart, first then second. Both checks
  // look back from the second, which a core reset in between never lets through, so a reset
  // cannot fail them; a lone first pair sum shows as a missing output.
  second_follows_first : assert property (@(posedge clk) disable iff (!rst_n)
    !(pair_valid && pair_second) || $past(pair_valid && !pair_second, 2));
  pair_cavities_agree : assert property (@(posedge clk) disable iff (!rst_n)
    !(pair_valid && pair_second) || $past(pair_cavity, 2) == pair_cavity);

endmodule
