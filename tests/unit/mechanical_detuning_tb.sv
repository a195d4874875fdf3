// Unit testbench of the mechanical detuning unit
`timescale 1ns / 1ps

module mechanical_detuning_tb;

  localparam int CYCLES = 24000;
  localparam int LAST = CYCLES + 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         run = 1'b0;
  logic         issue_start = 1'b0;
  logic         line_sync = 1'b0;
  logic         pi_valid = 1'b0;
  logic [2:0]   pi_cavity = 3'd0;
  logic [15:0]  pi_re = 16'd0;
  logic [15:0]  pi_im = 16'd0;
  logic [31:0]  line_step = 32'd0;
  logic [95:0]  micro_gain = 96'd0;
  logic [215:0] res_decay = 216'd0;
  logic [215:0] res_rotate = 216'd0;
  logic [191:0] res_gain = 192'd0;
  logic         micro_read;
  logic [7:0]   micro_addr;
  logic [95:0]  micro_rdata;
  logic [143:0] detune;

  mechanical_detuning dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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
    .micro_read  (micro_read),
    .micro_addr  (micro_addr),
    .micro_rdata (micro_rdata),
    .detune      (detune)
  );

  always #5 clk = ~clk;

  // Microphonics memory, read data two cycles after the request
  logic [31:0] table_word [3][256];
  logic        request_seen;
  logic [7:0]  request_addr;

  always @(posedge clk) begin
    request_seen <= micro_read;
    request_addr <= micro_addr;
    for (int m = 0; m < 3; m++) begin
      micro_rdata[32 * m +: 32] <= request_seen ? table_word[m][request_addr] : $urandom;
    end
  end

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic longint table_value(int cavity, int point);
    logic signed [15:0] value;
    value = table_word[cavity / 2][point % 256][16 * (cavity % 2) +: 16];
    return longint'(value);
  endfunction

  function automatic longint field(logic [215:0] bus, int n, int width);
    longint value;
    value = 0;
    for (int b = 0; b < width; b++) begin
      value = value | (longint'(bus[width * n + b]) <<< b);
    end
    if (value >= (longint'(1) <<< (width - 1))) begin
      value = value - (longint'(1) <<< width);
    end
    return value;
  endfunction

  // Reference state
  longint model_re [12];
  longint model_im [12];
  longint model_power [6];
  longint model_phase = 0;
  int     model_runs = 0;
  logic   model_pending = 1'b0;
  longint expect_previous [6];
  longint expect_new [6];
  int     change_from [6];
  int     change_by [6];
  logic   queued [6];
  longint queued_new [6];
  int     queued_first_issue [6];

  // Stimulus plan by cycle
  logic        issue_at [LAST];
  logic        line_at [LAST];
  logic        run_at [LAST];
  logic        gap_at [LAST];
  int          last_issue = -100;

  int errors = 0;
  int runs_checked = 0;
  int syncs_taken = 0;
  int saturated = 0;
  int power_capped = 0;

  task automatic check(string what, int cycle, longint got, longint expected);
    if (got != expected) begin
      $display("ERROR cycle %0d: %s is %0d, expected %0d", cycle, what, got, expected);
      errors++;
    end
  endtask

  task automatic randomize_registers(int flavour);
    line_step = $urandom;
    for (int c = 0; c < 6; c++) begin
      micro_gain[16 * c +: 16] = 16'($urandom);
    end
    for (int n = 0; n < 12; n++) begin
      if (flavour == 0) begin
        res_decay[18 * n +: 18] = 18'($urandom_range(0, 4000));
        res_rotate[18 * n +: 18] = 18'($urandom_range(0, 60000) - 30000);
        res_gain[16 * n +: 16] = 16'($urandom_range(0, 2000) - 1000);
      end else if (flavour == 2) begin
        // Strong drive that pushes the states into saturation
        res_decay[18 * n +: 18] = 18'(-int'($urandom_range(0, 1000)));
        res_rotate[18 * n +: 18] = 18'($urandom_range(0, 2000) - 1000);
        res_gain[16 * n +: 16] = (n % 4 == 3) ? 16'sh8001 : 16'sh7fff;
      end else begin
        res_decay[18 * n +: 18] = 18'($urandom);
        res_rotate[18 * n +: 18] = 18'($urandom);
        res_gain[16 * n +: 16] = 16'($urandom);
      end
    end
  endtask

  // One run's detuning from the states at I0, then the steps of its group
  task automatic step_run(int first_issue);
    longint z_re;
    longint z_im;
    longint alpha;
    longint omega;
    longint gain;
    longint here;
    longint there;
    longint value;
    longint micro;
    int index;
    int weight;
    int number;
    index = int'((model_phase >> 24) & 255);
    weight = int'((model_phase >> 16) & 255);
    for (int c = 0; c < 6; c++) begin
      here = table_value(c, index);
      there = table_value(c, (index + 1) % 256);
      value = here + (((there - here) * weight) >>> 8);
      micro = (value * field({120'd0, micro_gain}, c, 16)) >>> 8;
      // The window opens once the previous run's window has closed
      queued[c] = 1'b1;
      queued_new[c] = saturate(model_re[2 * c] + model_re[2 * c + 1] + micro, 24);
      queued_first_issue[c] = first_issue;
      if (queued_new[c] == 8388607 || queued_new[c] == -8388608) begin
        saturated++;
      end
    end
    for (int j = 0; j < 3; j++) begin
      number = 3 * (model_runs % 4) + j;
      z_re = model_re[number];
      z_im = model_im[number];
      alpha = field(res_decay, number, 18);
      omega = field(res_rotate, number, 18);
      gain = field({24'd0, res_gain}, number, 16);
      model_re[number] = saturate(z_re + ((-(alpha * z_re) - omega * z_im + (longint'(1) <<< 24)) >>> 25)
                                  + ((gain * model_power[number / 2] + 2048) >>> 12), 24);
      model_im[number] = saturate(z_im + ((omega * z_re - alpha * z_im + (longint'(1) <<< 24)) >>> 25), 24);
      if (model_re[number] == 8388607 || model_re[number] == -8388608) begin
        saturated++;
      end
    end
    model_runs++;
    runs_checked++;
  endtask

  // run rises again only in a gap, as a new lock takes two frames
  task automatic fall_until_gap(int first, int least);
    int v;
    v = first;
    while (v < least || !gap_at[v]) begin
      run_at[v] = 1'b0;
      v++;
    end
    run_at[v] = 1'b0;
    run_at[v + 1] = 1'b0;
  endtask

  task automatic clear_model(int cycle);
    for (int n = 0; n < 12; n++) begin
      model_re[n] = 0;
      model_im[n] = 0;
    end
    for (int c = 0; c < 6; c++) begin
      model_power[c] = 0;
      expect_previous[c] = 0;
      expect_new[c] = 0;
      queued[c] = 1'b0;
      change_from[c] = cycle + 1;
      change_by[c] = cycle + 1;
    end
    model_phase = 0;
    model_pending = 1'b0;
    model_runs = 0;
  endtask

  initial begin
    int seed;
    int k;
    int next_issue;
    int pulse_end;
    int flavour;
    int gaps;
    logic [7:0] read_addr;
    logic read_expected;
    logic [15:0] re_value;
    logic [15:0] im_value;
    longint shown;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int m = 0; m < 3; m++) begin
      for (int p = 0; p < 256; p++) begin
        table_word[m][p] = $urandom;
      end
    end
    for (int t = 0; t < LAST; t++) begin
      issue_at[t] = 1'b0;
      line_at[t] = 1'b0;
      run_at[t] = 1'b1;
      gap_at[t] = 1'b0;
    end
    clear_model(0);
    gaps = 0;
    flavour = 0;
    request_seen = 1'b0;
    request_addr = 8'd0;

    // Runs 16 or more cycles apart, with gaps for register and run changes
    next_issue = 200;
    while (next_issue < CYCLES - 40) begin
      issue_at[next_issue] = 1'b1;
      if ($urandom_range(0, 9) < 7) begin
        next_issue += 16;
      end else begin
        for (int t = next_issue + 22; t < next_issue + 40; t++) begin
          gap_at[t] = 1'b1;
        end
        next_issue += 48;
      end
    end

    // Line sync edges just before and just after the cut-off, and at random
    pulse_end = 0;
    for (int t = 100; t < CYCLES - 40; t++) begin
      if (issue_at[t] && t > pulse_end + 8 && $urandom_range(0, 3) == 0) begin
        // Driven in cycle I0 - 5 it is four and a half cycles early, in I0 - 4 three and a half
        int start;
        start = t - 5 + int'($urandom_range(0, 1));
        for (int u = start; u < start + 2 + int'($urandom_range(0, 2)); u++) begin
          line_at[u] = 1'b1;
          pulse_end = u;
        end
      end else if (t > pulse_end + 8 && $urandom_range(0, 150) == 0) begin
        for (int u = t; u < t + 2 + int'($urandom_range(0, 4)); u++) begin
          line_at[u] = 1'b1;
          pulse_end = u;
        end
      end
    end

    // run low from reset, in a few gaps, and once in the middle of a run
    for (int t = 0; t < 150; t++) begin
      run_at[t] = 1'b0;
    end
    for (int t = 6000; t < CYCLES - 200; t += 3000) begin
      int u;
      u = t;
      while (!gap_at[u]) begin
        u++;
      end
      fall_until_gap(u, u + 40);
    end
    for (int t = 15000; t < CYCLES; t++) begin
      if (issue_at[t]) begin
        fall_until_gap(t + 5, t + 40);
        break;
      end
    end

    randomize_registers(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Cycle k runs from posedge k to posedge k + 1, and inputs change at its negedge
    for (k = 1; k < CYCLES; k++) begin
      // Register changes only where no run uses them
      if (gap_at[k] && !gap_at[k - 1]) begin
        gaps++;
        if (k >= 16000 && k < 19000) begin
          if (flavour != 2) begin
            flavour = 2;
            randomize_registers(flavour);
          end
        end else begin
          flavour = (k > CYCLES / 2) ? gaps % 2 : 0;
          randomize_registers(flavour);
        end
      end
      run = run_at[k];
      issue_start = issue_at[k];
      line_sync = line_at[k];
      pi_valid = 1'b0;
      for (int c = 0; c < 6; c++) begin
        if (k == last_issue + 2 * c + 4) begin
          pi_valid = 1'b1;
          pi_cavity = 3'(c);
          re_value = $urandom;
          im_value = $urandom;
          if ($urandom_range(0, 9) == 0) begin
            re_value = 16'h8000;
            im_value = 16'h8000;
          end else if (flavour == 2) begin
            // Full power, so that the resonances saturate while the strong drive lasts
            re_value = 16'h7fff;
            im_value = 16'h8001;
          end
          pi_re = re_value;
          pi_im = im_value;
        end
      end
      if (issue_start) begin
        last_issue = k;
      end
      #1;

      // Microphonics reads
      read_expected = 1'b0;
      read_addr = 8'd0;
      if (run && issue_start) begin
        read_expected = 1'b1;
        read_addr = model_pending ? 8'd0 : 8'((model_phase + longint'(line_step)) >> 24);
      end else if (run && k == last_issue + 1) begin
        read_expected = 1'b1;
        read_addr = 8'(model_phase >> 24) + 8'd1;
      end
      check("micro_read", k, longint'(micro_read), longint'(read_expected));
      if (read_expected) begin
        check("micro_addr", k, longint'(micro_addr), longint'(read_addr));
      end

      // Detuning against the previous and the new value of each cavity
      for (int c = 0; c < 6; c++) begin
        if (queued[c] && k >= change_by[c]) begin
          expect_previous[c] = expect_new[c];
          expect_new[c] = queued_new[c];
          change_from[c] = queued_first_issue[c] + 2 * c - 5;
          change_by[c] = queued_first_issue[c] + 2 * c + 8;
          queued[c] = 1'b0;
        end
        shown = longint'($signed(detune[24 * c +: 24]));
        if (k < change_from[c]) begin
          check($sformatf("detune %0d before its window", c), k, shown, expect_previous[c]);
        end else if (k >= change_by[c]) begin
          check($sformatf("detune %0d after its window", c), k, shown, expect_new[c]);
        end else if (shown != expect_previous[c] && shown != expect_new[c]) begin
          check($sformatf("detune %0d inside its window", c), k, shown, expect_new[c]);
        end
      end

      // Reference model for the end of cycle k
      if (!run) begin
        clear_model(k);
      end else begin
        if (issue_start) begin
          if (model_pending) begin
            model_phase = 0;
            syncs_taken++;
          end else begin
            model_phase = (model_phase + longint'(line_step)) & 64'hffffffff;
          end
          step_run(k);
        end
        if (pi_valid) begin
          model_power[pi_cavity] = (longint'($signed(pi_re)) * longint'($signed(pi_re))
                                    + longint'($signed(pi_im)) * longint'($signed(pi_im))) >>> 15;
          if (model_power[pi_cavity] > 65535) begin
            model_power[pi_cavity] = 65535;
            power_capped++;
          end
        end
        model_pending = (k >= 5 && line_at[k - 4] && !line_at[k - 5]) || (model_pending && !issue_start);
      end

      if (errors > 20) begin
        break;
      end
      @(negedge clk);
    end

    $display("mechanical_detuning_tb: %0d runs, %0d line syncs taken, %0d saturations, %0d capped powers, %0d errors",
             runs_checked, syncs_taken, saturated, power_capped, errors);
    if (errors != 0 || runs_checked < 500 || syncs_taken < 20 || saturated < 20 || power_capped < 10) begin
      $fatal(1, "mechanical_detuning_tb FAILED");
    end
    $display("mechanical_detuning_tb PASSED");
    $finish;
  end

endmodule
