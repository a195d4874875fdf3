// Steps the engine's 12 mode slots once per run, one slot per cycle. Each slot's
// coefficients are read nine cycles before its state, and we form the rotated decay c'
// from them while the slot waits for its state read. The new state is written back
// five cycles after the read, and the probe and reflected products of a cavity's two
// slots are summed for the output combiner. Each stage's registers take a clock edge only
// when a slot moves into them, and the couplings wait in rings of which only the entry
// written takes an edge.
module mode_engine #(
  parameter int ENGINE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic [3:0]          set_select,
  input  logic                run_start,
  input  logic                run_cancel,
  input  logic [143:0]        detune,
  input  logic [31:0]         drive_iq,
  output logic                coef_read,
  output logic [7:0]          coef_addr,
  // Word A bits 63:54 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         coef_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]         coef_b_rdata,
  output logic                state_read,
  output logic [7:0]          state_read_addr,
  input  logic [31:0]         state_i_rdata,
  input  logic [31:0]         state_q_rdata,
  output logic                state_write,
  output logic [7:0]          state_write_addr,
  output logic [31:0]         state_i_wdata,
  output logic [31:0]         state_q_wdata,
  output logic                pair_valid,
  output logic [2:0]          pair_cavity,
  output logic signed [34:0]  pair_probe_re,
  output logic signed [34:0]  pair_probe_im,
  output logic signed [34:0]  pair_refl_re,
  output logic signed [34:0]  pair_refl_im,
  output logic                pi_valid,
  output logic [2:0]          pi_cavity,
  output logic [15:0]         pi_re,
  output logic [15:0]         pi_im
);

  // Slot token stages, counted from the coefficient request at I - 9
  localparam int AT_DETUNE = 2;
  localparam int AT_READ   = 8;
  localparam int AT_WRITE  = 13;
  localparam int AT_PAIR   = 16;
  localparam int LAST_SLOT = 11;

  localparam logic PI_TAP = (ENGINE == 0);

  logic        fetch_valid;
  logic [3:0]  fetch_slot;
  logic [3:0]  active_set;
  logic        run_parity;
  logic        pending;
  logic        cancel;

  logic        token_valid [AT_PAIR:0];
  logic [3:0]  token_slot  [AT_PAIR:0];
  logic        token_live  [AT_PAIR:0];
  logic        token_run   [AT_READ-1:0];

  logic        busy;
  logic        walk;
  logic [3:0]  walk_slot;
  logic        cleared;
  logic        run_seen;
  logic        keep;
  logic        write_back;

  // Run sequencer
  // A cancel only reaches a run whose first issue is still ahead, so the
  // remaining slots of the run before it are never dropped.
  assign cancel = run_cancel & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot  <= '0;
      active_set  <= '0;
      run_parity  <= 1'b0;
      pending     <= 1'b0;
    end else begin
      if (run_start) begin
        fetch_valid <= 1'b1;
        fetch_slot  <= '0;
        active_set  <= set_select;
        run_parity  <= ~run_parity;
      end else if (cancel) begin
        fetch_valid <= 1'b0;
      end else if (fetch_valid) begin
        fetch_slot <= fetch_slot + 4'd1;
        if (fetch_slot == 4'(LAST_SLOT)) begin
          fetch_valid <= 1'b0;
        end
      end

      if (run_start) begin
        pending <= 1'b1;
      end else if (cancel || (token_valid[AT_READ] && token_slot[AT_READ] == 4'd0)) begin
        pending <= 1'b0;
      end
    end
  end

  assign coef_read = fetch_valid & run;
  assign coef_addr = {active_set, fetch_slot};

  // Token pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= AT_PAIR; n++) begin
        token_valid[n] <= 1'b0;
        token_slot[n]  <= '0;
      end
      for (int n = 1; n <= AT_PAIR; n++) begin
        token_live[n] <= 1'b0;
      end
      for (int n = 1; n < AT_READ; n++) begin
        token_run[n] <= 1'b0;
      end
    end else begin
      token_valid[1] <= fetch_valid & ~cancel;
      token_slot[1]  <= fetch_slot;
      token_live[1]  <= run;
      token_run[1]   <= run_parity;

      for (int n = 2; n <= AT_PAIR; n++) begin
        token_valid[n] <= token_valid[n-1];
        token_slot[n]  <= token_slot[n-1];
      end
      // A slot stays live only while run stays 1, so a dip of run anywhere between
      // its coefficient read and its output leaves it a zero write and no output.
      for (int n = 2; n <= AT_PAIR; n++) begin
        token_live[n] <= token_live[n-1] & run;
      end
      for (int n = 2; n < AT_READ; n++) begin
        token_run[n] <= token_run[n-1];
      end

      // Drop the cancelled run's slots, which are all still short of the read
      for (int n = 2; n <= AT_READ; n++) begin
        if (cancel && token_run[n-1] == run_parity) begin
          token_valid[n] <= 1'b0;
        end
      end
    end
  end

  // Stage gates
  // A stage's registers load when a slot moves into them, so each gate opens on the token
  // of the stage before, itself a register. A stage with no slot keeps its old value,
  // which only that slot's successors read.
  logic [17:3] stage_open;

  always_comb begin
    for (int n = 3; n <= 17; n++) begin
      stage_open[n] = token_valid[n-1];
    end
  end

  // Coefficient and detune capture
  logic        [53:0] coefficient_a;
  logic        [63:0] coefficient_b;
  logic signed [23:0] cavity_detune;

  logic        coefficient_a_clk;
  logic        coefficient_b_clk;
  logic        detune_clk;

  clock_gate u_coefficient_a_gate (
    .clk       (clk),
    .enable    (stage_open[3]),
    .scan_en   (scan_en),
    .gated_clk (coefficient_a_clk)
  );

  clock_gate u_coefficient_b_gate (
    .clk       (clk),
    .enable    (stage_open[3]),
    .scan_en   (scan_en),
    .gated_clk (coefficient_b_clk)
  );

  always_ff @(posedge coefficient_a_clk) begin
    coefficient_a <= coef_a_rdata[53:0];
  end

  always_ff @(posedge coefficient_b_clk) begin
    coefficient_b <= coef_b_rdata;
  end

  // Both slots of a cavity use the value taken for the first one
  clock_gate u_detune_gate (
    .clk       (clk),
    .enable    (token_valid[AT_DETUNE] & ~token_slot[AT_DETUNE][0]),
    .scan_en   (scan_en),
    .gated_clk (detune_clk)
  );

  always_ff @(posedge detune_clk) begin
    cavity_detune <= detune[24 * token_slot[AT_DETUNE][3:1] +: 24];
  end

  logic signed [26:0] capture_decay_re;
  logic signed [26:0] capture_decay_im;
  logic signed [13:0] sensitivity;

  assign capture_decay_re = coefficient_a[26:0];
  assign capture_decay_im = coefficient_a[53:27];
  assign sensitivity      = coefficient_b[31:18];

  // Decay carried with the slot
  logic signed [26:0] decay_re_4;
  logic signed [26:0] decay_im_4;
  logic signed [26:0] decay_re_5;
  logic signed [26:0] decay_im_5;
  logic signed [26:0] decay_re_6;
  logic signed [26:0] decay_im_6;
  logic signed [26:0] decay_re_7;
  logic signed [26:0] decay_im_7;
  logic signed [26:0] decay_re_8;
  logic signed [26:0] decay_im_8;
  logic               decay_4_clk;
  logic               decay_5_clk;
  logic               decay_6_clk;
  logic               decay_7_clk;
  logic               decay_8_clk;

  clock_gate u_decay_4_gate (.clk, .enable (stage_open[4]), .scan_en, .gated_clk (decay_4_clk));
  clock_gate u_decay_5_gate (.clk, .enable (stage_open[5]), .scan_en, .gated_clk (decay_5_clk));
  clock_gate u_decay_6_gate (.clk, .enable (stage_open[6]), .scan_en, .gated_clk (decay_6_clk));
  clock_gate u_decay_7_gate (.clk, .enable (stage_open[7]), .scan_en, .gated_clk (decay_7_clk));
  clock_gate u_decay_8_gate (.clk, .enable (stage_open[8]), .scan_en, .gated_clk (decay_8_clk));

  always_ff @(posedge decay_4_clk) begin
    decay_re_4 <= capture_decay_re;
    decay_im_4 <= capture_decay_im;
  end

  always_ff @(posedge decay_5_clk) begin
    decay_re_5 <= decay_re_4;
    decay_im_5 <= decay_im_4;
  end

  always_ff @(posedge decay_6_clk) begin
    decay_re_6 <= decay_re_5;
    decay_im_6 <= decay_im_5;
  end

  always_ff @(posedge decay_7_clk) begin
    decay_re_7 <= decay_re_6;
    decay_im_7 <= decay_im_6;
  end

  always_ff @(posedge decay_8_clk) begin
    decay_re_8 <= decay_re_7;
    decay_im_8 <= decay_im_7;
  end

  // Coupling rings
  // The probe and reflection couplings are used twelve cycles after their capture and the
  // drive coupling six. Each waits in the entry of its ring that a free-running count
  // selects, and the same count reads it back into a stage register when its slot comes
  // round. Only the entry written takes a clock edge.
  localparam int COUPLING_DEPTH = 12;
  localparam int DRIVE_DEPTH = 6;

  logic [3:0] coupling_index;
  logic [2:0] drive_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coupling_index <= '0;
      drive_index    <= '0;
    end else begin
      coupling_index <= (coupling_index == 4'(COUPLING_DEPTH - 1)) ? 4'd0 : coupling_index + 4'd1;
      drive_index    <= (drive_index == 3'(DRIVE_DEPTH - 1)) ? 3'd0 : drive_index + 3'd1;
    end
  end

  logic [COUPLING_DEPTH-1:0][31:0] coupling_entries;
  logic [DRIVE_DEPTH-1:0][17:0]    drive_entries;

  for (genvar entry = 0; entry < COUPLING_DEPTH; entry++) begin : g_coupling_ring
    logic        entry_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_open[4] & (coupling_index == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= coefficient_b[63:32];
    end

    assign coupling_entries[entry] = word;
  end

  for (genvar entry = 0; entry < DRIVE_DEPTH; entry++) begin : g_drive_ring
    logic        entry_clk;
    logic [17:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_open[4] & (drive_index == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= coefficient_b[17:0];
    end

    assign drive_entries[entry] = word;
  end

  logic signed [17:0] drive_coupling;
  logic signed [15:0] probe_coupling;
  logic signed [15:0] reflect_coupling;
  logic               drive_coupling_clk;
  logic               output_coupling_clk;

  clock_gate u_drive_coupling_gate (
    .clk       (clk),
    .enable    (stage_open[10]),
    .scan_en   (scan_en),
    .gated_clk (drive_coupling_clk)
  );

  always_ff @(posedge drive_coupling_clk) begin
    drive_coupling <= drive_entries[drive_index];
  end

  clock_gate u_output_coupling_gate (
    .clk       (clk),
    .enable    (stage_open[16]),
    .scan_en   (scan_en),
    .gated_clk (output_coupling_clk)
  );

  always_ff @(posedge output_coupling_clk) begin
    {reflect_coupling, probe_coupling} <= coupling_entries[coupling_index];
  end

  // Mode detune d at I - 5
  logic signed [26:0] scaled_low;
  logic signed [25:0] scaled_high;
  logic signed [24:0] scaled_round;
  logic signed [20:0] mode_detune;

  logic scaled_clk;

  clock_gate u_scaled_gate (.clk, .enable (stage_open[4]), .scan_en, .gated_clk (scaled_clk));

  partial_products #(.A_WIDTH(14), .B_WIDTH(24), .SPLIT(12)) u_scaled (
    .clk  (scaled_clk),
    .a    (sensitivity),
    .b    (cavity_detune),
    .low  (scaled_low),
    .high (scaled_high)
  );

  assign scaled_round = 25'(((38'(scaled_high) <<< 12) + 38'(scaled_low) + 38'sd4096) >>> 13);

  logic mode_detune_clk;

  clock_gate u_mode_detune_gate (.clk, .enable (stage_open[5]), .scan_en, .gated_clk (mode_detune_clk));

  always_ff @(posedge mode_detune_clk) begin
    if (scaled_round[24:20] == 5'b00000 || scaled_round[24:20] == 5'b11111) begin
      mode_detune <= scaled_round[20:0];
    end else if (scaled_round[24]) begin
      mode_detune <= -21'sd1048576;
    end else begin
      mode_detune <= 21'sd1048575;
    end
  end

  // e = d * d / 2 at I - 4
  // e reaches 8192 when d is -2^20, so it is kept unsigned.
  logic        [40:0] detune_square;
  logic        [13:0] half_square;
  logic signed [20:0] square_detune;

  squarer #(.WIDTH(21)) u_square (
    .value  (mode_detune),
    .square (detune_square)
  );

  logic square_clk;

  clock_gate u_square_gate (.clk, .enable (stage_open[6]), .scan_en, .gated_clk (square_clk));

  always_ff @(posedge square_clk) begin
    half_square   <= 14'((42'(detune_square) + 42'd67108864) >> 27);
    square_detune <= mode_detune;
  end

  // Rotation factors at I - 3
  // We form c * (-e + j*d) from three products: e * (c_re + c_im),
  // c_re * (d + e) and c_im * (d - e).
  logic signed [27:0] decay_sum;
  logic        [13:0] damp_factor;
  logic signed [21:0] turn_plus;
  logic signed [21:0] turn_minus;

  logic decay_sum_clk;
  logic turn_clk;

  clock_gate u_decay_sum_gate (.clk, .enable (stage_open[7]), .scan_en, .gated_clk (decay_sum_clk));
  clock_gate u_turn_gate (.clk, .enable (stage_open[7]), .scan_en, .gated_clk (turn_clk));

  always_ff @(posedge decay_sum_clk) begin
    decay_sum <= 28'(decay_re_6) + 28'(decay_im_6);
  end

  always_ff @(posedge turn_clk) begin
    damp_factor <= half_square;
    turn_plus   <= 22'(square_detune) + 22'(half_square);
    turn_minus  <= 22'(square_detune) - 22'(half_square);
  end

  // Rotation products at I - 2
  logic signed [35:0] damp_low;
  logic signed [35:0] damp_high;
  logic signed [38:0] turn_re_low;
  logic signed [37:0] turn_re_high;
  logic signed [38:0] turn_im_low;
  logic signed [37:0] turn_im_high;

  logic damp_clk;
  logic turn_re_clk;
  logic turn_im_clk;

  clock_gate u_damp_gate (.clk, .enable (stage_open[8]), .scan_en, .gated_clk (damp_clk));
  clock_gate u_turn_re_gate (.clk, .enable (stage_open[8]), .scan_en, .gated_clk (turn_re_clk));
  clock_gate u_turn_im_gate (.clk, .enable (stage_open[8]), .scan_en, .gated_clk (turn_im_clk));

  partial_products #(.A_WIDTH(28), .B_WIDTH(15), .SPLIT(7)) u_damp (
    .clk  (damp_clk),
    .a    (decay_sum),
    .b    ({1'b0, damp_factor}),
    .low  (damp_low),
    .high (damp_high)
  );

  partial_products #(.A_WIDTH(27), .B_WIDTH(22), .SPLIT(11)) u_turn_re (
    .clk  (turn_re_clk),
    .a    (decay_re_7),
    .b    (turn_plus),
    .low  (turn_re_low),
    .high (turn_re_high)
  );

  partial_products #(.A_WIDTH(27), .B_WIDTH(22), .SPLIT(11)) u_turn_im (
    .clk  (turn_im_clk),
    .a    (decay_im_7),
    .b    (turn_minus),
    .low  (turn_im_low),
    .high (turn_im_high)
  );

  // c' sum at I - 1
  logic signed [27:0] rotated_re_wide;
  logic signed [27:0] rotated_im_wide;
  logic               rotated_wide_clk;

  clock_gate u_rotated_wide_gate (.clk, .enable (stage_open[9]), .scan_en, .gated_clk (rotated_wide_clk));

  always_ff @(posedge rotated_wide_clk) begin
    rotated_re_wide <= 28'(((54'(decay_re_8) <<< 26) - (54'(damp_high) <<< 7) - 54'(damp_low)
                          - (54'(turn_im_high) <<< 11) - 54'(turn_im_low) + 54'sd33554432) >>> 26);
    rotated_im_wide <= 28'(((54'(decay_im_8) <<< 26) - (54'(damp_high) <<< 7) - 54'(damp_low)
                          + (54'(turn_re_high) <<< 11) + 54'(turn_re_low) + 54'sd33554432) >>> 26);
  end

  // c' saturation at I, c're + c'im at I + 1
  logic signed [26:0] rotated_re;
  logic signed [26:0] rotated_im;
  logic signed [26:0] multiply_re;
  logic signed [26:0] multiply_im;
  logic signed [26:0] multiply_re_late;
  logic signed [26:0] multiply_im_late;
  logic signed [27:0] multiply_sum;
  logic               rotated_clk;
  logic               multiply_clk;
  logic               multiply_late_clk;

  clock_gate u_rotated_gate (.clk, .enable (stage_open[10]), .scan_en, .gated_clk (rotated_clk));
  clock_gate u_multiply_gate (.clk, .enable (stage_open[11]), .scan_en, .gated_clk (multiply_clk));
  clock_gate u_multiply_late_gate (.clk, .enable (stage_open[12]), .scan_en, .gated_clk (multiply_late_clk));

  always_ff @(posedge rotated_clk) begin
    if (rotated_re_wide[27] == rotated_re_wide[26]) begin
      rotated_re <= rotated_re_wide[26:0];
    end else if (rotated_re_wide[27]) begin
      rotated_re <= -27'sd67108864;
    end else begin
      rotated_re <= 27'sd67108863;
    end
    if (rotated_im_wide[27] == rotated_im_wide[26]) begin
      rotated_im <= rotated_im_wide[26:0];
    end else if (rotated_im_wide[27]) begin
      rotated_im <= -27'sd67108864;
    end else begin
      rotated_im <= 27'sd67108863;
    end
  end

  always_ff @(posedge multiply_clk) begin
    multiply_re  <= rotated_re;
    multiply_im  <= rotated_im;
    multiply_sum   <= 28'(rotated_re) + 28'(rotated_im);
  end

  always_ff @(posedge multiply_late_clk) begin
    multiply_re_late <= multiply_re;
    multiply_im_late <= multiply_im;
  end

  // State capture beside the macro at I + 1
  logic signed [31:0] state_re;
  logic signed [31:0] state_im;
  logic               state_re_clk;
  logic               state_im_clk;

  clock_gate u_state_re_gate (.clk, .enable (stage_open[11]), .scan_en, .gated_clk (state_re_clk));
  clock_gate u_state_im_gate (.clk, .enable (stage_open[11]), .scan_en, .gated_clk (state_im_clk));

  always_ff @(posedge state_re_clk) begin
    state_re <= state_i_rdata;
  end

  always_ff @(posedge state_im_clk) begin
    state_im <= state_q_rdata;
  end

  // b * u from I + 1, rounded at I + 2
  logic signed [15:0] drive_re;
  logic signed [15:0] drive_im;
  logic signed [26:0] push_re_low;
  logic signed [25:0] push_re_high;
  logic signed [26:0] push_im_low;
  logic signed [25:0] push_im_high;
  logic signed [23:0] push_re;
  logic signed [23:0] push_im;

  assign drive_re = drive_iq[15:0];
  assign drive_im = drive_iq[31:16];

  logic push_re_clk;
  logic push_im_clk;
  logic push_clk;

  clock_gate u_push_re_gate (.clk, .enable (stage_open[11]), .scan_en, .gated_clk (push_re_clk));
  clock_gate u_push_im_gate (.clk, .enable (stage_open[11]), .scan_en, .gated_clk (push_im_clk));
  clock_gate u_push_gate (.clk, .enable (stage_open[12]), .scan_en, .gated_clk (push_clk));

  partial_products #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(8)) u_push_re (
    .clk  (push_re_clk),
    .a    (drive_coupling),
    .b    (drive_re),
    .low  (push_re_low),
    .high (push_re_high)
  );

  partial_products #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(8)) u_push_im (
    .clk  (push_im_clk),
    .a    (drive_coupling),
    .b    (drive_im),
    .low  (push_im_low),
    .high (push_im_high)
  );

  always_ff @(posedge push_clk) begin
    push_re <= 24'(((34'(push_re_high) <<< 8) + 34'(push_re_low) + 34'sd512) >>> 10);
    push_im <= 24'(((34'(push_im_high) <<< 8) + 34'(push_im_low) + 34'sd512) >>> 10);
  end

  // c' * s from three products, with s_re + s_im and s_im - s_re at I + 2
  // The shared product (c're + c'im) * s_re starts at I + 2 and the other two
  // at I + 3, after the state sums. We add them at I + 4 without a register,
  // because the write data must still leave in that cycle.
  logic signed [44:0] shared_low;
  logic signed [43:0] shared_high;
  logic signed [32:0] state_sum;
  logic signed [32:0] state_difference;

  logic shared_product_clk;
  logic state_sums_clk;

  clock_gate u_shared_product_gate (.clk, .enable (stage_open[12]), .scan_en, .gated_clk (shared_product_clk));
  clock_gate u_state_sums_gate (.clk, .enable (stage_open[12]), .scan_en, .gated_clk (state_sums_clk));

  partial_products #(.A_WIDTH(28), .B_WIDTH(32), .SPLIT(16)) u_shared (
    .clk  (shared_product_clk),
    .a    (multiply_sum),
    .b    (state_re),
    .low  (shared_low),
    .high (shared_high)
  );

  always_ff @(posedge state_sums_clk) begin
    state_sum        <= 33'(state_re) + 33'(state_im);
    state_difference <= 33'(state_im) - 33'(state_re);
  end

  logic signed [43:0] cross_re_low;
  logic signed [43:0] cross_re_high;
  logic signed [43:0] cross_im_low;
  logic signed [43:0] cross_im_high;
  logic signed [59:0] shared_round;
  logic        [25:0] shared_low_bits;
  logic signed [33:0] shared_re;
  logic signed [33:0] shared_im;

  logic cross_re_clk;
  logic cross_im_clk;
  logic shared_clk;

  clock_gate u_cross_re_gate (.clk, .enable (stage_open[13]), .scan_en, .gated_clk (cross_re_clk));
  clock_gate u_cross_im_gate (.clk, .enable (stage_open[13]), .scan_en, .gated_clk (cross_im_clk));
  clock_gate u_shared_gate (.clk, .enable (stage_open[13]), .scan_en, .gated_clk (shared_clk));

  partial_products #(.A_WIDTH(27), .B_WIDTH(33), .SPLIT(16)) u_cross_re (
    .clk  (cross_re_clk),
    .a    (multiply_im_late),
    .b    (state_sum),
    .low  (cross_re_low),
    .high (cross_re_high)
  );

  partial_products #(.A_WIDTH(27), .B_WIDTH(33), .SPLIT(16)) u_cross_im (
    .clk  (cross_im_clk),
    .a    (multiply_re_late),
    .b    (state_difference),
    .low  (cross_im_low),
    .high (cross_im_high)
  );

  // b * u enters above bit 26, so both parts share the low bits of the shared product
  assign shared_round = (60'(shared_high) <<< 16) + 60'(shared_low) + 60'sd33554432;

  always_ff @(posedge shared_clk) begin
    shared_low_bits <= shared_round[25:0];
    shared_re       <= shared_round[59:26] + 34'(push_re);
    shared_im       <= shared_round[59:26] + 34'(push_im);
  end

  // New state at I + 4
  logic signed [33:0] update_re;
  logic signed [33:0] update_im;
  logic signed [31:0] next_re;
  logic signed [31:0] next_im;

  assign update_re = 34'(({shared_re, shared_low_bits} - (60'(cross_re_high) <<< 16)
                          - 60'(cross_re_low)) >>> 26);
  assign update_im = 34'(({shared_im, shared_low_bits} + (60'(cross_im_high) <<< 16)
                          + 60'(cross_im_low)) >>> 26);

  always_comb begin
    if (update_re[33:31] == 3'b000 || update_re[33:31] == 3'b111) begin
      next_re = update_re[31:0];
    end else if (update_re[33]) begin
      next_re = 32'sh8000_0000;
    end else begin
      next_re = 32'sh7fff_ffff;
    end
    if (update_im[33:31] == 3'b000 || update_im[33:31] == 3'b111) begin
      next_im = update_im[31:0];
    end else if (update_im[33]) begin
      next_im = 32'sh8000_0000;
    end else begin
      next_im = 32'sh7fff_ffff;
    end
  end

  // Write-back and zero walk
  // The walk runs only while no slot is between its coefficient request and
  // its write-back, so it never meets an engine read or write on the macro.
  // Each fall of run, and each reset, starts a pass at slot 0 that goes on
  // after run rises until it has written every slot or a run starts. A run
  // start ends it early only after a fall that cut a run short, whose slots
  // then wrote zero to every slot that the pass has not reached.
  always_comb begin
    busy = fetch_valid;
    for (int n = 1; n <= AT_WRITE; n++) begin
      busy = busy | token_valid[n];
    end
  end

  assign write_back = token_valid[AT_WRITE];
  assign keep       = write_back & token_live[AT_WRITE] & run;
  assign walk       = ~busy & (~run | ~cleared) & ~(run_seen & ~run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen  <= 1'b0;
      walk_slot <= '0;
      cleared   <= 1'b0;
    end else begin
      run_seen <= run;
      if (run_seen && !run) begin
        walk_slot <= '0;
        cleared   <= 1'b0;
      end else begin
        if (walk) begin
          walk_slot <= (walk_slot == 4'(LAST_SLOT)) ? 4'd0 : walk_slot + 4'd1;
        end
        if (run_start || (walk && walk_slot == 4'(LAST_SLOT))) begin
          cleared <= 1'b1;
        end
      end
    end
  end

  assign state_read       = token_valid[AT_READ];
  assign state_read_addr  = {4'd0, token_slot[AT_READ]};
  assign state_write      = write_back | walk;
  assign state_write_addr = {4'd0, write_back ? token_slot[AT_WRITE] : walk_slot};
  assign state_i_wdata    = keep ? next_re : 32'd0;
  assign state_q_wdata    = keep ? next_im : 32'd0;

  // Pi-mode tap
  assign pi_valid  = PI_TAP & write_back & ~token_slot[AT_WRITE][0];
  assign pi_cavity = token_slot[AT_WRITE][3:1];
  assign pi_re     = state_i_wdata[31:16];
  assign pi_im     = state_q_wdata[31:16];

  // Output samples t, held for the products at I + 7
  logic signed [17:0] top_re_5;
  logic signed [17:0] top_im_5;
  logic signed [17:0] top_re_6;
  logic signed [17:0] top_im_6;
  logic signed [17:0] top_re_7;
  logic signed [17:0] top_im_7;
  logic               top_5_clk;
  logic               top_6_clk;
  logic               top_7_clk;

  clock_gate u_top_5_gate (.clk, .enable (stage_open[14]), .scan_en, .gated_clk (top_5_clk));
  clock_gate u_top_6_gate (.clk, .enable (stage_open[15]), .scan_en, .gated_clk (top_6_clk));
  clock_gate u_top_7_gate (.clk, .enable (stage_open[16]), .scan_en, .gated_clk (top_7_clk));

  always_ff @(posedge top_5_clk) begin
    top_re_5 <= state_i_wdata[31:14];
    top_im_5 <= state_q_wdata[31:14];
  end

  always_ff @(posedge top_6_clk) begin
    top_re_6 <= top_re_5;
    top_im_6 <= top_im_5;
  end

  always_ff @(posedge top_7_clk) begin
    top_re_7 <= top_re_6;
    top_im_7 <= top_im_6;
  end

  // Output products and pair sum at I + 7
  // The first slot of a cavity loads the pair registers and the second adds
  // to them, so pair_* is only meaningful while pair_valid is high.
  logic               second_slot;
  logic signed [34:0] probe_re_add;
  logic signed [34:0] probe_im_add;
  logic signed [34:0] refl_re_add;
  logic signed [34:0] refl_im_add;

  assign second_slot  = token_slot[AT_PAIR][0];
  assign probe_re_add = second_slot ? pair_probe_re : 35'sd0;
  assign probe_im_add = second_slot ? pair_probe_im : 35'sd0;
  assign refl_re_add  = second_slot ? pair_refl_re : 35'sd0;
  assign refl_im_add  = second_slot ? pair_refl_im : 35'sd0;

  logic pair_probe_clk;
  logic pair_refl_clk;

  clock_gate u_pair_probe_gate (.clk, .enable (stage_open[17]), .scan_en, .gated_clk (pair_probe_clk));
  clock_gate u_pair_refl_gate (.clk, .enable (stage_open[17]), .scan_en, .gated_clk (pair_refl_clk));

  always_ff @(posedge pair_probe_clk) begin
    pair_probe_re <= 35'(probe_coupling) * 35'(top_re_7) + probe_re_add;
    pair_probe_im <= 35'(probe_coupling) * 35'(top_im_7) + probe_im_add;
  end

  always_ff @(posedge pair_refl_clk) begin
    pair_refl_re <= 35'(reflect_coupling) * 35'(top_re_7) + refl_re_add;
    pair_refl_im <= 35'(reflect_coupling) * 35'(top_im_7) + refl_im_add;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_cavity <= '0;
    end else begin
      pair_valid  <= token_valid[AT_PAIR] & token_slot[AT_PAIR][0] & token_live[AT_PAIR] & run;
      pair_cavity <= token_slot[AT_PAIR][3:1];
    end
  end

endmodule
