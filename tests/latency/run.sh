#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
build=${LATENCY_BUILD:-build/lat}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
mkdir -p $build

rtl_dir=${RTL_DIR:-rtl}
rtl="$rtl_dir/ima_pkg.sv $(ls $rtl_dir/*.sv | grep -v ima_pkg.sv)"
models="$kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# the kit's pad models declare every pad inout, which Verilator refuses on the chip's input ports unless ASSIGNIN is waived
build_bench() {
  verilator --binary --timing -j 2 --threads 1 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
    --Mdir $1/obj --top-module latency_tb $rtl $models $2 > $1/build.log 2>&1 || { tail -30 $1/build.log; echo "LATENCY FAIL (build)"; exit 1; }
}

# the chip at its own NUM_GROUPS, and a copy of the bench that places it with eight groups
mkdir -p $build/groups8
sed 's/^  ima_chip dut (/  ima_chip #(.NUM_GROUPS(8)) dut (/' tests/latency/latency_tb.sv > $build/groups8/latency_tb.sv
grep -q "NUM_GROUPS(8)" $build/groups8/latency_tb.sv || { echo "the bench places no ima_chip dut"; echo "LATENCY FAIL"; exit 1; }
build_bench $build tests/latency/latency_tb.sv &
build_bench $build/groups8 $build/groups8/latency_tb.sv &
wait
[ -x $build/obj/Vlatency_tb ] && [ -x $build/groups8/obj/Vlatency_tb ] || { echo "LATENCY FAIL (build)"; exit 1; }

# group 0 alone, beside a second group on links 2 to 7, and with eight groups built beside three more
# groups of two links; the other groups carry filler and ICP cells alone
status=0
worst=0
run() {
  name=$1
  binary=$2
  shift 2
  $binary ${LATENCY_LIMIT:+"+limit=$LATENCY_LIMIT"} ${LATENCY_PLUSARGS:-} "$@" > $build/$name.log 2>&1
  code=$?
  grep -E "^latency |^maximum|^LATENCY" $build/$name.log | sed "s/^/$name: /"
  if [ $code -ne 0 ] || ! grep -q "^LATENCY PASS" $build/$name.log; then
    tail -5 $build/$name.log
    echo "latency check $name failed (see $build/$name.log)"
    status=1
  fi
  value=$(sed -n 's/^maximum latency \([0-9]*\) cycles.*/\1/p' $build/$name.log)
  [ -n "$value" ] && [ "$value" -gt $worst ] && worst=$value
}
run alone $build/obj/Vlatency_tb +load=0
run two_groups $build/obj/Vlatency_tb +load=1 +rounds=40
run eight_groups $build/groups8/obj/Vlatency_tb +load=2 +rounds=40

# the same cells against a limit of 5 cycles must fail
$build/obj/Vlatency_tb +limit=5 ${LATENCY_PLUSARGS:-} > $build/limit5.log 2>&1
code=$?
if [ $code -eq 0 ] || ! grep -q "^LATENCY FAIL" $build/limit5.log || ! grep -q "above the limit" $build/limit5.log; then
  echo "latency check did not fail with +limit=5 (see $build/limit5.log)"
  status=1
else
  echo "with +limit=5: $(grep -m1 'above the limit' $build/limit5.log), exit $code, as required"
fi

if [ $status -eq 0 ]; then
  echo "LATENCY PASS worst case $worst cycles from the capture on the framer bus"
else
  echo "LATENCY FAIL worst case $worst cycles from the capture on the framer bus"
fi
exit $status
