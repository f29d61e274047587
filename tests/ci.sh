#!/usr/bin/env bash
# the checks that every landing runs; prints one line a step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
jobs="${NUM_CORES:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/        /'
  fi
}

# a step that must fail, to show that its check can
step_fails() {
  local name="$1"
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name: the check passed on a bad input"
  else
    passed=$((passed + 1))
    echo "pass  $name (failed as it must)"
  fi
}

signoff_verdict() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

floorplan_check() {
  STAGE_INPUT="$1" openroad -exit -no_init flow/check_floorplan.tcl
}

rotated_memory() {
  STAGE_INPUT=build/klang_tfp/3_3_dpl.odb STAGE_OUTPUT="$log_dir/rotated.odb" \
    openroad -exit -no_init tests/floorplan/rotate_memory.tcl && floorplan_check "$log_dir/rotated.odb"
}

workload_runs() {
  BENCH_BUILD=build/bench sh tests/bench/run_bench.sh full_load partial_load idle \
    && python3 tests/bench/workload_cycles.py build/bench
}

# the workloads from random power-up values, after the first rst_n; seed 1 tripped the decode_array and
# row_noise history checks before they skipped the edges after a reset
random_start() {
  BENCH_BUILD=build/bench_random BENCH_ARGS="+verilator+rand+reset+2 +verilator+seed+1" \
    sh tests/bench/run_bench.sh full_load partial_load idle
}

# the idle log with its run pushed to the limit
long_idle() {
  mkdir -p "$log_dir/long_idle"
  cp build/bench/full_load.log build/bench/partial_load.log "$log_dir/long_idle/"
  sed 's/^FIGURE cycles .*/FIGURE cycles 50000/' build/bench/idle.log > "$log_dir/long_idle/idle.log"
  python3 tests/bench/workload_cycles.py "$log_dir/long_idle"
}

# the strict antenna check (flow/antenna_strict.py) on drawn layouts of one gate: it passes a small pad and a
# plate whose diode joins on Metal1, and must fail a plate on Metal1 alone and a plate on Metal2 whose diode
# joins only through Metal3, each at the rule named
antenna_case() {
  local dir="$log_dir/antenna_$1"
  mkdir -p "$dir"
  "$PYTHON_EXE" tests/antenna/draw.py "$1" "$dir/$1.gds" && python3 flow/antenna_strict.py "$dir/$1.gds" top "$dir" --threads 1
}
antenna_clean() {
  antenna_case small && antenna_case diode_m1
}
# succeeds only when the drawing was made and the check failed it at the rule given, so that step_fails
# passes for that reason alone
antenna_bad() {
  local out
  out=$(antenna_case "$1")
  local status=$?
  echo "$out"
  if [ "$status" -eq 1 ] && echo "$out" | grep -q "^  gate at .*: $2, ratio"; then
    return 1
  fi
  echo "the check did not fail at $2 (status $status)"
  return 0
}

step model python3 -m pytest -q tests/model
step cases python3 model/gen_cases.py --check
step workloads workload_runs
step_fails workloads_bad_input long_idle
step random_start random_start
step function signoff_verdict signoff/klang_tfp.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function
step antenna_clean antenna_clean
step_fails antenna_plate_bad_input antenna_bad plate Ant.b_Metal1
step_fails antenna_late_diode_bad_input antenna_bad diode_m3 Ant.b_Metal2
step setup_filter tclsh tests/setup_check/filter.tcl tests/setup_check/spare_pins.txt
step_fails setup_filter_bad_input tclsh tests/setup_check/filter.tcl tests/setup_check/register_pin.txt
step place make place NUM_CORES="$jobs"
step floorplan floorplan_check build/klang_tfp/3_3_dpl.odb
step_fails floorplan_bad_input rotated_memory
step early signoff_verdict signoff/klang_tfp.toml --early build/klang_tfp/3_3_dpl.odb -j "$jobs" --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
