#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
build=build/lat/fourstate
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

# the four-state simulator command comes from the make include: TOP FILE... +PLUSARG...
if [ -z "${SIMULATE:-}" ]; then
  echo "no four-state simulator given (SIMULATE)"
  echo "FOURSTATE FAIL"
  exit 1
fi

rtl_dir=${RTL_DIR:-rtl}
rtl="$rtl_dir/ima_pkg.sv $(ls $rtl_dir/*.sv | grep -v ima_pkg.sv)"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
files="$rtl $models tests/fourstate/fourstate_tb.sv"

status=0

$SIMULATE fourstate_tb $files > $build/pass.log 2>&1
code=$?
grep -E "^FOURSTATE|unknown or undriven" $build/pass.log
if [ $code -ne 0 ] || ! grep -q "^FOURSTATE PASS" $build/pass.log; then
  grep -E " is [xz01]+" $build/pass.log | head -20
  echo "four-state reset check failed (see $build/pass.log)"
  status=1
fi

# without rst_n and trst_n the outputs must be found unknown
$SIMULATE fourstate_tb $files +no_reset > $build/no_reset.log 2>&1
code=$?
if [ $code -eq 0 ] || ! grep -q "^FOURSTATE FAIL" $build/no_reset.log; then
  echo "four-state reset check did not fail without reset (see $build/no_reset.log)"
  status=1
else
  echo "without reset: $(grep -m1 'unknown or undriven' $build/no_reset.log), exit $code, as required"
fi

exit $status
