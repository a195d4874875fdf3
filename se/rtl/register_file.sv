// Core-domain control registers behind their own clock gate
module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         register_write,
  input  logic [5:0]   register_address,
  input  logic [31:0]  register_wdata,
  output logic [31:0]  register_rdata,
  input  logic         locked,
  input  logic         relock,
  input  logic [5:0]   missed,
  output logic         run,
  output logic [3:0]   set_select,
  output logic [31:0]  line_step,
  output logic [95:0]  micro_gain,
  output logic [215:0] res_decay,
  output logic [215:0] res_rotate,
  output logic [191:0] res_gain
);

  localparam logic [31:0] IDENTITY = 32'h5045_0201;
  localparam int CAVITIES = 6;
  localparam int RESONANCES = 12;

  logic       write_clk;
  logic [7:0] relocks;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (register_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Writable registers
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      set_select <= '0;
      line_step <= '0;
      micro_gain <= '0;
      res_decay <= '0;
      res_rotate <= '0;
      res_gain <= '0;
    end else if (register_write) begin
      if (register_address == 6'd1) begin
        run <= register_wdata[0];
        set_select <= register_wdata[7:4];
      end
      if (register_address == 6'd3) begin
        line_step <= register_wdata;
      end
      for (int cavity = 0; cavity < CAVITIES; cavity++) begin
        if (register_address == 6'(4 + cavity)) begin
          micro_gain[16 * cavity +: 16] <= register_wdata[15:0];
        end
      end
      for (int index = 0; index < RESONANCES; index++) begin
        if (register_address == 6'(16 + 4 * index)) begin
          res_decay[18 * index +: 18] <= register_wdata[17:0];
        end
        if (register_address == 6'(17 + 4 * index)) begin
          res_rotate[18 * index +: 18] <= register_wdata[17:0];
        end
        if (register_address == 6'(18 + 4 * index)) begin
          res_gain[16 * index +: 16] <= register_wdata[15:0];
        end
      end
    end
  end

  // Relock count, cleared while run is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relocks <= '0;
    end else if (!run) begin
      relocks <= '0;
    end else if (relock && relocks != 8'hff) begin
      relocks <= relocks + 8'd1;
    end
  end

  // Read mux
  always_comb begin
    register_rdata = '0;
    case (register_address)
      6'd0: register_rdata = IDENTITY;
      6'd1: register_rdata = {24'd0, set_select, 3'd0, run};
      6'd2: register_rdata = {10'd0, missed, relocks, 7'd0, locked};
      6'd3: register_rdata = line_step;
      default: register_rdata = '0;
    endcase
    for (int cavity = 0; cavity < CAVITIES; cavity++) begin
      if (register_address == 6'(4 + cavity)) begin
        register_rdata = {16'd0, micro_gain[16 * cavity +: 16]};
      end
    end
    for (int index = 0; index < RESONANCES; index++) begin
      if (register_address == 6'(16 + 4 * index)) begin
        register_rdata = {14'd0, res_decay[18 * index +: 18]};
      end
      if (register_address == 6'(17 + 4 * index)) begin
        register_rdata = {14'd0, res_rotate[18 * index +: 18]};
      end
      if (register_address == 6'(18 + 4 * index)) begin
        register_rdata = {16'd0, res_gain[16 * index +: 16]};
      end
    end
  end

endmodule
