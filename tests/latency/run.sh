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
verilator --binary --timing -j 2 --threads 1 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --Mdir $build/obj --top-module latency_tb $rtl $models tests/latency/latency_tb.sv \
  > $build/build.log 2>&1 || { tail -30 $build/build.log; echo "LATENCY FAIL (build)"; exit 1; }

status=0

$build/obj/Vlatency_tb ${LATENCY_LIMIT:+"+limit=$LATENCY_LIMIT"} ${LATENCY_PLUSARGS:-} > $build/pass.log 2>&1
code=$?
grep -E "^cell |^maximum|^LATENCY" $build/pass.log
if [ $code -ne 0 ] || ! grep -q "^LATENCY PASS" $build/pass.log; then
  tail -5 $build/pass.log
  echo "latency check failed (see $build/pass.log)"
  status=1
fi

# the same cells against a limit of 5 cycles must fail
$build/obj/Vlatency_tb +limit=5 ${LATENCY_PLUSARGS:-} > $build/limit5.log 2>&1
code=$?
if [ $code -eq 0 ] || ! grep -q "^LATENCY FAIL" $build/limit5.log || ! grep -q "above the limit" $build/limit5.log; then
  echo "latency check did not fail with +limit=5 (see $build/limit5.log)"
  status=1
else
  echo "with +limit=5: $(grep -m1 'above the limit' $build/limit5.log), exit $code, as required"
fi

exit $status
