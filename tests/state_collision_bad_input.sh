#!/usr/bin/env bash
# The workload run on copies of the RTL whose state wrapper grants a read-back
# in the cycle that port B writes the same slot, one state macro at a time
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: SIMULATE=... KIT_MODELS=... $0 DESIGN_JSON INSTANCE..." >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE must hold the simulator command line}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
shift
logs=$(realpath -m "${SIM_OUT:-build/sim}")/state_collision_bad_input
work=$(mktemp -d "${TMPDIR:-/tmp}/state_collision.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$logs"

files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
run=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][0])' "$design")
case "$run" in
    *test=workload*) ;;
    *) echo "the first bench run is not the workload: $run" >&2; exit 2 ;;
esac
failures=0

for instance in "$@"; do
    copy=$work/$instance
    mkdir -p "$copy"
    list=()
    for file in $files; do
        cp "$root/$file" "$copy/"
        list+=("$copy/$(basename "$file")")
    done

    # A second wrapper module without the write-address compare, used by this
    # instance alone
    wrapper=$copy/sram_2p_256x32.sv
    grep -q '~(write & (write_addr == readback_addr))' "$wrapper" || { echo "$instance: grant line not found" >&2; exit 1; }
    sed -e 's/^module sram_2p_256x32 (/module sram_2p_256x32_collision (/' \
        -e 's/~(write & (write_addr == readback_addr))/~(write \& 1'"'"'b0)/' "$wrapper" > "$copy/collision.txt"
    cat "$copy/collision.txt" >> "$wrapper"
    top=$copy/passband_emulator.sv
    if [ "$(grep -c "sram_2p_256x32 $instance (" "$top" || true)" != 1 ]; then
        echo "$instance: not one instance of that name in passband_emulator.sv" >&2
        exit 1
    fi
    sed -i "s/sram_2p_256x32 $instance (/sram_2p_256x32_collision $instance (/" "$top"

    log=$logs/$instance.log
    status=0
    # shellcheck disable=SC2086
    (cd "$root" && $SIMULATE $KIT_MODELS "${list[@]}" $bench --top passband_emulator_tb $run > "$log" 2>&1) || status=$?
    line=$(grep -m 1 'no write-back matches' "$log" || true)
    if [ $status -ne 0 ] && grep -q 'BENCH FAIL' "$log" && [ -n "$line" ]; then
        echo "ok    $instance: $line"
    else
        echo "FAIL  $instance: the workload run did not fail on a granted collision (exit $status, $log)"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ]
