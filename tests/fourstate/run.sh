#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
design=${1:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}

# the four-state simulator command comes from the make include: TOP FILE... +PLUSARG...
if [ -z "${SIMULATE:-}" ]; then
  echo "no four-state simulator given (SIMULATE)"
  echo "FOURSTATE FAIL"
  exit 1
fi

# an rtl folder, or a netlist of the chip
if [ -d "$design" ]; then
  build=${FOURSTATE_BUILD:-build/lat}/fourstate
  sources="$design/ima_pkg.sv $(ls $design/*.sv | grep -v ima_pkg.sv)"
elif [ -r "$design" ]; then
  build=${FOURSTATE_BUILD:-build/lat}/fourstate_netlist
  sources=$design
else
  echo "no rtl folder or netlist $design"
  echo "FOURSTATE FAIL"
  exit 1
fi
mkdir -p $build
echo "design $design"

models="$kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
files="$sources $models tests/fourstate/fourstate_tb.sv"

# every output pad instance of the design, each tri-state one with its enable
grep -hoE "sg13g2_IOPad(Out|TriOut|InOut)[0-9A-Za-z]* +u_pad_[A-Za-z0-9_]+" $sources | sort -u -k2 > $build/output_pads.txt
awk '$1 ~ /^sg13g2_IOPadOut/ { printf "expect_known(\"%s\", dut.%s.pad);\n", $2, $2 }
  $1 !~ /^sg13g2_IOPadOut/ { printf "expect_tristate(\"%s\", dut.%s.pad, dut.%s.c2p_en, in_reset);\n", $2, $2, $2 }' \
  $build/output_pads.txt > $build/output_pads.svh
outputs=$(wc -l < $build/output_pads.txt)
tristate=$(grep -vc "^sg13g2_IOPadOut" $build/output_pads.txt)
echo "$outputs output pads, $tristate of them tri-state"
if [ "$tristate" -eq 0 ]; then
  echo "no tri-state pad found in $design"
  echo "FOURSTATE FAIL"
  exit 1
fi

status=0

# clocks running through the reset, then with every clock stopped until rst_n has been low for 1000 cycles
for run in pass clocks_stopped; do
  plusargs=$([ $run = clocks_stopped ] && echo +clocks_stopped)
  $SIMULATE fourstate_tb +incdir+$build $files $plusargs > $build/$run.log 2>&1
  code=$?
  grep -E "^FOURSTATE|unknown or undriven" $build/$run.log
  if [ $code -ne 0 ] || ! grep -q "^FOURSTATE PASS" $build/$run.log; then
    grep -E " ns u_pad_" $build/$run.log | head -20
    echo "four-state reset check failed (see $build/$run.log)"
    status=1
  fi
done

# without rst_n and trst_n the outputs must be found unknown
$SIMULATE fourstate_tb +incdir+$build $files +no_reset > $build/no_reset.log 2>&1
code=$?
if [ $code -eq 0 ] || ! grep -q "^FOURSTATE FAIL" $build/no_reset.log; then
  echo "four-state reset check did not fail without reset (see $build/no_reset.log)"
  status=1
else
  echo "without reset: $(grep -m1 'unknown or undriven' $build/no_reset.log), exit $code, as required"
fi

exit $status
