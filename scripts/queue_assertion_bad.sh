#!/usr/bin/env bash
# Shot queue bank assertions on a copy without interleaving

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${QUEUE_BAD_BUILD:-$root/build/queue_assertion_bad}
run=${QUEUE_BAD_RUN:-fields}
label=bank_access_spacing
copy=$build/copy

fail() {
  echo "queue-assertion-bad: $1"
  echo "queue-assertion-bad: FAIL"
  exit 1
}

# Copy the queue
echo "queue-assertion-bad: copying rtl/shot_queue.sv to $copy"
rm -rf "$build"
mkdir -p "$copy/rtl" || fail "cannot create $copy"
cp "$root/rtl/shot_queue.sv" "$copy/rtl/" || fail "copy failed"

# Make the top index bit the part again, so that reads and writes in order
# meet one bank on consecutive edges
sed -i \
  -e 's/write_count\[0\] == BANK_PART/write_count[BANK_ADDRESS_BITS] == BANK_PART/' \
  -e 's/ahead_index\[0\] == BANK_PART/ahead_index[BANK_ADDRESS_BITS] == BANK_PART/' \
  -e 's/write_count\[BANK_ADDRESS_BITS:1\] : ahead_index\[BANK_ADDRESS_BITS:1\]/write_count[BANK_ADDRESS_BITS-1:0] : ahead_index[BANK_ADDRESS_BITS-1:0]/' \
  -e 's/PART_BIT = TWO_CYCLE_READ ? 0 : BANK_ADDRESS_BITS/PART_BIT = BANK_ADDRESS_BITS/' \
  "$copy/rtl/shot_queue.sv"
changed=$(diff "$root/rtl/shot_queue.sv" "$copy/rtl/shot_queue.sv" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "expected 4 changed lines in the copy of rtl/shot_queue.sv, found $changed"
echo "queue-assertion-bad: interleaving removed from the copy (4 lines)"

# Run the large-field bench on the copy
# The lockstep runner builds the chip bench with a queue file of its own
# choosing, in a fraction of the sign-off's build time.
echo "queue-assertion-bad: running '$run' of pipsissewa_lf on the copy"
LOCKSTEP_BUILD="$build/bench" LOCKSTEP_QUEUE="$copy/rtl/shot_queue.sv" "$root/tb/run_lockstep.sh" chip "$run" \
  > "$build/bench.out" 2>&1
status=$?
sed 's/^/    /' "$build/bench.out"
grep -q '^build failed' "$build/bench.out" && fail "the bench did not build"
[ "$status" -ne 0 ] || fail "the bench passed, so $label did not fire"

# Require the assertion's own report in a run log
logs=()
for log in "$build"/bench/chip/*.log; do
  [ "$(basename "$log")" = build.log ] || logs+=("$log")
done
[ ${#logs[@]} -gt 0 ] || fail "no run log in $build/bench/chip"
hit=$(grep -h -m 1 "$label" "${logs[@]}" | head -n 1)
[ -n "$hit" ] || fail "the bench failed, but not on $label"
echo "queue-assertion-bad: $hit"
echo "queue-assertion-bad: PASS ($label fired, bench exit code $status)"
