#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
sources=${BIST_PROBES_SOURCES:-build/long_delay/src}
build=${BIST_PROBES_BUILD:-build/bist_probes}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_2048x64_c2_bm_bist}
verilator=${VERILATOR:-verilator}
mkdir -p $build
[ -r $sources/design.json ] || { echo "no $sources/design.json"; echo "BIST PROBES FAIL"; exit 1; }

# the kit's verilog cell models feed their flops from specify blocks, which Verilator ignores, so the cells are read from the liberty instead
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.tmp.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "BIST PROBES FAIL (cell models)"; exit 1; }
{ echo "// written by tests/bist_probes/run.sh from $liberty"; cat $build/cells.tmp.v; } > $build/cells.v
rm $build/cells.tmp.v

models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" $sources/design.json)

# the bench with its probes of the macros, which name the rtl's instances; the kit's pad models declare every pad
# inout, which Verilator refuses on the chip's input ports unless ASSIGNIN is waived
$verilator --binary --timing -j 2 --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-MULTIDRIVEN -DFUNCTIONAL \
  -DIMA_BENCH_PROBES --timescale 1ns/1ps --Mdir $build/obj --top-module ima_chip_tb \
  $models $files $sources/tb/ima_tb_probes.sv > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; echo "BIST PROBES FAIL (build)"; exit 1; }

# the bist run with the probes, then with a stuck-at-1 bit at an address with bit 10 set in delay buffer 5
status=0
run() {
  name=$1
  shift
  $build/obj/Vima_chip_tb +test=bist +period_ns=10 "$@" > $build/$name.log 2>&1
  grep -h "^FIGURE bist_stretch\|^FIGURE bist_window\|^probe: all\|fail bits\|CHECK FAILED" $build/$name.log
  if grep -q "^BENCH PASS" $build/$name.log && ! grep -q "BENCH FAIL" $build/$name.log; then
    echo "bist probes $name: pass"
  else
    echo "bist probes $name: FAIL, see $build/$name.log"
    status=1
  fi
}
run window
run fault +fault_buffer=5 +fault_address=1500 +fault_bit=17
[ $status -eq 0 ] && echo "BIST PROBES PASS" || echo "BIST PROBES FAIL"
exit $status
