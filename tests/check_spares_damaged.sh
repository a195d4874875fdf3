#!/usr/bin/env bash
# Spare-cell check on an intact layout, then on damaged copies that it must reject
set -euo pipefail

# The stage defaults to the DEF's file name (global.def, detail.def and so on).
if [ $# -lt 4 ] || [ $# -gt 5 ] || [ ! -f "$1" ] || [ ! -f "$2" ] || [ ! -f "$3" ] || [ ! -f "$4" ]; then
  echo "usage: $0 DEF RECORD SETTINGS SCANLOG [STAGE]" >&2
  exit 2
fi
layout=$1
record=$2
settings=$3
scan_log=$4
stage=${5:-$(basename "$layout" .def)}
case $stage in
  global|detail|cts|route|final|eco) ;;
  *)
    echo "usage: $0 DEF RECORD SETTINGS SCANLOG [STAGE]: no stage in the name $(basename "$layout")" >&2
    exit 2
    ;;
esac
check="$(cd "$(dirname "$0")/.." && pwd)/scripts/check_spares.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/check_spares.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# DEF editor: one edit a call, and a victim that is not found stops the test.
cat > "$scratch/edit_def.py" <<'EOF'
import re
import sys


def section(lines, keyword):
    start = next(index for index, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + keyword))
    groups = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            groups.append(current)
            current = []
    return start, end, groups


def name_of(group):
    return group[0].split()[1]


def split_net(group):
    text = " ".join(line.strip() for line in group)
    head, plus, rest = text.partition(" + ")
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    return connections, (" + " + rest) if plus else " ;"


def join_net(name, connections, rest):
    return ["    - " + " ".join([name] + [f"( {instance} {pin} )" for instance, pin in connections]) + rest + "\n"]


source, target, operation, *arguments = sys.argv[1:]
with open(source) as handle:
    lines = handle.readlines()
component_start, component_end, components = section(lines, "COMPONENTS")
net_start, net_end, nets = section(lines, "NETS")
by_name = {name_of(group): index for index, group in enumerate(components)}
net_index = {name_of(group): index for index, group in enumerate(nets)}
parsed = {name: split_net(nets[index]) for name, index in net_index.items()}
pin_net = {connection: net for net, (connections, _) in parsed.items() for connection in connections}
touched = set()


def net_of(instance, pin):
    return pin_net.get((instance, pin))


def connect(instance, pin, net):
    old = pin_net.pop((instance, pin), None)
    if old is not None:
        parsed[old][0].remove((instance, pin))
        touched.add(old)
    if net is not None:
        parsed[net][0].append((instance, pin))
        pin_net[(instance, pin)] = net
        touched.add(net)


def component_words(name):
    if name not in by_name:
        sys.exit(f"edit_def: no component {name}")
    return " ".join(line.strip() for line in components[by_name[name]]).split()


dropped_components = set()
dropped_nets = set()
if operation == "shift":
    name, step = arguments
    words = component_words(name)
    place = words.index("(")
    words[place + 1] = str(int(words[place + 1]) + int(step))
    components[by_name[name]] = ["    " + " ".join(words) + "\n"]
elif operation == "master":
    name, master = arguments
    words = component_words(name)
    words[2] = master
    components[by_name[name]] = ["    " + " ".join(words) + "\n"]
elif operation == "status":
    name, status = arguments
    words = component_words(name)
    words = [status if word in ("FIXED", "PLACED", "FIRM") else word for word in words]
    components[by_name[name]] = ["    " + " ".join(words) + "\n"]
elif operation == "drop":
    component_words(arguments[0])
    dropped_components.add(arguments[0])
elif operation == "drop-cluster":
    prefix = arguments[0] + "_"
    dropped_components = {name for name in by_name if name.startswith(prefix)}
    if not dropped_components:
        sys.exit(f"edit_def: no cluster {arguments[0]}")
    # The chain closes over each dropped flop: its Q net's loads move to the net of its SCD.
    for name in sorted(dropped_components):
        scan_in = net_of(name, "SCD")
        scan_out = net_of(name, "Q")
        if scan_in is None or scan_out is None:
            continue
        for connection in list(parsed[scan_out][0]):
            if connection != (name, "Q"):
                connect(*connection, scan_in)
        dropped_nets.add(scan_out)
    dropped_nets |= {net for net in net_index if net.startswith(prefix)}
elif operation == "move":
    instance, pin, net = arguments
    if net.startswith("@"):
        net = net_of(*net[1:].split(":"))
    if net not in net_index:
        sys.exit(f"edit_def: no net for {arguments[2]}")
    component_words(instance)
    connect(instance, pin, net)
else:
    sys.exit(f"edit_def: unknown edit {operation}")

for instance, pin in [connection for connection in pin_net if connection[0] in dropped_components]:
    connect(instance, pin, None)
for net in touched:
    nets[net_index[net]] = join_net(net, *parsed[net])
