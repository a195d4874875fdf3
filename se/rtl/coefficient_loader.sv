// Core side of the AHB handshake. A request is taken only after the request
// line has been seen low once since reset, it must stay high for two more
// cycles before we act on it, and it is dropped if the line falls before we
// acknowledge. Register accesses go to the register file, memory
// accesses wait for the wrapper's grant, and read data comes from the
// capture register beside each macro into the holding register.
module coefficient_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_rdata,
  output logic         register_write,
  output logic [5:0]   register_address,
  output logic [31:0]  register_wdata,
  input  logic [31:0]  register_rdata,
  output logic         memory_write,
  output logic [8:0]   memory_addr,
  output logic [31:0]  memory_wdata,
  output logic         memory_upper,
  output logic [1:0]   coef_request,
  input  logic [1:0]   coef_grant,
  input  logic [127:0] coef_rdata,
  output logic [1:0]   state_request,
  input  logic [1:0]   state_grant,
  input  logic [63:0]  state_rdata,
  output logic [2:0]   micro_request,
  input  logic [2:0]   micro_grant,
  input  logic [95:0]  micro_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM_ONE,
    CONFIRM_TWO,
    EXECUTE,
    MACRO,
    CAPTURE,
    HOLD,
    ACKNOWLEDGED
  } loader_state_t;

  loader_state_t state;
  logic          request_seen;
  logic          armed;
  logic          command_write;
  logic [13:0]   command_address;
  logic [31:0]   command_wdata;
  logic          register_access;
  logic          state_access;
  logic          coef_access;
  logic          micro_access;
  logic          engine;
  logic [1:0]    micro_macro;
  logic [4:0]    coef_slot;
  logic [7:0]    state_slot;
  logic [1:0]    coef_select;
  logic [1:0]    state_select;
  logic [2:0]    micro_select;
  logic          granted;
  logic [31:0]   read_data;

  sync_cell #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Command decode
  assign register_access = (command_address[13:10] == 4'h0);
  assign state_access = (command_address[13:10] == 4'h1);
  assign coef_access = (command_address[13:11] == 3'b001);
  assign micro_access = (command_address[13:10] == 4'h4);
  assign engine = coef_access ? command_address[10] : command_address[9];
  assign micro_macro = command_address[9:8];

  // Slot m of engine e in the address map is slot 4 (m / 2) + 2e + (m mod 2) of
  // the one engine. A state slot above 255 wraps, as in the 256-word macro.
  assign coef_slot = {command_address[5:3], engine, command_address[2]};
  assign state_slot = {command_address[6:1], engine, command_address[0]};

  always_comb begin
    coef_select = '0;
    state_select = '0;
    micro_select = '0;
    coef_select[command_address[1]] = coef_access;
    state_select[command_address[8]] = state_access;
    if (micro_macro != 2'd3) begin
      micro_select[micro_macro] = micro_access;
    end
  end

  // Requests to the register file and the wrappers
  assign register_write = (state == EXECUTE) & register_access & command_write;
  assign register_address = command_address[5:0];
  assign register_wdata = command_wdata;

  assign memory_write = command_write;
  always_comb begin
    if (coef_access) begin
      memory_addr = {command_address[9:6], coef_slot};
    end else if (state_access) begin
      memory_addr = {1'b0, state_slot};
    end else begin
      memory_addr = {1'b0, command_address[7:0]};
    end
  end
  assign memory_wdata = command_wdata;
  assign memory_upper = command_address[0];

  assign coef_request = (state == EXECUTE) ? coef_select : '0;
  assign state_request = (state == EXECUTE) ? state_select : '0;
  assign micro_request = (state == EXECUTE) ? micro_select : '0;
  assign granted = |{coef_request & coef_grant, state_request & state_grant, micro_request & micro_grant};

  // Handshake and access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request_seen) begin
            state <= CONFIRM_ONE;
          end
        end

        // An hresetn pulse can drop the request and let the bridge reload its
        // holding flops while we capture them. The request line then falls
        // within two cycles of the capture, so we wait that long before acting.
        CONFIRM_ONE: begin
          state <= request_seen ? CONFIRM_TWO : IDLE;
        end
        CONFIRM_TWO: begin
          state <= request_seen ? EXECUTE : IDLE;
        end
        EXECUTE: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (register_access) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end else if (granted && command_write) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end else if (granted) begin
            state <= MACRO;
          end
        end
        MACRO: begin
          state <= request_seen ? CAPTURE : IDLE;
        end
        CAPTURE: begin
          state <= request_seen ? HOLD : IDLE;
        end
        HOLD: begin
          if (request_seen) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGED: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command registers, loaded when a request is taken
  logic command_clk;

  clock_gate u_command_gate (.clk, .enable (state == IDLE && armed && request_seen), .scan_en, .gated_clk (command_clk));

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address;
    command_wdata <= request_wdata;
  end

  // Read data, from the capture registers beside the macros
  always_comb begin
    if (micro_access) begin
      case (micro_macro)
        2'd0: read_data = micro_rdata[31:0];
        2'd1: read_data = micro_rdata[63:32];
        default: read_data = micro_rdata[95:64];
      endcase
    end else if (state_access) begin
      read_data = state_rdata[32 * command_address[8] +: 32];
    end else begin
      read_data = coef_rdata[64 * command_address[1] + 32 * command_address[0] +: 32];
    end
  end

  // Holding register, stable while acknowledge is high
  logic hold_clk;
  logic hold_load;

  assign hold_load = (state == EXECUTE && register_access && !command_write) || state == HOLD;

  clock_gate u_hold_gate (.clk, .enable (hold_load), .scan_en, .gated_clk (hold_clk));

  always_ff @(posedge hold_clk) begin
    if (state == HOLD) begin
      acknowledge_rdata <= read_data;
    end else begin
      acknowledge_rdata <= register_rdata;
    end
  end

endmodule
