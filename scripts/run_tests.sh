#!/bin/sh
# runs every CI check, each to the end, and prints one summary line
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
for check in bsdl-check function function-eco ci check-feed latency fourstate bist-escape bsdl-check-ld function-ld ld-ci; do
  if make --no-print-directory "$check" > "build/test/$check.log" 2>&1; then
    echo "PASS $check"
    passed=$((passed + 1))
  else
    echo "FAIL $check (build/test/$check.log):"
    tail -15 "build/test/$check.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