kept_components = [group for group in components if name_of(group) not in dropped_components]
kept_nets = [group for group in nets if name_of(group) not in dropped_nets]
with open(target, "w") as handle:
    handle.writelines(lines[:component_start])
    handle.write(f"COMPONENTS {len(kept_components)} ;\n")
    handle.writelines(line for group in kept_components for line in group)
    handle.writelines(lines[component_end:net_start])
    handle.write(f"NETS {len(kept_nets)} ;\n")
    handle.writelines(line for group in kept_nets for line in group)
    handle.writelines(lines[net_end:])
EOF

edit_def() {
  python3 "$scratch/edit_def.py" "$layout" "$scratch/damaged.def" "$@"
}

# USED names a list of spares that a metal change took; the check then runs at the metal stage.
USED=""
run_check() {
  if [ -n "$USED" ]; then
    python3 "$check" --def "$1" --record "$2" --settings "$settings" --scan-log "$3" --stage metal --used "$USED"
  else
    python3 "$check" --def "$1" --record "$2" --settings "$settings" --scan-log "$3" --stage "$stage"
  fi
}

# Intact input
if ! run_check "$layout" "$record" "$scan_log" > "$scratch/intact.log" 2>&1; then
  sed 's/^/  /' "$scratch/intact.log"
  echo "check_spares_damaged: FAIL the check rejects the intact input $layout"
  exit 1
fi
tail -1 "$scratch/intact.log"

