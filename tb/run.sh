#!/bin/sh
# Slice testbench runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${TB_BUILD:-$root/build/tb}
jobs=${TB_JOBS:-4}
only=${TB_ONLY:-}
period="+period_ns=0.941"

# The four-state simulator's command comes from the tool settings, with the plusargs
# appended. Without it every four-state run counts as failed.
four_state=${TB_FOUR_STATE:-}
binary="$build/verilator/ldpc_slice_tb"
mkdir -p "$build/logs"

runs="+test=virus
+test=rates +case=rates,back_to_back
+test=frame_end +case=frame_end,short_pause
+test=skew +case=skew,skew_gap
+test=lane_stop +case=lane_stop,stop_even,stop_odd,stop_restart,stop_timeout,restart_at_once
+test=core_reset
+test=reg_reset +case=reg_reset,frame_length,frame_length_start,frame_length_skew,frame_length_reset
+test=registers
+test=bist
+test=freeze +verilator+rand+reset+2 +verilator+seed+7
+test=reduced_rate +case=reduced_rate,reduced_pair
+test=bist_fault +fault_macro=u_window_yi,u_flag +fault_bit=37 +fault_expect=23"

# build when a source is newer than the binary
stale=0
[ -x "$binary" ] || stale=1
for file in $(cat tb/files.f); do
  [ "$stale" = 1 ] && break
  [ "$file" -nt "$binary" ] && stale=1
done
if [ "$stale" = 1 ]; then
  echo "building the testbench in Verilator"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -f tb/files.f --top-module ldpc_slice_tb --Mdir "$build/verilator" -o ldpc_slice_tb \
      > "$build/logs/verilator_build.log" 2>&1; then
    tail -20 "$build/logs/verilator_build.log"
    echo "Verilator build failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# judge a log: exit code 0, no BENCH FAIL, last line of the bench BENCH PASS
judge() {
  status=$1
  log=$2
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  if [ "$status" = 0 ] && ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
    echo pass
  else
    echo FAIL
  fi
}

passed=0
failed=0
summary=""
total_verilator=0
echo "$runs" | {
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    short=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    if [ -n "$only" ] && [ "$only" != "$short" ]; then
      continue
    fi

    # Verilator
    log="$build/logs/verilator_$short.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$binary" $plusargs $period > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total_verilator=$(echo "$total_verilator + $seconds" | bc)
    result=$(judge "$status" "$log")
    printf '%-14s verilator   %-4s %6.2f s  %s\n' "$short" "$result" "$seconds" \
      "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
    if [ "$result" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    summary="$summary$name verilator $result\n"

    # four-state simulator
    log="$build/logs/four_state_$short.log"
    if [ -z "$four_state" ]; then
      echo "$short: TB_FOUR_STATE is not set, four-state run not made" > "$log"
      result=FAIL
      seconds=0
    else
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      $four_state $plusargs $period > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=$(judge "$status" "$log")
    fi
    printf '%-14s four-state  %-4s %6.2f s\n' "$short" "$result" "$seconds"
    if [ "$result" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    summary="$summary$name four-state $result\n"
  done
  echo
  printf "Verilator runs together: %.1f s\n" "$total_verilator"
  printf "$summary" | grep FAIL | sed 's/^/failed: /'
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
}
