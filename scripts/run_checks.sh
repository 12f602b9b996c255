#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one check, keep its log and report its outcome
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "check $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log_dir/$name.log"
    echo "check $name: FAIL ($((SECONDS - start)) s), log in $log_dir/$name.log"
  fi
}

# Start the layout early, since it takes longest
make synth > "$log_dir/synth-start.log" 2>&1 &
synthesis_job=$!

check model python3 model/pipsissewa_model.py
check cases python3 model/make_cases.py --check
check dropped-timing make dropped-timing
check dropped-timing-fails-off-cycle make dropped-timing-bad
check coefficient-bench-fails-on-faults env BENCH_BUILD=build/extra_bad tb/run_extra.sh --bad
check bench-117mhz make bench-117
check signoff-function signoff run signoff/pipsissewa.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/function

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
check signoff-early signoff run signoff/pipsissewa.toml --early build/layout/scan.def \
  --out build/signoff/early

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
