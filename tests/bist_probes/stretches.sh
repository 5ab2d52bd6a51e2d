#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
sources=${BIST_PROBES_SOURCES:-.}
build=${BIST_PROBES_BUILD:-build/bist_stretches}
words=${BUFFER_WORDS:-1024}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
verilator=${VERILATOR:-verilator}
mkdir -p $build
[ -r $sources/design.json ] || { echo "no $sources/design.json"; echo "BIST STRETCHES FAIL"; exit 1; }

# cell models from the liberty, as in run.sh
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "BIST STRETCHES FAIL (cell models)"; exit 1; }

models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" $sources/design.json)

# the probe is bound into the bench, so the bench's own files are built unchanged
$verilator --binary --timing -j 2 --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --timescale 1ns/1ps --Mdir $build/obj --top-module ima_chip_tb \
  $models $files tests/bist_probes/stretch_probe.sv > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; echo "BIST STRETCHES FAIL (build)"; exit 1; }

$build/obj/Vima_chip_tb +test=bist +period_ns=10 +buffer_words=$words "$@" > $build/bist.log 2>&1
grep -h "^FIGURE bist_\|^probe:" $build/bist.log
if grep -q "^BENCH PASS" $build/bist.log && grep -q "^probe: 5 stretches, 0 errors" $build/bist.log \
   && ! grep -q "CHECK FAILED\|BENCH FAIL" $build/bist.log; then
  echo "BIST STRETCHES PASS"
else
  echo "BIST STRETCHES FAIL, see $build/bist.log"
  exit 1
fi
