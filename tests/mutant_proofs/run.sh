#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
build=${MUTANT_PROOF_BUILD:-build/mutant_proofs}
cases=tests/cases/mutants
rtl="rtl/ima_pkg.sv $(ls rtl/*.sv | grep -v ima_pkg.sv)"

# the equivalence job comes from the make include: WORK TOP PARAMETERS ORIGINAL MUTATED FILE...
if [ -z "${MUTANT_PROOF:-}" ]; then
  echo "no equivalence job given (MUTANT_PROOF)"
  echo "MUTANT PROOFS FAIL"
  exit 1
fi

# the survivors of the draw unless mutants are named, optionally at one block (7@ima_merge)
if [ $# -eq 0 ]; then
  set -- $(awk '!/^#/ && $3 == "survived" { print $1 "@" $2 }' $cases/mutants.txt)
fi

mkdir -p $build
summary=$build/summary.txt
: > $summary
status=0
for name in "$@"; do
  entries=$(awk -v name="$name" '!/^#/ && NF && ($1 == name || $1 "@" $2 == name) { print $1 "@" $2 "@" $4 }' $cases/mutants.txt)
  if [ -z "$entries" ]; then
    echo "mutant $name: not listed in $cases/mutants.txt" | tee -a $summary
    status=1
    continue
  fi
  for entry in $entries; do
    mutant=${entry%%@*}
    block=$(echo $entry | cut -d@ -f2)
    parameters=$(echo $entry | cut -d@ -f3)
    work=$build/$mutant-$block

    # mutated copy of the sources
    rm -rf $work
    mkdir -p $work/src
    cp -r rtl $work/src/
    if [ "$mutant" != unchanged ] && ! patch -s -p1 -F0 -d $work/src < $cases/mutant_$mutant.patch; then
      echo "mutant $mutant: the patch does not apply" | tee -a $summary
      status=1
      continue
    fi

    start=$(date +%s)
    $MUTANT_PROOF $work/proof $block "$parameters" . $work/src $rtl
    code=$?
    wall=$(( $(date +%s) - start ))
    case $code in
      0) verdict="equivalent" ;;
      1) verdict="not equivalent"; status=1 ;;
      *) verdict="no answer (exit $code)"; status=1 ;;
    esac
    result=$work/proof/result.txt
    difference=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/, first difference at \1/p' $result 2>/dev/null | head -1)
    echo "mutant $mutant at the ports of $block: $verdict in $wall s, equivalence $(head -1 $result 2>/dev/null | sed 's/^wall //; s/,.*//')$difference" | tee -a $summary
  done
done

if [ $status -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
fi
exit $status
