#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

# Run both parts side by side, each in a process of its own
# A level's output goes to a file and is shown once it ends, so that the two
# do not interleave. The counts of both make the closing line.
if [ $# -eq 0 ]; then
  mkdir -p build/checks
  for level in pipsissewa pipsissewa_lf; do
    echo "checks: starting $level, output in build/checks/$level.out"
    "$0" "$level" > "build/checks/$level.out" 2>&1 &
    eval "job_$level=\$!"
  done
  passed=0
  failed=0
  for level in pipsissewa pipsissewa_lf; do
    eval "wait \$job_$level"
    cat "build/checks/$level.out"
    counts=$(tail -n 1 "build/checks/$level.out")
    if [[ ! "$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
      echo "checks: $level ended without its counts"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

level=$1
export LEVEL=$level
config=signoff/$level.toml
layout=$(make --no-print-directory -s print-layout-dir LEVEL="$level")
log_dir=build/checks/$level
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Run one check, keep its log and write its outcome
# Write each outcome to a file of its own and print a failure's report in
# one piece, because the lanes run checks side by side.
check() {
  local name=$1
  shift
  local start=$SECONDS report
  echo "check $level $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    echo "check $level $name: PASS ($((SECONDS - start)) s)"
  else
    echo fail > "$log_dir/$name.result"
    report=$(tail -n 25 "$log_dir/$name.log"
      echo "check $level $name: FAIL ($((SECONDS - start)) s), log in $log_dir/$name.log")
    echo "$report"
  fi
  return 0
}

# Run the sign-off's function checks
# Give the sign-off 28 cores, four for each of its seven bench builds, so
# that every build starts at once. It books four cores for a build that
# spends nearly all its time compiling one large file on one core, and at
# its default of one job a core it built a part's five large benches in two
# waves of about 350 s.
function_checks() {
  check signoff-function signoff run "$config" --only lock,design,bench,mutants,coverage -j 28 \
    --out "build/signoff/function_$level"
}

# Run the level's own benches
# Compile the 117.6 MHz bench's C++ at -O0, as the lockstep runner does. Its
# main block is one large function that takes over ten minutes at -Os and
# under one at -O0, and the two runs last seconds either way.
benches() {
  # Reset values of the host receiver from an unknown state
  check reset-state make reset-state
  check reset-state-fails-on-release-7.0-receiver make reset-state-bad

  if [ "$level" = pipsissewa ]; then
    check bench-117mhz env BENCH_JOBS=4 CXXFLAGS=-O0 make bench-117
    check coefficient-bench-fails-on-faults env BENCH_BUILD=build/extra_bad tb/run_extra.sh --bad
    check host-flush-proof make host-flush-proof
    check host-flush-proof-fails-on-earlier-receivers make host-flush-proof-bad
  fi

  # Two-cycle bank reads of the large-field part
  # Its runs at 8.5 ns, which take a bench build of their own, are left to
  # make signoff-lf.
  if [ "$level" = pipsissewa_lf ]; then
    check queue-lockstep make queue-lockstep
    check queue-lockstep-fails-on-changed-queue make queue-lockstep-bad
    check queue-assertion-fires-without-interleave make queue-assertion-bad
    check rtl-equivalence make rtl-equivalence
    check rtl-equivalence-fails-on-changed-queue make rtl-equivalence-bad
  fi
}

# Check the sources, then the layout from synthesis to the early sign-off
# Keep the layout checks in one lane, since they share files.
sources_and_layout() {
  if [ "$level" = pipsissewa ]; then
    check model python3 model/pipsissewa_model.py
    check cases python3 model/make_cases.py --check
    check dropped-timing-fails-off-cycle make dropped-timing-bad
  fi
  check dropped-timing make dropped-timing

  check synthesis make synth
  check equivalence make equivalence
  check placement make place
  check flow-check make flow-check
  check placed-test-modes make place-modes
  check placed-equivalence make equivalence-placed
  check scan-chain make scan check-scan
  check scan-chain-fails-on-cut make check-scan-cut
  check scan-chain-fails-on-closed-gate make check-scan-gate
  check scan-chain-fails-on-ungated-output make check-scan-output
  check scan-shift make scan-sim
  check scan-shift-fails-on-cut make scan-sim-cut
  check reset-xcheck make xcheck
  check reset-xcheck-fails-without-reset make xcheck-no-reset
  check floorplan make check-floorplan
  check floorplan-fails-on-notch-cell make check-floorplan-notch
  check floorplan-fails-on-other-outline make check-floorplan-outline
  check signoff-early signoff run "$config" --early "$layout/scan.def" --out "build/signoff/early_$level"
}

# Start the lanes, longest first
lanes=(function_checks benches sources_and_layout)
lane_jobs=()
for lane in "${lanes[@]}"; do
  "$lane" &
  lane_jobs+=($!)
done

# Wait for every lane
# Count a lane that stops early as a failure, since it leaves checks unrun.
failures=()
for index in "${!lanes[@]}"; do
  if ! wait "${lane_jobs[index]}"; then
    echo "checks: lane ${lanes[index]} of $level stopped early"
    failures+=("lane-${lanes[index]}")
  fi
done

# Count the outcomes
passed=0
for result in "$log_dir"/*.result; do
  [ -e "$result" ] || continue
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = pass ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
failed=${#failures[@]}

if [ $failed -gt 0 ]; then
  echo "failed in $level: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
