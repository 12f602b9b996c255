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
passed=0
failed=0
failures=()

# Run one check, keep its log and report its outcome
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "check $level $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check $level $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log_dir/$name.log"
    echo "check $level $name: FAIL ($((SECONDS - start)) s), log in $log_dir/$name.log"
  fi
}

# Start the layout early, since it takes longest
make synth > "$log_dir/synth-start.log" 2>&1 &
synthesis_job=$!

# Checks of the sources that the standard part's run alone makes
if [ "$level" = pipsissewa ]; then
  check model python3 model/pipsissewa_model.py
  check cases python3 model/make_cases.py --check
  check dropped-timing-fails-off-cycle make dropped-timing-bad
  check coefficient-bench-fails-on-faults env BENCH_BUILD=build/extra_bad tb/run_extra.sh --bad
  check bench-117mhz env BENCH_JOBS=4 make bench-117
fi

# Two-cycle bank reads of the large-field part
# Its runs at 8.5 ns, which take a bench build of their own, are left to
# make signoff-lf.
if [ "$level" = pipsissewa_lf ]; then
  check queue-lockstep make queue-lockstep
  check queue-lockstep-fails-on-changed-queue make queue-lockstep-bad
  check queue-assertion-fires-without-interleave make queue-assertion-bad
fi
check dropped-timing make dropped-timing
check signoff-function signoff run "$config" --only lock,design,bench,mutants,coverage \
  --out "build/signoff/function_$level"

wait $synthesis_job
check synthesis make synth
check equivalence make equivalence
check placement make place
check flow-check make flow-check
check placed-test-modes make place-modes
check placed-equivalence make equivalence-placed
check scan-chain make scan check-scan
check scan-chain-fails-on-cut make check-scan-cut
check scan-chain-fails-on-closed-gate make check-scan-gate
check scan-shift make scan-sim
check scan-shift-fails-on-cut make scan-sim-cut
check reset-xcheck make xcheck
check reset-xcheck-fails-without-reset make xcheck-no-reset
check floorplan make check-floorplan
check floorplan-fails-on-notch-cell make check-floorplan-notch
check floorplan-fails-on-other-outline make check-floorplan-outline
check signoff-early signoff run "$config" --early "$layout/scan.def" --out "build/signoff/early_$level"

if [ $failed -gt 0 ]; then
  echo "failed in $level: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
