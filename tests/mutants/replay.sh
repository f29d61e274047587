#!/bin/sh
# usage: tests/mutants/replay.sh [number ...]; work goes to build/mutants/replay or REPLAY_BUILD
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REPLAY_BUILD:-$root/build/mutants/replay}
missed=0

# replace text on one line of a copied source, failing when the text is not on that line
change() {
  awk -v n="$2" -v old="$3" -v new="$4" '
    NR == n { i = index($0, old); if (i > 0) { $0 = substr($0, 1, i - 1) new substr($0, i + length(old)); found = 1 } }
    { print }
    END { exit !found }' "$rtl/$1" > "$rtl/$1.new" && mv "$rtl/$1.new" "$rtl/$1"
}

# survivors of the sign-off mutant run, numbered as in its mutants.csv, each with the bench run that must fail
mutant_4() {
  run=link_errors
  change frame_seq.sv 314 "bank_ready && bank_ready_learn" "!bank_ready && bank_ready_learn"
}

mutant_7() {
  run=bist
  change mbist.sv 83 "bist_start || bist_busy ||" "1'b1 ||"
}

mutant_16() {
  run=full_load
  change tfp_core.sv 138 "baseline_clock_request | row_noise_clock_request" "baseline_clock_request | 1'b0"
}

mutant_30() {
  run=idle
  change baseline.sv 289 "(read_issue || pop) && !row[5]" "(read_issue || pop) && !1'b0"
}

mutant_98() {
  run=idle
  change raw_ctrl.sv 386 "(raw_a_en != 4'd0) | listen_valid | sweep_start | sweep_end | sweep_abort" "1'b1"
}

# only u_fe_reset takes the change, so it gets a renamed copy of the module
mutant_109() {
  run=link_errors
  cp "$rtl/reset_sync.sv" "$rtl/original.sv"
  change reset_sync.sv 1 "module reset_sync (" "module reset_sync_fe (" &&
    change reset_sync.sv 22 ": stage2;" ": 1'b1;" &&
    cat "$rtl/original.sv" >> "$rtl/reset_sync.sv" &&
    rm "$rtl/original.sv" &&
    change tfp_core.sv 57 "reset_sync u_fe_reset (" "reset_sync_fe u_fe_reset ("
}

mutant_110() {
  run=link_errors
  change reg_file.sv 142 "if (request && !req_write)" "if (!request && !req_write)"
}

# 16 changes no edge of the post-processing clock (tests/mutants/prove.sh), so it is replayed only on request
for number in ${*:-4 7 30 98 109 110}; do
  rtl=$build/$number/rtl
  rm -rf "$build/$number"
  mkdir -p "$rtl"
  cp "$root"/rtl/*.sv "$rtl"
  if ! "mutant_$number"; then
    echo "$number: the change no longer applies to the sources"
    missed=$((missed + 1))
  elif RTL_DIR=$rtl BENCH_BUILD=$build/$number sh "$root/tests/bench/run_bench.sh" "$run" > "$build/$number/bench.log"; then
    echo "$number: MISSED by $run"
    missed=$((missed + 1))
  else
    echo "$number: caught by $run: $(grep -m 1 "BENCH FAIL at\|Assertion failed" "$build/$number/$run.log")"
  fi
done
exit $missed
