// Mode engine unit testbench with behavioural memories and a wide-integer model
`timescale 1ns / 1ps

module mode_engine_tb;

  parameter int ENGINE = 0;
  parameter int CYCLES = 20000;

  localparam real PERIOD = 7.692;

  typedef logic signed [127:0] wide_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic         run = 1'b0;
  logic [3:0]   set_select = '0;
  logic         run_start = 1'b0;
  logic         run_cancel = 1'b0;
  logic [143:0] detune = '0;
  logic [31:0]  drive_iq = '0;
  logic         coef_read;
  logic [7:0]   coef_addr;
  logic [63:0]  coef_a_rdata;
  logic [63:0]  coef_b_rdata;
  logic         state_read;
  logic [7:0]   state_read_addr;
  logic [31:0]  state_i_rdata;
  logic [31:0]  state_q_rdata;
  logic         state_write;
  logic [7:0]   state_write_addr;
  logic [31:0]  state_i_wdata;
  logic [31:0]  state_q_wdata;
  logic         pair_valid;
  logic [2:0]   pair_cavity;
  logic [34:0]  pair_probe_re;
  logic [34:0]  pair_probe_im;
  logic [34:0]  pair_refl_re;
  logic [34:0]  pair_refl_im;
  logic         pi_valid;
  logic [2:0]   pi_cavity;
  logic [15:0]  pi_re;
  logic [15:0]  pi_im;

  mode_engine #(.ENGINE(ENGINE)) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run              (run),
    .set_select       (set_select),
    .run_start        (run_start),
    .run_cancel       (run_cancel),
    .detune           (detune),
    .drive_iq         (drive_iq),
    .coef_read        (coef_read),
    .coef_addr        (coef_addr),
    .coef_a_rdata     (coef_a_rdata),
    .coef_b_rdata     (coef_b_rdata),
    .state_read       (state_read),
    .state_read_addr  (state_read_addr),
    .state_i_rdata    (state_i_rdata),
    .state_q_rdata    (state_q_rdata),
    .state_write      (state_write),
    .state_write_addr (state_write_addr),
    .state_i_wdata    (state_i_wdata),
    .state_q_wdata    (state_q_wdata),
    .pair_valid       (pair_valid),
    .pair_cavity      (pair_cavity),
    .pair_probe_re    (pair_probe_re),
    .pair_probe_im    (pair_probe_im),
    .pair_refl_re     (pair_refl_re),
    .pair_refl_im     (pair_refl_im),
    .pi_valid         (pi_valid),
    .pi_cavity        (pi_cavity),
    .pi_re            (pi_re),
    .pi_im            (pi_im)
  );

  // Memory stand-ins with the wrappers' timing
  // A request in cycle X reaches the macro in X + 1 and its data is out in X + 2.
  logic [63:0] coef_a_memory [256];
  logic [63:0] coef_b_memory [256];
  logic [31:0] state_i_memory [256];
  logic [31:0] state_q_memory [256];

  logic        coef_request;
  logic [7:0]  coef_request_addr;
  logic        read_request;
  logic [7:0]  read_request_addr;
  logic        write_request;
  logic [7:0]  write_request_addr;
  logic [31:0] write_request_i;
  logic [31:0] write_request_q;
  int          errors = 0;
  int          checks = 0;

  always @(posedge clk) begin
    coef_request       <= coef_read;
    coef_request_addr  <= coef_addr;
    read_request       <= state_read;
    read_request_addr  <= state_read_addr;
    write_request      <= state_write;
    write_request_addr <= state_write_addr;
    write_request_i    <= state_i_wdata;
    write_request_q    <= state_q_wdata;
  end

  always @(posedge clk) begin
    if (coef_request) begin
      coef_a_rdata <= coef_a_memory[coef_request_addr];
      coef_b_rdata <= coef_b_memory[coef_request_addr];
    end
    if (read_request) begin
      state_i_rdata <= state_i_memory[read_request_addr];
      state_q_rdata <= state_q_memory[read_request_addr];
    end
    if (write_request) begin
      state_i_memory[write_request_addr] <= write_request_i;
      state_q_memory[write_request_addr] <= write_request_q;
    end
    if (read_request && write_request && read_request_addr == write_request_addr) begin
      $display("ERROR state macro: read and write of address %0d in one cycle", read_request_addr);
      errors++;
    end
  end

  // Model arithmetic, written as in the specification
  function automatic wide_t saturate(wide_t value, int bits);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low  = -(wide_t'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  int saturated_d = 0;
  int saturated_rotation = 0;
  int saturated_state_high = 0;
  int saturated_state_low = 0;

  task automatic step_model(input logic [63:0] word_a, input logic [63:0] word_b,
                            input logic [23:0] cavity_detune, input logic [31:0] drive,
                            input logic [31:0] old_re, input logic [31:0] old_im,
                            output logic [31:0] new_re, output logic [31:0] new_im);
    wide_t c_re, c_im, k, b, big_d, u_re, u_im, s_re, s_im;
    wide_t d, d_raw, e, rc_re, rc_im, rc_re_raw, rc_im_raw, n_re, n_im, n_re_raw, n_im_raw;
    c_re  = wide_t'($signed(word_a[26:0]));
    c_im  = wide_t'($signed(word_a[53:27]));
    b     = wide_t'($signed(word_b[17:0]));
    k     = wide_t'($signed(word_b[31:18]));
    big_d = wide_t'($signed(cavity_detune));
    u_re  = wide_t'($signed(drive[15:0]));
    u_im  = wide_t'($signed(drive[31:16]));
    s_re  = wide_t'($signed(old_re));
    s_im  = wide_t'($signed(old_im));

    d_raw = (k * big_d + (wide_t'(1) <<< 12)) >>> 13;
    d     = saturate(d_raw, 21);
    e     = (d * d + (wide_t'(1) <<< 26)) >>> 27;
    rc_re_raw = c_re + ((-(c_re * e) - c_im * d + (wide_t'(1) <<< 25)) >>> 26);
    rc_im_raw = c_im + ((c_re * d - c_im * e + (wide_t'(1) <<< 25)) >>> 26);
    rc_re = saturate(rc_re_raw, 27);
    rc_im = saturate(rc_im_raw, 27);
    n_re_raw = ((rc_re * s_re - rc_im * s_im + (wide_t'(1) <<< 25)) >>> 26)
             + ((b * u_re + (wide_t'(1) <<< 9)) >>> 10);
    n_im_raw = ((rc_re * s_im + rc_im * s_re + (wide_t'(1) <<< 25)) >>> 26)
             + ((b * u_im + (wide_t'(1) <<< 9)) >>> 10);
    n_re = saturate(n_re_raw, 32);
    n_im = saturate(n_im_raw, 32);

    if (d != d_raw) saturated_d++;
    if (rc_re != rc_re_raw || rc_im != rc_im_raw) saturated_rotation++;
    if (n_re_raw > n_re || n_im_raw > n_im) saturated_state_high++;
    if (n_re_raw < n_re || n_im_raw < n_im) saturated_state_low++;
    new_re = n_re[31:0];
    new_im = n_im[31:0];
  endtask

  // Random fields, biased towards the ends of their range
  function automatic logic [63:0] random_field(int bits);
    logic [63:0] value;
    int choice;
    choice = $urandom_range(0, 11);
    value  = {$urandom, $urandom};
    case (choice)
      0: value = (64'd1 << (bits - 1)) - 64'd1;
      1: value = ~((64'd1 << (bits - 1)) - 64'd1);
      2: value = '0;
      3: value = '1;
      default: value = $signed(value) >>> $urandom_range(64 - bits, 63);
    endcase
    return value & ((64'd1 << bits) - 64'd1);
  endfunction

  task automatic fill_coefficients();
    for (int address = 0; address < 256; address++) begin
      coef_a_memory[address] = {10'(random_field(10)), 27'(random_field(27)), 27'(random_field(27))};
      coef_b_memory[address] = {16'(random_field(16)), 16'(random_field(16)), 14'(random_field(14)),
                                18'(random_field(18))};
    end
  endtask

  task automatic fill_states();
    for (int address = 0; address < 12; address++) begin
      state_i_memory[address] = 32'(random_field(32));
      state_q_memory[address] = 32'(random_field(32));
    end
  endtask

  // Expected events, keyed by cycle
  logic [7:0]   fetch_expect [int];
  logic [3:0]   read_expect [int];
  logic [3:0]   write_expect [int];
  logic         live_expect [int];
  logic [31:0]  next_re_expect [int];
  logic [31:0]  next_im_expect [int];
  logic [31:0]  couplings_expect [int];
  logic [2:0]   pair_expect [int];
  logic         pair_known [int];
  logic         pair_live [int];
  logic [34:0]  pair_sums [int][4];
  logic [143:0] detune_history [int];
  logic [31:0]  drive_history [int];

  int run_starts [$];
  int run_ends [$];
  int run_sets [$];

  logic [34:0] slot_products [12][4];
  logic        slot_kept [12];
  int          walk_expect = 0;
  bit          pass_done = 1'b0;
  bit          run_before = 1'b0;
  bit          run_history [int];
  int          runs = 0;
  int          cancels = 0;
  int          zero_runs = 0;
  int          walks = 0;
  int          pairs = 0;

  function automatic logic [34:0] product(logic [15:0] coupling, logic [31:0] state);
    wide_t value;
    value = wide_t'($signed(coupling)) * (wide_t'($signed(state)) >>> 14);
    return value[34:0];
  endfunction

  function automatic bit in_progress(int cycle);
    for (int n = 0; n < run_starts.size(); n++) begin
      if (cycle > run_starts[n] && cycle <= run_ends[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit run_high(int first, int last);
    for (int n = first; n <= last; n++) begin
      if (!run_history.exists(n) || !run_history[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pending_run(int cycle);
    for (int n = 0; n < run_starts.size(); n++) begin
      if (cycle >= run_starts[n] && cycle <= run_starts[n] + 9) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(bit condition, string message, int cycle);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // Stimulus
  int  next_start = 0;
  int  run_low_until = 40;
  int  cancel_at = -1;
  int  quiet = 0;

  task automatic drive_inputs(int cycle);
    logic [143:0] value;
    int start;
    run_start  = 1'b0;
    run_cancel = 1'b0;

    if (cycle < run_low_until) begin
      run = 1'b0;
    end else begin
      run = 1'b1;
      if ($urandom_range(0, 399) == 0) begin
        run_low_until = cycle + $urandom_range(1, 80);
        run = 1'b0;
      end
    end
    run_history[cycle] = run;

    for (int c = 0; c < 6; c++) begin
      value[24 * c +: 24] = 24'(random_field(24));
    end
    detune = value;
    detune_history[cycle] = value;
    drive_iq = {16'(random_field(16)), 16'(random_field(16))};
    drive_history[cycle] = drive_iq;
    set_select = 4'($urandom);

    // Reload memories only while nothing is in flight
    quiet = (in_progress(cycle) || in_progress(cycle + 1) || !run) ? 0 : quiet + 1;
    if (quiet > 4 && $urandom_range(0, 3) == 0) begin
      fill_coefficients();
      fill_states();
    end

    if (run && cycle >= next_start && $urandom_range(0, 9) < 7) begin
      run_start = 1'b1;
      runs++;
      run_starts.push_back(cycle);
      run_ends.push_back(cycle + 25);
      run_sets.push_back(int'(set_select));
      next_start = cycle + 16 + (($urandom_range(0, 2) == 0) ? $urandom_range(0, 30) : 0);
      for (int m = 0; m < 12; m++) begin
        fetch_expect[cycle + 1 + m] = {set_select, 4'(m)};
        read_expect[cycle + 9 + m]  = 4'(m);
        write_expect[cycle + 14 + m] = 4'(m);
      end
      if ($urandom_range(0, 7) == 0) begin
        cancel_at = cycle + $urandom_range(1, 8);
      end
    end

    if (cycle == cancel_at) begin
      run_cancel = 1'b1;
      cancels++;
      start = run_starts[run_starts.size() - 1];
      run_ends[run_ends.size() - 1] = cycle;
      for (int m = 0; m < 12; m++) begin
        if (start + 1 + m > cycle) begin
          fetch_expect.delete(start + 1 + m);
        end
        read_expect.delete(start + 9 + m);
        write_expect.delete(start + 14 + m);
      end
    end else if (!pending_run(cycle) && $urandom_range(0, 99) == 0) begin
      run_cancel = 1'b1;
    end

    while (run_starts.size() > 4) begin
      void'(run_starts.pop_front());
      void'(run_ends.pop_front());
      void'(run_sets.pop_front());
    end
  endtask

  // Checks
  task automatic check_outputs(int cycle);
    logic [31:0] want_re;
    logic [31:0] want_im;
    logic [31:0] new_re;
    logic [31:0] new_im;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic        kept;
    int          slot;
    int          start;

    // Coefficient requests
    if (fetch_expect.exists(cycle)) begin
      check(coef_read === run, "coefficient read not made as scheduled", cycle);
      if (run) begin
        check(coef_addr === fetch_expect[cycle], $sformatf("coefficient address %h, expected %h",
              coef_addr, fetch_expect[cycle]), cycle);
        slot = int'(fetch_expect[cycle][3:0]);
        live_expect[cycle + 13] = 1'b1;
      end else begin
        live_expect[cycle + 13] = 1'b0;
      end
    end else begin
      check(coef_read === 1'b0, "unexpected coefficient read", cycle);
    end

    // State reads
    if (read_expect.exists(cycle)) begin
      check(state_read === 1'b1, "state read missing", cycle);
      check(state_read_addr === {4'd0, read_expect[cycle]}, "state read address", cycle);
    end else begin
      check(state_read === 1'b0, "unexpected state read", cycle);
    end

    // Model step, once state and drive are both at hand (I + 1)
    if (read_expect.exists(cycle - 2)) begin
      slot  = int'(read_expect[cycle - 2]);
      start = cycle - 11 - slot;
      word_a = coef_a_memory[{4'(run_sets[run_starts.size() - 1]), 4'(slot)}];
      word_b = coef_b_memory[{4'(run_sets[run_starts.size() - 1]), 4'(slot)}];
      for (int n = 0; n < run_starts.size(); n++) begin
        if (run_starts[n] == start) begin
          word_a = coef_a_memory[{4'(run_sets[n]), 4'(slot)}];
          word_b = coef_b_memory[{4'(run_sets[n]), 4'(slot)}];
        end
      end
      step_model(word_a, word_b, detune_history[start + 3 + 2 * (slot / 2)][24 * (slot / 2) +: 24],
                 drive_history[cycle], state_i_rdata, state_q_rdata, new_re, new_im);
      next_re_expect[cycle + 3] = new_re;
      next_im_expect[cycle + 3] = new_im;
      couplings_expect[cycle + 3] = word_b[63:32];
    end

    // Write-back and zero walk
    if (write_expect.exists(cycle)) begin
      slot = int'(write_expect[cycle]);
      kept = live_expect[cycle] && run_high(cycle - 13, cycle);
      want_re = kept ? next_re_expect[cycle] : 32'd0;
      want_im = kept ? next_im_expect[cycle] : 32'd0;
      if (!kept) begin
        zero_runs++;
      end
      check(state_write === 1'b1, "write-back missing", cycle);
      check(state_write_addr === 8'(slot), "write-back address", cycle);
      check(state_i_wdata === want_re, $sformatf("slot %0d state I %h, expected %h", slot,
            state_i_wdata, want_re), cycle);
      check(state_q_wdata === want_im, $sformatf("slot %0d state Q %h, expected %h", slot,
            state_q_wdata, want_im), cycle);
      if (ENGINE == 0 && slot % 2 == 0) begin
        check(pi_valid === 1'b1, "pi tap missing", cycle);
        check(pi_cavity === 3'(slot / 2), "pi cavity", cycle);
        check(pi_re === want_re[31:16] && pi_im === want_im[31:16], "pi tap value", cycle);
      end else begin
        check(pi_valid === 1'b0, "unexpected pi tap", cycle);
      end
      slot_kept[slot]        = kept;
      slot_products[slot][0] = product(couplings_expect[cycle][15:0], want_re);
      slot_products[slot][1] = product(couplings_expect[cycle][15:0], want_im);
      slot_products[slot][2] = product(couplings_expect[cycle][31:16], want_re);
      slot_products[slot][3] = product(couplings_expect[cycle][31:16], want_im);
      if (slot % 2 == 1) begin
        pair_expect[cycle + 4] = 3'(slot / 2);
        pair_live[cycle + 4]   = live_expect[cycle];
        pair_known[cycle + 4]  = slot_kept[slot] && slot_kept[slot - 1];
        for (int n = 0; n < 4; n++) begin
          pair_sums[cycle + 4][n] = slot_products[slot][n] + slot_products[slot - 1][n];
        end
      end
    end else begin
      check(pi_valid === 1'b0, "unexpected pi tap", cycle);
      // A fall of run starts a pass at slot 0, which goes on after run rises
      // until every slot is written or a run starts
      if (!in_progress(cycle) && (!run || !pass_done) && !(run_before && !run)) begin
        walks++;
        check(state_write === 1'b1, "zero walk missing", cycle);
        check(state_write_addr === 8'(walk_expect), $sformatf("zero walk address %0d, expected %0d",
              state_write_addr, walk_expect), cycle);
        check(state_i_wdata === 32'd0 && state_q_wdata === 32'd0, "zero walk data", cycle);
        if (walk_expect == 11) begin
          pass_done = 1'b1;
        end
        walk_expect = (walk_expect == 11) ? 0 : walk_expect + 1;
      end else begin
        check(state_write === 1'b0, "unexpected state write", cycle);
      end
    end
    if (run_before && !run) begin
      walk_expect = 0;
      pass_done = 1'b0;
    end else if (run_start) begin
      pass_done = 1'b1;
    end
    run_before = run;

    // Pair sums, given only while run stays high from the second slot's
    // coefficient read to the pair stage
    if (pair_expect.exists(cycle) && pair_live[cycle] && run_high(cycle - 17, cycle - 1)) begin
      check(pair_valid === 1'b1, "pair sum missing", cycle);
      check(pair_cavity === pair_expect[cycle], "pair cavity", cycle);
      if (pair_known[cycle]) begin
        pairs++;
        check(pair_probe_re === pair_sums[cycle][0], $sformatf("probe I pair %h, expected %h",
              pair_probe_re, pair_sums[cycle][0]), cycle);
        check(pair_probe_im === pair_sums[cycle][1], "probe Q pair", cycle);
        check(pair_refl_re === pair_sums[cycle][2], "reflected I pair", cycle);
        check(pair_refl_im === pair_sums[cycle][3], "reflected Q pair", cycle);
      end
    end else begin
      check(pair_valid === 1'b0, "unexpected pair sum", cycle);
    end
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fill_coefficients();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_inputs(cycle);
      #0.5;
      check_outputs(cycle);
      @(negedge clk);
    end

    $display("runs %0d, cancelled %0d, zero write-backs %0d, walk writes %0d, pair sums %0d",
             runs, cancels, zero_runs, walks, pairs);
    $display("saturated: d %0d, c' %0d, state high %0d, state low %0d",
             saturated_d, saturated_rotation, saturated_state_high, saturated_state_low);
    check(runs > 100 && cancels > 5 && zero_runs > 10 && walks > 100 && pairs > 100,
          "too little traffic", CYCLES);
    check(saturated_d > 0 && saturated_rotation > 0 && saturated_state_high > 0
          && saturated_state_low > 0, "a saturation corner was never reached", CYCLES);
    if (errors == 0) begin
      $display("mode_engine_tb, engine %0d: %0d checks, PASS", ENGINE, checks);
    end else begin
      $display("mode_engine_tb, engine %0d: %0d checks, %0d errors, FAIL", ENGINE, checks, errors);
      $fatal(1, "mode_engine_tb failed");
    end
    $finish;
  end

endmodule
