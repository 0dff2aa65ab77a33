#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh    Hints example from reset with coupled power-up
# ------------------------------------------------------------------------------
set -euo pipefail

# run.sh OUTPUT_DIR
# Prints the verdict and what stays open under the hints. The claim from reset
# has ended with no answer (exit 2) although the step under the hints holds.
here=$(cd "$(dirname "$0")" && pwd)
out=$1
synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

rm -rf "$out"
mkdir -p "$out/in" "$out/mutant"
out=$(readlink -f "$out")
cp "$here/valid_hold.sv" "$here/hints.lec" "$here/job.yaml" "$out/"
cd "$out"

"$synth" ref --top valid_hold -o in/golden.v valid_hold.sv > ref.log 2>&1
"$synth" ref --top valid_hold -G MUTANT=1 -o mutant/ref.v valid_hold.sv > mutant/ref.log 2>&1
yosys -q -p "read_verilog -sv -icells mutant/ref.v; hierarchy -top valid_hold
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr in/mutant.v"

status=0
"$eqcheck" --config job.yaml > eqcheck.log 2>&1 || status=$?
"$eqcheck" open --config job.yaml "$out/open.txt" > open.log 2>&1 || true
grep -h "Verdict" eqcheck.log | cut -c1-200
grep -h -E "goals proved|not proved" open.log
exit $status
