// Memory wrapper testbench: latency, grants, bit mask and collision check
`timescale 1ns / 1ps

module sram_wrappers_tb;

  localparam real PERIOD = 7.692;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Coefficient wrapper
  logic        coef_engine_read = 1'b0;
  logic [7:0]  coef_engine_addr = '0;
  logic        coef_loader_request = 1'b0;
  logic        coef_loader_write = 1'b0;
  logic [7:0]  coef_loader_addr = '0;
  logic [31:0] coef_loader_wdata = '0;
  logic        coef_loader_upper = 1'b0;
  logic [63:0] coef_loader_mask;

  assign coef_loader_mask = coef_loader_upper ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff;
  logic        coef_loader_grant;
  logic [63:0] coef_rdata;

  sram_1p_256x64 u_coef (
    .clk            (clk),
    .scan_en        (1'b0),
    .engine_read    (coef_engine_read),
    .engine_addr    (coef_engine_addr),
    .loader_request (coef_loader_request),
    .loader_write   (coef_loader_write),
    .loader_addr    (coef_loader_addr),
    .loader_wdata   (coef_loader_wdata),
    .loader_upper   (coef_loader_upper),
    .loader_grant   (coef_loader_grant),
    .rdata          (coef_rdata)
  );

  // Microphonics wrapper
  logic        micro_engine_read = 1'b0;
  logic [7:0]  micro_engine_addr = '0;
  logic        micro_loader_request = 1'b0;
  logic        micro_loader_write = 1'b0;
  logic [7:0]  micro_loader_addr = '0;
  logic [31:0] micro_loader_wdata = '0;
  logic        micro_loader_grant;
  logic [31:0] micro_rdata;

  sram_1p_256x32 u_micro (
    .clk            (clk),
    .scan_en        (1'b0),
    .engine_read    (micro_engine_read),
    .engine_addr    (micro_engine_addr),
    .loader_request (micro_loader_request),
    .loader_write   (micro_loader_write),
    .loader_addr    (micro_loader_addr),
    .loader_wdata   (micro_loader_wdata),
    .loader_grant   (micro_loader_grant),
    .rdata          (micro_rdata)
  );

  // State wrapper
  logic        state_engine_read = 1'b0;
  logic [7:0]  state_engine_addr = '0;
  logic        state_readback_request = 1'b0;
  logic [7:0]  state_readback_addr = '0;
  logic        state_readback_grant;
  logic        state_write = 1'b0;
  logic [7:0]  state_write_addr = '0;
  logic [31:0] state_write_data = '0;
  logic [31:0] state_rdata;

  sram_2p_256x32 u_state (
    .clk              (clk),
    .scan_en          (1'b0),
    .engine_read      (state_engine_read),
    .engine_addr      (state_engine_addr),
    .readback_request (state_readback_request),
    .readback_addr    (state_readback_addr),
    .readback_grant   (state_readback_grant),
    .write            (state_write),
    .write_addr       (state_write_addr),
    .write_data       (state_write_data),
    .rdata            (state_rdata)
  );

  // Reference contents
  logic [63:0] coef_memory [256];
  logic [31:0] micro_memory [256];
  logic [31:0] state_memory [256];

  // Expected read data, two cycles after the request
  logic [63:0] coef_expected [3];
  logic        coef_check [3];
  logic [31:0] micro_expected [3];
  logic        micro_check [3];
  logic [31:0] state_expected [3];
  logic        state_check [3];

  int errors = 0;
  int coef_reads = 0;
  int micro_reads = 0;
  int state_reads = 0;
  int coef_blocked = 0;
  int state_blocked = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Grants are combinational and checked before the edge
  always @(negedge clk) begin
    if (coef_loader_grant !== (coef_loader_request & ~coef_engine_read)) begin
      fail("coefficient loader_grant");
    end
    if (micro_loader_grant !== (micro_loader_request & ~micro_engine_read)) begin
      fail("microphonics loader_grant");
    end
    if (state_readback_grant !== (state_readback_request & ~state_engine_read
        & ~(state_write & (state_write_addr == state_readback_addr)))) begin
      fail("state readback_grant");
    end
  end

  // Model update and read checks at each edge
  always @(posedge clk) begin
    if (coef_check[2] && coef_rdata !== coef_expected[2]) begin
      fail($sformatf("coefficient rdata %h, expected %h", coef_rdata, coef_expected[2]));
    end
    if (micro_check[2] && micro_rdata !== micro_expected[2]) begin
      fail($sformatf("microphonics rdata %h, expected %h", micro_rdata, micro_expected[2]));
    end
    if (state_check[2] && state_rdata !== state_expected[2]) begin
      fail($sformatf("state rdata %h, expected %h", state_rdata, state_expected[2]));
    end

    coef_check[2] <= coef_check[1];
    coef_expected[2] <= coef_expected[1];
    micro_check[2] <= micro_check[1];
    micro_expected[2] <= micro_expected[1];
    state_check[2] <= state_check[1];
    state_expected[2] <= state_expected[1];

    // Coefficient request reaches the macro in the next cycle
    coef_check[1] <= 1'b0;
    if (coef_engine_read) begin
      coef_check[1] <= 1'b1;
      coef_expected[1] <= coef_memory[coef_engine_addr];
      coef_reads++;
    end else if (coef_loader_request && !coef_loader_write) begin
      coef_check[1] <= 1'b1;
      coef_expected[1] <= coef_memory[coef_loader_addr];
      coef_reads++;
    end else if (coef_loader_request) begin
      coef_memory[coef_loader_addr] <= (coef_memory[coef_loader_addr] & ~coef_loader_mask)
                                      | ({coef_loader_wdata, coef_loader_wdata} & coef_loader_mask);
    end
    if (coef_engine_read && coef_loader_request) begin
      coef_blocked++;
    end

    micro_check[1] <= 1'b0;
    if (micro_engine_read) begin
      micro_check[1] <= 1'b1;
      micro_expected[1] <= micro_memory[micro_engine_addr];
      micro_reads++;
    end else if (micro_loader_request && !micro_loader_write) begin
      micro_check[1] <= 1'b1;
      micro_expected[1] <= micro_memory[micro_loader_addr];
      micro_reads++;
    end else if (micro_loader_request) begin
      micro_memory[micro_loader_addr] <= micro_loader_wdata;
    end

    state_check[1] <= 1'b0;
    if (state_engine_read) begin
      state_check[1] <= 1'b1;
      state_expected[1] <= state_memory[state_engine_addr];
      state_reads++;
    end else if (state_readback_grant) begin
      state_check[1] <= 1'b1;
      state_expected[1] <= state_memory[state_readback_addr];
      state_reads++;
    end
    if (state_readback_request && !state_readback_grant) begin
      state_blocked++;
    end
    if (state_write) begin
      state_memory[state_write_addr] <= state_write_data;
    end
  end

  // Fill every location so the model never expects unknown data
  task automatic fill();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      coef_loader_request = 1'b1;
      coef_loader_write = 1'b1;
      coef_loader_addr = address[7:0];
      coef_loader_wdata = $urandom();
      coef_loader_upper = 1'($urandom());
      micro_loader_request = 1'b1;
      micro_loader_write = 1'b1;
      micro_loader_addr = address[7:0];
      micro_loader_wdata = $urandom();
      state_write = 1'b1;
      state_write_addr = address[7:0];
      state_write_data = $urandom();
    end
    @(negedge clk);
    coef_loader_request = 1'b0;
    micro_loader_request = 1'b0;
    state_write = 1'b0;
  endtask

  // Exact latency: data on rdata in X + 2 and not before
  task automatic latency();
    @(negedge clk);
    coef_loader_request = 1'b1;
    coef_loader_write = 1'b1;
    coef_loader_addr = 8'd7;
    coef_loader_wdata = 32'h3333_4444;
    coef_loader_upper = 1'b0;
    @(negedge clk);
    coef_loader_write = 1'b0;
    @(negedge clk);
    coef_loader_request = 1'b0;
    if (coef_rdata[31:0] === 32'h3333_4444) begin
      fail("coefficient read data appeared in X + 1");
    end
    @(negedge clk);
    if (coef_rdata[31:0] !== 32'h3333_4444) begin
      fail("masked write or read latency wrong");
    end
  endtask

  // Random legal traffic on all three wrappers
  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      coef_engine_read = ($urandom_range(3) == 0);
      coef_engine_addr = $urandom();
      coef_loader_request = ($urandom_range(1) == 0);
      coef_loader_write = $urandom();
      coef_loader_addr = $urandom_range(15);
      coef_loader_wdata = $urandom();
      coef_loader_upper = 1'($urandom());
      micro_engine_read = ($urandom_range(3) == 0);
      micro_engine_addr = $urandom();
      micro_loader_request = ($urandom_range(1) == 0);
      micro_loader_write = $urandom();
      micro_loader_addr = $urandom_range(15);
      micro_loader_wdata = $urandom();
      state_write = $urandom();
      state_write_addr = $urandom_range(15);
      state_write_data = $urandom();
      state_engine_read = ($urandom_range(2) == 0);
      state_engine_addr = $urandom_range(15);
      if (state_write && state_engine_read && state_write_addr == state_engine_addr) begin
        state_engine_addr = state_engine_addr + 8'd1;
      end
      state_readback_request = $urandom();
      state_readback_addr = $urandom_range(15);
    end
    @(negedge clk);
    coef_engine_read = 1'b0;
    coef_loader_request = 1'b0;
    micro_engine_read = 1'b0;
    micro_loader_request = 1'b0;
    state_write = 1'b0;
    state_engine_read = 1'b0;
    state_readback_request = 1'b0;
  endtask

  // Engine and loader request together: the loader must wait
  task automatic contention();
    @(negedge clk);
    coef_engine_read = 1'b1;
    coef_engine_addr = 8'd3;
    coef_loader_request = 1'b1;
    coef_loader_write = 1'b0;
    coef_loader_addr = 8'd4;
    #0.1;
    if (coef_loader_grant !== 1'b0) begin
      fail("loader granted while the engine reads");
    end
    @(negedge clk);
    coef_engine_read = 1'b0;
    #0.1;
    if (coef_loader_grant !== 1'b1) begin
      fail("loader not granted in a free cycle");
    end
    @(negedge clk);
    coef_loader_request = 1'b0;
  endtask

  // Same-address read and write on the state macro, expected to trip the check
  task automatic collision(input bit four_state);
    @(negedge clk);
    state_engine_read = 1'b1;
    state_engine_addr = 8'd5;
    state_write = 1'b1;
    state_write_addr = 8'd5;
    state_write_data = 32'hdead_beef;
    state_check[1] = 1'b0;
    @(negedge clk);
    state_engine_read = 1'b0;
    state_write = 1'b0;
    state_check[1] = 1'b0;
    @(negedge clk);
    if (four_state && !$isunknown(state_rdata)) begin
      fail("collided read did not return X");
    end
    $display("collision read returned %h", state_rdata);
  endtask

  initial begin
    for (int index = 0; index < 3; index++) begin
      coef_check[index] = 1'b0;
      micro_check[index] = 1'b0;
      state_check[index] = 1'b0;
    end
    fill();
    latency();
    contention();
    traffic(4000);
    repeat (4) @(negedge clk);
    if ($test$plusargs("collision")) begin
      collision($test$plusargs("four_state"));
    end
    repeat (4) @(negedge clk);
    $display("reads checked: coefficient %0d, microphonics %0d, state %0d", coef_reads, micro_reads, state_reads);
    $display("loader waits behind engine %0d, read-backs held %0d", coef_blocked, state_blocked);
    if (coef_reads < 1000 || micro_reads < 1000 || state_reads < 1000 || state_blocked < 100) begin
      fail("too little traffic");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
