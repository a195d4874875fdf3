// The mechanical unit gives each cavity one detuning value per run, the sum of
// two Lorentz-force resonances and an interpolated microphonics sample. One
// 19 by 24 multiplier steps three of the twelve resonances per run, five
// products a step from I0 + 1, while a four-stage pipeline forms the detuning
// of one cavity per cycle from I0 + 4. The resonance states, powers and
// detuning values sit in register banks with their own clock gates.
module mechanical_detuning (
  input  logic         clk,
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
  output logic         micro_read,
  output logic [7:0]   micro_addr,
  input  logic [95:0]  micro_rdata,
  output logic [143:0] detune
);

  localparam int CAVITIES = 6;
  localparam int RESONANCES = 12;

  localparam logic [2:0] KIND_FORCE     = 3'd0;
  localparam logic [2:0] KIND_DECAY_RE  = 3'd1;
  localparam logic [2:0] KIND_ROTATE_RE = 3'd2;
  localparam logic [2:0] KIND_ROTATE_IM = 3'd3;
  localparam logic [2:0] KIND_DECAY_IM  = 3'd4;

  logic gated_clk;
  logic clock_enable;
  logic run_seen;
  logic clearing;

  // Line sync
  // Three stages after the synchronizer set the cut-off at four cycles. An
  // edge first sampled by the clock edge that starts cycle I0 - 4, or earlier,
  // is taken at that run, and a later one waits for the next run.
  logic       line_level;
  logic [2:0] line_delay;
  logic       line_rise;
  logic       line_pending;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_line_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_sync),
    .q     (line_level)
  );

  assign line_rise = line_delay[1] & ~line_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_delay <= 3'd0;
      line_pending <= 1'b0;
    end else begin
      line_delay <= {line_delay[1:0], line_level};
      line_pending <= run & (line_rise | (line_pending & ~issue_start));
    end
  end

  // Run timer and group
  // The timer reads the cycle number from I0 + 1 to I0 + 15. The group
  // counter advances at every issue, so the group of the run in progress is
  // one behind it.
  logic       active;
  logic [3:0] timer;
  logic [1:0] runs_started;
  logic [1:0] group;
  logic [3:0] group_base;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      timer <= 4'd0;
      runs_started <= 2'd0;
    end else if (!run) begin
      active <= 1'b0;
      timer <= 4'd0;
      runs_started <= 2'd0;
    end else if (issue_start) begin
      active <= 1'b1;
      timer <= 4'd1;
      runs_started <= runs_started + 2'd1;
    end else if (active) begin
      active <= timer != 4'd15;
      timer <= timer + 4'd1;
    end
  end

  assign group = runs_started - 2'd1;
  assign group_base = {2'd0, group} + {1'b0, group, 1'b0};

  // Microphonics phase and reads
  logic [31:0] phase;
  logic [31:0] phase_next;

  assign phase_next = line_pending ? 32'd0 : phase + line_step;
  assign micro_read = run & (issue_start | (active & (timer == 4'd1)));
  assign micro_addr = issue_start ? phase_next[31:24] : phase[31:24] + 8'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (!run) begin
      phase <= 32'd0;
    end else if (issue_start) begin
      phase <= phase_next;
    end
  end

  // Table words beside the macro pins
  logic        here_clk;
  logic        next_clk;
  logic [95:0] micro_here;
  logic [95:0] micro_next;

  clock_gate u_here_gate (
    .clk       (clk),
    .enable    (active & (timer == 4'd2)),
    .scan_en   (scan_en),
    .gated_clk (here_clk)
  );

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (active & (timer == 4'd3)),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge here_clk or negedge rst_n) begin
    if (!rst_n) begin
      micro_here <= 96'd0;
    end else begin
      micro_here <= micro_rdata;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      micro_next <= 96'd0;
    end else begin
      micro_next <= micro_rdata;
    end
  end

  // Pi-mode power
  // One squarer takes the real part in the cycle after the tap and the
  // imaginary part in the next, so P(c) is written three cycles after pi_valid.
  logic               tap_valid;
  logic [2:0]         tap_cavity;
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic               square_first;
  logic               square_second;
  logic [2:0]         square_first_cavity;
  logic [2:0]         square_second_cavity;
  logic signed [15:0] square_operand;
  logic signed [24:0] square_low;
  logic signed [23:0] square_high;
  logic signed [31:0] square_value;
  logic        [30:0] square_re;
  logic        [16:0] square_total;
  logic        [15:0] power_value;
  logic               power_write;
  logic               square_clk;
  logic               tap_clk;

  // The taps come one in four slots, all through the frame, so the squarer
  // has a gate of its own and the run's pipeline stays shut between runs.
  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (pi_valid | tap_valid | square_first | square_second),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (pi_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_cavity <= 3'd0;
      tap_re <= 16'sd0;
      tap_im <= 16'sd0;
    end else begin
      tap_cavity <= pi_cavity;
      tap_re <= pi_re;
      tap_im <= pi_im;
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      square_first <= 1'b0;
      square_second <= 1'b0;
      square_first_cavity <= 3'd0;
      square_second_cavity <= 3'd0;
      square_re <= 31'd0;
    end else begin
      tap_valid <= run & pi_valid;
      square_first <= run & tap_valid;
      square_second <= run & square_first;
      square_first_cavity <= tap_cavity;
      square_second_cavity <= square_first_cavity;
      square_re <= square_value[30:0];
    end
  end

  assign square_operand = tap_valid ? tap_re : tap_im;

  partial_products #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SPLIT   (8)
  ) u_square (
    .clk  (square_clk),
    .a    (square_operand),
    .b    (square_operand),
    .low  (square_low),
    .high (square_high)
  );

  // The sum of squares reaches 2^31 only when both parts are -32768
  assign square_value = (32'(square_high) <<< 8) + 32'(square_low);
  assign square_total = 17'((32'(square_re) + 32'(square_value)) >> 15);
  assign power_value = square_total[16] ? 16'hffff : square_total[15:0];
  assign power_write = square_second;

  // Power bank
  logic [15:0] power [CAVITIES-1:0];
  logic [15:0] power_bus;

  assign power_bus = run ? power_value : 16'd0;

  for (genvar c = 0; c < CAVITIES; c++) begin : g_power
    logic        power_clk;
    logic [15:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (clearing | (power_write & (square_second_cavity == 3'(c)))),
      .scan_en   (scan_en),
      .gated_clk (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 16'd0;
      end else begin
        stored <= power_bus;
      end
    end

    assign power[c] = stored;
  end

  // Resonance banks
  logic signed [23:0] state_re [RESONANCES-1:0];
  logic signed [23:0] state_im [RESONANCES-1:0];
  logic        [23:0] state_re_bus;
  logic        [23:0] state_im_bus;
  logic        [RESONANCES-1:0] state_re_write;
  logic        [RESONANCES-1:0] state_im_write;

  for (genvar n = 0; n < RESONANCES; n++) begin : g_state
    logic        re_clk;
    logic        im_clk;
    logic [23:0] stored_re;
    logic [23:0] stored_im;

    clock_gate u_re_gate (
      .clk       (clk),
      .enable    (clearing | state_re_write[n]),
      .scan_en   (scan_en),
      .gated_clk (re_clk)
    );

    clock_gate u_im_gate (
      .clk       (clk),
      .enable    (clearing | state_im_write[n]),
      .scan_en   (scan_en),
      .gated_clk (im_clk)
    );

    always_ff @(posedge re_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_re <= 24'd0;
      end else begin
        stored_re <= state_re_bus;
      end
    end

    always_ff @(posedge im_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_im <= 24'd0;
      end else begin
        stored_im <= state_im_bus;
      end
    end

    assign state_re[n] = stored_re;
    assign state_im[n] = stored_im;
  end

  // Product issue
  // A step is five products in a fixed order: g * P, then -alpha * z_re and
  // -omega * z_im for the real part, then omega * z_re and -alpha * z_im for
  // the imaginary part. Step s of the run issues in cycles 5s + 1 to 5s + 5.
  logic       issue_valid;
  logic [1:0] issue_step;
  logic [2:0] issue_kind;
  logic [3:0] issue_resonance;

  always_comb begin
    issue_step = 2'd0;
    issue_kind = KIND_FORCE;
    if (timer >= 4'd11) begin
      issue_step = 2'd2;
      issue_kind = 3'(timer - 4'd11);
    end else if (timer >= 4'd6) begin
      issue_step = 2'd1;
      issue_kind = 3'(timer - 4'd6);
    end else if (timer >= 4'd1) begin
      issue_kind = 3'(timer - 4'd1);
    end
  end

  assign issue_valid = active;
  assign issue_resonance = group_base + {2'd0, issue_step};

  // Tokens of the product pipeline
  logic       operand_valid;
  logic [1:0] operand_step;
  logic [2:0] operand_kind;
  logic [3:0] operand_resonance;
  logic       sum_valid;
  logic [1:0] sum_step;
  logic [2:0] sum_kind;
  logic [3:0] sum_resonance;
  logic       final_valid;
  logic [1:0] final_step;
  logic [2:0] final_kind;
  logic [3:0] final_resonance;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_step <= 2'd0;
      operand_kind <= KIND_FORCE;
      operand_resonance <= 4'd0;
      sum_valid <= 1'b0;
      sum_step <= 2'd0;
      sum_kind <= KIND_FORCE;
      sum_resonance <= 4'd0;
      final_valid <= 1'b0;
      final_step <= 2'd0;
      final_kind <= KIND_FORCE;
      final_resonance <= 4'd0;
    end else begin
      operand_valid <= run & issue_valid;
      operand_step <= issue_step;
      operand_kind <= issue_kind;
      operand_resonance <= issue_resonance;
      sum_valid <= run & operand_valid;
      sum_step <= operand_step;
      sum_kind <= operand_kind;
      sum_resonance <= operand_resonance;
      final_valid <= run & sum_valid;
      final_step <= sum_step;
      final_kind <= sum_kind;
      final_resonance <= sum_resonance;
    end
  end

  // State read
  // The accumulation of each pair starts from its own state, which the read
  // port gives in the same cycle. For the real pair that is the z_re operand
  // issued for omega * z_re. For the imaginary pair the port is free, because
  // the next step opens with g * P.
  logic               read_im;
  logic [3:0]         read_resonance;
  logic signed [23:0] read_state;

  always_comb begin
    if (sum_valid && sum_kind == KIND_ROTATE_IM) begin
      read_im = 1'b1;
      read_resonance = sum_resonance;
    end else begin
      read_im = (issue_kind == KIND_ROTATE_RE) || (issue_kind == KIND_DECAY_IM);
      read_resonance = issue_resonance;
    end
  end

  always_comb begin
    read_state = 24'sd0;
    for (int n = 0; n < RESONANCES; n++) begin
      if (read_resonance == 4'(n)) begin
        read_state = read_im ? state_im[n] : state_re[n];
      end
    end
  end

  // Power read
  // Step 2 reads a copy taken at I0 + 3, ahead of this run's first new power,
  // P(0) at I0 + 8, so every step uses the previous run's powers. That run's
  // last power, P(5), is written at I0 - 4.
  logic [2:0]  copy_cavity;
  logic [2:0]  power_cavity;
  logic [15:0] power_read;
  logic [15:0] power_copy;

  assign copy_cavity = {1'b0, group} + 3'd1 + {2'd0, group[1]};
  assign power_cavity = (timer == 4'd3) ? copy_cavity : issue_resonance[3:1];

  always_comb begin
    power_read = 16'd0;
    for (int c = 0; c < CAVITIES; c++) begin
      if (power_cavity == 3'(c)) begin
        power_read = power[c];
      end
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (active & (timer == 4'd3)),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_copy <= 16'd0;
    end else begin
      power_copy <= power_read;
    end
  end

  // Operands
  logic signed [17:0] coefficient_decay;
  logic signed [17:0] coefficient_rotate;
  logic signed [15:0] coefficient_gain;
  logic signed [18:0] operand_coefficient;
  logic signed [23:0] operand_value;
  logic signed [18:0] select_coefficient;
  logic signed [23:0] select_value;

  always_comb begin
    coefficient_decay = 18'sd0;
    coefficient_rotate = 18'sd0;
    coefficient_gain = 16'sd0;
    for (int n = 0; n < RESONANCES; n++) begin
      if (issue_resonance == 4'(n)) begin
        coefficient_decay = res_decay[18 * n +: 18];
        coefficient_rotate = res_rotate[18 * n +: 18];
        coefficient_gain = res_gain[16 * n +: 16];
      end
    end
  end

  // Step coefficients
  // alpha and omega are taken once, in the step's g * P cycle, so a register
  // write that lands inside a step reaches all four of its products or none.
  logic signed [17:0] step_decay;
  logic signed [17:0] step_rotate;
  logic               step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (active & (issue_kind == KIND_FORCE)),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_decay <= 18'sd0;
      step_rotate <= 18'sd0;
    end else begin
      step_decay <= coefficient_decay;
      step_rotate <= coefficient_rotate;
    end
  end

  always_comb begin
    case (issue_kind)
      KIND_DECAY_RE: begin
        select_coefficient = -19'(step_decay);
        select_value = read_state;
      end
      KIND_ROTATE_RE: begin
        select_coefficient = -19'(step_rotate);
        select_value = read_state;
      end
      KIND_ROTATE_IM: begin
        select_coefficient = 19'(step_rotate);
        select_value = read_state;
      end
      KIND_DECAY_IM: begin
        select_coefficient = -19'(step_decay);
        select_value = read_state;
      end
      default: begin
        select_coefficient = 19'(coefficient_gain);
        select_value = {8'd0, (issue_step == 2'd2) ? power_copy : power_read};
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_coefficient <= 19'sd0;
      operand_value <= 24'sd0;
    end else begin
      operand_coefficient <= select_coefficient;
      operand_value <= select_value;
    end
  end

  // Partial products
  logic signed [31:0] product_low;
  logic signed [30:0] product_high;

  partial_products #(
    .A_WIDTH (19),
    .B_WIDTH (24),
    .SPLIT   (12)
  ) u_product (
    .clk  (gated_clk),
    .a    (operand_coefficient),
    .b    (operand_value),
    .low  (product_low),
    .high (product_high)
  );

  // Accumulation
  // The first product of a pair starts from the state at bit 25 plus the
  // rounding half, so the sum shifted down by 25 is already the stepped state.
  // g * P goes through the same adder with its own rounding into force.
  logic signed [49:0] accumulator;
  logic signed [49:0] accumulator_base;
  logic signed [49:0] accumulator_sum;
  logic signed [19:0] force_term;
  logic               pair_first;

  assign pair_first = (sum_kind == KIND_DECAY_RE) || (sum_kind == KIND_ROTATE_IM);

  always_comb begin
    if (sum_kind == KIND_FORCE) begin
      accumulator_base = 50'sd2048;
    end else if (pair_first) begin
      accumulator_base = {read_state[23], read_state, 1'b1, 24'd0};
    end else begin
      accumulator_base = accumulator;
    end
  end

  assign accumulator_sum = accumulator_base + (50'(product_high) <<< 12) + 50'(product_low);

  // The accumulator needs no enable, because nothing reads it after the cycle
  // that follows the second product of a pair.
  logic force_clk;

  clock_gate u_force_gate (
    .clk       (clk),
    .enable    (sum_valid & (sum_kind == KIND_FORCE)),
    .scan_en   (scan_en),
    .gated_clk (force_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 50'sd0;
    end else begin
      accumulator <= accumulator_sum;
    end
  end

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n) begin
      force_term <= 20'sd0;
    end else begin
      force_term <= accumulator_sum[31:12];
    end
  end

  // Stepped state
  // The real part of step 0 waits in a holding register until I0 + 10,
  // because the detuning of cavities up to 4 still reads the old value.
  logic signed [25:0] stepped_sum;
  logic signed [23:0] stepped;
  logic               final_re;
  logic               final_im;
  logic signed [23:0] held_re;
  logic        [3:0]  held_resonance;
  logic               held_write;

  assign final_re = final_valid & (final_kind == KIND_ROTATE_RE);
  assign final_im = final_valid & (final_kind == KIND_DECAY_IM);
  assign stepped_sum = 26'($signed(accumulator[49:25])) + (final_re ? 26'(force_term) : 26'sd0);

  always_comb begin
    if (stepped_sum > 26'sd8388607) begin
      stepped = 24'sh7fffff;
    end else if (stepped_sum < -26'sd8388608) begin
      stepped = -24'sd8388608;
    end else begin
      stepped = stepped_sum[23:0];
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (final_re & (final_step == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_re <= 24'sd0;
      held_resonance <= 4'd0;
    end else begin
      held_re <= stepped;
      held_resonance <= final_resonance;
    end
  end

  assign held_write = active & (timer == 4'd10);
  assign state_re_bus = run ? (held_write ? held_re : stepped) : 24'd0;
  assign state_im_bus = run ? stepped : 24'd0;

  always_comb begin
    for (int n = 0; n < RESONANCES; n++) begin
      state_re_write[n] = (held_write && held_resonance == 4'(n))
                        || (final_re && final_step != 2'd0 && final_resonance == 4'(n));
      state_im_write[n] = final_im && final_resonance == 4'(n);
    end
  end

  // Microphonics interpolation
  // Cavity c passes the four stages in cycles I0 + c + 4 to I0 + c + 7.
  logic [2:0]         split_cavity;
  logic signed [15:0] split_here;
  logic signed [15:0] split_next;
  logic signed [16:0] slope;
  logic signed [15:0] base;
  logic signed [25:0] slope_weighted;
  logic signed [15:0] micro_value;

  assign split_cavity = 3'(timer - 4'd4);

  always_comb begin
    split_here = 16'sd0;
    split_next = 16'sd0;
    for (int c = 0; c < CAVITIES; c++) begin
      if (split_cavity == 3'(c)) begin
        split_here = micro_here[16 * c +: 16];
        split_next = micro_next[16 * c +: 16];
      end
    end
  end

  // The interpolated value lies between the two table words, so 16 bits hold it
  assign slope_weighted = 26'(slope) * 26'($signed({1'b0, phase[23:16]}));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= 17'sd0;
      base <= 16'sd0;
      micro_value <= 16'sd0;
    end else begin
      slope <= 17'(split_next) - 17'(split_here);
      base <= split_here;
      micro_value <= base + 16'(slope_weighted >>> 8);
    end
  end

  // Microphonics gain and resonance sum
  // Both resonances enter the low partial product at bit 8, where the
  // truncation of v * G cannot reach them, and they are read at I0 + c + 6,
  // before the steps of this run write them.
  logic [2:0]         gain_cavity;
  logic        [15:0] gain_value;
  logic signed [23:0] resonance_first;
  logic signed [23:0] resonance_second;
  logic signed [23:0] scaled_high;
  logic signed [33:0] scaled_low;

  assign gain_cavity = 3'(timer - 4'd6);

  always_comb begin
    gain_value = 16'sd0;
    resonance_first = 24'sd0;
    resonance_second = 24'sd0;
    for (int c = 0; c < CAVITIES; c++) begin
      if (gain_cavity == 3'(c)) begin
        gain_value = micro_gain[16 * c +: 16];
        resonance_first = state_re[2 * c];
        resonance_second = state_re[2 * c + 1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_high <= 24'sd0;
      scaled_low <= 34'sd0;
    end else begin
      scaled_high <= 24'(micro_value) * 24'($signed(gain_value[15:8]));
      scaled_low <= 34'(micro_value) * 34'($signed({1'b0, gain_value[7:0]}))
                  + (34'(resonance_first) <<< 8) + (34'(resonance_second) <<< 8);
    end
  end

  // Cavity detuning
  // T(5) is formed at I0 + 12, but the engine takes the old T(5) for slot 20
  // at I0 + 13. We hold it and store it at I0 + 15, before the next run's take.
  logic [2:0]         detune_cavity;
  logic               detune_write;
  logic signed [34:0] detune_full;
  logic signed [26:0] detune_sum;
  logic signed [23:0] detune_saturated;
  logic        [23:0] detune_bus;
  logic signed [23:0] held_detune;
  logic               held_detune_load;
  logic               held_detune_write;

  assign held_detune_load = active & (timer == 4'd12);
  assign held_detune_write = active & (timer == 4'd15);
  assign detune_cavity = held_detune_write ? 3'd5 : 3'(timer - 4'd7);
  assign detune_write = (active & (timer >= 4'd7) & (timer <= 4'd11)) | held_detune_write;
  assign detune_full = (35'(scaled_high) <<< 8) + 35'(scaled_low);
  assign detune_sum = 27'(detune_full >>> 8);

  always_comb begin
    if (detune_sum > 27'sd8388607) begin
      detune_saturated = 24'sh7fffff;
    end else if (detune_sum < -27'sd8388608) begin
      detune_saturated = -24'sd8388608;
    end else begin
      detune_saturated = detune_sum[23:0];
    end
  end

  logic held_detune_clk;

  clock_gate u_held_detune_gate (
    .clk       (clk),
    .enable    (held_detune_load),
    .scan_en   (scan_en),
    .gated_clk (held_detune_clk)
  );

  always_ff @(posedge held_detune_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_detune <= 24'sd0;
    end else begin
      held_detune <= detune_saturated;
    end
  end

  assign detune_bus = run ? (held_detune_write ? held_detune : detune_saturated) : 24'd0;

  for (genvar c = 0; c < CAVITIES; c++) begin : g_detune
    logic        detune_clk;
    logic [23:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (clearing | (detune_write & (detune_cavity == 3'(c)))),
      .scan_en   (scan_en),
      .gated_clk (detune_clk)
    );

    always_ff @(posedge detune_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 24'd0;
      end else begin
        stored <= detune_bus;
      end
    end

    assign detune[24 * c +: 24] = stored;
  end

  // Clock gate
  // run_seen lives on the gated clock and opens the gate for one cycle when
  // run changes. The cycle in which run falls also clears every bank.
  assign clearing = run_seen & ~run;
  assign clock_enable = issue_start | active | operand_valid | sum_valid | final_valid | (run ^ run_seen);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

endmodule
