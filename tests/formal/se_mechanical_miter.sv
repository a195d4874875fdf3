// The miter runs the frozen mechanical unit and the one with the squarer on its
// own gate side by side from one reset, on the same inputs, and asserts that
// their ports agree. The other assertions strengthen that claim until one
// step of induction proves it: registers that the two units clock alike are
// equal at every step, and those that the frozen unit also loads while the
// gated one is stopped are equal whenever a token of the squarer, the product
// pipeline or the microphonics stages is about to read them.
module se_mechanical_miter (
  input  logic         clk,
  input  logic         first_step,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         issue_start,
  input  logic         line_sync,
  input  logic         pi_valid,
  input  logic [2:0]   pi_cavity,
  input  logic [15:0]  pi_re,
  input  logic [15:0]  pi_im,
  input  logic [31:0]  line_step,
  input  logic [95:0]  micro_gain,
  input  logic [215:0] res_decay,
  input  logic [215:0] res_rotate,
  input  logic [191:0] res_gain,
  input  logic [95:0]  micro_rdata
);

  logic         frozen_micro_read;
  logic [7:0]   frozen_micro_addr;
  logic [143:0] frozen_detune;
  logic         gated_micro_read;
  logic [7:0]   gated_micro_addr;
  logic [143:0] gated_detune;

  mechanical_detuning_frozen u_frozen (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .issue_start (issue_start),
    .line_sync   (line_sync),
    .pi_valid    (pi_valid),
    .pi_cavity   (pi_cavity),
    .pi_re       (pi_re),
    .pi_im       (pi_im),
    .line_step   (line_step),
    .micro_gain  (micro_gain),
    .res_decay   (res_decay),
    .res_rotate  (res_rotate),
    .res_gain    (res_gain),
    .micro_read  (frozen_micro_read),
    .micro_addr  (frozen_micro_addr),
    .micro_rdata (micro_rdata),
    .detune      (frozen_detune)
  );

  mechanical_detuning u_gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .issue_start (issue_start),
    .line_sync   (line_sync),
    .pi_valid    (pi_valid),
    .pi_cavity   (pi_cavity),
    .pi_re       (pi_re),
    .pi_im       (pi_im),
    .line_step   (line_step),
    .micro_gain  (micro_gain),
    .res_decay   (res_decay),
    .res_rotate  (res_rotate),
    .res_gain    (res_gain),
    .micro_read  (gated_micro_read),
    .micro_addr  (gated_micro_addr),
    .micro_rdata (micro_rdata),
    .detune      (gated_detune)
  );

  // Reset in the first step, functional mode throughout
  // The two units differ in scan shift, where every gate is open and the
  // frozen unit's load conditions still apply, so scan_en is held low.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Ports
  always_comb begin
    assert (frozen_micro_read == gated_micro_read);
    assert (frozen_micro_addr == gated_micro_addr);
    assert (frozen_detune == gated_detune);
  end

  // Registers equal at every step
  always_comb begin
    assert (u_frozen.u_line_sync.meta == u_gated.u_line_sync.meta);
    assert (u_frozen.line_level == u_gated.line_level);
    assert (u_frozen.line_delay == u_gated.line_delay);
    assert (u_frozen.line_pending == u_gated.line_pending);
    assert (u_frozen.active == u_gated.active);
    assert (u_frozen.timer == u_gated.timer);
    assert (u_frozen.runs_started == u_gated.runs_started);
    assert (u_frozen.phase == u_gated.phase);
    assert (u_frozen.micro_here == u_gated.micro_here);
    assert (u_frozen.micro_next == u_gated.micro_next);
    assert (u_frozen.tap_valid == u_gated.tap_valid);
    assert (u_frozen.tap_cavity == u_gated.tap_cavity);
    assert (u_frozen.tap_re == u_gated.tap_re);
    assert (u_frozen.tap_im == u_gated.tap_im);
    assert (u_frozen.square_first == u_gated.square_first);
    assert (u_frozen.square_second == u_gated.square_second);
    assert (u_frozen.operand_valid == u_gated.operand_valid);
    assert (u_frozen.sum_valid == u_gated.sum_valid);
    assert (u_frozen.final_valid == u_gated.final_valid);
    assert (u_frozen.power_copy == u_gated.power_copy);
    assert (u_frozen.force_term == u_gated.force_term);
    assert (u_frozen.held_re == u_gated.held_re);
    assert (u_frozen.held_resonance == u_gated.held_resonance);
    assert (u_frozen.held_detune == u_gated.held_detune);
    assert (u_frozen.run_seen == u_gated.run_seen);
  end

  for (genvar c = 0; c < 6; c++) begin : g_cavity
    always_comb begin
      assert (u_frozen.g_power[c].stored == u_gated.g_power[c].stored);
      assert (u_frozen.g_detune[c].stored == u_gated.g_detune[c].stored);
    end
  end

  for (genvar n = 0; n < 12; n++) begin : g_resonance
    always_comb begin
      assert (u_frozen.g_state[n].stored_re == u_gated.g_state[n].stored_re);
      assert (u_frozen.g_state[n].stored_im == u_gated.g_state[n].stored_im);
    end
  end

  // Registers equal while a token holds them
  always_comb begin
    if (u_gated.square_first) begin
      assert (u_frozen.square_first_cavity == u_gated.square_first_cavity);
    end
    if (u_gated.square_first || u_gated.square_second) begin
      assert (u_frozen.square_low == u_gated.square_low);
      assert (u_frozen.square_high == u_gated.square_high);
    end
    if (u_gated.square_second) begin
      assert (u_frozen.square_second_cavity == u_gated.square_second_cavity);
      assert (u_frozen.square_re == u_gated.square_re);
    end
    if (u_gated.operand_valid) begin
      assert (u_frozen.operand_step == u_gated.operand_step);
      assert (u_frozen.operand_kind == u_gated.operand_kind);
      assert (u_frozen.operand_resonance == u_gated.operand_resonance);
      assert (u_frozen.operand_coefficient == u_gated.operand_coefficient);
      assert (u_frozen.operand_value == u_gated.operand_value);
    end
    if (u_gated.sum_valid) begin
      assert (u_frozen.sum_step == u_gated.sum_step);
      assert (u_frozen.sum_kind == u_gated.sum_kind);
      assert (u_frozen.sum_resonance == u_gated.sum_resonance);
      assert (u_frozen.product_low == u_gated.product_low);
      assert (u_frozen.product_high == u_gated.product_high);
    end
    if (u_gated.final_valid) begin
      assert (u_frozen.final_step == u_gated.final_step);
      assert (u_frozen.final_kind == u_gated.final_kind);
      assert (u_frozen.final_resonance == u_gated.final_resonance);
    end
    if ((u_gated.sum_valid && (u_gated.sum_kind == 3'd2 || u_gated.sum_kind == 3'd4))
        || (u_gated.final_valid && (u_gated.final_kind == 3'd2 || u_gated.final_kind == 3'd4))) begin
      assert (u_frozen.accumulator == u_gated.accumulator);
    end
    if (u_gated.active && u_gated.timer >= 4'd5 && u_gated.timer <= 4'd10) begin
      assert (u_frozen.slope == u_gated.slope);
      assert (u_frozen.base == u_gated.base);
    end
    if (u_gated.active && u_gated.timer >= 4'd6 && u_gated.timer <= 4'd11) begin
      assert (u_frozen.micro_value == u_gated.micro_value);
    end
    if (u_gated.active && u_gated.timer >= 4'd7 && u_gated.timer <= 4'd12) begin
      assert (u_frozen.scaled_high == u_gated.scaled_high);
      assert (u_frozen.scaled_low == u_gated.scaled_low);
    end
  end

  // The run's registers rest at zero while run_seen is low. The gated unit's
  // clock is then stopped, and the frozen unit's clear loads the same zeros.
  always_comb begin
    if (!u_gated.run_seen) begin
      assert (!u_gated.active);
      assert (u_gated.timer == 4'd0);
      assert (u_gated.runs_started == 2'd0);
      assert (u_gated.phase == 32'd0);
    end
  end
  // Pairs of products in issue order, which the accumulator relies on
  always_comb begin
    if (u_gated.active && (u_gated.timer == 4'd3 || u_gated.timer == 4'd8 || u_gated.timer == 4'd13)) begin
      assert (u_gated.operand_valid && u_gated.operand_kind == 3'd1);
    end
    if (u_gated.active && (u_gated.timer == 4'd5 || u_gated.timer == 4'd10 || u_gated.timer == 4'd15)) begin
      assert (u_gated.operand_valid && u_gated.operand_kind == 3'd3);
    end
    if (u_gated.operand_valid && u_gated.operand_kind == 3'd2) begin
      assert (u_gated.sum_valid && u_gated.sum_kind == 3'd1);
    end
    if (u_gated.operand_valid && u_gated.operand_kind == 3'd4) begin
      assert (u_gated.sum_valid && u_gated.sum_kind == 3'd3);
    end
  end

endmodule
