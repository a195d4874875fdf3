// State clearing of the single-engine derivative, seen through the state window and the converter outputs
`timescale 1ns/1ps
module se_state_clear_tb;

  localparam real CORE_PERIOD = 7.326;
  localparam real AHB_PERIOD  = 20.0;
  localparam int  SCAN_CHAINS = 17;
  localparam int  FRAME = 32;

  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] CONTROL  = 16'h0004;
  localparam logic [15:0] STATUS   = 16'h0008;
  localparam logic [31:0] IDENTITY_VALUE = 32'h5045_0201;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Frames whose outputs are compared between first runs, and idle times in core cycles
  localparam int RECORD_FRAMES = 10;
  localparam int SOON = 4 * FRAME;
  localparam int LONG_IDLE = 3000;

  logic                   clk_core = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   cv_drive_valid = 1'b0;
  logic [2:0]             cv_drive_index = '0;
  logic [31:0]            cv_drive_iq = '0;
  wire                    cv_out_valid;
  wire  [2:0]             cv_out_index;
  wire  [63:0]            cv_out_iq;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [31:0]            hwdata = '0;
  wire                    hreadyout;
  wire                    hresp;
  wire  [31:0]            hrdata;
  wire  [SCAN_CHAINS-1:0] scan_out;

  passband_emulator dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cv_drive_valid (cv_drive_valid),
    .cv_drive_index (cv_drive_index),
    .cv_drive_iq    (cv_drive_iq),
    .cv_out_valid   (cv_out_valid),
    .cv_out_index   (cv_out_index),
    .cv_out_iq      (cv_out_iq),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .line_sync      (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int    errors = 0;
  string first_error = "";
  int    cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("ERROR at %.1f ns: %s", $realtime, message);
  endfunction

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) cycle++;

  initial begin
    #3.1;
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog expired at %.0f ns", $realtime);
    $finish;
  end

  // AHB master
  // Inputs change 1 ns after the rising edge of hclk. The answer is taken at
  // the falling edge before the rising edge that ends the data phase.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'd0;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      waited++;
      if (waited > 80) begin
        fail($sformatf("transfer to 0x%04h never ended", address));
        break;
      end
    end
    rdata = hrdata;
    if (hresp !== 1'b0) fail($sformatf("%s of 0x%04h answered ERROR", write ? "write" : "read", address));
    @(posedge hclk);
    #1;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Memory windows
  function automatic logic [15:0] state_address(input int engine, input int part, input int slot);
    return 16'h1000 | 16'(engine << 11) | 16'(part << 10) | 16'(slot << 2);
  endfunction

  function automatic logic [15:0] coefficient_address(input int engine, input int slot, input int word, input int half);
    return 16'h2000 | 16'(engine << 12) | 16'(slot << 4) | 16'(word << 3) | 16'(half << 2);
  endfunction

  function automatic logic [15:0] micro_address(input int macro, input int point);
    return 16'h4000 | 16'(macro << 10) | 16'(point << 2);
  endfunction

  // Every state word of the 24 modes must read zero
  task automatic expect_state_zero(input string when);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int engine = 0; engine < 2; engine++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 12; slot++) begin
          read_word(state_address(engine, part, slot), data);
          if (data !== 32'd0) begin
            wrong++;
            fail($sformatf("%s: engine %0d slot %0d %s reads 0x%08h", when, engine, slot, part ? "Q" : "I", data));
          end
        end
      end
    end
    $display("%s: %0d of 48 state words zero", when, 48 - wrong);
  endtask

  // Every state word must be known and, with every slot driven, non-zero
  task automatic expect_state_live(input string when);
    logic [31:0] data;
    int live;
    live = 0;
    for (int engine = 0; engine < 2; engine++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 12; slot++) begin
          read_word(state_address(engine, part, slot), data);
          if ($isunknown(data)) fail($sformatf("%s: engine %0d slot %0d %s reads 0x%08h", when, engine, slot, part ? "Q" : "I", data));
          else if (data != 32'd0) live++;
        end
      end
    end
    $display("%s: %0d of 48 state words non-zero", when, live);
    if (live != 48) fail($sformatf("%s: only %0d of 48 state words non-zero while running", when, live));
  endtask

  // Coefficients of set 0
  // Each slot keeps 0.87 to 0.94 of its state per sample, with a small
  // rotation, so the states stay well inside 32 bits.
  task automatic load_coefficients();
    logic signed [26:0] decay_re;
    logic signed [26:0] decay_im;
    logic signed [17:0] drive_coupling;
    logic signed [13:0] sensitivity;
    logic signed [15:0] probe;
    logic signed [15:0] reflected;
    logic [63:0] word_a;
    logic [63:0] word_b;
    for (int engine = 0; engine < 2; engine++) begin
      for (int slot = 0; slot < 12; slot++) begin
        decay_re = 27'(63_000_000 - 400_000 * slot - 250_000 * engine);
        decay_im = 27'(3_000_000 + 600_000 * engine - 150_000 * slot);
        drive_coupling = 18'(30_000 + 2_500 * slot + 7_000 * engine);
        sensitivity = 14'(500 + 40 * slot);
        probe = 16'(12_000 + 300 * slot - 1_000 * engine);
        reflected = 16'(-8_000 - 200 * slot + 3_000 * engine);
        word_a = {10'd0, decay_im, decay_re};
        word_b = {reflected, probe, sensitivity, drive_coupling};
        write_word(coefficient_address(engine, slot, 0, 0), word_a[31:0]);
        write_word(coefficient_address(engine, slot, 0, 1), word_a[63:32]);
        write_word(coefficient_address(engine, slot, 1, 0), word_b[31:0]);
        write_word(coefficient_address(engine, slot, 1, 1), word_b[63:32]);
      end
    end

    // Microphonics points 0 and 1, the only ones read while the phase stays at zero
    for (int macro = 0; macro < 3; macro++) begin
      for (int point = 0; point < 2; point++) write_word(micro_address(macro, point), 32'd0);
    end
  endtask

  // Coefficients of set 1 that hold every state
  // With c = 1 - 2^-26, no rotation and no drive coupling, a step gives back
  // any state below 2^25 in magnitude, so the words stand still while we read.
  task automatic load_holding_set();
    logic [63:0] word_a;
    logic [63:0] word_b;
    word_a = {10'd0, 27'd0, 27'h3FF_FFFF};
    word_b = {16'd4_000, 16'd4_000, 14'd0, 18'd0};
    for (int engine = 0; engine < 2; engine++) begin
      for (int slot = 0; slot < 12; slot++) begin
        write_word(coefficient_address(engine, slot, 0, 0) | 16'h0100, word_a[31:0]);
        write_word(coefficient_address(engine, slot, 0, 1) | 16'h0100, word_a[63:32]);
        write_word(coefficient_address(engine, slot, 1, 0) | 16'h0100, word_b[31:0]);
        write_word(coefficient_address(engine, slot, 1, 1) | 16'h0100, word_b[63:32]);
      end
    end
  endtask

  // Slots 128 and up read as slot m - 128, across the wrap and at both ends
  task automatic expect_wrapped_slots(input string when);
    int          pairs [$];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    int          live;
    pairs = '{0, 1, 6, 11, 12, 127};
    live = 0;
    for (int engine = 0; engine < 2; engine++) begin
      for (int part = 0; part < 2; part++) begin
        foreach (pairs[n]) begin
          read_word(state_address(engine, part, pairs[n]), low);
          read_word(state_address(engine, part, pairs[n] + 128), high);
          read_word(state_address(engine, part, pairs[n]), again);
          if (pairs[n] < 12 && (low !== again || $isunknown(low))) begin
            fail($sformatf("%s: engine %0d slot %0d %s reads 0x%08h, then 0x%08h, so the state did not hold", when,
                           engine, pairs[n], part ? "Q" : "I", low, again));
          end else if (high !== low) begin
            fail($sformatf("%s: engine %0d slot %0d %s reads 0x%08h, slot %0d 0x%08h", when, engine, pairs[n] + 128,
                           part ? "Q" : "I", high, pairs[n], low));
          end else if (pairs[n] < 12 && low != 32'd0) begin
            live++;
          end
        end
      end
    end
    $display("%s: %0d slots from 128 read as their slot m - 128, %0d of them live", when, 4 * pairs.size(), live);
    if (live != 16) fail($sformatf("%s: only %0d of 16 held states below slot 12 non-zero", when, live));
  endtask

  // Drive stream
  // Frames of 32 cycles from the stream's start. A relock request makes the
  // next frame 26 cycles long, so its successor's cavity 0 word arrives in
  // frame cycle 26 of the locked phase.
  localparam int RELOCK_CYCLE = 26;
  bit streaming = 1'b0;
  bit stream_stop = 1'b0;
  bit relock_request = 1'b0;
  int stream_frame = 0;
  int stream_origin = 0;
  event relocked;

  function automatic logic [31:0] drive_word(input int frame, input int cavity);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    in_phase = 16'(2_000 + 400 * cavity + 90 * frame);
    quadrature = 16'(-1_500 + 250 * cavity - 60 * frame);
    return {quadrature, in_phase};
  endfunction

  initial begin
    int length;
    forever begin
      @(negedge clk_core);
      if (!streaming) begin
        cv_drive_valid = 1'b0;
        continue;
      end
      length = FRAME;
      if (relock_request) begin
        length = RELOCK_CYCLE;
        relock_request = 1'b0;
      end
      for (int offset = 0; offset < length; offset++) begin
        if (offset > 0) @(negedge clk_core);
        cv_drive_valid = offset < 6;
        cv_drive_index = 3'(offset);
        cv_drive_iq = drive_word(stream_frame, offset);
        if (offset == 0 && stream_frame == 0) stream_origin = cycle + 1;
      end
      stream_frame++;
      if (length != FRAME) -> relocked;
      if (stream_stop) begin
        streaming = 1'b0;
        stream_stop = 1'b0;
      end
    end
  end

  task automatic stream_start();
    stream_frame = 0;
    stream_stop = 1'b0;
    streaming = 1'b1;
  endtask

  task automatic stream_end();
    stream_stop = 1'b1;
    wait (!streaming);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = stream_frame + count;
    wait (stream_frame >= target);
  endtask

  // Converter outputs
  // Output words of the stream's first RECORD_FRAMES frames, with their cycle
  // from the stream's first cavity 0 word. The last of them, cavity 5 of the
  // last frame, leaves 32 RECORD_FRAMES + 2 cycles after it.
  typedef struct {
    int          offset;
    logic [2:0]  index;
    logic [63:0] iq;
  } output_word;

  output_word captured [$];
  output_word reference [$];
  bit capturing = 1'b0;
  bit watching = 1'b0;

  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(cv_out_valid)) fail("cv_out_valid unknown");
      if (cv_out_valid === 1'b1 && $isunknown({cv_out_index, cv_out_iq})) begin
        fail($sformatf("output word unknown: index %b, %h", cv_out_index, cv_out_iq));
      end
      if (capturing && streaming && cv_out_valid === 1'b1 && cycle - stream_origin < FRAME * RECORD_FRAMES + 8) begin
        captured.push_back('{offset: cycle - stream_origin, index: cv_out_index, iq: cv_out_iq});
      end
    end
  end

  task automatic capture_first_frames();
    captured.delete();
    capturing = 1'b1;
    wait_frames(RECORD_FRAMES + 1);
    capturing = 1'b0;
  endtask

  task automatic check_capture(input string when);
    int live;
    live = 0;
    foreach (captured[n]) if (captured[n].iq != 64'd0) live++;
    if (captured.size() != 6 * (RECORD_FRAMES - 1)) begin
      fail($sformatf("%s: %0d output words in the first %0d frames, expected %0d", when, captured.size(), RECORD_FRAMES,
                     6 * (RECORD_FRAMES - 1)));
    end
    if (live == 0) fail($sformatf("%s: every output word is zero", when));
    $display("%s: %0d output words, %0d non-zero", when, captured.size(), live);
  endtask

  task automatic compare_capture(input string when);
    int differ;
    differ = 0;
    check_capture(when);
    if (captured.size() != reference.size()) begin
      fail($sformatf("%s: %0d output words against %0d in the first run after reset", when, captured.size(), reference.size()));
    end
    for (int n = 0; n < captured.size() && n < reference.size(); n++) begin
      if (captured[n].offset !== reference[n].offset || captured[n].index !== reference[n].index
          || captured[n].iq !== reference[n].iq) begin
        differ++;
        if (differ <= 4) begin
          fail($sformatf("%s: word %0d is cavity %0d %h at cycle %0d, first run gave cavity %0d %h at cycle %0d", when, n,
                         captured[n].index, captured[n].iq, captured[n].offset, reference[n].index, reference[n].iq,
                         reference[n].offset));
        end
      end
    end
    if (differ > 4) fail($sformatf("%s: %0d words differ from the first run after reset", when, differ));
    if (differ == 0 && captured.size() == reference.size()) $display("%s: all %0d words as in the first run after reset", when, captured.size());
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  int reset_end;

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(length);
    rst_core_n = 1'b1;
    reset_end = cycle;
  endtask

  task automatic idle_after_reset(input int count);
    wait (cycle >= reset_end + count);
    @(negedge clk_core);
  endtask

  initial begin
    logic [31:0] data;

    // Power-up, with the state macros never written
    #1;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_reset(4);
    core_cycles(4);
    watching = 1'b1;

    // Power-up core reset
    core_cycles(SOON);
    expect_state_zero("after power-up reset");
    read_expect(IDENTITY, IDENTITY_VALUE, "derivative identity");
    load_coefficients();
    idle_after_reset(LONG_IDLE);
    expect_state_zero("3000 cycles after power-up reset");

    // First run after reset, its outputs kept
    write_word(CONTROL, 32'h0000_0001);
    core_cycles(4);
    stream_start();
    capture_first_frames();
    check_capture("first run after reset");
    reference = captured;
    expect_state_live("first run after reset");

    // Run cleared with the stream still running
    write_word(CONTROL, 32'h0000_0000);
    wait_frames(2);
    stream_end();
    core_cycles(SOON);
    expect_state_zero("after run cleared");
    read_expect(STATUS, 32'd0, "status after run cleared");
    core_cycles(LONG_IDLE);
    expect_state_zero("3000 cycles after run cleared");

    // A run after the clear starts from zero state
    write_word(CONTROL, 32'h0000_0001);
    core_cycles(4);
    stream_start();
    capture_first_frames();
    compare_capture("run after run cleared");
    wait_frames(2);
    expect_state_live("run after run cleared");

    // State window above slot 127, on states that the holding set keeps still
    load_holding_set();
    write_word(CONTROL, 32'h0000_0011);
    wait_frames(3);
    expect_wrapped_slots("holding set");
    write_word(CONTROL, 32'h0000_0001);
    wait_frames(3);

    // Relock in frame cycle 26, which cancels the run whose prefetch has begun
    relock_request = 1'b1;
    @(relocked);
    wait_frames(3);
    read_word(STATUS, data);
    $display("status after relock: 0x%08h", data);
    if (data[0] !== 1'b1 || data[15:8] !== 8'd1) fail($sformatf("status after relock: 0x%08h, expected locked and one relock", data));

    // A second cancel, and run cleared at once
    relock_request = 1'b1;
    @(relocked);
    write_word(CONTROL, 32'h0000_0000);
    wait_frames(2);
    stream_end();
    core_cycles(SOON);
    expect_state_zero("after cancel and run cleared");
    core_cycles(LONG_IDLE);
    expect_state_zero("3000 cycles after cancel and run cleared");

    // Run cleared and set again at once, at every point of the frame
    // The stream stops first, and the frame counter runs on with zero drive, so
    // run falls during a run. Run then stays low for about 25 core cycles, the
    // time of one bus write.
    write_word(CONTROL, 32'h0000_0001);
    core_cycles(4);
    stream_start();
    wait_frames(RECORD_FRAMES);
    for (int point = 0; point < FRAME; point++) begin
      stream_end();
      core_cycles(point);
      write_word(CONTROL, 32'h0000_0000);
      write_word(CONTROL, 32'h0000_0001);
      core_cycles(4);
      stream_start();
      capture_first_frames();
      compare_capture($sformatf("run after run cleared briefly, %0d cycles into a frame", point));
    end

    // Core reset in mid-run, with the stream still running
    wait_frames(2);
    expect_state_live("run before core reset");
    core_reset(8);
    wait_frames(2);
    stream_end();
    idle_after_reset(SOON);
    expect_state_zero("after core reset in a run");
    read_expect(CONTROL, 32'd0, "control after core reset");
    idle_after_reset(LONG_IDLE);
    expect_state_zero("3000 cycles after core reset in a run");

    // First run after that reset
    write_word(CONTROL, 32'h0000_0001);
    core_cycles(4);
    stream_start();
    capture_first_frames();
    compare_capture("first run after core reset in a run");
    write_word(CONTROL, 32'h0000_0000);
    stream_end();
    core_cycles(SOON);
    expect_state_zero("after last run cleared");

    $display("%0d core cycles simulated", cycle);
    if (errors > 0) begin
      $error("%s", first_error);
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
