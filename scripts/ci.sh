#!/bin/bash
# Landing checks in two lanes that run side by side: the front end (benches,
# coverage, mutants, own simulations) and the flow (slice through placement,
# top synthesis, early sign-off runs). Any failed step fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
rm -f "$logs"/*.verdict

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "$logs/$name.verdict"
  else
    echo "FAIL $name $((SECONDS - start))" > "$logs/$name.verdict"
  fi
  cat "$logs/$name.verdict"
}


front_lane() {
  step check_tmr_selftest make --no-print-directory check-tmr-selftest
  step front_top make --no-print-directory front-top
  step front_slice make --no-print-directory front-slice
  step upset make --no-print-directory upset
  step ports make --no-print-directory ports
  step xstate make --no-print-directory xstate
  step reset_check make --no-print-directory reset-check
}

flow_lane() {
  step flow_slice make --no-print-directory ci-flow
  step domains_slice make --no-print-directory check-domains-slice \
    CHECK_SLICE_DB=build/pfb_slice/results/ihp-sg13g2/pfb_slice/base/3_3_place_gp.odb
  step checks_selftest make --no-print-directory check-domains-selftest check-utilisation-selftest spef-opens-selftest \
    check-em-hand check-antenna-gds-selftest signoff-selftest
  step check_tmr_slice make --no-print-directory check-tmr-slice
  step check_tmr_top make --no-print-directory check-tmr-top
  step early_top make --no-print-directory early-top
}

front_lane &
front=$!
flow_lane &
flow=$!
wait $front $flow

echo
failed=0
for verdict in "$logs"/*.verdict; do
  read -r state name seconds < "$verdict"
  printf '%-20s %-4s %5s s\n' "$name" "$state" "$seconds"
  if [ "$state" != pass ]; then
    failed=$((failed + 1))
    echo "--- last lines of $logs/$name.log"
    tail -n 30 "$logs/$name.log"
  fi
done
for name in front_top front_slice early_top; do
  grep -h '^SIGNOFF ' "$logs/$name.log" 2>/dev/null | sed "s/^/$name: /"
done
grep -h '^SIGNOFF ' build/ci/early_slice/*.log "$logs/flow_slice.log" 2>/dev/null | sed 's/^/early_slice: /' | head -1
expected=13
count=$(ls "$logs"/*.verdict | wc -l)
if [ "$count" -ne $expected ]; then
  echo "ci: $count of $expected steps reported a verdict"
  failed=$((failed + 1))
fi
echo "ci: $failed failed"
[ $failed -eq 0 ]
