#!/usr/bin/env bash
# Four-state reset simulation of a netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/layout/scan.v}
work=${SIM_DIR:-$(dirname "$netlist")/xcheck}
time_limit=${SIM_TIME_LIMIT:-900}

fail() {
  echo "reset_xcheck: $*"
  echo "reset_xcheck: FAIL"
  exit 1
}

# Check the inputs
# SIMULATOR runs a four-state simulation of a file list, as tools/tools.mk
# names it. Every register starts unknown there.
[ -n "${SIMULATOR:-}" ] || fail "no simulator command (SIMULATOR is empty)"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
echo "reset_xcheck: netlist $netlist"
mkdir -p "$work"
"$root/scripts/netlist_models.sh" "$work" || fail "cannot prepare the cell models"

# Run
{
  cat "$work/models.f"
  echo "$netlist"
  echo "$root/scripts/reset_xcheck_tb.sv"
} > "$work/files.f"
echo "reset_xcheck: simulating in $work"
start=$SECONDS
timeout "$time_limit" $SIMULATOR -f "$work/files.f" --top reset_xcheck_tb > "$work/sim.log" 2>&1
status=$?
grep -E '^reset_xcheck: ' "$work/sim.log" | grep -v -E '^reset_xcheck: (PASS|FAIL)$'
echo "reset_xcheck: simulation took $((SECONDS - start)) s, log in $work/sim.log"
[ $status -ne 124 ] || fail "the simulation ran out of time after $time_limit s"
[ $status -eq 0 ] || { grep -m 5 -i "error" "$work/sim.log"; fail "the simulation ended with status $status"; }
grep -q '^reset_xcheck: PASS$' "$work/sim.log" || fail "the simulation did not report PASS"
echo "reset_xcheck: PASS"
