#!/bin/sh
# usage: tests/gate/run_gate.sh NETLIST TEST [DUMP.vcd], from any directory; logs go to build/gate or GATE_BUILD
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST TEST [DUMP.vcd]"
  exit 2
fi
netlist=$(realpath "$1") || exit 1
test=$2
dump=${3:+$(realpath -m "$3")}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=$(realpath -m "${GATE_BUILD:-build/gate}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=${PERIOD_NS:-8.333}
jobs=${GATE_JOBS:-3}
mkdir -p "$build"
if [ ! -s "$netlist" ]; then
  echo "GATE FAIL: no netlist $netlist"
  exit 1
fi

# tracing
# Verilator's SAIF counts time from zero even when the dump starts later, so only VCD is offered.
# Verilator 5.046 stops with an internal error in V3Localize when the pad and clock buffer outputs are traced,
# at the fork of the bench process that drives their inputs. With gate optimization off (-fno-gate) the build
# goes through. Yosys names most nets with a leading underscore, which Verilator leaves out of a trace unless
# --trace-underscore is given.
case "$dump" in
  "") trace= ; kind=plain ;;
  *.vcd) trace="--trace-vcd --trace-underscore -fno-gate" ; kind=vcd ;;
  *) echo "GATE FAIL: $dump is not a .vcd file" ; exit 2 ;;
esac

# only the netlist's own nets are traced, never the bench or the insides of the cell and memory models
# scope rules apply in order and the last match wins. the netlist's escaped names may hold dots (group[0].x),
# which count as levels, so the rule for dut has no level limit.
cat > "$build/trace.vlt" <<VLT
\`verilator_config
tracing_off -file "$build/cells.v"
tracing_off -file "$kit/sg13g2_sram/verilog/*"
tracing_off -scope "gate_dump"
tracing_off -scope "klang_tfp_tb"
tracing_on -scope "klang_tfp_tb.dut"
VLT

# cell models from the kit's Liberty
sram="$kit/sg13g2_sram/verilog"
memories="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
python3 tests/gate/liberty_cells.py "$build/cells.v" --netlist "$netlist" --verilog $memories \
  -- "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; echo "GATE FAIL: no cell models"; exit 1; }
cat "$build/cells.log"

# the model is built again only when an input changed, so that the workloads can share one build
obj="$build/obj_$kind"
inputs=$( { echo "$trace $netlist"
  cat "$netlist" tb/klang_tfp_tb.sv tests/gate/gate_dump.sv "$build/cells.v" "$build/trace.vlt"; } \
  | sha256sum | cut -d' ' -f1)
(
  flock 9
  if [ -x "$obj/Vgate" ] && [ "$(cat "$obj/inputs.hash" 2>/dev/null)" = "$inputs" ]; then
    echo "build reused from $obj"
    exit 0
  fi
  rm -f "$obj/inputs.hash"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DFUNCTIONAL -j "$jobs" $trace \
    -Mdir "$obj" -o Vgate \
    -v "$build/cells.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $(printf -- '-v %s ' $memories) \
    "$build/trace.vlt" "$netlist" tb/klang_tfp_tb.sv tests/gate/gate_dump.sv > "$build/verilator_$kind.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 "%Error" "$build/verilator_$kind.log"
    echo "GATE FAIL: build failed, see $build/verilator_$kind.log"
    exit 1
  fi
  echo "$inputs" > "$obj/inputs.hash"
  echo "build $(($(date +%s) - start)) s"
) 9> "$build/build_$kind.lock" || exit 1

# the test
start=$(date +%s)
log="$build/$test.log"
rm -f "$log"
timeout "${GATE_TIMEOUT:-7200}" "$obj/Vgate" "+test=$test" "+period_ns=$period" > "$log" 2>&1
status=$?
echo "run $(($(date +%s) - start)) s"
grep "^FIGURE\|BENCH" "$log"
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
  echo "GATE FAIL: $test on $netlist, see $log"
  exit 1
fi
[ -n "$dump" ] || exit 0

# the dump, in a run of its own that ends 100 ns after the bench's window or with the bench
window=$(awk '/^FIGURE window_start_ns/ {start = $3} /^FIGURE window_end_ns/ {end = $3}
  END {if (start != "" && end != "") print start, end}' "$log")
if [ -n "$window" ]; then
  set -- $window
  limits="+dump_start_ns=$1 +dump_end_ns=$(($2 + 100))"
fi
start=$(date +%s)
dump_log="$build/${test}_dump.log"
rm -f "$dump" "$dump_log"
timeout "${GATE_TIMEOUT:-7200}" "$obj/Vgate" "+test=$test" "+period_ns=$period" "+dump=$dump" $limits \
  > "$dump_log" 2>&1
status=$?
echo "dump run $(($(date +%s) - start)) s"
if [ $status -ne 0 ] || [ ! -s "$dump" ]; then
  echo "GATE FAIL: no dump in $dump, see $dump_log"
  exit 1
fi

# a dump run of the same test takes the same course up to its end
# the partial-load and idle runs end at the window end themselves, which the bench prints rounded to whole
# nanoseconds, so their dump may stop up to 1 ns before the printed end.
if [ -n "$window" ]; then
  if ! grep -q "^DUMP start_ns $1\$" "$dump_log" || grep -q "BENCH FAIL" "$dump_log" \
    || { ! grep -q "^DUMP end_ns $(($2 + 100))\$" "$dump_log" && ! grep -q "^BENCH PASS" "$dump_log"; }; then
    echo "GATE FAIL: the dump run of $test did not reach the window end, see $dump_log"
    exit 1
  fi
  scale=$(head -c 4096 "$dump" | tr '\n' ' ' | sed -n 's/.*\$timescale *\([0-9]*\) *\([munpf]*s\) .*/\1 \2/p')
  last=$(tail -c 65536 "$dump" | grep '^#[0-9]' | tail -n 1 | tr -d '#')
  last_ps=$(echo "$scale $last" | awk '{ split("s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3", pairs, " ")
    for (i = 1; i < 12; i += 2) factor[pairs[i]] = pairs[i + 1]
    if (NF == 3 && ($2 in factor)) printf "%.0f\n", $1 * factor[$2] * $3 }')
  if [ -z "$last_ps" ] || [ "$last_ps" -lt $((($2 - 1) * 1000)) ]; then
    echo "GATE FAIL: $dump ends at ${last:-no time} in units of ${scale:-unread timescale}, before the window end"
    exit 1
  fi
  echo "dump $dump, window $window ns, last time $((last_ps / 1000)) ns, $(du -h "$dump" | cut -f1)"
elif grep -q "BENCH FAIL" "$dump_log" || ! grep -q "^BENCH PASS" "$dump_log"; then
  echo "GATE FAIL: the dump run of $test did not pass, see $dump_log"
  exit 1
else
  echo "dump $dump, whole run, $(du -h "$dump" | cut -f1)"
fi
