#!/usr/bin/env bash
# every level from the sources to GDS, the sign-off command whole at the slice and then at the top,
# each level's hand-off after its own sign-off run, whose parasitics it takes, the drop in the shift
# workload at both levels, the project's own checks on the hand-off views with their self-tests,
# and the floorplan, scan and stage checks on the placed levels
set -u
cd "$(dirname "$0")/.."

out=build/signoff
# SIGNOFF_ARGS goes to the two whole runs, for example --record after a change that moves the figures
read -r -a whole_args <<< "${SIGNOFF_ARGS:-}"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log" | tee -a "$summary"
    tail -n 20 "$log"
  fi
  grep -h '^SIGNOFF ' "$log" | tail -n 1 | sed "s/^/     $name: /" | tee -a "$summary"
}

step build-slice make gds-slice
step signoff-slice signoff run signoff/tfa_slice.toml "${whole_args[@]}"
step handoff-slice make handoff-slice
step drop-slice-shift signoff run signoff/tfa_slice.toml -D workload=shift --only power,ir --out $out/tfa_slice-shift
step build-top make gds-top
step signoff-top signoff run signoff/tfa_top.toml "${whole_args[@]}"
step handoff-top make handoff-top
step drop-top-shift signoff run signoff/tfa_top.toml -D workload=shift --only power,ir --out $out/tfa_top-shift
step handoff-check make handoff-check
step netlist-checks make test-scripts TEST_STAGE=final
step netlist-checks-selftest make test-scripts-selftest TEST_STAGE=final
step floorplan-checks make check-floorplan check-floorplan-selftest place-check-slice place-check-selftest

echo
cat "$summary"
echo "$failed steps failed"
[ "$failed" -eq 0 ]
