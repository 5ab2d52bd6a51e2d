#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-}
sources=${BSCAN_SOURCES:-build/eco/src}
build=${BSCAN_BUILD:-build/bscan_random}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
verilator=${VERILATOR:-verilator}

if [ ! -r "$sources/design.json" ]; then
  echo "no sources in $sources (make eco-src writes them)"
  echo "BSCAN RANDOM FAIL"
  exit 1
fi

# design and bench files from the design description, the rtl or a netlist in its place
field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' $sources/design.json "$1"
}
bench=$(field '" ".join(d["bench"]["files"])') || { echo "BSCAN RANDOM FAIL (design description)"; exit 1; }
top=$(field 'd["bench"]["top"]')
period=$(field 'd["clocks"][0]["period_ns"]')
bsdl=${BSCAN_BSDL:-$sources/$(field '[name for name in d["bench"]["data"] if name.endswith(".bsdl")][0]')}
if [ -n "$netlist" ]; then
  name=netlist
  seeds=${BSCAN_SEEDS:-4 5 6 7}
  if [ ! -r "$netlist" ]; then
    echo "no netlist $netlist"
    echo "BSCAN RANDOM FAIL"
    exit 1
  fi
  design=$netlist
else
  name=rtl
  seeds=${BSCAN_SEEDS:-$(seq 1 32)}
  design=$(field '" ".join(d["files"])')
fi
mkdir -p $build/$name
echo "bench of $sources on $([ $name = rtl ] && echo "its rtl" || echo "$netlist")"

# the kit's verilog cell models feed their flops from specify blocks, which Verilator ignores, so the cells are read from the liberty instead
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.tmp.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "BSCAN RANDOM FAIL (cell models)"; exit 1; }
{ echo "// written by tests/bscan_random/run.sh from $liberty"; cat $build/cells.tmp.v; } > $build/cells.v
rm $build/cells.tmp.v

models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# built as the sign-off builds the bench, with random initial values
# the kit's pad models declare every pad inout, which Verilator refuses on the chip's input ports unless ASSIGNIN is waived
$verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir $build/$name/obj --top-module $top $models $design $bench > $build/$name/build.log 2>&1 \
  || { tail -20 $build/$name/build.log; echo "BSCAN RANDOM FAIL (build)"; exit 1; }

# each seed draws another start state for every register and memory
passed=0
failed=0
for seed in $seeds; do
  log=$build/$name/seed_$seed.log
  timeout 600 $build/$name/obj/V$top +verilator+rand+reset+2 +verilator+seed+$seed +test=bscan \
    +bsdl=$bsdl +period_ns=$period > $log 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" $log && ! grep -q "^BENCH FAIL" $log; then
    passed=$((passed + 1))
    echo "seed $seed: BENCH PASS"
  else
    failed=$((failed + 1))
    echo "seed $seed: exit $code, $(grep -m1 -E "CHECK FAILED|%Error|BENCH FAIL" $log)"
  fi
done

echo "$name: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "BSCAN RANDOM FAIL"; exit 1; }
