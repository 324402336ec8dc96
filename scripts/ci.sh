#!/usr/bin/env bash
# ============================================================================
# ci.sh: checks run at every landing
# ============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name: FAIL (last lines of $out/$name.log)"
  fi
  tail -n 15 "$out/$name.log"
}

# Steps that run side by side; each is judged and shown when all have ended
background_names=()
background_pids=()

background() {
  local name=$1
  shift
  echo "=== $name (side by side): $*"
  ( "$@" > "$out/$name.log" 2>&1 ) &
  background_names+=("$name")
  background_pids+=("$!")
}

collect() {
  local index
  for index in "${!background_pids[@]}"; do
    local name=${background_names[$index]}
    if wait "${background_pids[$index]}"; then
      passed=$((passed + 1))
      echo "--- $name: pass"
    else
      failed=$((failed + 1))
      failed_steps+=("$name")
      echo "--- $name: FAIL (last lines of $out/$name.log)"
    fi
    tail -n 15 "$out/$name.log"
  done
  background_names=()
  background_pids=()
}

# function of both levels: lock, design, bench, coverage and mutants in the
# 1.0625 GHz grade; lock, design and bench in the 1.2 GHz
# grade, where a lane cycle is 6.0 core cycles against 5.3
background function_sre_top          signoff run signoff/sre_top.toml          --only lock,design,bench,coverage,mutants -j 4 --out "$out/sre_top.function"
background function_sre_channel      signoff run signoff/sre_channel.toml      --only lock,design,bench,coverage,mutants -j 4 --out "$out/sre_channel.function"
background function_sre_top_1200     signoff run signoff/sre_top_1200.toml     --only lock,design,bench -j 2 --out "$out/sre_top_1200.function"
background function_sre_channel_1200 signoff run signoff/sre_channel_1200.toml --only lock,design,bench -j 2 --out "$out/sre_channel_1200.function"
collect

# partition flow through global placement, floorplan check, equivalence
step flow_sre_channel     make ci-flow THREADS=8
step equiv_sre_channel    make equiv   THREADS=8 LEVEL=sre_channel

# constraints of both levels and both grades before routing
step early_sre_channel      signoff run signoff/sre_channel.toml      --early build/sre_channel/place/place.def -j 4 --out "$out/sre_channel.early"
step early_sre_channel_1200 signoff run signoff/sre_channel_1200.toml --early build/sre_channel/place/place.def -j 4 --out "$out/sre_channel_1200.early"
step synth_sre_top          make synth   THREADS=8 LEVEL=sre_top
step early_sre_top          signoff run signoff/sre_top.toml          --early build/sre_top/synth/netlist.v     -j 4 --out "$out/sre_top.early"
step early_sre_top_1200     signoff run signoff/sre_top_1200.toml     --early build/sre_top/synth/netlist.v     -j 4 --out "$out/sre_top_1200.early"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
