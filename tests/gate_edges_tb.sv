// Clock gate edges against the opening condition of each gate, on the whole core
`timescale 1ns/1ps

// The bench watches only the gate cells and the memory macros, which keep their
// instance names in the RTL and in a flattened netlist alike. Everything else it
// needs comes from its own stimulus.
package gate_edges_pkg;

  // Core cycle n starts at rising edge n of clk_core
  int cycle = 0;
  bit recording = 1'b0;

  class gate_log;
    string name;
    int    edges [$];
    int    test_open = 0;
    bit    expected [int];
    function new(input string path);
      name = path;
    endfunction
  endclass

  class macro_log;
    string      name;
    logic [7:0] reads [int];
    bit         writes [int];
    function new(input string path);
      name = path;
    endfunction
  endclass

  gate_log  gates [string];
  macro_log macros [string];
  string    duplicates [$];

  // Path under the bench of the instance that holds a bound cell: the monitor's
  // %m less the bench, the cell and the monitor. A flattened netlist keeps the
  // hierarchy in escaped instance names, which print the same way.
  function automatic string owner(input string monitor_path);
    int first_dot;
    int cut;
    int dots;
    first_dot = 0;
    while (first_dot < monitor_path.len() && monitor_path[first_dot] != ".") first_dot++;
    cut = monitor_path.len() - 1;
    dots = 0;
    while (cut > first_dot) begin
      if (monitor_path[cut] == ".") dots++;
      if (dots == 2) break;
      cut--;
    end
    return monitor_path.substr(first_dot + 1, cut - 1);
  endfunction

  function automatic void add_gate(input gate_log log);
    if (gates.exists(log.name)) duplicates.push_back(log.name);
    gates[log.name] = log;
  endfunction

  function automatic void add_macro(input macro_log log);
    if (macros.exists(log.name)) duplicates.push_back(log.name);
    macros[log.name] = log;
  endfunction

endpackage

// Rising edges of one gate cell, by core cycle
module gate_cell_monitor (
  input logic CLK,
  input logic SCE,
  input logic GCLK
);

  // The path is a module variable, because a declaration inside the initial
  // block adds a level to %m in Verilator.
  gate_edges_pkg::gate_log log;
  string path;
  int    rising = 0;

  initial begin
    path = gate_edges_pkg::owner($sformatf("%m"));
    log = new(path);
    gate_edges_pkg::add_gate(log);
  end

  always @(posedge GCLK) begin
    rising++;
  end

  always @(negedge CLK) begin
    if (gate_edges_pkg::recording) begin
      repeat (rising) log.edges.push_back(gate_edges_pkg::cycle);
      if (SCE !== 1'b0) log.test_open++;
    end
    rising = 0;
  end

endmodule

// Reads and writes at the pins of port A of one macro, by core cycle
module macro_port_monitor (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_REN,
  input logic       A_WEN,
  input logic [7:0] A_ADDR
);

  gate_edges_pkg::macro_log log;
  string path;

  initial begin
    path = gate_edges_pkg::owner($sformatf("%m"));
    log = new(path);
    gate_edges_pkg::add_macro(log);
  end

  always @(negedge A_CLK) begin
    if (gate_edges_pkg::recording && A_MEN === 1'b1) begin
      if (A_WEN === 1'b1) begin
        log.writes[gate_edges_pkg::cycle] = 1'b1;
      end else if (A_REN === 1'b1) begin
        log.reads[gate_edges_pkg::cycle] = A_ADDR;
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_cell_monitor gate_edges (.CLK (CLK), .SCE (SCE), .GCLK (GCLK));

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_port_monitor macro_pins (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_REN (A_REN), .A_WEN (A_WEN), .A_ADDR (A_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_port_monitor macro_pins (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_REN (A_REN), .A_WEN (A_WEN), .A_ADDR (A_ADDR)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_monitor macro_pins (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_REN (A_REN), .A_WEN (A_WEN), .A_ADDR (A_ADDR)
);

module gate_edges_tb;

  localparam int SCAN_CHAINS = 17;
  localparam logic [31:0] IDENTITY_VALUE = 32'h5045_0100;

  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] LINE_STEP = 16'h000C;
  localparam logic [15:0] MICRO_GAIN0 = 16'h0010;
  localparam logic [15:0] RES0_DECAY = 16'h0040;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [3:0] SET = 4'd9;
  localparam int SLOTS = 12;

  // Design ports
  logic                   clk_core = 1'b0;
  logic                   rst_core_n = 1'b1;
  logic                   cv_drive_valid = 1'b0;
  logic [2:0]             cv_drive_index = 3'd0;
  logic [31:0]            cv_drive_iq = 32'd0;
  wire                    cv_out_valid;
  wire  [2:0]             cv_out_index;
  wire  [63:0]            cv_out_iq;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b1;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = 16'd0;
  logic [1:0]             htrans = IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [31:0]            hwdata = 32'd0;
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

  real   core_period = 7.6923;
  real   hclk_period = 20.0;
  bit    verbose = 1'b0;
  int    errors = 0;
  string first_error = "";

  // Clocks and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    gate_edges_pkg::cycle++;
  end

  initial begin
    #3.1;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog expired at %.0f ns", $realtime);
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("ERROR at %.1f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] pattern(input int seed);
    logic [31:0] value;
    value = 32'(seed) * 32'h2C1B_3C6D + 32'h297A_2D39;
    value = value ^ (value >> 12);
    value = value * 32'h9E37_79B1;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [15:0] coefficient_address(input int engine, input int slot, input int word, input int half);
    return 16'h2000 | 16'(engine << 12) | 16'(SET << 8) | 16'(slot << 4) | 16'(word << 3) | 16'(half << 2);
  endfunction

  function automatic logic [15:0] state_address(input int engine, input int part, input int slot);
    return 16'h1000 | 16'(engine << 11) | 16'(part << 10) | 16'(slot << 2);
  endfunction

  function automatic logic [15:0] micro_address(input int macro, input int point);
    return 16'h4000 | 16'(macro << 10) | 16'(point << 2);
  endfunction

  // AHB master, one transfer at a time
  // Inputs change 1 ns after the rising edge of hclk, and the slave's answer is
  // taken at the falling edge before the rising edge that ends the data phase.
  // Each transfer records the core cycles of its data phase, in which the
  // loader's gates must open.
  int transfer_start [$];
  int transfer_end [$];
  bit transfer_read [$];
  bit transfer_register [$];

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    transfer_start.push_back(gate_edges_pkg::cycle);
    #1;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'd0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
    end
    rdata = hrdata;
    if (hresp !== 1'b0) fail($sformatf("%s of 0x%04h answered ERROR", write ? "write" : "read", address));
    @(posedge hclk);
    transfer_end.push_back(gate_edges_pkg::cycle);
    transfer_read.push_back(!write);
    transfer_register.push_back(address < 16'h1000);
    #1;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Drive stream
  // Each entry is the length of one frame in core cycles, counted from its
  // cavity 0 word. Frames of 16 cycles hold the lock, and any other length
  // moves the next cavity 0 word to another frame cycle, which relocks. The
  // cycles in which a cavity 0 word sits in the port register are kept.
  int frame_lengths [$];
  int stream_words = 0;
  bit streaming = 1'b0;
  int cavity0_cycles [$];

  task automatic stream(input int lengths [$]);
    frame_lengths = lengths;
    streaming = 1'b1;
    wait (!streaming);
  endtask

  initial begin
    int length;
    forever begin
      @(negedge clk_core);
      if (frame_lengths.size() == 0) begin
        cv_drive_valid = 1'b0;
        streaming = 1'b0;
        continue;
      end
      length = frame_lengths.pop_front();
      for (int offset = 0; offset < length; offset++) begin
        if (offset > 0) @(negedge clk_core);
        cv_drive_valid = offset < 6;
        cv_drive_index = 3'(offset);
        cv_drive_iq = pattern(3000 + stream_words);
        if (offset == 0) cavity0_cycles.push_back(gate_edges_pkg::cycle + 1);
        stream_words++;
      end
    end
  end

  // Traffic on every memory port while the engines run
  task automatic memory_traffic(input int round);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) read_word(state_address(k / 2, k % 2, (round * 5 + k) % SLOTS), data);
    read_expect(coefficient_address(round % 2, 3, round % 2, 1), pattern(1000 + (round % 2) * 50 + 13));
    write_word(micro_address(round % 3, 200 + round), pattern(2000 + round));
    read_expect(micro_address(round % 3, 200 + round), pattern(2000 + round));
  endtask

  bit stream_start = 1'b0;
  bit stream_done = 1'b0;

  initial begin
    wait (stream_start);
    stream({16, 16, 16, 16, 18, 16, 16, 16, 26, 16, 16, 16, 16, 16, 16});
    stream_done = 1'b1;
  end

  task automatic traffic_rounds();
    for (int round = 0; round < 5; round++) begin
      memory_traffic(round);
    end
  endtask

  // Reference
  // Names are paths under the bench. Cycles follow the wrapper timing: a request
  // presented in cycle X is at the macro pins in X + 1, and its read data is
  // captured at the end of X + 2, the rising edge that starts X + 3.
  int reset_release;
  int last_cycle;
  int cancelled_runs = 0;
  int complete_runs = 0;
  int buffer_aborts = 0;

  function automatic void expect_edge(input string gate, input int edge_cycle);
    if (!gate_edges_pkg::gates.exists(gate)) return;
    if (edge_cycle <= last_cycle) gate_edges_pkg::gates[gate].expected[edge_cycle] = 1'b1;
  endfunction

  // Engine stage gates and their stage s. With the slot's coefficient read at the
  // macro pins in cycle p, stage s loads at rising edge p + s - 1, so stage 3
  // captures the coefficient word.
  int stage_of [string] = '{
    "u_coefficient_a_gate": 3, "u_coefficient_b_gate": 3,
    "u_scaled_gate": 4, "u_decay_4_gate": 4,
    "u_decay_5_gate": 5, "u_mode_detune_gate": 5,
    "u_decay_6_gate": 6, "u_square_gate": 6,
    "u_decay_7_gate": 7, "u_decay_sum_gate": 7, "u_turn_gate": 7,
    "u_decay_8_gate": 8, "u_damp_gate": 8, "u_turn_re_gate": 8, "u_turn_im_gate": 8,
    "u_rotated_wide_gate": 9,
    "u_rotated_gate": 10, "u_drive_coupling_gate": 10,
    "u_multiply_gate": 11, "u_state_re_gate": 11, "u_state_im_gate": 11, "u_push_re_gate": 11, "u_push_im_gate": 11,
    "u_multiply_late_gate": 12, "u_push_gate": 12, "u_shared_product_gate": 12, "u_state_sums_gate": 12,
    "u_cross_re_gate": 13, "u_cross_im_gate": 13, "u_shared_gate": 13,
    "u_top_5_gate": 14,
    "u_top_6_gate": 15,
    "u_top_7_gate": 16, "u_output_coupling_gate": 16,
    "u_pair_probe_gate": 17, "u_pair_refl_gate": 17
  };

  string single_port_macros [$] = {"dut.u_coef_a0", "dut.u_coef_b0", "dut.u_coef_a1", "dut.u_coef_b1",
                                   "dut.u_micro0", "dut.u_micro1", "dut.u_micro2"};
  string state_macros [$] = {"dut.u_state_i0", "dut.u_state_q0", "dut.u_state_i1", "dut.u_state_q1"};

  // Covered gates. The gates of the mechanical unit are left out, because the
  // documents give no opening condition for them.
  bit covered [string];

  function automatic void list_covered();
    for (int engine = 0; engine < 2; engine++) begin
      foreach (stage_of[name]) covered[$sformatf("dut.u_engine%0d.%s", engine, name)] = 1'b1;
      covered[$sformatf("dut.u_engine%0d.u_detune_gate", engine)] = 1'b1;
      for (int k = 0; k < 12; k++) covered[$sformatf("dut.u_engine%0d.g_coupling_ring[%0d].u_gate", engine, k)] = 1'b1;
      for (int k = 0; k < 6; k++) covered[$sformatf("dut.u_engine%0d.g_drive_ring[%0d].u_gate", engine, k)] = 1'b1;
    end
    foreach (single_port_macros[m]) begin
      covered[{single_port_macros[m], ".u_wdata_gate"}] = 1'b1;
      covered[{single_port_macros[m], ".u_loader_rdata_gate"}] = 1'b1;
    end
    foreach (state_macros[m]) covered[{state_macros[m], ".u_readback_gate"}] = 1'b1;
    for (int c = 0; c < 6; c++) covered[$sformatf("dut.u_drive.g_buffer[%0d].u_gate", c)] = 1'b1;
    covered["dut.u_combiner.u_sum_gate"] = 1'b1;
    covered["dut.u_loader.u_command_gate"] = 1'b1;
    covered["dut.u_loader.u_hold_gate"] = 1'b1;
    covered["dut.u_registers.u_write_gate"] = 1'b1;
  endfunction

  // An engine read reaches both macros of a pair, or all three microphonics
  // macros, in one cycle and at one address. A read at one macro alone is the
  // loader's or a read-back.
  function automatic bit read_at(input string macro, input int at_cycle, output logic [7:0] address);
    if (!gate_edges_pkg::macros.exists(macro)) return 1'b0;
    if (!gate_edges_pkg::macros[macro].reads.exists(at_cycle)) return 1'b0;
    address = gate_edges_pkg::macros[macro].reads[at_cycle];
    return 1'b1;
  endfunction

  function automatic void expect_macro_ports(input string group [$], input string read_gate);
    logic [7:0] other_address;
    bit         alone;
    gate_edges_pkg::macro_log log;
    foreach (group[m]) begin
      if (!gate_edges_pkg::macros.exists(group[m])) continue;
      log = gate_edges_pkg::macros[group[m]];
      foreach (log.writes[at]) expect_edge({group[m], ".u_wdata_gate"}, at);
      foreach (log.reads[at]) begin
        alone = 1'b1;
        foreach (group[n]) begin
          if (n != m && read_at(group[n], at, other_address)) alone = 1'b0;
        end
        if (alone) expect_edge({group[m], ".", read_gate}, at + 2);
      end
    end
  endfunction

  // One engine's runs from its coefficient reads. A run reads slots 0 to 11 on
  // consecutive cycles. A cancelled run stops early, and its last read is in
  // the cancel cycle: that slot never enters the pipeline, and the slots before
  // it load their stages up to the edge that ends the cancel cycle. Only a slot
  // that has reached stage 8, the state read, would go on.
  function automatic void expect_engine(input int engine);
    string      path;
    int         reads [$];
    int         slots [$];
    logic [7:0] other_address;
    int         first;
    int         run_reads;
    int         tokens;
    int         limit;
    int         p;
    gate_edges_pkg::macro_log macro_a;

    path = $sformatf("dut.u_engine%0d.", engine);
    if (!gate_edges_pkg::macros.exists($sformatf("dut.u_coef_a%0d", engine))) return;
    macro_a = gate_edges_pkg::macros[$sformatf("dut.u_coef_a%0d", engine)];
    foreach (macro_a.reads[at]) begin
      if (read_at($sformatf("dut.u_coef_b%0d", engine), at, other_address) && other_address == macro_a.reads[at]) begin
        reads.push_back(at);
        slots.push_back(int'(macro_a.reads[at][3:0]));
      end
    end

    first = 0;
    while (first < reads.size()) begin
      run_reads = 1;
      while (first + run_reads < reads.size() && reads[first + run_reads] == reads[first] + run_reads
             && slots[first + run_reads] == run_reads) run_reads++;
      if (slots[first] != 0 || run_reads > SLOTS) begin
        fail($sformatf("engine %0d reads slot %0d at cycle %0d outside a run of slots 0 to 11", engine,
                       slots[first], reads[first]));
      end
      if (run_reads < SLOTS) begin
        if (engine == 0) cancelled_runs++;
        tokens = run_reads - 1;
        limit = reads[first + run_reads - 1];
      end else begin
        if (engine == 0) complete_runs++;
        tokens = run_reads;
        limit = last_cycle;
      end

      for (int j = first; j < first + tokens; j++) begin
        int slot_limit;
        p = reads[j];
        slot_limit = p <= limit - 8 ? last_cycle : limit;
        foreach (stage_of[name]) begin
          if (p + stage_of[name] - 1 <= slot_limit) expect_edge({path, name}, p + stage_of[name] - 1);
        end
        if (slots[j] % 2 == 0 && p + 2 <= slot_limit) expect_edge({path, "u_detune_gate"}, p + 2);

        // The rings count every cycle from 0 in the second cycle after the core
        // reset rises, since the reset synchronizer has two flip-flops.
        if (p + 3 <= slot_limit) begin
          expect_edge({path, $sformatf("g_coupling_ring[%0d].u_gate", (p - reset_release) % 12)}, p + 3);
          expect_edge({path, $sformatf("g_drive_ring[%0d].u_gate", (p - reset_release) % 6)}, p + 3);
        end

        // The combiner adds a cavity's pair sums at the end of I + 8 of its odd
        // slot, where I = p + 8 has the slot's state read at the macro pins.
        if (engine == 0 && run_reads == SLOTS && slots[j] % 2 == 1) expect_edge("dut.u_combiner.u_sum_gate", p + 17);
      end

      // Drive words of the frame that this run prefetches for. Slot 0 reads its
      // coefficients in frame cycle 9, so the frame starts seven cycles later,
      // and word c loads at the end of frame cycle c. A relock in frame cycles 1
      // to 5 ends the frame there and clears the words not yet taken.
      if (engine == 0 && run_reads == SLOTS) begin
        int frame_start;
        int relock;
        frame_start = reads[first] + 7;
        relock = 0;
        foreach (cavity0_cycles[w]) begin
          if (relock == 0 && cavity0_cycles[w] > frame_start && cavity0_cycles[w] <= frame_start + 5) begin
            relock = cavity0_cycles[w];
          end
        end
        if (relock != 0) buffer_aborts++;
        for (int c = 0; c < 6; c++) begin
          if (relock != 0 && frame_start + c >= relock) begin
            expect_edge($sformatf("dut.u_drive.g_buffer[%0d].u_gate", c), relock + 1);
          end else begin
            expect_edge($sformatf("dut.u_drive.g_buffer[%0d].u_gate", c), frame_start + c + 1);
          end
        end
      end
      first += run_reads;
    end
  endfunction

  // Verdict of one gate: edges where it must stay shut, where it must open, and
  // cycles where it must open but took no edge
  int    gate_failures = 0;
  string first_failure = "";

  task automatic judge(input string gate, input int shut, input int opened, input int missed);
    string reason;
    reason = "";
    if (shut > 0) reason = "edges where it must stay shut";
    else if (missed > 0) reason = "edges missing where it must open";
    else if (opened == 0) reason = "never opened";
    if (reason != "") begin
      gate_failures++;
      if (first_failure == "") first_failure = $sformatf("%s (%s)", gate, reason);
      $display("gate %s: %0d edges where it must stay shut, %0d where it must open, %0d missed, FAILED: %s",
               gate, shut, opened, missed, reason);
    end else if (verbose) begin
      $display("gate %s: %0d edges where it must stay shut, %0d where it must open, %0d missed",
               gate, shut, opened, missed);
    end
  endtask

  function automatic void count_edges(input gate_edges_pkg::gate_log log, output int shut, output int opened,
                                      output int missed);
    bit seen [int];
    shut = 0;
    opened = 0;
    missed = 0;
    foreach (log.edges[i]) begin
      if (log.edges[i] > last_cycle) continue;
      if (log.expected.exists(log.edges[i]) && !seen.exists(log.edges[i])) begin
        opened++;
        seen[log.edges[i]] = 1'b1;
      end else begin
        shut++;
      end
    end
    foreach (log.expected[at]) if (!seen.exists(at)) missed++;
  endfunction

  // Loader and register gates open once in the data phase of each transfer that
  // needs them: the command registers for every transfer, the holding register
  // for every read and the register bank for every register write.
  task automatic judge_transfers(input string gate, input int kind);
    int shut;
    int opened;
    int missed;
    int hits;
    bit needed;
    gate_edges_pkg::gate_log log;
    log = gate_edges_pkg::gates[gate];
    shut = 0;
    opened = 0;
    missed = 0;
    foreach (log.edges[i]) begin
      hits = 0;
      foreach (transfer_start[t]) begin
        needed = kind == 0 || (kind == 1 && transfer_read[t]) || (kind == 2 && !transfer_read[t] && transfer_register[t]);
        if (needed && log.edges[i] > transfer_start[t] && log.edges[i] <= transfer_end[t]) hits = 1;
      end
      if (!hits) shut++;
    end
    foreach (transfer_start[t]) begin
      needed = kind == 0 || (kind == 1 && transfer_read[t]) || (kind == 2 && !transfer_read[t] && transfer_register[t]);
      hits = 0;
      foreach (log.edges[i]) if (log.edges[i] > transfer_start[t] && log.edges[i] <= transfer_end[t]) hits++;
      if (needed && hits == 0) missed++;
      if (needed && hits > 0) opened++;
      if (needed && hits > 1) shut += hits - 1;
    end
    judge(gate, shut, opened, missed);
  endtask

  task automatic report();
    int shut;
    int opened;
    int missed;

    gate_edges_pkg::recording = 1'b0;
    last_cycle = gate_edges_pkg::cycle - 24;

    // Monitors
    foreach (gate_edges_pkg::duplicates[i]) fail({"two monitors on ", gate_edges_pkg::duplicates[i]});
    foreach (single_port_macros[m]) begin
      if (!gate_edges_pkg::macros.exists(single_port_macros[m])) fail({"no monitor on the macro of ", single_port_macros[m]});
    end
    foreach (state_macros[m]) begin
      if (!gate_edges_pkg::macros.exists(state_macros[m])) fail({"no monitor on the macro of ", state_macros[m]});
    end
    list_covered();
    foreach (gate_edges_pkg::gates[name]) begin
      if (!covered.exists(name) && name.substr(0, 15) != "dut.u_mechanical") fail({"no reference for gate ", name});
    end
    foreach (covered[name]) if (!gate_edges_pkg::gates.exists(name)) fail({"no monitor on gate ", name});

    // Expected edges
    expect_engine(0);
    expect_engine(1);
    expect_macro_ports({"dut.u_coef_a0", "dut.u_coef_b0"}, "u_loader_rdata_gate");
    expect_macro_ports({"dut.u_coef_a1", "dut.u_coef_b1"}, "u_loader_rdata_gate");
    expect_macro_ports({"dut.u_micro0", "dut.u_micro1", "dut.u_micro2"}, "u_loader_rdata_gate");
    expect_macro_ports({"dut.u_state_i0", "dut.u_state_q0"}, "u_readback_gate");
    expect_macro_ports({"dut.u_state_i1", "dut.u_state_q1"}, "u_readback_gate");
    $display("%0d complete and %0d cancelled runs, %0d frames cut short by a relock", complete_runs, cancelled_runs,
             buffer_aborts);
    if (cancelled_runs == 0 || buffer_aborts == 0 || complete_runs == 0) fail("the stream did not run, cancel and cut short frames");

    // Every gate, those without a reference too, sees its test enable low while scan_en is low
    foreach (gate_edges_pkg::gates[name]) begin
      if (gate_edges_pkg::gates[name].test_open > 0) begin
        $display("gate %s: test enable high in %0d cycles with scan_en low, FAILED", name,
                 gate_edges_pkg::gates[name].test_open);
        if (gate_failures == 0) first_failure = {name, " (test enable high)"};
        gate_failures++;
      end
    end

    // Verdicts
    foreach (gate_edges_pkg::gates[name]) begin
      if (!covered.exists(name)) begin
        if (verbose) $display("gate %s: not covered", name);
      end else if (name == "dut.u_loader.u_command_gate") begin
        judge_transfers(name, 0);
      end else if (name == "dut.u_loader.u_hold_gate") begin
        judge_transfers(name, 1);
      end else if (name == "dut.u_registers.u_write_gate") begin
        judge_transfers(name, 2);
      end else begin
        count_edges(gate_edges_pkg::gates[name], shut, opened, missed);
        judge(name, shut, opened, missed);
      end
    end
    $display("%0d gates judged, %0d failed", covered.size(), gate_failures);

    if (gate_failures > 0 || errors > 0) begin
      $display("BENCH FAIL: %0d gates failed, first %s, %0d other errors", gate_failures, first_failure, errors);
      if (gate_failures > 0) $error("clock gate %s", first_failure);
      else $error("%s", first_error);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    verbose = $test$plusargs("verbose");

    // Reset
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge clk_core);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_release = gate_edges_pkg::cycle;
    repeat (4) @(negedge clk_core);
    gate_edges_pkg::recording = 1'b1;

    // Registers, then one set of coefficients in both engines
    read_expect(IDENTITY, IDENTITY_VALUE);
    write_word(LINE_STEP, 32'd0);
    for (int c = 0; c < 6; c++) write_word(MICRO_GAIN0 + 16'(4 * c), 32'(16'h0100 + c));
    write_word(RES0_DECAY, 32'h0000_0800);
    read_expect(MICRO_GAIN0 + 16'd4, 32'h0000_0101);
    for (int engine = 0; engine < 2; engine++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int half = 0; half < 4; half++) begin
          write_word(coefficient_address(engine, slot, half / 2, half % 2), pattern(1000 + engine * 48 + slot * 4 + half));
        end
      end
    end

    // Microphonics points read while the phase stays at zero
    for (int macro = 0; macro < 3; macro++) begin
      for (int point = 0; point < 2; point++) write_word(micro_address(macro, point), pattern(2100 + macro * 2 + point));
    end

    // Read-back of every macro with the engines idle
    for (int engine = 0; engine < 2; engine++) begin
      for (int word = 0; word < 2; word++) begin
        read_expect(coefficient_address(engine, 5, word, 0), pattern(1000 + engine * 48 + 20 + word * 2));
      end
    end
    for (int macro = 0; macro < 3; macro++) read_expect(micro_address(macro, 1), pattern(2100 + macro * 2 + 1));
    for (int k = 0; k < 4; k++) read_expect(state_address(k / 2, k % 2, k), 32'd0);

    // Locked frames, a relock in frame cycle 2 that clears the words not yet
    // taken, and a relock in frame cycle 10 that cancels the run scheduled next.
    // Run stays set to the end, because the bench follows the slots by their
    // coefficient reads, and with run low the engines move slots without reading.
    write_word(CONTROL, {24'd0, SET, 4'd1});
    // The stream runs in its own process beside the memory traffic. A fork here
    // breaks the sign-off's coverage build.
    stream_start = 1'b1;
    traffic_rounds();
    wait (stream_done);
    repeat (64) @(negedge clk_core);
    report();
  end

endmodule