# Victims: a cluster in the middle of the field with all four neighbours, its east neighbour,
# and the cluster in the field's south-west corner
read -r middle east corner < <(awk -F'\t' '
  NR > 1 && !($1 in node) {
    node[$1] = 1
    split($1, part, "_")
    row = substr(part[2], 2) + 0
    column = substr(part[3], 2) + 0
    at[row, column] = $1
    rows[$1] = row
    columns[$1] = column
    sum_x += $2
    sum_y += $3
    count++
    x[$1] = $2
    y[$1] = $3
  }
  END {
    best = -1
    corner = ""
    for (name in node) {
      row = rows[name]
      column = columns[name]
      if (corner == "" || row < rows[corner] || (row == rows[corner] && column < columns[corner]))
        corner = name
      if (!((row - 1, column) in at) || !((row + 1, column) in at) || !((row, column - 1) in at) || !((row, column + 1) in at))
        continue
      distance = (x[name] - sum_x / count) ^ 2 + (y[name] - sum_y / count) ^ 2
      if (best < 0 || distance < best) {
        best = distance
        middle = name
      }
    }
    print middle, at[rows[middle], columns[middle] + 1], corner
  }' "$record")
if [ -z "$middle" ] || [ -z "$east" ] || [ -z "$corner" ]; then
  echo "check_spares_damaged: FAIL no cluster with four neighbours in $record"
  exit 1
fi
site=$(awk '/^ROW / { print $12; exit }' "$layout")
spare_chain=$(sed -n 's/^spares: spare flops by chain: \([0-9]*\) .*/\1/p' "$scratch/intact.log")
hclk_chain=$(sed -n 's/^scan: chain \([0-9]*\) of [0-9]* flops on hclk$/\1/p' "$scan_log" | head -1)
if [ -z "$site" ] || [ -z "$spare_chain" ] || [ -z "$hclk_chain" ]; then
  echo "check_spares_damaged: FAIL cannot find the site width, a chain with spare flops or the hclk chain"
  exit 1
fi
echo "victims: $middle (east neighbour $east), $corner; chain $spare_chain swapped with hclk chain $hclk_chain"

missed=0
caught=0

# expect_failure NAME PATTERN [DEF RECORD SCANLOG]
expect_failure() {
  local name=$1 pattern=$2 status=0
  local damaged_layout=${3:-$scratch/damaged.def} damaged_record=${4:-$record} damaged_log=${5:-$scan_log}
  run_check "$damaged_layout" "$damaged_record" "$damaged_log" > "$scratch/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 1 ] && tail -1 "$scratch/$name.log" | grep -q '^spares: FAIL' \
      && grep '^spares: FAIL ' "$scratch/$name.log" | grep -qE "$pattern"; then
    echo "caught $name: $(grep '^spares: FAIL ' "$scratch/$name.log" | grep -E "$pattern" | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name (exit $status)"
    sed 's/^/  /' "$scratch/$name.log"
    missed=$((missed + 1))
  fi
  rm -f "$scratch/damaged.def" "$scratch/damaged.tsv" "$scratch/damaged.log"
}

without_record_lines() {
  awk -F'\t' -v column="$1" -v name="$2" 'NR == 1 || $column != name' "$record" > "$scratch/damaged.tsv"
}

# Spare moved by one site
edit_def shift "${middle}_nand0" "$site"
expect_failure moved_one_site "^spares: FAIL record: ${middle}_nand0 is at "

# Spare of another master
edit_def master "${middle}_nand0" sg13g2_nand2_2
expect_failure master_changed "^spares: FAIL ${middle}_nand0 is sg13g2_nand2_2, not sg13g2_nand2_1"

# Spare left movable
edit_def status "${middle}_inv0" PLACED
expect_failure placed_not_fixed "^spares: FAIL ${middle}_inv0 is PLACED, not FIXED"

# Cluster in the middle removed from DEF and record: its neighbours still cover its place
# within one pitch, so the count against the creation log catches it.
edit_def drop-cluster "$middle"
without_record_lines 1 "$middle"
expect_failure middle_cluster_removed "^spares: FAIL [0-9]+ clusters in the DEF, [0-9]+ in the creation log" \
  "$scratch/damaged.def" "$scratch/damaged.tsv"

# Cluster in the corner removed from DEF and record, leaving a hole
edit_def drop-cluster "$corner"
without_record_lines 1 "$corner"
expect_failure corner_cluster_removed "^spares: FAIL coverage: [0-9]+ points have no cluster within" \
  "$scratch/damaged.def" "$scratch/damaged.tsv"

# Ninth load on a tie: the neighbour's inverter input joins this cluster's tie
edit_def move "${east}_inv0" A "${middle}_tielo0_net"
expect_failure ninth_tie_load "^spares: FAIL tie ${middle}_tielo0 drives 9 loads, over 8"

# Flop data input off its tie, onto the logic net ahead of its scan input
edit_def move "${middle}_flop0" D "@${middle}_flop0:SCD"
expect_failure flop_data_untied "^spares: FAIL tie net ${middle}_tielo0_net lacks ${middle}_flop0/D"

# Kind missing from a cluster, in DEF and record
edit_def drop "${middle}_xor0"
without_record_lines 4 "${middle}_xor0"
expect_failure kind_missing "^spares: FAIL ${middle} lacks xor0" "$scratch/damaged.def" "$scratch/damaged.tsv"

# Gate output on a logic net
edit_def move "${middle}_nand1" Y "@${middle}_flop0:SCD"
expect_failure gate_output_connected "^spares: FAIL ${middle}_nand1/Y is on net "

# Record line whose spare is missing from the DEF
edit_def drop "${middle}_diode0"
expect_failure record_spare_missing "^spares: FAIL record: ${middle}_diode0 is not in the DEF"

# Chain with spare flops put on hclk in the scan log, and the hclk chain on clk_core
sed -e "s/^scan: chain $spare_chain of \([0-9]*\) flops on clk_core\$/scan: chain $spare_chain of \1 flops on hclk/" \
  -e "s/^scan: chain $hclk_chain of \([0-9]*\) flops on hclk\$/scan: chain $hclk_chain of \1 flops on clk_core/" \
  "$scan_log" > "$scratch/damaged.log"
if cmp -s "$scan_log" "$scratch/damaged.log"; then
  echo "check_spares_damaged: FAIL the scan log edit changed nothing"
  exit 1
fi
expect_failure chain_on_hclk "^spares: FAIL chain from spare_r[0-9]+_c[0-9]+_flop[0-9]+ ends at scan_out\[$spare_chain\], whose chain is on hclk" \
  "$layout" "$record" "$scratch/damaged.log"

# Metal stage: a flop taken off its tie passes only while the used list names it
printf 'instance\tcluster\n%s_flop0\t%s\n' "$middle" "$middle" > "$scratch/used.tsv"
edit_def move "${middle}_flop0" D "@${middle}_flop0:SCD"
cp "$scratch/damaged.def" "$scratch/taken.def"
USED=$scratch/used.tsv
if run_check "$scratch/taken.def" "$record" "$scan_log" > "$scratch/used_listed.log" 2>&1; then
  echo "passed used_listed: $(grep '^spares: [0-9]* spares used' "$scratch/used_listed.log")"
else
  echo "MISSED used_listed: the check rejects a flop that the used list names"
  sed 's/^/  /' "$scratch/used_listed.log"
  missed=$((missed + 1))
fi
printf 'instance\tcluster\n%s_flop1\t%s\n' "$middle" "$middle" > "$scratch/used.tsv"
expect_failure used_other_flop "^spares: FAIL tie net ${middle}_tielo0_net lacks ${middle}_flop0/D" \
  "$scratch/taken.def"
printf 'instance\tcluster\nspare_r99_c99_flop0\tspare_r99_c99\n' > "$scratch/used.tsv"
expect_failure used_not_in_def "^spares: FAIL used spare spare_r99_c99_flop0 is not in the DEF" "$layout"
USED=""

if [ "$missed" -ne 0 ]; then
  echo "check_spares_damaged: FAIL $missed damaged copies passed or failed otherwise, $caught caught"
  exit 1
fi
echo "check_spares_damaged: PASS intact input passed, $caught damaged copies caught"
