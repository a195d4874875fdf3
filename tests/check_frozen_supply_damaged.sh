#!/usr/bin/env bash
# Damaged copies of a routed DEF against the frozen supply check
set -euo pipefail

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
    echo "usage: $0 BASE.def" >&2
    exit 2
fi
base=$1
check="$(cd "$(dirname "$0")/.." && pwd)/scripts/check_frozen_supply.py"
work=$(mktemp -d "${TMPDIR:-/tmp}/frozen_supply.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Edit exactly one line of the base DEF with an awk rule; the rule sets done=1
# when it has changed its line, and a copy without a change stops the test.
damage() {
    local program=$1
    awk '
        /^COMPONENTS / { section = "COMPONENTS" }
        /^SPECIALNETS / { section = "SPECIALNETS" }
        /^NETS / { section = "NETS" }
        /^END / { section = "" }
        '"$program"'
        { print }
        END { exit !done }
    ' "$base" > "$work/eco.def" || { echo "could not damage the copy with: $program" >&2; exit 1; }
}

expect() {
    local name=$1 outcome=$2 evidence=$3
    shift 3
    local status=0
    python3 "$check" "$@" > "$work/output.txt" 2>&1 || status=$?
    local summary
    summary=$(grep '^frozen supply: \(PASS\|FAIL\)' "$work/output.txt" | tail -n 1 || true)
    if [ "$outcome" = PASS ]; then
        if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#frozen supply: PASS}" != "$summary" ]; then
            echo "ok    $name: passed as expected"
            return
        fi
    elif [ $status -eq 1 ] && [ "${summary#frozen supply: FAIL}" != "$summary" ] \
            && grep -q -e "$evidence" "$work/output.txt"; then
        echo "ok    $name: caught, $(grep -m 1 -e "$evidence" "$work/output.txt" | sed 's/^ *//')"
        return
    fi
    echo "FAIL  $name: expected $outcome, exit status $status"
    sed 's/^/      /' "$work/output.txt" | tail -n 20
    failures=$((failures + 1))
}

expect "unchanged layout" PASS "" --base "$base" --eco "$base"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "Metal2" && $NF ~ /^via2_/ { done = 1; next }'
expect "Metal2 supply via removed" FAIL "only in base: via via2_" --base "$base" --eco "$work/eco.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "Metal2" && $NF ~ /^via2_/ && $7 == "(" { $8 += 480; done = 1 }'
expect "Metal2 supply via moved" FAIL "only in eco: via via2_" --base "$base" --eco "$work/eco.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "Metal1" && $3 > 0 { $3 += 20; done = 1 }'
expect "Metal1 supply wire widened" FAIL "only in base: wire Metal1" --base "$base" --eco "$work/eco.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "Metal5" && $NF ~ /^via5_/ { done = 1; next }'
expect "TopVia1 supply via removed" FAIL "only in base: via via5_" --base "$base" --eco "$work/eco.def"

damage 'section == "COMPONENTS" && !done && $3 ~ /^RM_IHPSG13_/ && $5 == "FIXED" { $7 += 1; done = 1 }'
expect "macro moved by one unit" FAIL "macro .* changed" --base "$base" --eco "$work/eco.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "TopMetal1" && $7 == "(" && $11 == "(" { $3 -= 1000; $8 += 100; $12 += 100; done = 1 }'
expect "TopMetal1 stripe moved and narrowed" PASS "" --base "$base" --eco "$work/eco.def"

damage '
    section == "COMPONENTS" && !moved && $3 ~ /^sg13g2_/ {
        for (field = 4; field < NF; field++)
            if ($field == "PLACED") { $(field + 2) += 480; moved = 1; break }
    }
    section == "NETS" && !rerouted && $1 == "NEW" && $3 == "(" { $4 += 10; rerouted = 1 }
    moved { done = 1 }'
expect "standard cell moved, and a signal wire where the layout is routed" PASS "" --base "$base" --eco "$work/eco.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "Metal3" && $7 == "(" { $9 = ""; done = 1 }'
expect "unreadable supply line" FAIL "cannot read the layout" --base "$base" --eco "$work/eco.def"

middle=$(awk '/^SPECIALNETS / { print NR + 1000; exit }' "$base")
head -n "$middle" "$base" > "$work/eco.def"
expect "layout cut off in SPECIALNETS" FAIL "file ends" --base "$base" --eco "$work/eco.def"

expect "supply net missing" FAIL "VCC not in SPECIALNETS" --base "$base" --eco "$base" --nets VDD VCC

expect "no macro of that master" FAIL "no NO_SUCH_MACRO_\* macro" --base "$base" --eco "$base" \
    --macro-prefix NO_SUCH_MACRO_

if [ $failures -ne 0 ]; then
    echo "frozen supply damage test: $failures case(s) not as expected"
    exit 1
fi
echo "frozen supply damage test: all cases as expected"
