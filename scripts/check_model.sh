#!/usr/bin/env bash
# usage: check_model.sh NAME MODEL [SED_EDIT]
set -u

name=$1
model=$2
edit=${3:-}
dir=${MODEL_DIR:?MODEL_DIR is not set}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

report() {
  printf '%-18s %-4s %10s states %5s s  %s\n' "$name" "$1" "${2:--}" "${3:--}" "$4"
}

mkdir -p "$dir"
source="$dir/$name.m"
log="$dir/$name.log"
rm -f "$dir/$name" "$dir/$name.c" "$log"

# variant of the model
if [ -n "$edit" ]; then
  sed -e "$edit" "$model" > "$source" || { report FAIL "" "" "edit failed"; exit 1; }
  if cmp -s "$model" "$source"; then
    report FAIL "" "" "edit changed nothing in $model"
    exit 1
  fi
else
  cp "$model" "$source" || { report FAIL "" "" "cannot read $model"; exit 1; }
fi

# generate and compile the checker
if ! rumur --threads "$threads" --value-type int32_t --output "$dir/$name.c" "$source" > "$dir/$name.rumur.log" 2>&1; then
  report FAIL "" "" "rumur failed, see $dir/$name.rumur.log"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/$name.cc.log" 2>&1; then
  report FAIL "" "" "compile failed, see $dir/$name.cc.log"
  exit 1
fi

# run
start=$(date +%s)
timeout "$limit" "$dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  report FAIL "$states" "$seconds" "time-out after $limit s, see $log"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$states" ]; then
  report PASS "$states" "$seconds" ""
  exit 0
fi

# first reason the checker gave
reason=$(awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]*: /, ""); print; exit }' "$log")
[ -n "$reason" ] || reason=$(grep -o 'liveness property "[^"]*" violated' "$log" | head -n 1)
[ -n "$reason" ] || reason=$(grep -o 'cover "[^"]*" not hit' "$log" | head -n 1)
[ -n "$reason" ] || reason=$(grep -m 1 -i 'deadlock' "$log")
[ -n "$reason" ] || reason="exit code $status, no result line"
report FAIL "$states" "$seconds" "$reason, see $log"
exit 1
