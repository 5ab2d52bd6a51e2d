#!/bin/sh
work=$(readlink -f "$1")
top=$2
parameters=$3
original=$(readlink -f "$4")
mutated=$(readlink -f "$5")
shift 5

kit_view() {
  if [ -e "$FLOW_HOME/platforms/ihp-sg13g2/lib/$2" ]; then
    echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/$2"
  else
    echo "$PDK_ROOT/ihp-sg13g2/libs.ref/$1/lib/$2"
  fi
}
libs="$(kit_view sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib) $(kit_view sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib)"
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs="$libs $(kit_view sg13g2_sram ${macro}_slow_1p08V_125C.lib)"
done
lib_flags=$(for lib in $libs; do echo --lib $lib; done)
parameter_flags=$(for parameter in $parameters; do echo -G $parameter; done)

rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
echo "wall 0 s, exit 5" > "$work/result.txt"

# reference from the original sources, netlist from the mutated copy
(cd "$original" && gatesyn ref --top "$top" $lib_flags $parameter_flags \
  -o "$work/golden/$top.v" --findings "$work/golden/findings.txt" "$@") > "$work/reference.log" 2>&1 \
  || { echo "Verdict: no reference (see reference.log)" >> "$work/result.txt"; exit 5; }
(cd "$mutated" && gatesyn --top "$top" $lib_flags $parameter_flags --threads 2 --same-polarity --registers keep \
  --stages "$work/mutant/stages" -o "$work/mutant/$top.v" "$@") > "$work/synthesis.log" 2>&1 \
  || { echo "Verdict: no netlist of the mutant (see synthesis.log)" >> "$work/result.txt"; exit 5; }

# clocks, resets and test inputs of the block; the test inputs are held as in functional mode
has_input() {
  grep -q "^ *input .*\b$1\b" "$work/golden/$top.v"
}
clocks=""
for port in clk utp_clk tck; do
  has_input $port && clocks="$clocks${clocks:+, }'$port'"
done
resets=""
for port in rst_n trst_n; do
  has_input $port && resets="$resets${resets:+, }$port: 0"
done
constants=""
for port in scan_en test_mode; do
  has_input $port && constants="$constants${constants:+, }$port: 0"
done

{
  echo "input_paths:"
  echo "  - ['golden/$top.v', 'golden/$top.v.boxes']"
  echo "  - ['mutant/$top.v', 'golden/$top.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "reset: {$resets}"
  echo "reset_cycles: 4"
  echo "unset_registers: chosen_after_reset"
  [ -z "$constants" ] || echo "constants: {$constants}"
  # several clocks: glitches and crossings are left to the crossing checks
  [ "$clocks" = "'clk'" ] || echo "control_rule: off"
  echo "hints: ['mutant/stages']"
  echo "budget_wall_s: ${PROOF_BUDGET_S:-900}"
  echo "threads: 2"
  echo "report_json: 'report.json'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
echo "wall $(( $(date +%s) - start )) s, exit $status" > result.txt
grep -h "Verdict:" equivalence.log >> result.txt || echo "Verdict: none written" >> result.txt
grep -h "Found difference for PO" equivalence.log >> result.txt || true
exit $status
