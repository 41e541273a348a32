#!/bin/bash
# Compare points of the frozen layout that differ from the new RTL's synthesis, by eqcheck:
# eco_compare.sh WORK GOLDEN CANDIDATE [equal]
#
#   WORK       folder of the run, emptied first; points.txt lists the points, one a line
#   GOLDEN     the new RTL's synthesized netlist without scan outputs
#   CANDIDATE  the frozen layout's netlist without scan outputs, new registers standing in
#   equal      the candidate must equal the golden netlist at every point: the proof of a patched
#              netlist against the synthesis, where the proof against the RTL ends undecided
#
# Registers are paired by name and every compare point is judged alone (search: points). Only
# the verdict that lists points (exit 2, points-left) gives the list; any other end fails.
set -euo pipefail
work=$1
golden=$2
candidate=$3
mode=${4:-points}
here=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work/inputs"
work=$(cd "$work" && pwd -P)
cp "$golden" "$work/inputs/golden.v"
cp "$candidate" "$work/inputs/candidate.v"

libraries=$(cd "$here" && tclsh <<<'source flow/settings.tcl; puts [join $libs "\n"]')
quoted=()
while read -r library; do
    quoted+=("'$library'")
done <<<"$libraries"
list=$(IFS=,; echo "[${quoted[*]}]")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/golden.v']
  - ['inputs/candidate.v']
verilog_design1_top: 'atic'
verilog_design2_top: 'atic'
liberty_files: $list
registers: paired
clock: ['clk']
constants: {scan_en: 0}
search: points
max_reported_differences: 1000000
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 7200
JOB
# eqcheck gives each compare point a share of the wall budget and of its threads: with 1,800 s
# and 4 threads, release 3.0's compare left 25 to 106 points open under load, with 7,200 s 11 to
# 26, and with 8 threads none
# The candidate of a proof keeps the enable logic of the clock gate copies that compare_inputs.py
# merged, which reads registers that no gate of the golden reads; with the control rule on, that
# ends undecided. Clock glitches are judged by sign-off's clock and crossing checks instead.
if [ "$mode" = equal ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
python3 - "$work" "$status" "$mode" <<'PY'
import json
import sys
work, status, mode = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report = json.load(open(f"{work}/report.json"))
reasons = report.get("reasons", [])
if mode == "equal":
    if status != 0 or report.get("verdict") != "EQUIVALENT":
        sys.exit(f"eco_compare: eqcheck ended with exit {status}, {report.get('verdict')}: {report.get('why')}")
    print("eco_compare: every compare point is equal")
    sys.exit(0)
if status != 2 or [reason["code"] for reason in reasons] != ["points-left"]:
    sys.exit(f"eco_compare: eqcheck ended with exit {status}, {report.get('verdict')}: {report.get('why')}")
points = []
kinds = {}
for entry in reasons[0]["objects"]:
    kind, _, point = entry.partition(" ")
    kinds[kind] = kinds.get(kind, 0) + 1
    points.append(point)
if kinds.get("open"):
    sys.exit(f"eco_compare: {kinds['open']} compare points are not decided; the patch would depend on eqcheck's budget")
if len(points) != reasons[0]["objects_count"]:
    sys.exit(f"eco_compare: {reasons[0]['objects_count']} points left, {len(points)} listed")
with open(f"{work}/points.txt", "w") as text:
    text.write("\n".join(points) + "\n")
print(f"eco_compare: {reasons[0]['detail']}; " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
PY
