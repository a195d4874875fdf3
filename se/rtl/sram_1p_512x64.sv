// Coefficient memory, one 512x64 single-port macro
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        engine_read,
  input  logic [8:0]  engine_addr,
  input  logic        loader_request,
  input  logic        loader_write,
  input  logic [8:0]  loader_addr,
  input  logic [31:0] loader_wdata,
  input  logic        loader_upper,
  output logic        loader_grant,
  output logic [63:0] rdata,
  output logic [63:0] loader_rdata
);

  logic        macro_enable;
  logic        macro_read;
  logic        macro_write;
  logic [8:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic        macro_upper;
  logic        loader_read_pin;
  logic        loader_read_data;

  assign loader_grant = loader_request & ~engine_read;

  // Request registers at the macro pins
  always_ff @(posedge clk) begin
    macro_enable <= engine_read | loader_grant;
    macro_read <= engine_read | (loader_grant & ~loader_write);
    macro_write <= loader_grant & loader_write;
    if (engine_read) begin
      macro_addr <= engine_addr;
    end else if (loader_grant) begin
      macro_addr <= loader_addr;
    end
  end

  // Loader write data, clocked only on a loader write
  logic wdata_clk;

  clock_gate u_wdata_gate (.clk, .enable (loader_grant & loader_write), .scan_en, .gated_clk (wdata_clk));

  always_ff @(posedge wdata_clk) begin
    macro_wdata <= loader_wdata;
    macro_upper <= loader_upper;
  end

  // Loader read data, registered beside the macro
  logic loader_rdata_clk;

  always_ff @(posedge clk) begin
    loader_read_pin <= loader_grant & ~loader_write;
    loader_read_data <= loader_read_pin;
  end

  clock_gate u_loader_rdata_gate (.clk, .enable (loader_read_data), .scan_en, .gated_clk (loader_rdata_clk));

  always_ff @(posedge loader_rdata_clk) begin
    loader_rdata <= rdata;
  end

  // Engine and loader never share a macro cycle
  always_ff @(posedge clk) begin
    assert (!(engine_read === 1'b1 && loader_grant === 1'b1))
      else $error("sram_1p_512x64: engine and loader reach the macro in one cycle");
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_addr),
    .A_DIN       ({macro_wdata, macro_wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({{32{macro_upper}}, {32{~macro_upper}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
