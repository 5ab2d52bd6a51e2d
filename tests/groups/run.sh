#!/bin/sh
# the bench's runs at eight groups, which the sign-off can't make, since it builds the chip at its
# default NUM_GROUPS: run.sh [SOURCES] with SOURCES holding design.json (release 1.1's by default).
# GROUPS_BUILT gives another number of groups, and GROUPS_RUNS a list of runs in place of all
set -u
cd "$(dirname "$0")/../.."
sources=${1:-build/eco/src}
build=${GROUPS_BUILD:-build/groups}
delay_buffer=${DELAY_BUFFER_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}
groups=${GROUPS_BUILT:-8}
runs=${GROUPS_RUNS:-workload rate reserve tx_lag restart tx_clav spread fill disable removal}
. tests/bench_build.sh
mkdir -p $build
[ -r $sources/design.json ] || { echo "no $sources/design.json"; echo "GROUPS FAIL"; exit 1; }

# seeds of spread: four that missed 850 while the transmit queue counted a group's cells assigned to
# links against its cap beyond the reservation, and at eight groups two that passed
case $groups in
  8) spread_seeds="9 14 19 25 1 2" ;;
  *) spread_seeds="9 15 16 17" ;;
esac

# a copy of the bench that places the chip with the chosen number of groups
sed "s/^  ima_chip dut (/  ima_chip #(.NUM_GROUPS($groups)) dut (/" $sources/tb/ima_chip_tb.sv > $build/ima_chip_tb.sv
grep -q "NUM_GROUPS($groups)" $build/ima_chip_tb.sv || { echo "the bench places no ima_chip dut"; echo "GROUPS FAIL"; exit 1; }
bench_build || { tail -20 $build/build.log; echo "GROUPS FAIL (build)"; exit 1; }

# workload: the sign-off's throughput run; rate: all eight links in one group at full rate, then paced;
# reserve: a group read at once beside one whose receive share stays full; tx_lag: a transmit link
# of a group held behind another in the framer's request order; restart: a far end that starts
# again behind the positions delivered after its links were all unusable; tx_clav: polls and cells
# of four groups at any edge with the transmit cell buffer at its limit; spread: the throughput of
# eight links whose cell boundaries lie up to a cell apart, once for each seed; fill: the transmit queue filled
# to all its slots by two held groups, an exact count of the cells inside the chip in every round;
# disable: a group disabled a few cells before an icp cell of one of its links, sixteen times, beside
# another group in traffic; removal: a link removed a few cells before its icp cell by a write that names
# the other group, seventeen times, each icp and stuff cell checked against the group of its position
status=0
for run in $runs; do
  seeds=1
  [ $run = spread ] && seeds=$spread_seeds
  for seed in $seeds; do
    name=$run
    [ $run = spread ] && name=spread_$seed
    bench_run $name +test=$run +seed=$seed && grep -q "^$groups groups built" $build/$name.log
    code=$?
    grep -h -E "groups built|FIGURE rx_cells|fill round|CHECK FAILED" $build/$name.log | head -8
    if [ $code -eq 0 ]; then
      echo "groups $name: pass"
    else
      echo "groups $name: FAIL, see $build/$name.log"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "GROUPS PASS" || echo "GROUPS FAIL"
exit $status
