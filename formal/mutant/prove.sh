#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh    Mutant against the release by a sequential miter
# ------------------------------------------------------------------------------
set -euo pipefail

# prove.sh PATCH OUTPUT_DIR
# Exit 0: proved equal, 1: a run that tells them apart, 2: no answer or only
# a bound. MITER_CLOCKS=regular fixes the clocks (miter.py).
# The golden side is the RTL of MUTANT_BASE, the mutant side that of
# MITER_OTHER (default the same commit) with PATCH applied; PATCH "none"
# applies nothing. MITER_COMMON_PATCH is applied to both sides first, so that
# two releases can be compared with the same mutant in both.
if [ "$1" = none ]; then
    patch_file=""
else
    patch_file=$(readlink -f "$1")
fi
common_patch=""
if [ -n "${MITER_COMMON_PATCH:-}" ]; then
    common_patch=$(readlink -f "$MITER_COMMON_PATCH")
fi
out=$2
here=$(cd "$(dirname "$0")" && pwd)
base=${MUTANT_BASE:-ad2f0e0}
other=${MITER_OTHER:-$base}
budget=${MITER_BUDGET_S:-3600}

rm -rf "$out"
mkdir -p "$out"
out=$(readlink -f "$out")

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Both copies come from commits, never from the work tree
mkdir -p "$out/golden/rtl" "$out/mutant/rtl"
for file in $(git ls-tree --name-only "$base" rtl/); do
    git show "$base:$file" > "$out/golden/$file"
done
for file in $(git ls-tree --name-only "$other" rtl/); do
    git show "$other:$file" > "$out/mutant/$file"
done
echo "golden $(git rev-parse --short "$base"), mutant side $(git rev-parse --short "$other")" > "$out/sources.txt"
: > "$out/patch.log"
if [ -n "$common_patch" ]; then
    for side in golden mutant; do
        patch -p1 -d "$out/$side" < "$common_patch" >> "$out/patch.log"
    done
    cp "$common_patch" "$out/common.patch"
    echo "both sides: $(basename "$common_patch")" >> "$out/sources.txt"
fi
if [ -n "$patch_file" ]; then
    patch -p1 -d "$out/mutant" < "$patch_file" >> "$out/patch.log"
    cp "$patch_file" "$out/mutant.patch"
    echo "mutant side: $(basename "$patch_file")" >> "$out/sources.txt"
fi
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

# MITER_LEMMAS names a file of lemmas (miter.py): the registers of both
# designs become ports, and the miter also checks the relation between the two
# states that the file states.
lemma_flag=""
if [ -n "${MITER_LEMMAS:-}" ]; then
    lemma_file=$(cd "$here/../.." && readlink -f "$MITER_LEMMAS")
    cp "$lemma_file" lemmas.txt
    for side in golden mutant; do
        python3 "$here/regports.py" public $side.il
        cp $side.il $side.before.il
        yosys -q -p "read_rtlil $side.il; expose -dff; write_rtlil $side.il" > /dev/null
        python3 "$here/regports.py" ports $side.before.il $side.il
    done
    lemma_flag="--lemmas lemmas.txt"
fi

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

clock_flag=""
if [ "${MITER_CLOCKS:-free}" = regular ]; then
    clock_flag="--regular-clocks"
fi
python3 "$here/miter.py" golden.il mutant.il miter.v $clock_flag $lemma_flag | tee miter.txt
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

# MITER_INDUCTION=1, with MITER_LEMMAS: the relation of the lemmas is proved by
# induction. The base is a bounded check of the first step; the step is one
# combinational problem (cti.py), swept (fraig) and solved by ABC's dsat. A step
# that fails leaves a state that breaks it in cti.txt, and no answer.
if [ -n "${MITER_INDUCTION:-}" ]; then
    if [ -z "${MITER_LEMMAS:-}" ]; then
        echo "prove.sh: MITER_INDUCTION needs MITER_LEMMAS" >&2
        exit 2
    fi
    timeout $((budget + 600)) yosys-abc -c "read_aiger coupled.aig; print_stats; bmc3 -F 1 -T $budget" \
        > base.log 2>&1 || status=$?
    python3 "$here/cti.py" build miter.aag miter.map lemmas.txt step.aig > step_build.txt
    timeout $((budget + 600)) yosys-abc -c "read_aiger step.aig; print_stats; fraig; print_stats; dsat -v; write_cex -n cex.txt" \
        > step.log 2>&1 || status=$?
    base=$(grep -h -E "No output asserted|was asserted" base.log | head -1)
    step=$(grep -h -E "^(UN)?SATISFIABLE" step.log | head -1)
    if [ "$(grep -c "No output asserted in 1 frames" base.log)" -eq 1 ] && grep -q "^UNSATISFIABLE" step.log; then
        verdict="proved"; code=0
    else
        verdict="undecided"; code=2
        if grep -q "^SATISFIABLE" step.log; then
            python3 "$here/cti.py" show miter.aag miter.map lemmas.txt cex.txt ${MITER_SHOW:-} > cti.txt
        fi
    fi
    echo "wall $(( $(date +%s) - start )) s, exit $status" > time.txt
    echo "$verdict: base: $base; step: $step" | tee verdict.txt
    exit $code
fi
# MITER_BMC=N replaces the proof by a bounded search of N steps
if [ -n "${MITER_BMC:-}" ]; then
    engine="&get -n; &scorr; &put; print_stats; bmc3 -F $MITER_BMC -T $budget"
elif [ -n "${MITER_ENGINE:-}" ]; then
    # Any other sequence of ABC commands, such as pdr for a miter with lemmas
    engine="$MITER_ENGINE"
else
    engine="dprove -v -T $budget"
fi
timeout $((budget + 1800)) yosys-abc -c "read_aiger coupled.aig; print_stats; $engine; write_cex -n cex.txt" > abc.log 2>&1 || status=$?
if grep -q -E "Networks are equivalent|^Property proved" abc.log; then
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
echo "$verdict: $(grep -h -E 'Networks are|Property proved|was asserted|No output asserted' abc.log | tr '\n' ' ')" | tee verdict.txt
exit $code
