#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/layout/scan.v}
work=${SIM_DIR:-$(dirname "$netlist")/scan_sim}
seed=${SEED:-1}
time_limit=${SIM_TIME_LIMIT:-1800}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the inputs
# SIMULATOR runs a four-state simulation of a file list, as tools/tools.mk
# names it.
[ -n "${SIMULATOR:-}" ] || fail "no simulator command (SIMULATOR is empty)"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
echo "scan_shift: netlist $netlist"
mkdir -p "$work"
"$root/scripts/netlist_models.sh" "$work" || fail "cannot prepare the cell models"

# Count the chain's flops, which set its delay
# The falling-edge flops lead the chain. The last of them passes its bit on
# within the cycle, as lock-up latches do, and every other flop takes one.
counts=$(python3 "$root/scripts/count_scan_cells.py" "$netlist") || fail "cannot count the scan cells"
read -r _ rising _ falling _ spares _ lockups <<< "$counts"
echo "scan_shift: $rising rising-edge and $falling falling-edge scan flops, $lockups lock-up latches,\
 $spares spare flops"
[ "$rising" -gt 0 ] || fail "no scan flops in the netlist"
delay=$((rising + (falling > 0 ? falling - 1 : 0)))

# Run
{
  cat "$work/models.f"
  echo "$netlist"
  echo "$root/scripts/scan_shift_tb.sv"
} > "$work/files.f"
echo "scan_shift: simulating in $work"
start=$SECONDS
timeout "$time_limit" $SIMULATOR -f "$work/files.f" --top scan_shift_tb "+delay=$delay" "+seed=$seed" \
  > "$work/sim.log" 2>&1
status=$?
grep -E '^scan_shift: ' "$work/sim.log" | grep -v -E '^scan_shift: (PASS|FAIL)$'
echo "scan_shift: simulation took $((SECONDS - start)) s, log in $work/sim.log"
[ $status -ne 124 ] || fail "the simulation ran out of time after $time_limit s"
[ $status -eq 0 ] || { grep -m 5 -i "error" "$work/sim.log"; fail "the simulation ended with status $status"; }
grep -q '^scan_shift: PASS$' "$work/sim.log" || fail "the simulation did not report PASS"
echo "scan_shift: PASS"
