// State memory, one 256x32 two-port macro (port A reads, port B writes)
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        engine_read,
  input  logic [7:0]  engine_addr,
  input  logic        readback_request,
  input  logic [7:0]  readback_addr,
  output logic        readback_grant,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] rdata,
  output logic [31:0] readback_rdata
);

  logic        read_enable;
  logic [7:0]  read_addr;
  logic        write_enable;
  logic [7:0]  write_addr_pin;
  logic [31:0] write_data_pin;
  logic        request_collision;
  logic        collision;
  logic        read_collision;
  logic [31:0] macro_rdata;
  logic        readback_pin;
  logic        readback_data;

  assign readback_grant = readback_request & ~engine_read & ~(write & (write_addr == readback_addr));

  // Port A request registers
  always_ff @(posedge clk) begin
    read_enable <= engine_read | readback_grant;
    if (engine_read) begin
      read_addr <= engine_addr;
    end else if (readback_grant) begin
      read_addr <= readback_addr;
    end
  end

  // Port B request registers
  always_ff @(posedge clk) begin
    write_enable <= write;
    if (write) begin
      write_addr_pin <= write_addr;
      write_data_pin <= write_data;
    end
  end

  // Read-back data, registered beside the macro
  logic readback_clk;

  always_ff @(posedge clk) begin
    readback_pin <= readback_grant;
    readback_data <= readback_pin;
  end

  clock_gate u_readback_gate (.clk, .enable (readback_data), .scan_en, .gated_clk (readback_clk));

  always_ff @(posedge readback_clk) begin
    readback_rdata <= rdata;
  end

  // Same-address read and write
  // The macro has no collision logic and returns undefined data, so we
  // hand the reader X in the cycle its data appears. The check looks at
  // the requests, which come from reset logic, so that the unreset pin
  // registers cannot trip it before reset has acted.
  assign request_collision = (engine_read | readback_grant) & write
                           & ((engine_read ? engine_addr : readback_addr) == write_addr);

  always_ff @(posedge clk) begin
    collision <= request_collision;
    read_collision <= collision;
  end

  assign rdata = read_collision ? 'x : macro_rdata;

  always_ff @(posedge clk) begin
    assert (request_collision !== 1'b1)
      else $error("sram_2p_256x32: read and write of one address reach the macro in one cycle");
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr_pin),
    .B_DIN       (write_data_pin),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
