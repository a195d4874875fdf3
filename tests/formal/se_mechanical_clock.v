// Clock and first step of the mechanical unit's miter, one formal step a clock phase
module se_mechanical_clock (
  input          rst_n,
  input          scan_en,
  input          run,
  input          issue_start,
  input          line_sync,
  input          pi_valid,
  input  [2:0]   pi_cavity,
  input  [15:0]  pi_re,
  input  [15:0]  pi_im,
  input  [31:0]  line_step,
  input  [95:0]  micro_gain,
  input  [215:0] res_decay,
  input  [215:0] res_rotate,
  input  [191:0] res_gain,
  input  [95:0]  micro_rdata
);

  reg clk;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  se_mechanical_miter u_miter (
    .clk         (clk),
    .first_step  (first_step),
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
    .micro_rdata (micro_rdata)
  );

endmodule
