#!/usr/bin/env bash
# runs every landing check; each step passes only on exit 0
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# a signoff verdict line is the last line; PARTIAL or OPEN with exit 0 passes, FAIL or ERROR does not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

# coverage from RTL freeze on
signoff_step slice-function signoff/tfa_slice.toml --only lock,design,bench,mutants,coverage
signoff_step top-function signoff/tfa_top.toml --only lock,design,bench,mutants,coverage

step slice-place make place-slice place-check-slice
step slice-place-check-selftest make place-check-selftest
step slice-equiv make equiv-slice-placed
step slice-early make early-slice
step top-early make early-top
step floorplan-check make check-floorplan-slice
step floorplan-check-selftest make check-floorplan-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
