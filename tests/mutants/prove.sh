#!/bin/sh
# usage: tests/mutants/prove.sh; work goes to build/mutants/proof or PROOF_BUILD
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOF_BUILD:-$root/build/mutants/proof}
rm -rf "$build"
mkdir -p "$build"
cd "$build" || exit 1
cp "$root/rtl/baseline.sv" "$root/rtl/row_noise.sv" "$root/rtl/noise_hop.sv" "$root"/tests/mutants/*.sv \
  "$root"/tests/mutants/*.sby .

# survivor 23: final_energy[2] inverted when the first value of a sweep arrives
sed -e 's/^module noise_hop (/module noise_hop_mutant (/' \
  -e '147s/if (acc_started) begin/final_energy[2] <= !final_energy[2]; if (acc_started) begin/' \
  noise_hop.sv > noise_hop_mutant.sv
if [ "$(diff noise_hop.sv noise_hop_mutant.sv | grep -c '^>')" -ne 2 ]; then
  echo "noise_hop.sv line 147 no longer holds the mutated statement"
  exit 1
fi

failed=0
for proof in post_request hop_energy; do
  sby -f $proof.sby > $proof.log 2>&1
  if grep -q "DONE (PASS" $proof.log; then
    echo "$proof proved"
  else
    echo "$proof NOT PROVED, see $build/$proof.log"
    failed=$((failed + 1))
  fi
done
exit $failed
