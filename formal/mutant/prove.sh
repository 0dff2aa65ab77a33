#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh    Mutant against the release by a sequential miter
# ------------------------------------------------------------------------------
set -euo pipefail

# prove.sh PATCH OUTPUT_DIR
# Exit 0: proved equal, 1: a run that tells them apart, 2: no answer or only
# a bound. MITER_CLOCKS=regular fixes the clocks (miter.py).
patch_file=$(readlink -f "$1")
out=$2
here=$(cd "$(dirname "$0")" && pwd)
base=${MUTANT_BASE:-ad2f0e0}
budget=${MITER_BUDGET_S:-3600}

rm -rf "$out"
mkdir -p "$out"
out=$(readlink -f "$out")

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Both copies come from the base commit, never from the work tree
mkdir -p "$out/golden/rtl"
for file in $(git ls-tree --name-only "$base" rtl/); do
    git show "$base:$file" > "$out/golden/$file"
done
cp -r "$out/golden" "$out/mutant"
patch -p1 -d "$out/mutant" < "$patch_file" > "$out/patch.log"
cp "$patch_file" "$out/mutant.patch"
cp "$here/cells.v" "$out/cells.v"
files=$(git show "$base:design.json" | python3 -c \
    'import json, sys; print(" ".join(f for f in json.load(sys.stdin)["files"] if "fakeregfile" not in f))')

# ------------------------------------------------------------------------------
# Each design flattened, its register files lifted to ports
# ------------------------------------------------------------------------------

cd "$out"
for side in golden mutant; do
    sources=$(for file in $files; do printf '%s/%s ' "$side" "$file"; done)
    yosys -q -l "$side.log" -p "read_verilog -formal cells.v; read_slang --top flit_tracer $sources
        hierarchy -top flit_tracer; proc; memory -nomap; memory_map; flatten
        chformal -remove; opt_clean
        expose -evert -sep . t:fakeregfile_128x64; hierarchy -top flit_tracer -purge_lib
        setundef -anyseq; rename flit_tracer $side; write_rtlil $side.il" > /dev/null
done

# MITER_PROBE names internal wires (in flattened form) that become compared
# outputs, so that a run shows where the designs first part inside. MITER_SHOW
# names registers whose power-up the replay of a trace prints.
for wire in ${MITER_PROBE:-}; do
    port="probe_$(echo "$wire" | tr -c 'A-Za-z0-9_\n' '_')"
    for side in golden mutant; do
        pattern=$(printf '%s' "$wire" | sed 's/[].[]/\\&/g')
        sed -i "s/\\\\$pattern\b/\\\\$port/g" $side.il
        yosys -q -p "read_rtlil $side.il; expose w:$port; write_rtlil $side.il" > /dev/null
    done
done

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

clock_flag=""
if [ "${MITER_CLOCKS:-free}" = regular ]; then
    clock_flag="--regular-clocks"
fi
python3 "$here/miter.py" golden.il mutant.il miter.v $clock_flag | tee miter.txt
yosys -q -l miter.log -p "read_rtlil golden.il; read_rtlil mutant.il
    read_verilog -formal miter.v; hierarchy -top miter; proc; flatten; opt_clean
    clk2fflogic -nopeepopt; opt_clean; techmap; opt -fast; aigmap; opt_clean
    write_aiger -ascii -zinit -vmap miter.map miter.aag" > /dev/null
python3 "$here/couple.py" miter.aag miter.map coupled.aig | tee -a miter.txt

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Signal correspondence, a short bounded search, interpolation and
# property-directed reachability
start=$(date +%s)
status=0
# MITER_BMC=N replaces the proof by a bounded search of N steps
if [ -n "${MITER_BMC:-}" ]; then
    engine="&get -n; &scorr; &put; print_stats; bmc3 -F $MITER_BMC -T $budget"
else
    engine="dprove -v -T $budget"
fi
timeout $((budget + 1800)) yosys-abc -c "read_aiger coupled.aig; print_stats; $engine; write_cex -n cex.txt" > abc.log 2>&1 || status=$?
if grep -q "Networks are equivalent" abc.log; then
    verdict="proved"; code=0
elif grep -q -i -E "Networks are not equivalent|was asserted in frame" abc.log; then
    verdict="refuted"; code=1
    python3 "$here/trace.py" miter.aag miter.map cex.txt ${MITER_SHOW:-} > trace.txt
elif grep -q "No output asserted in" abc.log; then
    verdict="bounded"; code=2
else
    verdict="undecided"; code=2
fi
echo "wall $(( $(date +%s) - start )) s, exit $status" > time.txt
echo "$verdict: $(grep -h -E 'Networks are|was asserted|No output asserted' abc.log | tr '\n' ' ')" | tee verdict.txt
exit $code
