#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
build=${MUTANT_TRACE_BUILD:-build/mutant_traces}
cases=tests/cases/mutants
tests=${TRACE_TESTS:-"registers bscan links resets queue delay bist lods stuff rejoin bist_stopped workload"}
seed=${TRACE_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
verilator=${VERILATOR:-verilator}

if [ $# -eq 0 ]; then
  set -- $(awk '!/^#/ && $3 == "survived" { print $1 }' $cases/mutants.txt)
fi
mkdir -p $build

# cell models read from the liberty, as for the bist escape check
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "PORT TRACE FAIL (cell models)"; exit 1; }
models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench="tb/ima_bench_pkg.sv tb/ima_chip_tb.sv tb/ima_tb_atm.sv tb/ima_tb_framer.sv tb/ima_tb_jtag.sv
  tb/ima_tb_phy.sv tb/ima_tb_spi.sv tests/mutant_proofs/port_monitor.sv"

# the bench with the port monitor bound into the chip, on the sources or on a mutated copy
build_bench() {
  root=$1
  work=$2
  rtl="$root/rtl/ima_pkg.sv $(ls $root/rtl/*.sv | grep -v ima_pkg.sv)"
  $verilator --binary --timing -j ${TRACE_JOBS:-4} --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir $work/obj --top-module ima_chip_tb -o bench -Itb $models $rtl $bench > $work/build.log 2>&1
}

run_tests() {
  work=$1
  for test in $tests; do
    $work/obj/bench +verilator+seed+$seed +verilator+rand+reset+1 +test=$test +seed=$seed +period_ns=10 \
      +port_trace=$work/$test-$seed.ports > $work/$test-$seed.log 2>&1
    grep -q "^BENCH PASS" $work/$test-$seed.log || { echo "$(basename $work): $test does not pass at seed $seed"; status=1; }
  done
}

# TRACE_REUSE=1 keeps the benches of an earlier call, for another seed
built() {
  [ "${TRACE_REUSE:-0}" = 1 ] && [ -x $1/obj/bench ]
}

status=0
mkdir -p $build/original
if ! built $build/original; then
  build_bench . $build/original || { tail -20 $build/original/build.log; echo "PORT TRACE FAIL (build)"; exit 1; }
fi
run_tests $build/original

for mutant in "$@"; do
  work=$build/$mutant
  if ! built $work; then
    rm -rf $work
    mkdir -p $work/src
    cp -r rtl $work/src/
    patch -s -p1 -F0 -d $work/src < $cases/mutant_$mutant.patch || { echo "mutant $mutant: the patch does not apply"; status=1; continue; }
    build_bench $work/src $work || { tail -20 $work/build.log; echo "mutant $mutant: build failed"; status=1; continue; }
  fi
  run_tests $work
  for test in $tests; do
    original=$build/original/$test-$seed.ports
    traced=$work/$test-$seed.ports
    if cmp -s $original $traced; then
      echo "mutant $mutant, $test, seed $seed: pins alike, $(wc -l < $traced) changes"
    else
      first=$(diff $original $traced | sed -n 's/^< \([0-9.]* ns\).*/\1/p' | head -1)
      echo "mutant $mutant, $test, seed $seed: pins differ from $first"
    fi
  done
done
exit $status
