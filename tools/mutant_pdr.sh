#!/bin/sh
set -e

# usage: mutant_pdr.sh BUILD TOP PATCH RTL_FILES...
# a product of the unchanged and the mutated module, both powered up in one state and reset together,
# proved by property-directed reachability where the equivalence checker finds no relation

# a failure before the verdict exits with 5, so that it is never read as a difference
trap 'code=$?; if [ $code -ne 0 ] && [ -z "$judged" ]; then echo "$name: failed before a verdict"; exit 5; fi' EXIT

mkdir -p "$1"
build=$(realpath "$1")
top=$2
patch=$3
shift 3
name=$(basename "$patch" .patch)
[ "$patch" = none ] && name=unchanged
work=$build/pdr_$top/$name
source=$(realpath "${MUTANT_SOURCE:-.}")
tools=$(realpath "$(dirname "$0")")
gate_cell=ICGx1_ASAP7_75t_L
macro=fakeram_256x64

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
for file in "$@"; do
  for side in gold gate; do
    mkdir -p "$work/$side/$(dirname "$file")"
    cp "$source/$file" "$work/$side/$file"
  done
done
if [ "$patch" != none ]; then
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$work/gate" < "$patch"
fi

# each side flattened on its own, since both define the same modules; the clock gate and the macro stay boxes
cat > "$work/boxes.v" <<BOXES
(* blackbox *) module $gate_cell(output GCLK, input CLK, input ENA, input SE); endmodule
(* blackbox *) module $macro(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
BOXES
for side in gold gate; do
  (cd "$work/$side" && yosys -q -l read.log -p "read_verilog -lib ../boxes.v; read_slang --top $top --single-unit \
      --compat vcs --ignore-timing --ignore-assertions --timescale 1ns/1ps $*; hierarchy -top $top; proc; \
      flatten; memory -nomap; memory_map; delete t:\$print t:\$scopeinfo; opt_clean; rename $top $side; \
      write_rtlil ../$side.il")
done

start=$(date +%s)
yosys -q -l "$work/miter.log" -p "read_verilog -lib $work/boxes.v; read_rtlil $work/gold.il; \
  read_rtlil $work/gate.il; miter -equiv -flatten gold gate miter; hierarchy -top miter; write_json $work/miter.json"
python3 "$tools/mutant_miter.py" "$work/miter.json" "$work/coupled.json" "$work/proof_top.sv" \
  ${MUTANT_PDR_OPTIONS:---clock clk --clock hclk --reset rst_n=0 --reset hresetn=0 --constant test_mode=0 --constant scan_en=0} \
  --box $macro

cd "$work"
yosys -q -l aig.log -p "read_json coupled.json; read_verilog -formal -sv proof_top.sv; prep -top proof_top; \
  flatten; async2sync; setundef -undriven -anyseq; setundef -zero; opt -fast; techmap; opt -fast; dffunmap; \
  setundef -zero; aigmap; opt_clean; \
  write_aiger -zinit -map proof.aim proof.aig" 2> aig.warnings

# the registers that match are merged by induction, under the constraints folded into the property;
# where the property is not left constant, property-directed reachability takes the rest
cat > proof.abc <<ABC
read_aiger proof.aig
fold
print_stats
&get
&scorr -v
&put
print_stats
write_aiger -s reduced.aig
pdr -v -T ${MUTANT_BUDGET:-3600}
ABC
status=0
timeout $(( ${MUTANT_BUDGET:-3600} + 300 )) yosys-abc -f proof.abc > proof.log 2>&1 || status=$?
# an output left at constant zero with no registers is proved by the correspondence alone
if [ "$(head -n 2 reduced.aig 2>/dev/null | tr '\n' ' ' | awk '{print $4, $5, $7}')" = "0 1 0" ]; then
  result="proved by correspondence"
else
  result=$(grep -E '^Property (proved|DISPROVED|UNDECIDED)|was asserted' proof.log | tail -n 1)
fi
echo "$name: ${result:-no result}, exit $status, $(( $(date +%s) - start )) s"
judged=1
case $result in
  proved*|"Property proved"*) exit 0 ;;
  *asserted*|*DISPROVED*) exit 1 ;;
  *) exit 2 ;;
esac
