#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/finish/finish.v}
build=${SCAN_BUILD:-build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
verilator=${VERILATOR:-verilator}
seeds="1 2 3 4"
mkdir -p $build

if [ ! -r "$netlist" ]; then
  echo "no netlist $netlist"
  echo "SCAN FAIL"
  exit 1
fi

# the kit's verilog cell models feed their flops from specify blocks, which Verilator ignores, so the cells are read from the liberty instead
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.tmp.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "SCAN FAIL (cell models)"; exit 1; }
{ echo "// written by tests/scan/run.sh from $liberty"; cat $build/cells.tmp.v; } > $build/cells.v
rm $build/cells.tmp.v

models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# chain trace and simulation copy
trace() {
  name=$1
  shift
  python3 tests/scan/scan_chains.py "$netlist" --write $build/$name.v --lengths $build/$name.lengths "$@" > $build/$name.trace.log 2>&1
}

# the kit's pad models declare every pad inout, which Verilator refuses on the chip's input ports unless ASSIGNIN is waived
compile() {
  $verilator --binary --timing -j 1 --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-assign unique --x-initial unique --Mdir $build/$1.obj --top-module scan_tb \
    $models $build/$1.v tests/scan/scan_tb.sv > $build/$1.build.log 2>&1
}

# every seed gives the flops another random start state, with utp_clk stopped low and then high
shift_chains() {
  for level in 0 1; do
    for seed in $seeds; do
      $build/$1.obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+$seed +utp_clk=$level $(cat $build/$1.lengths) \
        > $build/$1.sim.log 2>&1
      code=$?
      if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" $build/$1.sim.log || [ $seed = 1 ]; then
        grep -E "^chain [0-9]+: (length|bit)" $build/$1.sim.log
      fi
      echo "utp_clk $level, seed $seed: $(grep -E "^SCAN|^%Error" $build/$1.sim.log | head -1)"
      [ $code -eq 0 ] && grep -q "^SCAN PASS" $build/$1.sim.log || return 1
    done
  done
}

# netlist and swapped copy
echo "netlist $netlist"
trace netlist ${SCAN_SPARE:+--spare "$SCAN_SPARE"}
traced=$?
cat $build/netlist.trace.log
[ $traced -eq 0 ] || { echo "SCAN FAIL (chains)"; exit 1; }
trace swapped --swap 2 3 || { cat $build/swapped.trace.log; echo "SCAN FAIL (swapped copy)"; exit 1; }

compile netlist &
netlist_build=$!
compile swapped &
swapped_build=$!
wait $netlist_build
netlist_compiled=$?
wait $swapped_build
swapped_compiled=$?

# two-state shift
status=0
if [ $netlist_compiled -ne 0 ]; then
  tail -20 $build/netlist.build.log
  echo "SCAN FAIL (build)"
  status=1
else
  shift_chains netlist || status=1
fi

# four-state shift from an unknown start, on the kit's own cell models
fourstate="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $(echo "$models" | grep -v -e cells.v -e slgcp)"
echo "four-state"
if [ -z "${SIMULATE:-}" ]; then
  echo "no four-state simulator given (SIMULATE)"
  echo "SCAN FAIL"
  status=1
else
  for level in 0 1; do
    $SIMULATE scan_tb $fourstate $build/netlist.v tests/scan/scan_tb.sv $(cat $build/netlist.lengths) +utp_clk=$level \
      > $build/fourstate.log 2>&1
    code=$?
    grep -E "^utp_clk|^chain [0-9]+: (length|bit)|^SCAN" $build/fourstate.log
    if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" $build/fourstate.log; then
      tail -5 $build/fourstate.log
      status=1
    fi
  done

  # without the tap reset the pad multiplexers stay unknown and every chain must fail on it
  $SIMULATE scan_tb $fourstate $build/netlist.v tests/scan/scan_tb.sv $(cat $build/netlist.lengths) +utp_clk=0 +no_tap_reset \
    > $build/no_tap_reset.log 2>&1
  code=$?
  unknown=$(grep -c -E "^chain [0-9]+: length.* [1-9][0-9]* unknown: FAIL$" $build/no_tap_reset.log)
  if [ $code -eq 0 ] || [ "$unknown" -ne 8 ]; then
    grep -E ": (PASS|FAIL)$|^SCAN" $build/no_tap_reset.log
    echo "scan check did not fail on unknown outputs without the tap reset"
    status=1
  else
    echo "without the tap reset: $(grep -m1 "unknown: FAIL" $build/no_tap_reset.log), exit $code, as required"
  fi
fi

# swapped chains must fail
echo "chains 2 and 3 swapped"
if [ $swapped_compiled -ne 0 ]; then
  tail -20 $build/swapped.build.log
  echo "scan check on the swapped copy did not build"
  status=1
elif shift_chains swapped > $build/swapped.out; then
  cat $build/swapped.out
  echo "scan check did not fail with chains 2 and 3 swapped"
  status=1
else
  grep -E ": (PASS|FAIL)$|^seed" $build/swapped.out
  failed=$(grep -E "^chain [0-9]+: length.*FAIL$" $build/swapped.out | cut -d: -f1 | tr '\n' ' ')
  if [ "$failed" = "chain 2 chain 3 " ]; then
    echo "with chains 2 and 3 swapped: chains 2 and 3 failed, as required"
  else
    echo "with chains 2 and 3 swapped: failed on ${failed:-nothing}, not on chains 2 and 3 alone"
    status=1
  fi
fi

# cut chain must fail
echo "chain 5 cut"
if trace cut --cut 5; then
  cat $build/cut.trace.log
  echo "chain trace did not fail with chain 5 cut"
  status=1
else
  echo "with chain 5 cut: $(tail -1 $build/cut.trace.log), as required"
fi

if [ $status -eq 0 ]; then
  echo "scan shift: every check passed"
else
  echo "SCAN FAIL"
fi
exit $status
