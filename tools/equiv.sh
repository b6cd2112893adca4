#!/bin/sh
set -e

# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below
build=$(realpath "$1")
top=$2
shift 2
netlist=${EQUIV_NETLIST:-$build/synth.v}
work=$build/equiv_$(basename "$netlist" .v)
removed=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
  removed="$removed --remove-port $port"
done
rm -rf "$work"
mkdir -p "$work/in"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
gatesyn ref --top "$top" --lib "$liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" --lib "$liberty/fakeram_256x64.lib" \
  --findings "$work/in/findings.txt" $removed -o "$work/in/ref.v" "$@"
python3 "$(dirname "$0")/netlist_copy.py" "$netlist" "$work/in/net.v" ${EQUIV_REMOVE_PORTS:-}
cp -r "$build/stages" "$work/in/stages"
libraries=""
for vt in L R SL; do
  for file in "$liberty"/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*; do
    libraries="$libraries '$file',"
  done
done
libraries="$libraries '$liberty/fakeram_256x64.lib',"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%,}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 8
constants: {test_mode: 0, scan_en: 0}
clock_gates: as_enables
unset_registers: chosen_after_reset
hints: ['in/stages']
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB
cd "$work"
eqcheck --config job.yaml
