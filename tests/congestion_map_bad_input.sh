#!/usr/bin/env bash
# The congestion map must refuse a truncated guide file and a garbled report.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/congestion_map.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# Sample design
cat > "$work/sample.def" <<'EOF'
VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 43200 ) ;
COMPONENTS 2 ;
    - u_memory RM_IHPSG13_SAMPLE + FIXED ( 36000 7200 ) N ;
    - u_buffer sg13g2_buf_1
      + PLACED ( 7200 7200 ) N ;
END COMPONENTS
END DESIGN
EOF

cat > "$work/RM_IHPSG13_SAMPLE.lef" <<'EOF'
MACRO RM_IHPSG13_SAMPLE
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 14.4 ;
END RM_IHPSG13_SAMPLE
END LIBRARY
EOF

cat > "$work/good.guide" <<'EOF'
net_a
(
7200 0 14400 7200 Metal1
7200 0 14400 7200 Metal2
7200 0 14400 36000 Metal2
7200 28800 14400 36000 Metal3
7200 28800 28800 36000 Metal3
)
net_b
(
0 14400 7200 21600 Metal2
0 14400 28800 21600 Metal5
21600 14400 28800 21600 Metal4
21600 7200 28800 21600 Metal4
)
EOF

cat > "$work/good.rpt" <<'EOF'
violation type: Vertical congestion
	srcs: net:net_a net:net_b
	comment: capacity:1 usage:2 congestion:1
	bbox = (7.2000, 14.4000) - (14.4000, 21.6000) on Layer -
EOF

layers=(--layer Metal2 vertical 0.48 0.65 --layer Metal3 horizontal 0.42 0.5
        --layer Metal4 vertical 0.48 0.15 --layer Metal5 horizontal 0.42 0.15)

run() {
  python3 "$script" --def "$work/sample.def" --lef "$work" "${layers[@]}" --width 300 \
    --out "$work/map.png" "$@"
}

expect_failure() {
  local what="$1"
  local message="$2"
  shift 2
  if run "$@" > "$work/out.txt" 2>&1; then
    echo "FAIL: accepted $what"
    cat "$work/out.txt"
    exit 1
  fi
  if ! grep -q "$message" "$work/out.txt"; then
    echo "FAIL: $what gave no message about '$message'"
    cat "$work/out.txt"
    exit 1
  fi
  echo "ok: refused $what: $(tail -n 1 "$work/out.txt")"
}

# Good sample
run --guide "$work/good.guide" --report "$work/good.rpt" > "$work/out.txt"
grep -q "overflow gcells in the router's report, marked: 1 " "$work/out.txt"
grep -q "gcell grid 10 x 6 " "$work/out.txt"
[ "$(head -c 4 "$work/map.png" | tail -c 3)" = PNG ]
echo "ok: good sample"

: > "$work/empty.rpt"
run --guide "$work/good.guide" --report "$work/empty.rpt" > "$work/out.txt"
grep -q "marked: 0 " "$work/out.txt"
echo "ok: empty report gives 0"

# Bad inputs
head -n 12 "$work/good.guide" > "$work/truncated.guide"
expect_failure "a truncated guide file" "truncated" --guide "$work/truncated.guide" --report "$work/good.rpt"

sed 's/bbox = (7.2000, 14.4000)/bbox = (7.2000 14.4000)/' "$work/good.rpt" > "$work/garbled.rpt"
expect_failure "a garbled bbox line" "garbled.rpt:4: cannot read" \
  --guide "$work/good.guide" --report "$work/garbled.rpt"

: > "$work/empty.guide"
expect_failure "an empty guide file" "no guides" --guide "$work/empty.guide" --report "$work/good.rpt"

expect_failure "a missing report" "is missing" --guide "$work/good.guide" --report "$work/missing.rpt"

echo "congestion map input checks passed"
