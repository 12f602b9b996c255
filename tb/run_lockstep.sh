#!/usr/bin/env bash
# Shot queue lockstep runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-}
[ $# -gt 0 ] && shift
jobs=${LOCKSTEP_JOBS:-4}
build=${LOCKSTEP_BUILD:-$root/build/queue_lockstep}
case "$build" in /*) ;; *) build=$PWD/$build ;; esac
queue=${LOCKSTEP_QUEUE:-$root/rtl/shot_queue.sv}
case "$queue" in /*) ;; *) queue=$PWD/$queue ;; esac
release=${LOCKSTEP_RELEASE:-af5f1eddfb587f5bee75571f172d7755097b8c9a}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

usage() {
  echo "usage: tb/run_lockstep.sh random [SEED ...] | chip [PATTERN ...]"
  echo "0 passed, 1 failed"
  exit 1
}
case "$mode" in random | chip) ;; *) usage ;; esac

# Take release 4.0's queue, package and bank wrappers from git
# Each gets a suffix, so the release queue builds beside the current RTL
# whatever the current package and wrappers hold.
release_dir=$build/release_4
mkdir -p "$release_dir"
if ! git -C "$root" cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "commit $release of release 4.0 is not in this clone's history"
  echo "0 passed, 1 failed"
  exit 1
fi
release_files=(rtl/pattern_pkg.sv rtl/sram_1p_512x64.sv rtl/sram_1p_1024x64.sv rtl/shot_queue.sv)
rm -rf "$release_dir/rtl"
git -C "$root" archive "$release" "${release_files[@]}" | tar -x -C "$release_dir"
release_sources=()
for file in "${release_files[@]}"; do
  name=$(basename "$file" .sv)
  sed -E 's/\b(pattern_pkg|sram_1p_512x64|sram_1p_1024x64|shot_queue)\b/\1_release_4/g' \
    "$release_dir/$file" > "$release_dir/${name}_release_4.sv"
  release_sources+=("$release_dir/${name}_release_4.sv")
done
if ! grep -q '^module shot_queue_release_4' "$release_dir/shot_queue_release_4.sv"; then
  echo "renaming release 4.0's queue failed in $release_dir"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the current RTL, package first, with the queue under test
sources=("$root/rtl/pattern_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case "$file" in
    "$root/rtl/pattern_pkg.sv") ;;
    "$root/rtl/shot_queue.sv") sources+=("$queue") ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "${release_sources[@]}"
)

# Build a top with the simulator's bench options and C++ optimization $3
build_top() {
  local top=$1 obj=$2 optimization=$3
  shift 3
  mkdir -p "$obj"
  echo "building $top in $obj $*"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
      --x-initial unique -DFUNCTIONAL "$@" --top-module "$top" \
      -j "$jobs" --Mdir "$obj" -o "$top" -MAKEFLAGS "OPT_FAST=$optimization" \
      "${sources[@]}" > "$obj/build.log" 2>&1; then
    tail -n 30 "$obj/build.log"
    echo "build failed, see $obj/build.log"
    return 1
  fi
}

passed=0
failed=0

# SIMULATOR, where set, is a four-state simulator command that compiles and
# runs a file list at once, as tools/tools.mk gives it. Without it each bench
# is built once in the two-state simulator, with the options of
# tb/run_bench.sh.

# Standalone bench on random traffic, one run a seed
if [ "$mode" = random ]; then
  half=${LOCKSTEP_HALF_SHOTS:-2048}
  cycles=${LOCKSTEP_CYCLES:-2000000}
  seeds=("$@")
  [ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4)
  sources+=("$root/tb/queue_lockstep_tb.sv")
  if [ -n "${SIMULATOR:-}" ]; then
    kind=four-state
    obj=$build/four_state_$half
    mkdir -p "$obj"
    printf '%s\n' "${sources[@]}" > "$obj/files.f"
    run_seed() {
      # shellcheck disable=SC2086
      timeout 600 $SIMULATOR -DFUNCTIONAL -DHALF_SHOTS="$half" --top queue_lockstep_tb -f "$obj/files.f" \
        +seed="$1" +cycles="$cycles"
    }
  else
    kind=two-state
    obj=$build/random_$half
    if ! build_top queue_lockstep_tb "$obj" -Os -DHALF_SHOTS="$half"; then
      echo "0 passed, ${#seeds[@]} failed"
      exit 1
    fi
    run_seed() {
      timeout 600 "$obj/queue_lockstep_tb" +seed="$1" +cycles="$cycles"
    }
  fi

  echo "running ${#seeds[@]} seeds of $cycles cycles at HALF_SHOTS $half, $kind"
  for seed in "${seeds[@]}"; do
    log=$obj/seed_$seed.log
    start=$(date +%s.%N)
    run_seed "$seed" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    summary=$(grep -m 1 'cycles compared' "$log" | sed 's/^queue_lockstep: //')
    if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "queue_lockstep: PASS" ] && [ -n "$summary" ] \
        && ! grep -q -e 'DIFFERENCE' -e 'ORDER' -e '%Error' -e '^ERROR' -e '^FATAL' "$log"; then
      passed=$((passed + 1))
      printf 'PASS  half %s seed %-4s %6.1f s  %s\n' "$half" "$seed" "$seconds" "$summary"
    else
      failed=$((failed + 1))
      printf 'FAIL  half %s seed %-4s %6.1f s  exit %s, log %s\n' "$half" "$seed" "$seconds" "$status" "$log"
      grep -m 6 -e 'DIFFERENCE' -e 'queue_lockstep:   ' -e 'ORDER' -e 'FAIL' -e '%Error' -e '^ERROR' -e '^FATAL' "$log" \
        | sed 's/^/      /'
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Chip bench of the large-field part with the monitor bound into its queue
BENCH_LEVEL=pipsissewa_lf
. "$root/tb/bench_level.sh"
period=${LOCKSTEP_PERIOD_NS:-7.5}
mapfile -t defines < <(level_defines)
mapfile -t runs < <(level_runs pipsissewa_tb)
patterns=("$@")
[ ${#patterns[@]} -eq 0 ] && patterns=(test=workload test=startup test=fields test=alternate test=overflow)
selected=()
for run in "${runs[@]}"; do
  for pattern in "${patterns[@]}"; do
    case "$run" in *"$pattern"*) selected+=("$run"); break ;; esac
  done
done
runs=("${selected[@]}")
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs of pipsissewa_tb in $design match ${patterns[*]}"
  echo "0 passed, 1 failed"
  exit 1
fi

# Add the monitor to the bench's sources
sources+=("$root/tb/queue_lockstep_monitor.sv" "$root/tb/pipsissewa_tb.sv")
if [ -n "${SIMULATOR:-}" ]; then
  kind=four-state
  obj=$build/four_state_chip
  mkdir -p "$obj"
  printf '%s\n' "${sources[@]}" > "$obj/files.f"
  run_chip() {
    # shellcheck disable=SC2086
    timeout 600 $SIMULATOR -DFUNCTIONAL "${defines[@]}" --top pipsissewa_tb -f "$obj/files.f" "$@"
  }
else
  kind=two-state
  obj=$build/chip

  # Compile the bench's C++ at -O0
  # Its main block becomes one large function, which takes about ten minutes
  # at -Os and well under one at -O0, while the runs last seconds either way.
  if ! build_top pipsissewa_tb "$obj" -O0 "${defines[@]}"; then
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  run_chip() {
    timeout 600 "$obj/pipsissewa_tb" "$@"
  }
fi

# Run from the project root, where the bench reads its cases
echo "running ${#runs[@]} runs of $level at clk $period ns with the lockstep monitor, $kind"
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.]/_/g')
  log=$obj/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  run_chip $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^queue_lockstep: ' -e ': warning: ' "$log" | tail -n 1)
  summary=$(grep '^queue_lockstep: .* cycles compared' "$log" | tail -n 1 | sed 's/^queue_lockstep: //')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^ERROR' -e '^FATAL' "$log" \
      && [[ "$summary" =~ ^[1-9][0-9]*\ cycles\ compared,\ [0-9]+\ words\ compared,\ 0\ differences$ ]]; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6.1f s  %s\n' "$run" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6.1f s  %s\n' "$run" "$seconds" "${summary:-no lockstep summary}"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e '^FATAL' -e 'DIFFERENCE' "$log" | sed 's/^/      /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
