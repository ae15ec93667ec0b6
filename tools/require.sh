#!/usr/bin/env bash
# Fails when a tool that the build calls is missing
status=0
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad yosys make; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing ORFS asap7 platform"; status=1; }
exit $status
