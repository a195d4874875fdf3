// AHB-Lite slave on hclk that passes each transfer to the core domain over a
// four-phase request and acknowledge handshake. Address errors, size errors
// and writes to read-only space are answered here with a two-cycle ERROR.
// Every other transfer holds hreadyout low until the core acknowledges, the
// core is seen entering reset, or the 64-cycle limit runs out.
module ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        core_request,
  output logic        core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [5:0] LAST_WAIT = 6'd61;

  logic       core_reset_n;
  logic       core_running;
  logic       acknowledge_seen;
  logic [5:0] register_word;
  logic       register_mapped;
  logic       register_writable;
  logic       mapped;
  logic       writable;
  logic       transfer_error;
  logic       address_phase;
  logic       accept;
  logic       pending;
  logic       error_first;
  logic [5:0] wait_count;
  logic       request_allowed;
  logic       finished;
  logic       abandoned;

  // Core reset seen on hclk
  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_core_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_n),
    .q     (core_running)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  // Register page decode
  assign register_word = haddr[7:2];

  always_comb begin
    register_mapped = 1'b0;
    register_writable = 1'b0;
    if (register_word <= 6'd9) begin
      register_mapped = 1'b1;
      register_writable = (register_word != 6'd0) && (register_word != 6'd2);
    end else if (register_word >= 6'd16 && register_word[1:0] != 2'd3) begin
      register_mapped = 1'b1;
      register_writable = 1'b1;
    end
  end

  // Memory map
  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    case (haddr[15:12])
      4'h0: begin
        mapped = (haddr[11:8] == 4'h0) && register_mapped;
        writable = register_writable;
      end
      4'h1: begin
        mapped = 1'b1;
      end
      4'h2, 4'h3: begin
        mapped = 1'b1;
        writable = 1'b1;
      end
      4'h4: begin
        mapped = (haddr[11:10] != 2'd3);
        writable = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign transfer_error = !mapped || (hwrite && !writable) || (hsize != 3'd2) || (haddr[1:0] != 2'd0);

  assign address_phase = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign accept = address_phase & hreadyout;

  // Request conditions
  // A late acknowledge of an abandoned request is a pulse of one or two core
  // cycles. Every path from dropping a request to raising the next takes at
  // least three hclk cycles, so that pulse has passed before we look.
  assign request_allowed = pending & ~core_request & ~acknowledge_seen & core_running
                         & ((wait_count != 6'd0) | ~core_write);
  assign finished = pending & core_request & acknowledge_seen & core_running;
  assign abandoned = pending & ~finished & ((core_request & ~core_running) | (wait_count == LAST_WAIT));

  // Transfer state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      pending <= 1'b0;
      error_first <= 1'b0;
      core_request <= 1'b0;
      wait_count <= '0;
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout <= 1'b1;
    end else if (pending) begin
      wait_count <= wait_count + 6'd1;
      if (finished) begin
        pending <= 1'b0;
        core_request <= 1'b0;
        hreadyout <= 1'b1;
        if (!core_write) begin
          hrdata <= core_rdata;
        end
      end else if (abandoned) begin
        pending <= 1'b0;
        core_request <= 1'b0;
        error_first <= 1'b1;
        hresp <= 1'b1;
      end else if (request_allowed) begin
        core_request <= 1'b1;
      end
    end else if (accept && transfer_error) begin
      error_first <= 1'b1;
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (accept) begin
      pending <= 1'b1;
      wait_count <= '0;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // Holding flops, stable from request to acknowledge
  always_ff @(posedge hclk) begin
    if (accept && !transfer_error) begin
      core_address <= haddr[15:2];
      core_write <= hwrite;
    end
    if (pending && wait_count == 6'd0) begin
      core_wdata <= hwdata;
    end
  end

endmodule
