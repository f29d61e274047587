#!/bin/sh
# usage: tests/bench/run_bench.sh [test ...], from any directory; logs go to build/bench or BENCH_BUILD, and
# BENCH_ARGS adds plusargs to every run
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BENCH_BUILD:-build/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=${PERIOD_NS:-8.333}
mkdir -p "$build"

# pad models with the directions of the kit's Liberty (its Verilog models make every pad inout)
cat > "$build/pads.v" <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS

# RTL_DIR replaces rtl/ in the file list, for a modified copy of the sources
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$RTL_DIR" ]; then
  rtl=$(echo "$rtl" | sed "s#rtl/#$RTL_DIR/#g")
fi
sram="$kit/sg13g2_sram/verilog"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --top-module klang_tfp_tb -Mdir "$build/obj" -o Vklang_tfp_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$build/pads.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  $rtl tb/klang_tfp_tb.sv > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/verilator.log"
  echo "build failed, see $build/verilator.log"
  exit 1
fi

tests=${*:-full_load partial_load idle registers resets link_errors segmentation hop report_swap bist noise link_recovery}
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/Vklang_tfp_tb" "+test=$test" "+period_ns=$period" $BENCH_ARGS > "$build/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep "^FIGURE" "$build/$test.log" | tr '\n' ' ')
  if grep -q "BENCH FAIL" "$build/$test.log" || ! grep -q "^BENCH PASS" "$build/$test.log"; then
    verdict=FAIL
    failed=$((failed + 1))
  else
    verdict=PASS
  fi
  printf '%-13s %s %6.1f s  %s\n' "$test" "$verdict" "$seconds" "$figures"
done
exit $failed
