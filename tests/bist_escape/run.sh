#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-}
build=${BIST_ESCAPE_BUILD:-build/bist_escape}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
rtl_dir=${BIST_ESCAPE_RTL:-rtl}
bench=${BIST_ESCAPE_BENCH:-tests/bist_escape/bist_escape_tb.sv}
jtag=${BIST_ESCAPE_JTAG:-tb/ima_tb_jtag.sv}
verilator=${VERILATOR:-verilator}

if [ -n "$netlist" ]; then
  name=netlist
  if [ ! -r "$netlist" ]; then
    echo "no netlist $netlist"
    echo "BIST ESCAPE FAIL"
    exit 1
  fi
  design=$netlist
  lookup="--netlist $netlist"
else
  name=rtl
  design="$rtl_dir/ima_pkg.sv $(ls $rtl_dir/*.sv | grep -v ima_pkg.sv)"
  lookup="--rtl $rtl_dir"
fi
mkdir -p $build/$name

# the kit's verilog cell models feed their flops from specify blocks, which Verilator ignores, so the cells are read from the liberty instead
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.tmp.v" > $build/cells.log 2>&1 \
  || { cat $build/cells.log; echo "BIST ESCAPE FAIL (cell models)"; exit 1; }
{ echo "// written by tests/bist_escape/run.sh from $liberty"; cat $build/cells.tmp.v; } > $build/cells.v
rm $build/cells.tmp.v

models="$build/cells.v tests/scan/sg13g2_slgcp_1.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/$delay_buffer.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# the utopia clock select and the port b clock pins, by instance name in the rtl hierarchy or the flat netlist
echo "design $(echo $design | cut -d' ' -f1)$([ $name = rtl ] && echo " and the rest of $rtl_dir/")"
python3 tests/bist_escape/find_paths.py $lookup > $build/$name/bist_escape_paths.svh 2> $build/$name/lookup.log
code=$?
cat $build/$name/lookup.log
[ $code -eq 0 ] || { echo "BIST ESCAPE FAIL (lookup)"; exit 1; }

# the kit's pad models declare every pad inout, which Verilator refuses on the chip's input ports unless ASSIGNIN is waived
$verilator --binary --timing -j 2 --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --Mdir $build/$name/obj --top-module bist_escape_tb -I$build/$name \
  $models $design $jtag $bench > $build/$name/build.log 2>&1 \
  || { tail -20 $build/$name/build.log; echo "BIST ESCAPE FAIL (build)"; exit 1; }

# registers start at zero, the state in which a collar that never ran reads as passed
simulate() {
  $build/$name/obj/Vbist_escape_tb "$@" ${BIST_ESCAPE_PLUSARGS:-} > $build/$name/$run.log 2>&1
  code=$?
  grep -E "^[0-9].*memory test|^fail bits|^port b|^memory test|^BIST ESCAPE" $build/$name/$run.log
  [ $code -eq 0 ] && grep -q "^BIST ESCAPE PASS" $build/$name/$run.log
}

status=0
echo "utp_clk stopped, select free"
run=clocked
simulate || status=1
echo "utp_clk stopped, select held on it"
run=escape
simulate +escape || status=1

# the same expectation on a test whose port b did run must fail
echo "escape expected, select free"
run=inverted
if simulate +expect_escape > $build/$name/inverted.out; then
  cat $build/$name/inverted.out
  echo "the check passed a test whose port b ran"
  status=1
else
  echo "with the select free: $(grep -m1 '^fail bits' $build/$name/inverted.log), as required"
fi

if [ $status -eq 0 ]; then
  echo "bist escape: every check passed"
else
  echo "BIST ESCAPE FAIL"
fi
exit $status
