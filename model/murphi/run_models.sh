#!/bin/sh
# Murphi model runs

dir=${1:-model/murphi}
build=${2:-build/murphi}
limit=${MURPHI_TIMEOUT:-300}

# Each line is: model, run name, constant overrides, expected result. The
# expected result is "pass" or the text of the property that must fail.
cases='
toggle_handshake|toggle_handshake||pass
toggle_handshake|toggle_sync_level|ASYNC_LEVEL=false|pass
toggle_handshake|toggle_plan_bad|POLICY=0|completion without a transfer
toggle_handshake|toggle_plan_one_sided_bad|POLICY=0 TWO_SIDED=false|completion without a transfer
toggle_handshake|toggle_plan_chase_bad|POLICY=0 CHECK_TRANSFERS=false|toggles chase while in reset
toggle_handshake|toggle_amended_bad|POLICY=1|completion without a transfer
ownership|ownership_buffers|PART=1|pass
ownership|ownership_banks|PART=2|pass
ownership|ownership_fill_bad|PART=1 FILL_AFTER_ALL_UP=false|fill of a buffer the engine reads
ownership|ownership_swap_in_capture_bad|PART=2 DEFER_SWAP=false|capture spans a parameter swap
ownership|ownership_no_saved_set_bad|PART=2 SAVE_SET=false|replay with a parameter set other than the captured one
ownership|ownership_bank_reset_bad|PART=2 BANK_STATE_KEPT=false|invariant "active bank complete" failed
ownership|ownership_early_grant_bad|PART=2 GRANT_AFTER_ALL_UP=false|two writers on one bank
'

passed=0
failed=0

# check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not found (apt-get install rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# add a plain run for every model that has no line above
for model in "$dir"/*.m; do
  name=$(basename "$model" .m)
  if ! printf '%s\n' "$cases" | grep -q "^$name|"; then
    cases="$cases
$name|$name||pass"
  fi
done

run_case() {
  model=$1 name=$2 overrides=$3 expect=$4
  source="$dir/$model.m"
  work="$build/$name"
  log="$work.log"

  # set the constants
  if [ ! -f "$source" ]; then
    echo "FAIL $name: $source missing"
    return 1
  fi
  cp "$source" "$work.m"
  for pair in $overrides; do
    sed -i "s/^\([[:space:]]*${pair%%=*}:\)[[:space:]].*;/\1 ${pair#*=};/" "$work.m"
  done
  for pair in $overrides; do
    if ! grep -q "^[[:space:]]*${pair%%=*}: ${pair#*=};" "$work.m"; then
      echo "FAIL $name: constant ${pair%%=*} not found"
      return 1
    fi
  done

  # generate, compile and run; expected failures run on one thread so
  # that the trace is the same every time
  threads=0
  [ "$expect" = pass ] || threads=1
  if ! rumur --threads $threads --deadlock-detection off \
       --counterexample-trace diff "$work.m" -o "$work.c" > "$work.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model (see $work.rumur.log)"
    return 1
  fi
  if ! gcc -O2 -mcx16 -o "$work" "$work.c" -lpthread > "$work.gcc.log" 2>&1; then
    echo "FAIL $name: gcc failed (see $work.gcc.log)"
    return 1
  fi
  start=$(date +%s)
  timeout "$limit" "$work" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

  # judge the result
  if [ $status -eq 124 ]; then
    echo "FAIL $name: not finished within ${limit} s"
    return 1
  fi
  found=$(grep -m 1 -E 'Assertion failed|invariant "[^"]*" failed|liveness property "[^"]*" violated|read of an undefined|out of range' "$log")
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: no error, $states, ${seconds} s"
      return 0
    fi
    echo "FAIL $name: ${found:-verifier exit $status} (see $log)"
    return 1
  fi
  if [ $status -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
    echo "PASS $name: fails as expected ($expect), $states, ${seconds} s"
    return 0
  fi
  echo "FAIL $name: expected \"$expect\", got \"${found:-no error}\" (see $log)"
  return 1
}

# run every case
printf '%s\n' "$cases" > "$build/cases.txt"
while IFS='|' read -r model name overrides expect; do
  [ -n "$model" ] || continue
  echo "run  $name"
  if run_case "$model" "$name" "$overrides" "$expect"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$build/cases.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
