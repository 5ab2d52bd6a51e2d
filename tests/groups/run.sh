#!/bin/sh
# the bench's runs at eight groups, which the sign-off can't make, since it builds the chip at its
# default NUM_GROUPS: run.sh [SOURCES] with SOURCES holding design.json (release 1.1's by default)
set -u
cd "$(dirname "$0")/../.."
sources=${1:-build/eco/src}
build=${GROUPS_BUILD:-build/groups}
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
. tests/bench_build.sh
mkdir -p $build
[ -r $sources/design.json ] || { echo "no $sources/design.json"; echo "GROUPS FAIL"; exit 1; }

# a copy of the bench that places the chip with eight groups
sed 's/^  ima_chip dut (/  ima_chip #(.NUM_GROUPS(8)) dut (/' $sources/tb/ima_chip_tb.sv > $build/ima_chip_tb.sv
grep -q "NUM_GROUPS(8)" $build/ima_chip_tb.sv || { echo "the bench places no ima_chip dut"; echo "GROUPS FAIL"; exit 1; }
bench_build || { tail -20 $build/build.log; echo "GROUPS FAIL (build)"; exit 1; }

# workload: the sign-off's throughput run; rate: all eight links in one group at full rate, then paced;
# reserve: a group read at once beside one whose receive share stays full; tx_lag: a transmit link
# of a group held behind another in the framer's request order; restart: a far end that starts
# again behind the positions delivered after its links were all unusable; tx_clav: polls and cells
# of four groups at any edge with the transmit cell buffer at its limit
status=0
for run in workload rate reserve tx_lag restart tx_clav; do
  bench_run $run +test=$run && grep -q "^8 groups built" $build/$run.log
  code=$?
  grep -h -E "groups built|FIGURE rx_cells|CHECK FAILED" $build/$run.log | head -5
  if [ $code -eq 0 ]; then
    echo "groups $run: pass"
  else
    echo "groups $run: FAIL, see $build/$run.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "GROUPS PASS" || echo "GROUPS FAIL"
exit $status
