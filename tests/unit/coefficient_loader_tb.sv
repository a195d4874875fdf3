// Loader and register file testbench: AHB accesses through the bridge to
// the registers and all eleven memories, against a busy behavioural engine
`timescale 1ns / 1ps

module coefficient_loader_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 7.692;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_n;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  initial begin
    #2.3;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // AHB side
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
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
    .hsize            (3'd2),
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

  // Loader and registers
  logic         register_write;
  logic [5:0]   register_address;
  logic [31:0]  register_wdata;
  logic [31:0]  register_rdata;
  logic         memory_write;
  logic [7:0]   memory_addr;
  logic [31:0]  memory_wdata;
  logic         memory_upper;
  logic [3:0]   coef_request;
  logic [3:0]   coef_grant;
  logic [255:0] coef_rdata;
  logic [255:0] coef_macro_rdata;
  logic [3:0]   state_request;
  logic [3:0]   state_grant;
  logic [127:0] state_rdata;
  logic [127:0] state_macro_rdata;
  logic [2:0]   micro_request;
  logic [2:0]   micro_grant;
  logic [95:0]  micro_rdata;
  logic [95:0]  micro_macro_rdata;
  logic         locked = 1'b0;
  logic         relock = 1'b0;
  logic         run;
  logic [3:0]   set_select;
  logic [31:0]  line_step;
  logic [95:0]  micro_gain;
  logic [215:0] res_decay;
  logic [215:0] res_rotate;
  logic [191:0] res_gain;

  coefficient_loader u_loader (
    .clk               (clk),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .request           (core_request),
    .request_write     (core_write),
    .request_address   (core_address),
    .request_wdata     (core_wdata),
    .acknowledge       (core_acknowledge),
    .acknowledge_rdata (core_rdata),
    .register_write    (register_write),
    .register_address  (register_address),
    .register_wdata    (register_wdata),
    .register_rdata    (register_rdata),
    .memory_write      (memory_write),
    .memory_addr       (memory_addr),
    .memory_wdata      (memory_wdata),
    .memory_upper      (memory_upper),
    .coef_request      (coef_request),
    .coef_grant        (coef_grant),
    .coef_rdata        (coef_rdata),
    .state_request     (state_request),
    .state_grant       (state_grant),
    .state_rdata       (state_rdata),
    .micro_request     (micro_request),
    .micro_grant       (micro_grant),
    .micro_rdata       (micro_rdata)
  );

  register_file u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .register_rdata   (register_rdata),
    .locked           (locked),
    .relock           (relock),
    .run              (run),
    .set_select       (set_select),
    .line_step        (line_step),
    .micro_gain       (micro_gain),
    .res_decay        (res_decay),
    .res_rotate       (res_rotate),
    .res_gain         (res_gain)
  );

  // Behavioural engine on a 16-cycle frame, busy on every memory
  logic [3:0]  frame = '0;
  logic        busy_engine = 1'b1;
  logic        coef_read;
  logic [7:0]  coef_addr;
  logic        state_read;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic        micro_read;
  logic [3:0]  coef_slot;

  always @(posedge clk) begin
    frame <= frame + 4'd1;
  end

  assign coef_slot = frame - 4'd9;
  assign coef_read = busy_engine && (frame >= 4'd9 || frame <= 4'd4);
  assign coef_addr = {4'd3, coef_slot};
  assign state_read = busy_engine && frame >= 4'd1 && frame <= 4'd12;
  assign state_write = busy_engine && (frame >= 4'd6 || frame <= 4'd1);
  assign state_write_addr = {4'd0, frame - 4'd6};
  assign micro_read = busy_engine && (frame == 4'd1 || frame == 4'd2);

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    for (genvar word = 0; word < 2; word++) begin : g_word
      sram_1p_256x64 u_coef (
        .clk            (clk),
        .scan_en        (1'b0),
        .engine_read    (coef_read),
        .engine_addr    (coef_addr),
        .loader_request (coef_request[2 * engine + word]),
        .loader_write   (memory_write),
        .loader_addr    (memory_addr),
        .loader_wdata   (memory_wdata),
        .loader_upper   (memory_upper),
        .loader_grant   (coef_grant[2 * engine + word]),
        .rdata          (coef_macro_rdata[128 * engine + 64 * word +: 64]),
        .loader_rdata   (coef_rdata[128 * engine + 64 * word +: 64])
      );
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      sram_2p_256x32 u_state (
        .clk              (clk),
        .scan_en          (1'b0),
        .engine_read      (state_read),
        .engine_addr      ({4'd0, frame - 4'd1}),
        .readback_request (state_request[2 * engine + part]),
        .readback_addr    (memory_addr),
        .readback_grant   (state_grant[2 * engine + part]),
        .write            (state_write),
        .write_addr       (state_write_addr),
        .write_data       ({8'(engine), 8'(part), 8'd0, state_write_addr}),
        .rdata            (state_macro_rdata[64 * engine + 32 * part +: 32]),
        .readback_rdata   (state_rdata[64 * engine + 32 * part +: 32])
      );
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_micro
    sram_1p_256x32 u_micro (
      .clk            (clk),
      .scan_en        (1'b0),
      .engine_read    (micro_read),
      .engine_addr    (8'd0),
      .loader_request (micro_request[index]),
      .loader_write   (memory_write),
      .loader_addr    (memory_addr),
      .loader_wdata   (memory_wdata),
      .loader_grant   (micro_grant[index]),
      .rdata          (micro_macro_rdata[32 * index +: 32]),
      .loader_rdata   (micro_rdata[32 * index +: 32])
    );
  end

  int errors = 0;
  int accesses = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    error = hresp;
    rdata = hrdata;
    @(posedge hclk);
    #1;
    accesses++;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(address, 1'b1, data, rdata, error);
    if (error) begin
      fail($sformatf("write %h answered ERROR", address));
    end
  endtask

  task automatic check_word(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    transfer(address, 1'b0, 0, rdata, error);
    if (error || rdata !== expected) begin
      fail($sformatf("read %h returned %h (error %b), expected %h", address, rdata, error, expected));
    end
  endtask

  // Registers and their outputs
  task automatic registers();
    check_word(16'h0000, 32'h5045_0100);
    check_word(16'h0004, 32'h0);
    write_word(16'h0004, 32'hffff_fff1);
    check_word(16'h0004, 32'h0000_00f1);
    if (run !== 1'b1 || set_select !== 4'hf) begin
      fail("CONTROL outputs");
    end
    write_word(16'h000c, 32'h89ab_cdef);
    check_word(16'h000c, 32'h89ab_cdef);
    for (int cavity = 0; cavity < 6; cavity++) begin
      write_word(16'h0010 + 16'(4 * cavity), 32'hdead_0000 + cavity * 32'h1111);
    end
    for (int index = 0; index < 12; index++) begin
      write_word(16'h0040 + 16'(16 * index), 32'hffff_0000 + index);
      write_word(16'h0044 + 16'(16 * index), 32'h0003_0000 + index * 32'h101);
      write_word(16'h0048 + 16'(16 * index), 32'h0000_8000 + index);
    end
    for (int cavity = 0; cavity < 6; cavity++) begin
      check_word(16'h0010 + 16'(4 * cavity), 32'h0000_0000 + cavity * 32'h1111);
      if (micro_gain[16 * cavity +: 16] !== 16'(cavity * 32'h1111)) begin
        fail("micro_gain output");
      end
    end
    for (int index = 0; index < 12; index++) begin
      check_word(16'h0040 + 16'(16 * index), 32'h0003_0000 + index);
      check_word(16'h0044 + 16'(16 * index), 32'h0003_0000 + index * 32'h101);
      check_word(16'h0048 + 16'(16 * index), 32'h0000_8000 + index);
      if (res_decay[18 * index +: 18] !== 18'h3_0000 + 18'(index)
          || res_rotate[18 * index +: 18] !== 18'(32'h0003_0000 + index * 32'h101)
          || res_gain[16 * index +: 16] !== 16'h8000 + 16'(index)) begin
        fail("resonance outputs");
      end
    end
    if (line_step !== 32'h89ab_cdef) begin
      fail("line_step output");
    end
  endtask

  // STATUS: locked, saturating relock count, cleared with run
  task automatic status();
    @(posedge clk);
    locked <= 1'b1;
    for (int index = 0; index < 300; index++) begin
      @(posedge clk);
      relock <= 1'b1;
      @(posedge clk);
      relock <= 1'b0;
    end
    check_word(16'h0008, 32'h0000_ff01);
    write_word(16'h0004, 32'h0);
    locked <= 1'b0;
    check_word(16'h0008, 32'h0);
    write_word(16'h0004, 32'h1);
    @(posedge clk);
    relock <= 1'b1;
    @(posedge clk);
    relock <= 1'b0;
    check_word(16'h0008, 32'h0000_0100);
  endtask

  // Coefficient halves, seen by reads through AHB and by the engine port
  task automatic coefficients();
    for (int engine = 0; engine < 2; engine++) begin
      for (int word = 0; word < 2; word++) begin
        for (int slot = 0; slot < 12; slot++) begin
          logic [15:0] base = 16'h2000 + 16'(engine << 12) + 16'((48 + slot) << 4) + 16'(word << 3);
          write_word(base, {8'(engine), 8'(word), 8'(slot), 8'h0});
          write_word(base + 16'd4, {8'(engine), 8'(word), 8'(slot), 8'h1});
        end
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      for (int word = 0; word < 2; word++) begin
        for (int slot = 0; slot < 12; slot++) begin
          logic [15:0] base = 16'h2000 + 16'(engine << 12) + 16'((48 + slot) << 4) + 16'(word << 3);
          check_word(base, {8'(engine), 8'(word), 8'(slot), 8'h0});
          check_word(base + 16'd4, {8'(engine), 8'(word), 8'(slot), 8'h1});
        end
      end
    end
  endtask

  // Engine view of set 3 after the loads
  int engine_checks = 0;
  bit check_engine_view = 1'b0;
  logic       coef_check [3];
  logic [7:0] coef_check_addr [3];

  always @(posedge clk) begin
    coef_check[1] <= coef_read;
    coef_check_addr[1] <= coef_addr;
    coef_check[2] <= coef_check[1];
    coef_check_addr[2] <= coef_check_addr[1];
    if (coef_check[2] && coef_check_addr[2][3:0] < 4'd12 && check_engine_view) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int word = 0; word < 2; word++) begin
          if (coef_macro_rdata[128 * engine + 64 * word +: 64]
              !== {8'(engine), 8'(word), 4'd0, coef_check_addr[2][3:0], 8'h1,
                   8'(engine), 8'(word), 4'd0, coef_check_addr[2][3:0], 8'h0}) begin
            fail($sformatf("engine read of slot %0d, engine %0d, word %0d", coef_check_addr[2][3:0], engine, word));
          end
        end
      end
      engine_checks++;
    end
  end

  // Microphonics and state read-back
  task automatic tables();
    for (int macro = 0; macro < 3; macro++) begin
      for (int point = 0; point < 256; point += 37) begin
        write_word(16'h4000 + 16'(macro << 10) + 16'(point << 2), {8'(macro), 8'(point), 16'h5a5a});
      end
    end
    for (int macro = 0; macro < 3; macro++) begin
      for (int point = 0; point < 256; point += 37) begin
        check_word(16'h4000 + 16'(macro << 10) + 16'(point << 2), {8'(macro), 8'(point), 16'h5a5a});
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 12; slot++) begin
          check_word(16'h1000 + 16'(engine << 11) + 16'(part << 10) + 16'(slot << 2),
                     {8'(engine), 8'(part), 8'd0, 8'(slot)});
        end
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge hclk);
    #1;
    registers();
    status();
    coefficients();
    check_engine_view = 1'b1;
    repeat (40) @(posedge clk);
    check_engine_view = 1'b0;
    tables();

    // Core reset: registers clear, memories keep their contents
    rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1;
    check_word(16'h0004, 32'h0);
    check_word(16'h000c, 32'h0);
    check_word(16'h2000 + 16'((48 + 5) << 4) + 16'd4, {8'd0, 8'd0, 8'd5, 8'h1});
    check_word(16'h4000 + 16'(2 << 10) + 16'(37 << 2), {8'd2, 8'd37, 16'h5a5a});

    // Quiet engine: every access still works
    busy_engine = 1'b0;
    check_word(16'h3000 + 16'((48 + 11) << 4) + 16'd12, {8'd1, 8'd1, 8'd11, 8'h1});

    $display("accesses %0d, engine coefficient reads checked %0d", accesses, engine_checks);
    if (engine_checks < 12) begin
      fail("engine view not checked");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
