#!/usr/bin/env bash
# Proof that the derivative's drive staging with its word compares narrowed to four bits of the
# frame counter gives the same outputs as the released staging, and the same proof seen to fail
# with the compares narrowed to three bits.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-build/drive_compare_proof}")
rm -rf "$work" && mkdir -p "$work"
cd "$work"

# The proof's reader takes no concurrent assertions, so it gets the staging without its own
staging=$work/drive_staging.sv
sed -E '/^ *[a-z_]+ : assert property/,/;$/d' "$root/se/rtl/drive_staging.sv" > "$staging"
if grep -q 'assert property' "$staging"; then
  echo "drive compare proof: FAIL an assertion is left in the staging's copy"
  exit 1
fi

# Copies with the compares of word_load and word_taken on the low bits of the frame counter
narrow() {
  local name=$1 bits=$2 high=$(( $2 - 1 ))
  sed -E -e 's/^module drive_staging/module drive_staging_narrow/' \
    -e "s/\\(frame_cycle == 5'\\(cavity\\)\\)/(frame_cycle[$high:0] == $bits'(cavity))/" \
    -e "s/\\(frame_cycle < 5'd6\\)/(frame_cycle[$high:0] < $bits'd6)/" "$staging" > "$name.sv"
  if [ "$(diff "$staging" "$name.sv" | grep -c '^>')" != 3 ]; then
    echo "drive compare proof: FAIL the copy $name does not change the module line and both compares"
    exit 1
  fi
}
narrow four 4
narrow three 3

# The kit's gate as a latch open while the clock is low, for the proof alone
cat > clock_gate.sv <<'VERILOG'
module clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  logic open_latch;
  always_latch if (!clk) open_latch = enable | scan_en;
  assign gated_clk = clk & open_latch;
endmodule
VERILOG

# Both stagings on the same inputs from a reset
cat > miter.sv <<'VERILOG'
module miter (input logic clk, input logic rst_n, input logic run, input logic cv_drive_valid,
              input logic [2:0] cv_drive_index, input logic [31:0] cv_drive_iq);
  logic        run_start [2];
  logic        run_cancel [2];
  logic        issue_start [2];
  logic [31:0] drive_iq [2];
  logic        locked [2];
  logic        relock [2];
  logic [5:0]  missed [2];

  drive_staging u_released (.clk, .scan_en (1'b0), .rst_n, .run, .cv_drive_valid, .cv_drive_index, .cv_drive_iq,
    .run_start (run_start[0]), .run_cancel (run_cancel[0]), .issue_start (issue_start[0]), .drive_iq (drive_iq[0]),
    .locked (locked[0]), .relock (relock[0]), .missed (missed[0]));
  drive_staging_narrow u_narrow (.clk, .scan_en (1'b0), .rst_n, .run, .cv_drive_valid, .cv_drive_index, .cv_drive_iq,
    .run_start (run_start[1]), .run_cancel (run_cancel[1]), .issue_start (issue_start[1]), .drive_iq (drive_iq[1]),
    .locked (locked[1]), .relock (relock[1]), .missed (missed[1]));

  logic started = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) assume (!rst_n);
    if (started) assert ({run_start[0], run_cancel[0], issue_start[0], drive_iq[0], locked[0], relock[0], missed[0]}
                         == {run_start[1], run_cancel[1], issue_start[1], drive_iq[1], locked[1], relock[1], missed[1]});
  end
endmodule
VERILOG

prove() {
  local name=$1
  cat > "$name.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal clock_gate.sv
read -sv $staging
read -sv $name.sv
read -formal miter.sv
prep -top miter

[files]
clock_gate.sv
$name.sv
miter.sv
SBY
  local start=$SECONDS status=0
  sby -f "$name.sby" > "$name.log" 2>&1 || status=$?
  echo "$name bits: exit $status after $((SECONDS - start)) s, $(grep -m 1 -oE 'DONE \(([A-Z]+)' "$name.log" || echo 'no verdict')"
  return $status
}

failed=0
if prove four && grep -q "DONE (PASS" four.log; then
  echo "drive compare proof: the four-bit compares give the released outputs from every reset"
else
  echo "drive compare proof: FAIL the proof for the four-bit compares did not pass"
  failed=1
fi
if ! prove three && grep -q "DONE (FAIL" three.log; then
  echo "drive compare proof: the three-bit compares differ, as they must"
else
  echo "drive compare proof: FAIL the proof did not find the three-bit compares' difference"
  failed=1
fi
exit $failed
