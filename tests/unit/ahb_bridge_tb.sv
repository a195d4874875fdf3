// AHB bridge testbench against a behavioural core side
`timescale 1ns / 1ps

module ahb_bridge_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 7.692;
  localparam int LIMIT = 64;

  logic hclk = 1'b0;
  logic clk_core = 1'b0;
  logic hresetn = 1'b0;
  logic rst_core_n = 1'b0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // AHB master side
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Handshake
  logic        core_request;
  logic        core_write;
  logic [13:0] core_address;
  logic [31:0] core_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  ahb_bridge u_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .rst_core_n       (rst_core_n),
    .test_mode        (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  // Behavioural core: confirms the request for two cycles, then answers
  // after a chosen latency, or never while stalled
  logic        core_rst_n;
  logic        request_seen;
  logic        armed;
  logic        busy;
  int          countdown;
  logic [31:0] core_memory [logic [13:0]];
  int          core_latency = 4;
  bit          core_random_latency = 1'b1;
  bit          core_stall = 1'b0;
  int          core_accesses = 0;
  int          core_drops = 0;
  int          late_acknowledges = 0;

  always @(posedge core_acknowledge) begin
    if (!core_request) begin
      late_acknowledges++;
    end
  end

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // The extra stage stands in for a first flop that resolves a cycle late,
  // which is the slowest the real synchronizer can be
  logic request_synchronized;

  sync_cell #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (core_request),
    .q     (request_synchronized)
  );

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_synchronized;
    end
  end

  function automatic logic [31:0] initial_value(input logic [13:0] address);
    return {2'b10, address, 2'b01, ~address};
  endfunction

  function automatic logic [31:0] core_value(input logic [13:0] address);
    if (core_memory.exists(address)) begin
      return core_memory[address];
    end
    return initial_value(address);
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (!busy && !core_acknowledge && armed && request_seen) begin
        busy <= 1'b1;
        countdown <= 2 + (core_random_latency ? $urandom_range(core_latency) : core_latency);
      end else if (busy && !request_seen) begin
        busy <= 1'b0;
        core_drops++;
      end else if (busy && countdown > 0) begin
        countdown <= countdown - 1;
      end else if (busy && !core_stall) begin
        busy <= 1'b0;
        core_acknowledge <= 1'b1;
        core_accesses++;
        if (core_write) begin
          core_memory[core_address] = core_wdata;
        end else begin
          core_rdata <= core_value(core_address);
        end
      end
      if (core_acknowledge && !request_seen) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // Reference contents as the master has seen them complete
  logic [31:0] reference [logic [13:0]];
  bit          unknown [logic [13:0]];

  int errors = 0;
  int bridge_reset_count = 0;
  int transfers = 0;
  int okay_count = 0;
  int error_count = 0;
  int abandoned_count = 0;
  int longest = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Response rules seen at the pins
  logic previous_error_first = 1'b0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (previous_error_first && !(hresp && hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (hresp && hreadyout && !previous_error_first) begin
        fail("ERROR response without its first cycle");
      end
      previous_error_first = hresp && !hreadyout;
    end else begin
      previous_error_first = 1'b0;
      if (!hreadyout || hresp) begin
        fail("bridge not OKAY and ready in reset");
      end
    end
  end

  // A requested transfer ends within eight cycles of the core entering reset
  always @(negedge rst_core_n) begin
    if (core_request) begin
      fork
        begin
          automatic int transfers_at_reset = transfers;
          automatic time reset_time = $time;
          repeat (8) @(negedge hclk);
          if (transfers == transfers_at_reset) begin
            fail($sformatf("requested transfer still open eight cycles into a core reset at %0t (pending %b, error %b, running %b)", reset_time, u_bridge.pending, u_bridge.error_first, u_bridge.core_running));
          end
        end
      join_none
    end
  end

  // Request may only rise while the core's acknowledge is low
  always @(posedge core_request) begin
    if (core_acknowledge) begin
      fail("request raised while acknowledge is high");
    end
  end

  // One transfer; ends early with aborted set if hresetn falls
  // With follow set, the next address phase is driven during the data phase,
  // as a pipelining master does, and is accepted on the completing edge.
  logic [15:0] follow_address;
  logic        follow_write;
  bit          follow = 1'b0;

  task automatic transfer(input logic [15:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                          output bit aborted, input bit check = 1'b1, input bit accepted = 1'b0);
    int cycles = 0;
    int resets_at_start = bridge_reset_count;
    logic [13:0] word = address[15:2];
    aborted = 1'b0;
    error = 1'b0;
    rdata = 'x;
    if (!accepted) begin
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write;
      hsize = size;
      @(negedge hclk);
      if (!hreadyout) begin
        fail("address phase offered while not ready");
      end
      @(posedge hclk);
      #1;
    end
    hsel = follow;
    htrans = follow ? 2'b10 : 2'b00;
    haddr = follow_address;
    hwrite = follow_write;
    hsize = 3'd2;
    hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (!hresetn || bridge_reset_count != resets_at_start) begin
        aborted = 1'b1;
        break;
      end
      cycles++;
      if (hreadyout) begin
        error = hresp;
        rdata = hrdata;
        break;
      end
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    transfers++;
    if (aborted) begin
      abandoned_count++;
      unknown[word] = 1'b1;
      return;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cycles > LIMIT) begin
      fail($sformatf("transfer to %h took %0d cycles", address, cycles));
    end
    if (error) begin
      error_count++;
      if (write) begin
        unknown[word] = 1'b1;
      end
      return;
    end
    okay_count++;
    if (write) begin
      reference[word] = wdata;
      unknown.delete(word);
    end else if (check && !unknown.exists(word)) begin
      logic [31:0] expected = reference.exists(word) ? reference[word] : initial_value(word);
      if (rdata !== expected) begin
        fail($sformatf("read %h returned %h, expected %h", address, rdata, expected));
      end
    end else if (unknown.exists(word)) begin
      reference[word] = rdata;
      unknown.delete(word);
    end
  endtask

  // Convenience wrappers
  task automatic expect_response(input logic [15:0] address, input logic write, input logic [2:0] size,
                                 input logic expect_error, input string text);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int accesses_before = core_accesses;
    transfer(address, write, size, $urandom(), rdata, error, aborted);
    if (error !== expect_error) begin
      fail($sformatf("%s: %h answered %s", text, address, error ? "ERROR" : "OKAY"));
    end
    if (expect_error && core_accesses != accesses_before) begin
      fail($sformatf("%s: %h reached the core", text, address));
    end
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(3))
      0: return 16'h0004;
      1: return 16'h2000 + 16'($urandom_range(31) * 4);
      2: return 16'h4000 + 16'($urandom_range(31) * 4);
      default: return 16'h0040 + 16'($urandom_range(2) * 4);
    endcase
  endfunction

  task automatic random_transfer(output logic error, output bit aborted);
    logic [31:0] rdata;
    transfer(random_address(), $urandom_range(1), 3'd2, $urandom(), rdata, error, aborted);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
      #1;
    end
  endtask

  // Map and error cases
  task automatic map_cases();
    logic [15:0] unmapped [] = '{16'h0028, 16'h003c, 16'h004c, 16'h00fc, 16'h0100, 16'h0ffc,
                                 16'h4c00, 16'h4ffc, 16'h5000, 16'h8000, 16'hfffc};
    logic [15:0] read_only [] = '{16'h0000, 16'h0008, 16'h1000, 16'h1ffc};
    logic [15:0] mapped [] = '{16'h0000, 16'h0004, 16'h0008, 16'h000c, 16'h0024, 16'h0040,
                               16'h0048, 16'h00f8, 16'h1000, 16'h1ffc, 16'h2000, 16'h3ffc,
                               16'h4000, 16'h4bfc};
    foreach (unmapped[index]) begin
      expect_response(unmapped[index], 1'b0, 3'd2, 1'b1, "unmapped read");
      expect_response(unmapped[index], 1'b1, 3'd2, 1'b1, "unmapped write");
    end
    foreach (read_only[index]) begin
      expect_response(read_only[index], 1'b1, 3'd2, 1'b1, "read-only write");
    end
    foreach (mapped[index]) begin
      expect_response(mapped[index], 1'b0, 3'd2, 1'b0, "mapped read");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_response(16'h0004, 1'b0, size[2:0], 1'b1, "size");
        expect_response(16'h2004, 1'b1, size[2:0], 1'b1, "size");
      end
    end
    expect_response(16'h0005, 1'b0, 3'd2, 1'b1, "unaligned");
    expect_response(16'h2006, 1'b1, 3'd2, 1'b1, "unaligned");
    expect_response(16'h4003, 1'b1, 3'd2, 1'b1, "unaligned");
  endtask

  // IDLE, BUSY and unselected cycles get a zero-wait OKAY
  task automatic idle_cases();
    logic [1:0] kinds [] = '{2'b00, 2'b01};
    int accesses_before = core_accesses;
    foreach (kinds[index]) begin
      hsel = 1'b1;
      haddr = 16'hfff0;
      htrans = kinds[index];
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b10;
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail("IDLE or BUSY not answered with a zero-wait OKAY");
      end
    end
    htrans = 2'b00;
    @(negedge hclk);
    if (!hreadyout || hresp || core_accesses != accesses_before) begin
      fail("unselected cycle not answered with a zero-wait OKAY");
    end
    @(posedge hclk);
    #1;
  endtask

  // Back-to-back transfers, next address phase in the completing cycle
  task automatic back_to_back();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    for (int index = 0; index < 200; index++) begin
      random_transfer(error, aborted);
      if (error) begin
        fail("normal transfer answered ERROR");
      end
    end
    for (int index = 0; index < 16; index++) begin
      transfer(16'h2000 + 16'(index * 4), 1'b1, 3'd2, 32'h1000 + index, rdata, error, aborted);
    end
    for (int index = 0; index < 16; index++) begin
      transfer(16'h2000 + 16'(index * 4), 1'b0, 3'd2, 0, rdata, error, aborted);
      if (rdata !== 32'h1000 + index) begin
        fail("read after write");
      end
    end
  endtask

  // Core never answers: ERROR within the limit, and the late answer is ignored
  task automatic time_out();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    core_stall = 1'b1;
    transfer(16'h0004, 1'b0, 3'd2, 0, rdata, error, aborted);
    if (!error) begin
      fail("stalled transfer did not end with ERROR");
    end
    core_stall = 1'b0;
    core_random_latency = 1'b0;
    for (int latency = 140; latency < 175; latency++) begin
      core_latency = latency;
      random_transfer(error, aborted);
      core_latency = 4;
      random_transfer(error, aborted);
      if (error) begin
        fail("transfer after a time-out answered ERROR");
      end
      core_latency = latency;
      transfer(16'h2000 + 16'(latency * 4), 1'b1, 3'd2, 32'h5a00 + latency, rdata, error, aborted);
    end
    core_latency = 4;
    core_random_latency = 1'b1;
    for (int latency = 140; latency < 175; latency++) begin
      transfer(16'h2000 + 16'(latency * 4), 1'b0, 3'd2, 0, rdata, error, aborted);
    end
  endtask

  // Time-outs followed by a pipelined transfer whose request could meet
  // the core's late acknowledge of the timed-out one
  task automatic pipelined_time_out();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    core_random_latency = 1'b0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      core_latency = 142 + attempt % 12;
      follow = 1'b1;
      follow_address = 16'h2400 + 16'((attempt % 64) * 4);
      follow_write = 1'b0;
      transfer(16'h2300 + 16'((attempt % 64) * 4), 1'b1, 3'd2, 32'he000 + attempt, rdata, error, aborted);
      follow = 1'b0;
      core_latency = 2;
      transfer(follow_address, 1'b0, 3'd2, 0, rdata, error, aborted, 1'b1, 1'b1);
      if (error) begin
        fail("pipelined transfer after a time-out answered ERROR");
      end
    end
    core_latency = 4;
    core_random_latency = 1'b1;
  endtask

  // hresetn at each phase of a pending read and write, then an access in
  // the first cycle after it ends
  task automatic bridge_resets();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    for (int delay_step = 0; delay_step < 120; delay_step++) begin
      for (int write = 0; write < 2; write++) begin
        real delay = 1.0 + delay_step * 2.3;
        fork
          transfer(16'h2100 + 16'(delay_step * 4), write[0], 3'd2, 32'hb000 + delay_step, rdata, error, aborted);
          begin
            #(delay);
            hresetn = 1'b0;
            bridge_reset_count++;
            @(posedge hclk);
            #1;
            hresetn = 1'b1;
          end
        join
        if (!aborted) begin
          @(posedge hclk);
          #1;
        end
        transfer(16'h2100 + 16'(delay_step * 4), 1'b0, 3'd2, 0, rdata, error, aborted);
        if (error || aborted) begin
          fail("first access after hresetn did not complete");
        end
        transfer(16'h0040, 1'b1, 3'd2, 32'hc000 + delay_step, rdata, error, aborted);
        transfer(16'h0040, 1'b0, 3'd2, 0, rdata, error, aborted);
      end
    end
  endtask

  // rst_core_n pulses from 1 ns to 1 us across pending transfers, then an
  // access in the first hclk cycle after each pulse ends
  task automatic core_resets();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    real widths [] = '{1.0, 2.5, 7.0, 13.0, 25.0, 60.0, 150.0, 400.0, 1000.0};
    foreach (widths[index]) begin
      for (int delay_step = 0; delay_step < 40; delay_step++) begin
        real delay = 1.0 + delay_step * 3.7;
        bit pulse_done = 1'b0;
        fork
          begin
            transfer(16'h4000 + 16'(delay_step * 4), delay_step[0], 3'd2, 32'hd000 + delay_step, rdata, error, aborted);
            while (!pulse_done) begin
              @(posedge hclk);
              #1;
            end
          end
          begin
            #(delay);
            rst_core_n = 1'b0;
            #(widths[index]);
            rst_core_n = 1'b1;
            @(posedge hclk);
            #1;
            pulse_done = 1'b1;
          end
        join
        transfer(16'h4000 + 16'(delay_step * 4), 1'b0, 3'd2, 0, rdata, error, aborted);
        if (error) begin
          fail($sformatf("first access after a %0.1f ns core reset answered ERROR", widths[index]));
        end
        random_transfer(error, aborted);
      end
    end
  endtask

  // A transfer during a long core reset waits, then ends with ERROR
  task automatic long_core_reset();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int accesses_before;
    rst_core_n = 1'b0;
    idle_cycles(3);
    accesses_before = core_accesses;
    transfer(16'h0004, 1'b1, 3'd2, 32'h1234, rdata, error, aborted);
    if (!error || core_accesses != accesses_before) begin
      fail("transfer during a long core reset did not end with ERROR");
    end
    fork
      transfer(16'h000c, 1'b1, 3'd2, 32'h5678, rdata, error, aborted);
      begin
        idle_cycles(20);
        rst_core_n = 1'b1;
      end
    join
    if (error) begin
      fail("transfer waiting for the core's reset to end answered ERROR");
    end
  endtask

  initial begin
    logic error;
    bit aborted;
    idle_cycles(3);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    idle_cycles(10);
    map_cases();
    idle_cases();
    back_to_back();
    time_out();
    pipelined_time_out();
    bridge_resets();
    core_resets();
    long_core_reset();
    for (int index = 0; index < 100; index++) begin
      random_transfer(error, aborted);
    end
    idle_cycles(10);
    $display("transfers %0d: OKAY %0d, ERROR %0d, abandoned %0d, core accesses %0d, core drops %0d, late acknowledges %0d, longest %0d cycles",
             transfers, okay_count, error_count, abandoned_count, core_accesses, core_drops, late_acknowledges, longest);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
