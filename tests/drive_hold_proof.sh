#!/usr/bin/env bash
# Proof that the derivative's drive staging with its word on a clock gate gives the same outputs
# as the staging of the given commit, which loaded the word in every cycle, and the same proof
# seen to fail with the word loaded in each cavity's second slot instead of its first.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-build/drive_hold_proof}")
reference=${2:?the commit of the staging that loads its word in every cycle}
rm -rf "$work" && mkdir -p "$work"
cd "$work"

# The proof's reader takes no concurrent assertions, so the gated copies leave out the staging's own
sed -E '/^ *[a-z_]+ : assert property/,/;$/d' "$root/se/rtl/drive_staging.sv" > gated.sv
sed -E "s/issuing \\? \\(slot\\[1:0\\] == 2'd0\\) : issued/issuing ? (slot[1:0] == 2'd1) : issued/" gated.sv > late.sv
git -C "$root" show "$reference:se/rtl/drive_staging.sv" \
  | sed -E 's/^module drive_staging \(/module drive_staging_reference (/' > reference.sv
if grep -q 'assert property' gated.sv || ! grep -q '^module drive_staging_reference (' reference.sv \
   || [ "$(diff gated.sv late.sv | grep -c '^>' || true)" != 1 ]; then
  echo "drive hold proof: FAIL the copies are not as expected"
  exit 1
fi

# The kit's gate as a latch open while the clock is low
cp "$root/tests/formal/sg13g2_slgcp_1.sv" "$root/rtl/clock_gate.sv" .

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

  drive_staging u_gated (.clk, .scan_en (1'b0), .rst_n, .run, .cv_drive_valid, .cv_drive_index, .cv_drive_iq,
    .run_start (run_start[0]), .run_cancel (run_cancel[0]), .issue_start (issue_start[0]), .drive_iq (drive_iq[0]),
    .locked (locked[0]), .relock (relock[0]), .missed (missed[0]));
  drive_staging_reference u_reference (.clk, .scan_en (1'b0), .rst_n, .run, .cv_drive_valid, .cv_drive_index,
    .cv_drive_iq, .run_start (run_start[1]), .run_cancel (run_cancel[1]), .issue_start (issue_start[1]),
    .drive_iq (drive_iq[1]), .locked (locked[1]), .relock (relock[1]), .missed (missed[1]));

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
read -formal sg13g2_slgcp_1.sv
read -sv clock_gate.sv
read -sv $name.sv
read -sv reference.sv
read -formal miter.sv
prep -top miter

[files]
sg13g2_slgcp_1.sv
clock_gate.sv
$name.sv
reference.sv
miter.sv
SBY
  local start=$SECONDS status=0
  sby -f "$name.sby" > "$name.log" 2>&1 || status=$?
  echo "$name: exit $status after $((SECONDS - start)) s, $(grep -m 1 -oE 'DONE \(([A-Z]+)' "$name.log" || echo 'no verdict')"
  return $status
}

failed=0
if ! prove late && grep -q "DONE (FAIL" late.log; then
  echo "drive hold proof: the word loaded in the second slot differs, as it must"
else
  echo "drive hold proof: FAIL the proof did not find the difference of the word loaded in the second slot"
  failed=1
fi
if prove gated && grep -q "DONE (PASS" gated.log; then
  echo "drive hold proof: the gated word gives the reference's outputs from every reset"
else
  echo "drive hold proof: FAIL the proof for the gated word did not pass"
  failed=1
fi
exit $failed
