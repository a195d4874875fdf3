// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  SCAN_CHAINS = 17;
  localparam int  MAX_LENGTH = 1024;

  logic                   clock = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  wire                    cv_out_valid;
  wire  [2:0]             cv_out_index;
  wire  [63:0]            cv_out_iq;
  wire                    hreadyout;
  wire                    hresp;
  wire  [31:0]            hrdata;

  int expected_length [SCAN_CHAINS];
  int measured_length [SCAN_CHAINS];
  logic [SCAN_CHAINS-1:0] pattern [MAX_LENGTH * 2];
  int errors = 0;
  string lengths_file;

  // Shift mode: both clocks from one 25 MHz source, resets inactive
  passband_emulator dut (
    .clk_core       (clock),
    .rst_core_n     (1'b1),
    .cv_drive_valid (1'b0),
    .cv_drive_index (3'd0),
    .cv_drive_iq    (32'd0),
    .cv_out_valid   (cv_out_valid),
    .cv_out_index   (cv_out_index),
    .cv_out_iq      (cv_out_iq),
    .hclk           (clock),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (16'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .line_sync      (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $error("SCAN FAIL no +lengths= file of chain lengths");
      $finish;
    end
    $readmemh(lengths_file, expected_length);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL chain %0d has no valid expected length", chain);
        $finish;
      end
    end

    // Flush with zeros
    @(negedge clock);
    scan_in = '0;
    repeat (MAX_LENGTH + 8) @(negedge clock);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        errors++;
        $display("SCAN FAIL chain %0d does not flush to zero (%b)", chain, scan_out[chain]);
      end
    end

    // One marker bit on every chain gives each length
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      measured_length[chain] = -1;
    end
    scan_in = '1;
    @(negedge clock);
    scan_in = '0;
    for (int cycle = 1; cycle <= MAX_LENGTH + 8; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1 && measured_length[chain] < 0) begin
          measured_length[chain] = cycle;
        end else if (scan_out[chain] !== 1'b0 && measured_length[chain] != cycle) begin
          errors++;
          $display("SCAN FAIL chain %0d shows %b at cycle %0d", chain, scan_out[chain], cycle);
        end
      end
      @(negedge clock);
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (measured_length[chain] != expected_length[chain]) begin
        errors++;
        $display("SCAN FAIL chain %0d length %0d, expected %0d", chain, measured_length[chain],
                 expected_length[chain]);
      end
    end

    // Random pattern, each chain's output is its input delayed by its length
    for (int cycle = 0; cycle < 2 * MAX_LENGTH; cycle++) begin
      pattern[cycle] = SCAN_CHAINS'($urandom);
    end
    for (int cycle = 0; cycle < 2 * MAX_LENGTH; cycle++) begin
      scan_in = pattern[cycle];
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= expected_length[chain]
            && scan_out[chain] !== pattern[cycle - expected_length[chain]][chain]) begin
          errors++;
          if (errors < 20) begin
            $display("SCAN FAIL chain %0d bit %0d of the pattern", chain, cycle - expected_length[chain]);
          end
        end
      end
      @(negedge clock);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains shifted", SCAN_CHAINS);
    end else begin
      $error("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
