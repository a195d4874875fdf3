// Unit testbench of the output combiner
`timescale 1ns / 1ps

module output_combiner_tb;

  localparam int CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        pair_valid [2];
  logic [2:0]  pair_cavity [2];
  logic [34:0] pair_value [2][4];
  logic        cv_out_valid;
  logic [2:0]  cv_out_index;
  logic [63:0] cv_out_iq;

  output_combiner dut (
    .clk                   (clk),
    .scan_en               (1'b0),
    .rst_n                 (rst_n),
    .run                   (run),
    .engine0_pair_valid    (pair_valid[0]),
    .engine0_pair_cavity   (pair_cavity[0]),
    .engine0_pair_probe_re (pair_value[0][0]),
    .engine0_pair_probe_im (pair_value[0][1]),
    .engine0_pair_refl_re  (pair_value[0][2]),
    .engine0_pair_refl_im  (pair_value[0][3]),
    .engine1_pair_valid    (pair_valid[1]),
    .engine1_pair_cavity   (pair_cavity[1]),
    .engine1_pair_probe_re (pair_value[1][0]),
    .engine1_pair_probe_im (pair_value[1][1]),
    .engine1_pair_refl_re  (pair_value[1][2]),
    .engine1_pair_refl_im  (pair_value[1][3]),
    .cv_out_valid          (cv_out_valid),
    .cv_out_index          (cv_out_index),
    .cv_out_iq             (cv_out_iq)
  );

  always #5 clk = ~clk;

  // Expected output word of one pair of sums
  function automatic logic [15:0] combine(logic [34:0] a, logic [34:0] b);
    logic signed [34:0] sa;
    logic signed [34:0] sb;
    longint sum;
    longint rounded;
    sa = a;
    sb = b;
    sum = longint'(sa) + longint'(sb);
    rounded = (sum + 16384) >>> 15;
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return 16'(rounded);
  endfunction

  // A 35-bit value, mostly near the saturation and rounding edges
  function automatic logic [34:0] pick(int kind);
    longint value;
    longint target;
    case (kind)
      0: value = longint'($signed({$urandom, $urandom})) >>> 29;
      1: value = longint'($signed({$urandom, $urandom})) >>> 42;
      default: begin
        case ($urandom_range(0, 5))
          0: target = 32767;
          1: target = 32768;
          2: target = -32768;
          3: target = -32769;
          4: target = 0;
          default: target = -1;
        endcase
        value = target * 32768 - 16384 + longint'($urandom_range(0, 2)) * 16383;
        value = value / 2;
      end
    endcase
    return 35'(value);
  endfunction

  logic        expect_valid [CYCLES + 4];
  logic [2:0]  expect_index [CYCLES + 4];
  logic [63:0] expect_iq [CYCLES + 4];
  logic        run_at [CYCLES + 4];
  int errors = 0;
  int outputs = 0;
  int saturated = 0;
  logic [2:0]  held_index;
  logic [63:0] held_iq;

  initial begin
    int seed;
    int kind;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int e = 0; e < 2; e++) begin
      pair_valid[e] = 1'b0;
      pair_cavity[e] = 3'd0;
      for (int n = 0; n < 4; n++) begin
        pair_value[e][n] = '0;
      end
    end
    for (int t = 0; t < CYCLES + 4; t++) begin
      expect_valid[t] = 1'b0;
      expect_index[t] = 3'd0;
      expect_iq[t] = 64'd0;
      run_at[t] = 1'b0;
    end
    held_index = 3'd0;
    held_iq = 64'd0;

    // Reset values
    repeat (3) @(negedge clk);
    if (cv_out_valid !== 1'b0 || cv_out_index !== 3'd0 || cv_out_iq !== 64'd0) begin
      $display("ERROR reset values: valid %b index %0d iq %h", cv_out_valid, cv_out_index, cv_out_iq);
      errors++;
    end
    rst_n = 1'b1;

    for (int t = 0; t < CYCLES; t++) begin
      // Inputs for the edge that ends cycle t
      if (t < 300 || (t >= 2000 && t < 2100) || (t >= 3000 && $urandom_range(0, 40) == 0)) begin
        run = 1'b0;
      end else begin
        run = 1'b1;
      end
      run_at[t] = run;
      pair_valid[0] = (t % 16 >= 9 && t % 2 == 1) || $urandom_range(0, 9) == 0;
      pair_valid[1] = pair_valid[0];
      pair_cavity[0] = 3'($urandom_range(0, 5));
      pair_cavity[1] = pair_cavity[0];
      kind = $urandom_range(0, 2);
      for (int n = 0; n < 4; n++) begin
        pair_value[0][n] = pick(kind);
        pair_value[1][n] = pick(kind);
      end

      // Expected output two edges later
      if (pair_valid[0]) begin
        for (int n = 0; n < 4; n++) begin
          expect_iq[t + 2][16 * n +: 16] = combine(pair_value[0][n], pair_value[1][n]);
        end
        expect_index[t + 2] = pair_cavity[0];
        expect_valid[t + 2] = run;
      end
      if (t >= 1 && !run) begin
        expect_valid[t + 1] = 1'b0;
      end

      @(posedge clk);
      #1;

      // Check the output registers
      if (cv_out_valid !== expect_valid[t + 1]) begin
        $display("ERROR cycle %0d: valid %b, expected %b", t + 1, cv_out_valid, expect_valid[t + 1]);
        errors++;
      end
      if (expect_valid[t + 1]) begin
        held_index = expect_index[t + 1];
        held_iq = expect_iq[t + 1];
        outputs++;
        for (int n = 0; n < 4; n++) begin
          if (held_iq[16 * n +: 16] == 16'h7fff || held_iq[16 * n +: 16] == 16'h8000) begin
            saturated++;
          end
        end
      end
      if (cv_out_index !== held_index || cv_out_iq !== held_iq) begin
        $display("ERROR cycle %0d: index %0d iq %h, expected index %0d iq %h",
                 t + 1, cv_out_index, cv_out_iq, held_index, held_iq);
        errors++;
      end
      if (errors > 20) begin
        break;
      end
      @(negedge clk);
    end

    $display("output_combiner_tb: %0d outputs checked, %0d saturated fields, %0d errors",
             outputs, saturated, errors);
    if (errors != 0 || outputs < 500 || saturated < 100) begin
      $fatal(1, "output_combiner_tb FAILED");
    end
    $display("output_combiner_tb PASSED");
    $finish;
  end

endmodule
