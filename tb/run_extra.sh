#!/usr/bin/env bash
# Coefficient bench build and runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${BENCH_JOBS:-3}
period=${BENCH_PERIOD_NS:-8.5}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Take the part's runs and defines from its design description and sign-off configuration
. "$root/tb/bench_level.sh"
if [ "$level" = pipsissewa ]; then
  build=${BENCH_BUILD:-$root/build/extra}
else
  build=${BENCH_BUILD:-$root/build/extra_$level}
fi
case "$build" in /*) ;; *) build=$PWD/$build ;; esac
mapfile -t defines < <(level_defines)
mapfile -t runs < <(level_runs coefficient_tb)
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs of coefficient_tb in $config"
  echo "0 passed, 1 failed"
  exit 1
fi

# With --bad, run the commit run with each injected fault, each of which must fail
expect_fail=0
if [ "${1:-}" = "--bad" ]; then
  shift
  expect_fail=1
  runs=(
    "+test=commit +seed=1 +inject=coefficient"
    "+test=commit +seed=1 +inject=lost_commit"
    "+test=commit +seed=1 +inject=revert"
  )
fi

# Select runs by a pattern in their plusargs
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for pattern in "$@"; do
      case "$run" in *"$pattern"*) selected+=("$run"); break ;; esac
    done
  done
  runs=("${selected[@]}")
fi

# List the sources, package first
sources=("$root/rtl/pattern_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/pattern_pkg.sv" ] || sources+=("$file")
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
  "$root/tb/coefficient_tb.sv"
)

# Build
mkdir -p "$build"
echo "building the coefficient bench of $level in $build ${defines[*]}"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
    --x-initial unique -DFUNCTIONAL "${defines[@]}" --top-module coefficient_tb \
    -j "$jobs" --Mdir "$build/obj" -o coefficient_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run from the project root, with the clock period last as the sign-off adds it
echo "running ${#runs[@]} runs of $level at clk $period ns"
cd "$root"
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.]/_/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/coefficient_tb" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  if [ $expect_fail -eq 0 ] && [ $verdict = PASS ]; then
    passed=$((passed + 1))
  elif [ $expect_fail -eq 1 ] && [ $verdict = FAIL ] && grep -q '^BENCH FAIL at' "$log"; then
    passed=$((passed + 1))
    verdict="FAIL as it should:"
  else
    failed=$((failed + 1))
    [ $expect_fail -eq 1 ] && verdict="PASSED a bad input:"
  fi
  printf '%-5s %-45s %6.2f s  %s\n' "$verdict" "$run" "$seconds" "$log"
  grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
if [ $expect_fail -eq 1 ]; then
  printf '%d of %d injected faults caught, %.2f s of runs\n' "$passed" "${#runs[@]}" "$total"
else
  printf '%d passed, %d failed, %.2f s of runs\n' "$passed" "$failed" "$total"
fi
[ $failed -eq 0 ] && [ $passed -eq ${#runs[@]} ]
