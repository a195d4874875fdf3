#!/usr/bin/env bash
# Metal-only comparison of a routed pair, then of damaged copies of the second DEF that it must reject
set -euo pipefail

if [ $# -lt 2 ] || [ ! -r "$1" ] || [ ! -r "$2" ]; then
    echo "usage: $0 BEFORE.def AFTER.def NETS..." >&2
    exit 2
fi
before=$1
after=$2
shift 2
named=("$@")
changed=()
if [ ${#named[@]} -gt 0 ]; then
    changed=(--changed "${named[@]}")
fi
check="$(cd "$(dirname "$0")/.." && pwd)/scripts/metal_diff.py"
work=$(mktemp -d "${TMPDIR:-/tmp}/metal_diff.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Edit one line of the after DEF with an awk rule. The rule sets done=1 and writes the name it
# changed to the file "victim"; a copy without a change stops the test.
damage() {
    local program=$1
    rm -f "$work/victim"
    awk -v victim="$work/victim" -v named=" ${named[*]} " '
        /^COMPONENTS / { section = "COMPONENTS" }
        /^SPECIALNETS / { section = "SPECIALNETS" }
        /^NETS / { section = "NETS" }
        /^END / { section = "" }
        '"$program"'
        { print }
        END { exit !done }
    ' "$after" > "$work/after.def" || { echo "could not damage the copy with: $program" >&2; exit 1; }
}

expect() {
    local name=$1 outcome=$2 evidence=$3
    shift 3
    local status=0
    python3 "$check" --before "$before" "$@" "${changed[@]}" > "$work/output.txt" 2>&1 || status=$?
    local verdict
    verdict=$(grep '^metal_diff: \(PASS\|FAIL\)' "$work/output.txt" | tail -n 1 || true)
    if [ "$outcome" = PASS ]; then
        if [ $status -eq 0 ] && [ "$verdict" = "metal_diff: PASS" ]; then
            echo "ok    $name: passed as expected"
            return
        fi
    elif [ $status -eq 1 ] && [ "${verdict#metal_diff: FAIL}" != "$verdict" ] \
            && grep -q -e "$evidence" "$work/output.txt"; then
        echo "ok    $name: caught, $(grep -m 1 -e "$evidence" "$work/output.txt" | cut -c 1-160)"
        return
    fi
    echo "FAIL  $name: expected $outcome, exit status $status"
    sed 's/^/      /' "$work/output.txt" | tail -n 20
    failures=$((failures + 1))
}

victim() {
    sed 's/[][\\.$*^]/\\&/g' "$work/victim"
}

expect "the pair as given" PASS "" --after "$after"

damage 'section == "COMPONENTS" && !done && $3 ~ /^sg13g2_fill_/ {
        for (field = 4; field < NF; field++)
            if ($field == "PLACED") { $(field + 2) += 480; print $2 > victim; done = 1; break }
    }'
expect "fill cell moved" FAIL "fault: 1 fill cell moved: $(victim)\$" --after "$work/after.def"

damage 'section == "COMPONENTS" && !done && $3 == "sg13g2_inv_1" { $3 = "sg13g2_inv_2"; print $2 > victim; done = 1 }'
expect "standard cell master changed" FAIL "fault: 1 cell master changed: $(victim)\$" --after "$work/after.def"

damage 'section == "SPECIALNETS" && !done && $1 == "NEW" && $2 == "TopMetal1" && $3 > 1000 { $3 -= 1000; done = 1 }'
expect "supply stripe narrowed on TopMetal1" FAIL "fault: special net [A-Z]* differs on TopMetal1 " --after "$work/after.def"

damage 'section == "NETS" && !done && $1 == "-" && index(named, " " $2 " ") == 0 && $4 != "PIN" && $7 == "(" && $10 == ")" {
        $3 = $4 = $5 = $6 = ""; $0 = $0; $1 = $1; print $2 > victim; done = 1 }'
expect "connection removed from a net not named" FAIL \
    "fault: connections of net $(victim) changed .*not named by --changed" --after "$work/after.def"

middle=$(awk '/^NETS / { start = NR } /^END NETS/ { print int((start + NR) / 2); exit }' "$after")
head -n "$middle" "$after" > "$work/after.def"
expect "DEF cut off in NETS" FAIL "error: .*file ends inside" --after "$work/after.def"

damage '!done && $1 == "DIEAREA" { $8 += 480; done = 1 }'
expect "die of another size" FAIL "error: .*DIEAREA differs" --after "$work/after.def"

damage 'section == "NETS" && !done && $1 == "NEW" && $NF ~ /^Via2_/ { $NF = "Via2_QQ"; done = 1 }'
expect "unknown via name in NETS" FAIL "error: .*'Via2_QQ' on Metal2 is neither a keyword nor a via" --after "$work/after.def"

expect "after DEF missing" FAIL "error: .*no such file" --after "$work/missing.def"

if [ $failures -ne 0 ]; then
    echo "metal diff bad-input test: $failures case(s) not as expected"
    exit 1
fi
echo "metal diff bad-input test: all cases as expected"
