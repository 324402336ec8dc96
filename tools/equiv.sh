#!/bin/bash
# ============================================================================
# equiv.sh: equivalence of a placed netlist with its RTL
# ============================================================================
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with its inputs one below.

set -euo pipefail

work=$(realpath -m "$1")
level=$2
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

libs=()
for vt in R L SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done
for lib in $MACRO_LIBS; do libs+=("$lib"); done

# placed netlist, without taps
NETLIST_STAGE=place NETLIST_OUT=$inputs/net.v \
  laypnr -threads "$THREADS" -no_init -exit "$FLOW_DIR/netlist.tcl" > "$work/netlist.log" 2>&1

# Scan inputs stay open until the chains are stitched, and the checker
# refuses an open input that it compares, so the copy under proof ties them
# low; scan_en is held low for the proof, so SI is never selected.
python3 - "$inputs/net.v" <<'TIE'
import re, sys
path = sys.argv[1]
text = open(path).read()
def tie(match):
    body = match.group(0)
    return body if ".SI(" in body else body.replace("(", "(.SI(1'b0),\n    ", 1)
text, count = re.subn(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s+\([^;]*;", tie, text)
open(path, "w").write(text)
print(f"scan flops in the netlist: {count}")
TIE

# reference from the RTL, with the macros as boxes
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_args[@]}" --threads "$THREADS" \
  -o "$inputs/ref.v" --findings "$inputs/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1

# hints from synthesis
cp -r "$BUILD_DIR/synth/stages" "$inputs/stages"

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$EQUIV_CLOCKS]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "EQUIVALENT: placed $level netlist against its RTL" ;;
  1) echo "NOT EQUIVALENT: see $work/eqcheck.log" ;;
  2) echo "NO ANSWER: the proof is undecided, see $work/eqcheck.log" ;;
  *) echo "NOT CHECKED: eqcheck ended with $status, see $work/eqcheck.log" ;;
esac
exit $status
