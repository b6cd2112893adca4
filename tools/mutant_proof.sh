#!/bin/sh
set -e

# usage: mutant_proof.sh BUILD TOP PATCH RTL_FILES...
# the mutated copy is synthesized and checked against the reference of the unchanged RTL

# a failure before the verdict exits with 5, so that it is never read as a difference
trap 'code=$?; if [ $code -ne 0 ] && [ -z "$judged" ]; then echo "$name: failed before a verdict"; exit 5; fi' EXIT

mkdir -p "$1"
build=$(realpath "$1")
top=$2
patch=$3
shift 3
name=$(basename "$patch" .patch)
[ "$patch" = none ] && name=unchanged
work=$build/$name
sdc=${SDC:-constraints/func.sdc}
threads=${THREADS:-4}
source=$(realpath "${MUTANT_SOURCE:-.}")

rm -rf "$work"
mkdir -p "$work/source" "$work/in"

# mutated copy
original=""
mutated=""
for file in "$@"; do
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$source/$file" "$work/source/$file"
  original="$original $source/$file"
  mutated="$mutated $work/source/$file"
done
# none gives the unchanged RTL, which shows that the job can pass
if [ "$patch" != none ]; then
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$work/source" < "$patch" > "$work/patch.log"
  cat "$work/patch.log"
fi

start=$(date +%s)
THREADS=$threads gatesyn tools/synth.tcl "$top" "$work" "$sdc" $mutated > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; echo "$name: synthesis failed"; exit 5; }
synthesis_time=$(( $(date +%s) - start ))

# reference of the unchanged RTL, netlist of the mutant
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
gatesyn ref --top "$top" --lib "$liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" --lib "$liberty/fakeram_256x64.lib" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $original > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "$name: reference failed"; exit 5; }
python3 "$(dirname "$0")/netlist_copy.py" "$work/synth.v" "$work/in/net.v"
cp -r "$work/stages" "$work/in/stages"
libraries=""
for vt in L R SL; do
  for file in "$liberty"/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*; do
    libraries="$libraries '$file',"
  done
done
libraries="$libraries '$liberty/fakeram_256x64.lib',"

# both designs from the same reset, compared at the ports alone; a module's ports, reset and constants
# come from the environment
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%,}]
mode: ${MUTANT_MODE:-reset}
registers: free
golden_x: free
coarse_cells: true
clock: [${MUTANT_CLOCKS:-'clk', 'hclk'}]
control_rule: off
reset: {${MUTANT_RESET:-rst_n: 0, hresetn: 0}}
reset_cycles: 8
constants: {${MUTANT_CONSTANTS:-test_mode: 0, scan_en: 0}}
clock_gates: as_enables
unset_registers: chosen_after_reset
hints: ['in/stages']
threads: $threads
budget_wall_s: ${MUTANT_BUDGET:-3600}
report_json: report.json
log_file: equiv.log
trace_vcd: difference.vcd
JOB

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > check.out 2>&1 || status=$?
judged=1
check_time=$(( $(date +%s) - start ))
grep -h 'Verdict' equiv.log check.out | tail -n 1 || tail -n 5 check.out
echo "$name: exit $status, synthesis ${synthesis_time} s, check ${check_time} s"
exit $status
