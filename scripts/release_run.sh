#!/usr/bin/env bash
# Release run in a clean checkout
#
# Usage: scripts/release_run.sh signoff|signoff-lf COMMIT [THREADS] [--record]
#
# Run it from the top of a fresh clone. The sign-off runs with the release
# bars. The sign-off refuses to write runs/signoff.csv under them, so a new
# layout is first signed off with --record, which runs the same make without
# the release bars and writes the run's figures to runs/signoff.csv. Each
# start writes a log of its own,
# build/release_logs/TARGET-COMMIT-START.log, and never appends to an older
# one. The make runs in a process group of its own, so that stopping the run
# (kill -- -PGID, printed at the start) stops the sign-off and every step
# with it. A stop sent to make alone leaves its recipe running.

set -u

target=${1:?target, signoff or signoff-lf}
commit=${2:?commit to release}
threads=${3:-8}
record=${4:-}

case "$target" in
  signoff|signoff-lf) ;;
  *) echo "release_run: target must be signoff or signoff-lf, not $target"; exit 2 ;;
esac
case "$record" in
  ""|--record) ;;
  *) echo "release_run: the fourth argument may only be --record, not $record"; exit 2 ;;
esac

# Check the clone
head=$(git rev-parse HEAD) || exit 2
wanted=$(git rev-parse "$commit^{commit}") || exit 2
if [ "$head" != "$wanted" ]; then
  echo "release_run: this clone is at $head, not at $wanted"
  exit 2
fi
changes=$(git status --porcelain --untracked-files=normal | grep -v '^?? build$')
if [ -n "$changes" ]; then
  echo "release_run: this clone differs from its commit:"
  echo "$changes"
  exit 2
fi

# Open the start's own log
mkdir -p build/release_logs
start=$(date -u +%Y%m%dT%H%M%SZ)
log=build/release_logs/$target-${head:0:7}-$start.log
if [ -e "$log" ]; then
  echo "release_run: $log exists already"
  exit 2
fi

# Run the make in a process group of its own
{
  echo "release_run: make $target at $head on $threads threads${record:+, recording (no release bars)}, started $start"
  echo "release_run: $(signoff --version 2>&1 | head -n 1)"
} | tee "$log"
began=$(date +%s)
if [ -n "$record" ]; then
  bars="--record"
else
  bars="--release"
fi
setsid make --no-print-directory "$target" SIGNOFF_ARGS="$bars -j $threads" FLOW_THREADS="$threads" \
  >> "$log" 2>&1 &
make_pid=$!
echo "release_run: make runs as process group $make_pid, log in $log" | tee -a "$log"
wait $make_pid
status=$?

# Close the log with the make's own status and the steps' lines
{
  echo "release_run: steps"
  grep -E '^signoff: step |^SIGNOFF (PASS|FAIL|ERROR)' "$log" | sed 's/^/  /'
  echo "release_run: make exited $status after $(( $(date +%s) - began )) s"
} > "$log.summary"
cat "$log.summary" | tee -a "$log"
rm -f "$log.summary"
exit $status
