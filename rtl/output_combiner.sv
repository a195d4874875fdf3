// Sums both engines' pair sums of a cavity, rounds and saturates them into the output port registers
module output_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        engine0_pair_valid,
  input  logic [2:0]  engine0_pair_cavity,
  input  logic [34:0] engine0_pair_probe_re,
  input  logic [34:0] engine0_pair_probe_im,
  input  logic [34:0] engine0_pair_refl_re,
  input  logic [34:0] engine0_pair_refl_im,
  input  logic        engine1_pair_valid,
  input  logic [2:0]  engine1_pair_cavity,
  input  logic [34:0] engine1_pair_probe_re,
  input  logic [34:0] engine1_pair_probe_im,
  input  logic [34:0] engine1_pair_refl_re,
  input  logic [34:0] engine1_pair_refl_im,
  output logic        cv_out_valid,
  output logic [2:0]  cv_out_index,
  output logic [63:0] cv_out_iq
);

  localparam int PARTS = 4;
  localparam logic signed [36:0] HALF = 37'sd16384;

  logic signed [34:0] engine0_part [PARTS-1:0];
  logic signed [34:0] engine1_part [PARTS-1:0];
  logic signed [36:0] sum [PARTS-1:0];
  logic               sum_valid;
  logic [2:0]         sum_cavity;
  logic [15:0]        rounded [PARTS-1:0];

  assign engine0_part[0] = engine0_pair_probe_re;
  assign engine0_part[1] = engine0_pair_probe_im;
  assign engine0_part[2] = engine0_pair_refl_re;
  assign engine0_part[3] = engine0_pair_refl_im;
  assign engine1_part[0] = engine1_pair_probe_re;
  assign engine1_part[1] = engine1_pair_probe_im;
  assign engine1_part[2] = engine1_pair_refl_re;
  assign engine1_part[3] = engine1_pair_refl_im;

  // Sum across engines, with the rounding half
  // The sums take a clock edge only when the engines present a cavity's pair sums.
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= run & engine0_pair_valid & engine1_pair_valid;
    end
  end

  clock_gate u_sum_gate (.clk, .enable (engine0_pair_valid), .scan_en, .gated_clk (sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_cavity <= 3'd0;
      for (int n = 0; n < PARTS; n++) begin
        sum[n] <= '0;
      end
    end else begin
      sum_cavity <= engine0_pair_cavity;
      for (int n = 0; n < PARTS; n++) begin
        sum[n] <= 37'(engine0_part[n]) + 37'(engine1_part[n]) + HALF;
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

  // Both engines finish a cavity in the same cycle
  pair_sums_together : assert property (@(posedge clk) disable iff (!rst_n)
    engine0_pair_valid == engine1_pair_valid);
  pair_cavities_agree : assert property (@(posedge clk) disable iff (!rst_n)
    !engine0_pair_valid || engine0_pair_cavity == engine1_pair_cavity);

endmodule
