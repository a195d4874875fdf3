// Passband emulator core, single-engine derivative
module passband_emulator #(
  parameter int SCAN_CHAINS = 17
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   cv_drive_valid,
  input  logic [2:0]             cv_drive_index,
  input  logic [31:0]            cv_drive_iq,
  output logic                   cv_out_valid,
  output logic [2:0]             cv_out_index,
  output logic [63:0]            cv_out_iq,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  input  logic                   line_sync,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset
  logic         rst_n;

  // AHB crossing
  logic         core_request;
  logic         core_write;
  logic [13:0]  core_address;
  logic [31:0]  core_wdata;
  logic         core_acknowledge;
  logic [31:0]  core_rdata;

  // Registers
  logic         register_write;
  logic [5:0]   register_address;
  logic [31:0]  register_wdata;
  logic [31:0]  register_rdata;
  logic         run;
  logic [3:0]   set_select;
  logic [31:0]  line_step;
  logic [95:0]  micro_gain;
  logic [215:0] res_decay;
  logic [215:0] res_rotate;
  logic [191:0] res_gain;

  // Drive staging
  logic         run_start;
  logic         run_cancel;
  logic         issue_start;
  logic [31:0]  drive_iq;
  logic         locked;
  logic         relock;
  logic [5:0]   missed;

  // Loader ports of the wrappers
  logic         memory_write;
  logic [8:0]   memory_addr;
  logic [31:0]  memory_wdata;
  logic         memory_upper;
  logic [1:0]   coef_request;
  logic [1:0]   coef_grant;
  logic [127:0] coef_rdata;
  logic [1:0]   state_request;
  logic [1:0]   state_grant;
  logic [63:0]  state_rdata;
  logic [2:0]   micro_request;
  logic [2:0]   micro_grant;
  logic [95:0]  micro_rdata;
  logic [95:0]  loader_micro_rdata;

  // Engine
  logic         engine_coef_read;
  logic [8:0]   engine_coef_addr;
  logic [63:0]  engine_coef_a_rdata;
  logic [63:0]  engine_coef_b_rdata;
  logic         engine_state_read;
  logic [7:0]   engine_state_read_addr;
  logic [31:0]  engine_state_i_rdata;
  logic [31:0]  engine_state_q_rdata;
  logic         engine_state_write;
  logic [7:0]   engine_state_write_addr;
  logic [31:0]  engine_state_i_wdata;
  logic [31:0]  engine_state_q_wdata;
  logic         engine_pair_valid;
  logic         engine_pair_second;
  logic [2:0]   engine_pair_cavity;
  logic [34:0]  engine_pair_probe_re;
  logic [34:0]  engine_pair_probe_im;
  logic [34:0]  engine_pair_refl_re;
  logic [34:0]  engine_pair_refl_im;

  // Pi-mode tap
  logic         pi_valid;
  logic [2:0]   pi_cavity;
  logic [15:0]  pi_re;
  logic [15:0]  pi_im;

  // Mechanical unit
  logic         micro_read;
  logic [7:0]   micro_addr;
  logic [143:0] detune;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  ahb_bridge u_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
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

  coefficient_loader u_loader (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .micro_rdata       (loader_micro_rdata)
  );

  register_file u_registers (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .register_rdata   (register_rdata),
    .locked           (locked),
    .relock           (relock),
    .missed           (missed),
    .run              (run),
    .set_select       (set_select),
    .line_step        (line_step),
    .micro_gain       (micro_gain),
    .res_decay        (res_decay),
    .res_rotate       (res_rotate),
    .res_gain         (res_gain)
  );

  drive_staging u_drive (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .cv_drive_valid (cv_drive_valid),
    .cv_drive_index (cv_drive_index),
    .cv_drive_iq    (cv_drive_iq),
    .run_start      (run_start),
    .run_cancel     (run_cancel),
    .issue_start    (issue_start),
    .drive_iq       (drive_iq),
    .locked         (locked),
    .relock         (relock),
    .missed         (missed)
  );

  // Engine and its memories
  mode_engine u_engine (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .set_select       (set_select),
    .run_start        (run_start),
    .run_cancel       (run_cancel),
    .detune           (detune),
    .drive_iq         (drive_iq),
    .coef_read        (engine_coef_read),
    .coef_addr        (engine_coef_addr),
    .coef_a_rdata     (engine_coef_a_rdata),
    .coef_b_rdata     (engine_coef_b_rdata),
    .state_read       (engine_state_read),
    .state_read_addr  (engine_state_read_addr),
    .state_i_rdata    (engine_state_i_rdata),
    .state_q_rdata    (engine_state_q_rdata),
    .state_write      (engine_state_write),
    .state_write_addr (engine_state_write_addr),
    .state_i_wdata    (engine_state_i_wdata),
    .state_q_wdata    (engine_state_q_wdata),
    .pair_valid       (engine_pair_valid),
    .pair_second      (engine_pair_second),
    .pair_cavity      (engine_pair_cavity),
    .pair_probe_re    (engine_pair_probe_re),
    .pair_probe_im    (engine_pair_probe_im),
    .pair_refl_re     (engine_pair_refl_re),
    .pair_refl_im     (engine_pair_refl_im),
    .pi_valid         (pi_valid),
    .pi_cavity        (pi_cavity),
    .pi_re            (pi_re),
    .pi_im            (pi_im)
  );

  sram_1p_512x64 u_coef_a (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .engine_read    (engine_coef_read),
    .engine_addr    (engine_coef_addr),
    .loader_request (coef_request[0]),
    .loader_write   (memory_write),
    .loader_addr    (memory_addr),
    .loader_wdata   (memory_wdata),
    .loader_upper   (memory_upper),
    .loader_grant   (coef_grant[0]),
    .rdata          (engine_coef_a_rdata),
    .loader_rdata   (coef_rdata[63:0])
  );

  sram_1p_512x64 u_coef_b (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .engine_read    (engine_coef_read),
    .engine_addr    (engine_coef_addr),
    .loader_request (coef_request[1]),
    .loader_write   (memory_write),
    .loader_addr    (memory_addr),
    .loader_wdata   (memory_wdata),
    .loader_upper   (memory_upper),
    .loader_grant   (coef_grant[1]),
    .rdata          (engine_coef_b_rdata),
    .loader_rdata   (coef_rdata[127:64])
  );

  sram_2p_256x32 u_state_i (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .engine_read      (engine_state_read),
    .engine_addr      (engine_state_read_addr),
    .readback_request (state_request[0]),
    .readback_addr    (memory_addr[7:0]),
    .readback_grant   (state_grant[0]),
    .write            (engine_state_write),
    .write_addr       (engine_state_write_addr),
    .write_data       (engine_state_i_wdata),
    .rdata            (engine_state_i_rdata),
    .readback_rdata   (state_rdata[31:0])
  );

  sram_2p_256x32 u_state_q (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .engine_read      (engine_state_read),
    .engine_addr      (engine_state_read_addr),
    .readback_request (state_request[1]),
    .readback_addr    (memory_addr[7:0]),
    .readback_grant   (state_grant[1]),
    .write            (engine_state_write),
    .write_addr       (engine_state_write_addr),
    .write_data       (engine_state_q_wdata),
    .rdata            (engine_state_q_rdata),
    .readback_rdata   (state_rdata[63:32])
  );

  output_combiner u_combiner (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .pair_valid    (engine_pair_valid),
    .pair_second   (engine_pair_second),
    .pair_cavity   (engine_pair_cavity),
    .pair_probe_re (engine_pair_probe_re),
    .pair_probe_im (engine_pair_probe_im),
    .pair_refl_re  (engine_pair_refl_re),
    .pair_refl_im  (engine_pair_refl_im),
    .cv_out_valid  (cv_out_valid),
    .cv_out_index  (cv_out_index),
    .cv_out_iq     (cv_out_iq)
  );

  mechanical_detuning u_mechanical (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .issue_start (issue_start),
    .line_sync   (line_sync),
    .pi_valid    (pi_valid),
    .pi_cavity   (pi_cavity),
    .pi_re       (pi_re),
    .pi_im       (pi_im),
    .line_step   (line_step),
    .micro_gain  (micro_gain),
    .res_decay   (res_decay),
    .res_rotate  (res_rotate),
    .res_gain    (res_gain),
    .micro_read  (micro_read),
    .micro_addr  (micro_addr),
    .micro_rdata (micro_rdata),
    .detune      (detune)
  );

  // Microphonics tables
  sram_1p_256x32 u_micro0 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .engine_read    (micro_read),
    .engine_addr    (micro_addr),
    .loader_request (micro_request[0]),
    .loader_write   (memory_write),
    .loader_addr    (memory_addr[7:0]),
    .loader_wdata   (memory_wdata),
    .loader_grant   (micro_grant[0]),
    .rdata          (micro_rdata[31:0]),
    .loader_rdata   (loader_micro_rdata[31:0])
  );

  sram_1p_256x32 u_micro1 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .engine_read    (micro_read),
    .engine_addr    (micro_addr),
    .loader_request (micro_request[1]),
    .loader_write   (memory_write),
    .loader_addr    (memory_addr[7:0]),
    .loader_wdata   (memory_wdata),
    .loader_grant   (micro_grant[1]),
    .rdata          (micro_rdata[63:32]),
    .loader_rdata   (loader_micro_rdata[63:32])
  );

  sram_1p_256x32 u_micro2 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .engine_read    (micro_read),
    .engine_addr    (micro_addr),
    .loader_request (micro_request[2]),
    .loader_write   (memory_write),
    .loader_addr    (memory_addr[7:0]),
    .loader_wdata   (memory_wdata),
    .loader_grant   (micro_grant[2]),
    .rdata          (micro_rdata[95:64]),
    .loader_rdata   (loader_micro_rdata[95:64])
  );

endmodule
