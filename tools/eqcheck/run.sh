#!/bin/bash
# eqcheck of a placed netlist against the RTL, in functional mode
# Usage: tools/eqcheck/run.sh FILELIST STAGES NETLIST WORK
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real path of WORK with its inputs in WORK/in.
set -euo pipefail

file_list=$1
stages=$2
netlist=$3
work=$(realpath -m "$4")
root=$(pwd)

rm -rf "$work"
mkdir -p "$work/in"

# reference: the RTL without the scan outputs, which layout adds
gatesyn ref --top dsb $(for lib in $DSB_SLOW_LIBS; do echo --lib $lib; done) \
  --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" \
  $(grep -v '^\s*#' "$file_list")

# netlist: the same port taken off a copy
python3 tools/eqcheck/drop_scan_out.py "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# An x that the reference's findings name may take any value, as in simulation.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

libs=$(for lib in $DSB_SLOW_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|$DSB_THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
  tools/eqcheck/job.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
