#!/usr/bin/env bash
# ============================================================================
# check_tools.sh: presence of the flow's commands
# ============================================================================
set -u

# synthesis, layout, simulation, equivalence, sign-off and open tools
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad yosys klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

flow_home="${FLOW_HOME:-/opt/orfs/flow}"
if [ ! -d "$flow_home/platforms/asap7" ]; then
  echo "missing ASAP7 platform under $flow_home"
  missing=1
fi

exit $missing
