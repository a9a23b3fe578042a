#!/usr/bin/env bash
# runs every bench run with one simulator command and judges each log as sign-off does
# usage: tb/run_bench.sh LOG_DIR PERIOD_NS "RUN ..." COMMAND...
set -u

log_dir=$1
period_ns=$2
runs=$3
shift 3

mkdir -p "$log_dir"
failed=0
start=$(date +%s%N)

for run in $runs; do
  plusargs="+${run//,/ +}"
  log="$log_dir/${run//[=,]/_}.log"
  run_start=$(date +%s%N)
  "$@" $plusargs "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - run_start) / 1000000))

  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6d ms  %s\n' "$run" "$verdict" "$milliseconds" \
    "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')"
  [ "$verdict" = PASS ] || grep -m 5 -e 'BENCH ERROR' -e '%Error' -e 'error' "$log" | sed 's/^/    /'
done

total=$((($(date +%s%N) - start) / 1000000))
printf 'all runs: %d ms wall time, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
