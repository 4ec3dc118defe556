#!/bin/bash
expect=$1
list=$2
top=$3
run=$4
log=$5
seed=$6
# POWERUP_PLUSARGS, if set, is passed to every run (the stuck-at runs name their fault so)

fault_checks="new request unknown|source ready unknown|load select unknown|register file never held|before cfg_rst_n was ever asserted|sources were never held"

# The ts_ runs start the top's flops at random, from the seed
options=()
case $run in
  ts_*) options=(--two-state=random:$seed --two-state-module aec_top) ;;
esac

start=$(date +%s.%N)
timeout 300 poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 1 --build-threads 1 \
  "${options[@]}" +test="$run" $POWERUP_PLUSARGS > "$log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')

verdict=$(grep -oE 'BENCH (PASS|FAIL).*' "$log" | tail -1)
first_error=$(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR: [^ ]* //')

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$first_error" ]; then
    echo "$run: pass, $seconds s"
    exit 0
  fi
  echo "$run: FAIL (exit $status, ${verdict:-no verdict}), $seconds s: ${first_error:-see $log}"
  exit 1
fi

# A fault run must fail, and first on a check of the handshake or of the core's configuration load
if [ $status -eq 124 ]; then
  echo "$run: timed out after $seconds s, log in $log"
  exit 1
fi
if [ "$verdict" = "BENCH PASS" ] || [ $status -eq 0 ]; then
  echo "$run: passed, but the release RTL should fail it (exit $status, ${verdict:-no verdict})"
  exit 1
fi
if [[ "$verdict" != "BENCH FAIL"* ]] || ! grep -qE "$fault_checks" <<< "$first_error"; then
  echo "$run: failed, but not first on a power-up check (exit $status, ${verdict:-no verdict}): ${first_error:-see $log}"
  exit 1
fi
echo "$run: failed as expected, $seconds s: $first_error"
