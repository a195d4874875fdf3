// Unit testbench of drive staging
`timescale 1ns / 1ps

module drive_staging_tb;

  localparam int CYCLES = 30000;
  localparam int LAST = CYCLES + 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        cv_drive_valid = 1'b0;
  logic [2:0]  cv_drive_index = 3'd0;
  logic [31:0] cv_drive_iq = 32'd0;
  logic        run_start;
  logic        run_cancel;
  logic        issue_start;
  logic [31:0] drive_iq;
  logic        locked;
  logic        relock;

  drive_staging dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .run            (run),
    .cv_drive_valid (cv_drive_valid),
    .cv_drive_index (cv_drive_index),
    .cv_drive_iq    (cv_drive_iq),
    .run_start      (run_start),
    .run_cancel     (run_cancel),
    .issue_start    (issue_start),
    .drive_iq       (drive_iq),
    .locked         (locked),
    .relock         (relock)
  );

  always #5 clk = ~clk;

  // What the port register holds in each cycle, and run in that cycle
  logic        port_valid [LAST];
  logic [2:0]  port_index [LAST];
  logic [31:0] port_iq [LAST];
  logic        run_at [LAST];
  logic        abort_at [LAST];

  // Runs by their first issue
  logic        started [LAST];
  logic        cancelled [LAST];
  int          start_of [LAST];

  // Reference frame lock
  logic        model_locked = 1'b0;
  int          model_frame = 0;

  int errors = 0;
  int issued = 0;
  int cancels = 0;
  int taken_words = 0;
  int zero_words = 0;
  int relock_seen [16];
  int relock_in_run [16];

  task automatic check(string what, int cycle, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR cycle %0d: %s is %h, expected %h", cycle, what, got, expected);
      errors++;
    end
  endtask

  // Word c of the run whose frame starts at F, or zero when it was not taken
  function automatic logic [31:0] frame_word(int frame_start, int c, output logic taken);
    int k;
    taken = 1'b0;
    k = frame_start + c;
    for (int j = frame_start; j <= k; j++) begin
      if (abort_at[j]) begin
        return 32'd0;
      end
    end
    if (port_valid[k] && port_index[k] == 3'(c) && run_at[k]) begin
      taken = 1'b1;
      return port_iq[k];
    end
    return 32'd0;
  endfunction

  // Stream generator
  int phase = 5;
  int drop_percent = 10;
  int stream_on = 1;
  int garbage_percent = 0;

  task automatic drive_pins(int k);
    int position;
    position = ((k - phase) % 16 + 16) % 16;
    port_valid[k] = 1'b0;
    port_index[k] = 3'($urandom_range(0, 7));
    port_iq[k] = $urandom;
    if (stream_on != 0 && position < 6 && $urandom_range(0, 99) >= drop_percent) begin
      port_valid[k] = 1'b1;
      port_index[k] = 3'(position);
    end else if ($urandom_range(0, 99) < garbage_percent) begin
      port_valid[k] = 1'b1;
      port_index[k] = 3'($urandom_range(1, 7));
    end
    cv_drive_valid = port_valid[k];
    cv_drive_index = port_index[k];
    cv_drive_iq = port_iq[k];
  endtask

  initial begin
    int seed;
    int k;
    int sweep;
    logic relock_now;
    logic run_start_expected;
    logic cancel_expected;
    logic [31:0] word;
    logic taken;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int t = 0; t < LAST; t++) begin
      port_valid[t] = 1'b0;
      port_index[t] = 3'd0;
      port_iq[t] = 32'd0;
      run_at[t] = 1'b0;
      abort_at[t] = 1'b0;
      started[t] = 1'b0;
      cancelled[t] = 1'b0;
      start_of[t] = 0;
    end
    for (int f = 0; f < 16; f++) begin
      relock_seen[f] = 0;
      relock_in_run[f] = 0;
    end
    sweep = 1;

    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Cycle k runs from posedge k to posedge k + 1, and inputs change at its negedge
    for (k = 1; k < CYCLES; k++) begin
      // Scenario by time
      if (k < 400) begin
        run = 1'b0;
      end else if (k >= 9000 && k < 9300) begin
        run = 1'b0;
      end else if (k >= 12000 && $urandom_range(0, 199) == 0) begin
        run = 1'b0;
      end else begin
        run = 1'b1;
      end
      drop_percent = (k < 3000) ? 0 : 10;
      garbage_percent = (k >= 20000) ? 3 : 0;
      stream_on = (k >= 6000 && k < 6200) ? 0 : 1;

      // Relock sweeps over every offset, then random relocks
      if (k >= 3000 && k < 9000 && (k - 3000) % 200 == 0) begin
        // The next cavity 0 word comes at old frame cycle sweep
        phase = k + 1 + ((sweep - (k + 1 - phase)) % 16 + 16) % 16;
        sweep = (sweep % 15) + 1;
      end else if (k >= 10000 && (k - 10000) % 173 == 0) begin
        phase = phase + $urandom_range(1, 15);
      end
      drive_pins(k + 1);
      run_at[k] = run;
      #1;

      // Reference combinational outputs in cycle k
      relock_now = run && port_valid[k] && port_index[k] == 3'd0 && (!model_locked || model_frame != 0);
      run_start_expected = run && model_locked && model_frame == 7 && !relock_now;
      if (relock_now) begin
        relock_seen[model_frame]++;
        for (int i0 = k - 12; i0 <= k + 10; i0++) begin
          if (i0 > 0 && started[i0] && !cancelled[i0] && start_of[i0] <= k) begin
            relock_in_run[model_frame]++;
            break;
          end
        end
      end
      cancel_expected = 1'b0;
      if ((relock_now || !run) && model_frame >= 8 && started[k - model_frame + 7 + 10]
          && !cancelled[k - model_frame + 7 + 10]) begin
        cancel_expected = 1'b1;
        cancelled[k - model_frame + 7 + 10] = 1'b1;
        cancels++;
      end
      abort_at[k] = relock_now || !run;
      if (run_start_expected) begin
        started[k + 10] = 1'b1;
        start_of[k + 10] = k;
      end

      check("run_start", k, 32'(run_start), 32'(run_start_expected));
      check("run_cancel", k, 32'(run_cancel), 32'(cancel_expected));
      check("relock", k, 32'(relock), 32'(relock_now && model_locked));
      check("locked", k, 32'(locked), 32'(model_locked));
      check("issue_start", k, 32'(issue_start), 32'(started[k] && !cancelled[k]));
      if (started[k] && !cancelled[k]) begin
        issued++;
      end

      // Drive word of the slot issued one cycle earlier
      word = 32'd0;
      for (int m = 0; m < 12; m++) begin
        if (k - 1 - m > 0 && started[k - 1 - m] && !cancelled[k - 1 - m]) begin
          word = frame_word(k - 1 - m - 1, m / 2, taken);
          if (m % 2 == 0) begin
            if (taken) begin
              taken_words++;
            end else begin
              zero_words++;
            end
          end
        end
      end
      check("drive_iq", k, drive_iq, word);

      // Reference state for cycle k + 1
      model_locked = run && (model_locked || relock_now);
      model_frame = relock_now ? 1 : (model_frame + 1) % 16;

      if (errors > 20) begin
        break;
      end
      @(negedge clk);
    end

    $display("drive_staging_tb: %0d runs issued, %0d cancelled, %0d words taken, %0d zero words, %0d errors",
             issued, cancels, taken_words, zero_words, errors);
    for (int f = 1; f < 16; f++) begin
      $display("  relocks at frame cycle %2d: %0d, with a run scheduled or issuing: %0d",
               f, relock_seen[f], relock_in_run[f]);
      if (relock_in_run[f] == 0) begin
        errors++;
      end
    end
    if (errors != 0 || issued < 500 || cancels < 10 || zero_words < 100) begin
      $fatal(1, "drive_staging_tb FAILED");
    end
    $display("drive_staging_tb PASSED");
    $finish;
  end

endmodule
