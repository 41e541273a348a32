#!/bin/bash
# Equivalence of a layout netlist and the RTL with eqcheck: equivalence.sh WORK NETLIST STAGES FILES PARAMETERS
#
#   WORK        folder of the run, emptied first
#   NETLIST     the netlist without scan outputs
#   STAGES      synthesis's --stages folder, which guides the search
#   FILES       file with the RTL sources, one a line
#   PARAMETERS  NAME=VALUE,... for the top, or empty
#
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder of WORK with every input copied one level below. Only its exit status 0 passes.
set -euo pipefail
work=$1
netlist=$2
stages=$3
files=$4
parameters=${5:-}
here=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work/inputs"
work=$(cd "$work" && pwd -P)
cp "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

# Libraries as the layout reads them
libraries=$(cd "$here" && tclsh <<<'source flow/settings.tcl; puts [join $libs "\n"]')
library_flags=()
quoted=()
while read -r library; do
    library_flags+=(--lib "$library")
    quoted+=("'$library'")
done <<<"$libraries"

# Reference: the RTL as word-level cells, without the scan outputs that it ties low
parameter_flags=()
for pair in ${parameters//,/ }; do
    parameter_flags+=(-G "$pair")
done
(cd "$here" && gatesyn ref --top atic "${library_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" $(cat "$files")) > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    exit 1
}

list=$(IFS=,; echo "[${quoted[*]}]")
sed "s|@LIBERTY@|$list|" "$here/tools/eqcheck.yaml" > "$work/job.yaml"

start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s; log in $work/run.log"
tail -15 "$work/run.log"
exit $status
