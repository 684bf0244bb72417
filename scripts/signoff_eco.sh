#!/usr/bin/env bash
# release 1.2: release 1.1's databases rebuilt from the frozen sources, the slice ECO on them, the
# sign-off command whole on the ECO configurations at the slice and then at the top, each level's
# hand-off after its own run, the drop in the shift workload at both levels, and the project's own
# checks on the hand-off views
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
step build-top make gds-top
step eco-slice make eco-slice
step signoff-slice signoff run signoff/tfa_slice_eco.toml "${whole_args[@]}"
step handoff-slice make handoff-eco-slice
step drop-slice-shift signoff run signoff/tfa_slice_eco.toml -D workload=shift --only power,ir --out $out/tfa_slice_eco-shift
step eco-top make eco-top
step top-kept make eco-top-kept eco-top-kept-selftest
step port-arcs make eco-port-arcs eco-port-arcs-selftest
step signoff-top signoff run signoff/tfa_top_eco.toml "${whole_args[@]}"
step handoff-top make handoff-eco-top
step drop-top-shift signoff run signoff/tfa_top_eco.toml -D workload=shift --only power,ir --out $out/tfa_top_eco-shift
step handoff-check make handoff-check
step netlist-checks make test-scripts TEST_STAGE=final

echo
cat "$summary"
echo "$failed steps failed"
[ "$failed" -eq 0 ]
