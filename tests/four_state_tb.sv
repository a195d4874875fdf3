// Four-state start from unwritten memories: no control output is unknown after reset
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_PERIOD = 7.6923;
  localparam real AHB_PERIOD  = 20.0;
  localparam int  SCAN_CHAINS = 17;

  logic                   clk_core = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   cv_drive_valid = 1'b0;
  logic [2:0]             cv_drive_index = '0;
  logic [31:0]            cv_drive_iq = '0;
  logic                   cv_out_valid;
  logic [2:0]             cv_out_index;
  logic [63:0]            cv_out_iq;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = '0;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int outputs = 0;
  bit watch_outputs = 1'b0;
  bit run_set = 1'b0;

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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2.0) hclk = ~hclk;

  // Control outputs after reset
  always @(negedge clk_core) begin
    if (watch_outputs) begin
      if ($isunknown({cv_out_valid, cv_out_index})) begin
        errors++;
        $display("FAIL %0t: cv_out_valid or cv_out_index unknown", $time);
      end
      if (cv_out_valid === 1'b1) begin
        outputs++;
        if (!run_set) begin
          errors++;
          $display("FAIL %0t: output before run was set", $time);
        end
        if ($isunknown(cv_out_iq)) begin
          errors++;
          $display("FAIL %0t: cavity %0d output word unknown: %h", $time, cv_out_index, cv_out_iq);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (watch_outputs && $isunknown({hreadyout, hresp})) begin
      errors++;
      $display("FAIL %0t: hreadyout or hresp unknown", $time);
    end
  end

  // AHB write, one transfer at a time
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) begin
      errors++;
      $display("FAIL %0t: write to %h ended with ERROR", $time, address);
    end
  endtask

  // Coefficient entry with c = 0.999 (real), b = 0.001, k = 0.5, p = r = 0.5
  task automatic load_entry(input int engine, input int set_number, input int slot);
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [15:0] base;
    word_a = 64'd0;
    word_a[26:0] = 27'd67041116;
    word_b = 64'd0;
    word_b[17:0] = 18'd16777;
    word_b[31:18] = 14'd4096;
    word_b[47:32] = 16'd16384;
    word_b[63:48] = 16'd16384;
    base = 16'h2000 + 16'(engine << 12) + 16'(set_number << 8) + 16'(slot << 4);
    ahb_write(base + 16'h0, word_a[31:0]);
    ahb_write(base + 16'h4, word_a[63:32]);
    ahb_write(base + 16'h8, word_b[31:0]);
    ahb_write(base + 16'hC, word_b[63:32]);
  endtask

  // Core cycles a frame: 16, or 32 for the single-engine derivative (+frame_cycles=32)
  int frame_cycles = 16;

  initial begin
    void'($value$plusargs("frame_cycles=%d", frame_cycles));

    // Reset with memories never written
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    watch_outputs = 1'b1;

    // One set and the microphonics points that phase zero reads
    for (int engine = 0; engine < 2; engine++) begin
      for (int slot = 0; slot < 12; slot++) begin
        load_entry(engine, 0, slot);
      end
    end
    for (int macro = 0; macro < 3; macro++) begin
      ahb_write(16'h4000 + 16'(macro << 10), 32'h0000_0000);
      ahb_write(16'h4004 + 16'(macro << 10), 32'h0000_0000);
    end
    repeat (40) @(posedge clk_core);
    run_set = 1'b1;
    ahb_write(16'h0004, 32'h0000_0001);
    repeat (40) @(posedge clk_core);

    // Twenty frames of drive
    for (int frame = 0; frame < 20; frame++) begin
      for (int cycle = 0; cycle < frame_cycles; cycle++) begin
        @(posedge clk_core);
        cv_drive_valid <= (cycle < 6);
        cv_drive_index <= 3'(cycle);
        cv_drive_iq <= {16'(1000 * cycle), 16'(4000 - 300 * cycle)};
      end
    end
    @(posedge clk_core);
    cv_drive_valid <= 1'b0;
    repeat (64) @(posedge clk_core);

    if (outputs < 6 * 18) begin
      errors++;
      $display("FAIL only %0d outputs after run was set", outputs);
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS %0d outputs, none unknown", outputs);
    end else begin
      $error("FOUR-STATE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
