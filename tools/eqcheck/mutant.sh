#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant.sh    RTL mutant against the release, proved from reset
# ------------------------------------------------------------------------------
set -euo pipefail

# mutant.sh PATCH OUTPUT_DIR [UNIT]
# MUTANT_JOB names the job file: mutant (from reset) or mutant_replace.
# UNIT names a module proved alone with its inputs free (slot_filter or
# gearbox). Without it the whole block is proved. The exit code is the
# checker's, or 7 where the scope is unknown or the lowering is not proved.
patch_file=$(readlink -f "$1")
out=$2
unit=${3:-}

here=$(cd "$(dirname "$0")" && pwd)
synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
base=${MUTANT_BASE:-ad2f0e0}
threads=${THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
job=${MUTANT_JOB:-mutant}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

rm -rf "$out"
mkdir -p "$out/in"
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

# The register file macro is a box from its Liberty, as in synthesis
case $unit in
    "")
        top=flit_tracer
        files=$(git show "$base:design.json" | python3 -c \
            'import json, sys; print(" ".join(f for f in json.load(sys.stdin)["files"] if "fakeregfile" not in f))')
        golden_params=""
        mutant_params=""
        clocks="['clk_adp', 'pclk', 'scan_clk']"
        reset="{rst_adp_n: 0, presetn: 0}"
        constants="{scan_en: 0, scan_mode: 0}"
        ;;
    # The filter takes the block's rule count, which differs from its own default
    slot_filter)
        top=slot_filter
        files="rtl/clock_gate.sv rtl/slot_filter.sv"
        golden_params="-G RULES=6"
        mutant_params="-G RULES=6 -G MUTANT=1"
        clocks="['clk']"
        reset="{reset: 1}"
        constants="{scan_en: 0}"
        ;;
    gearbox)
        top=gearbox
        files="rtl/gearbox.sv"
        golden_params=""
        mutant_params="-G MUTANT=1"
        clocks="['clk']"
        reset="{reset: 1}"
        constants="{}"
        ;;
    *)
        echo "mutant.sh: no scope $unit" >&2
        exit 7
        ;;
esac

libs=$(ls "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* | sort)
libs="$libs $lib_dir/fakeregfile_128x64.lib"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
lib_list="[${lib_list%, }]"

# ------------------------------------------------------------------------------
# References
# ------------------------------------------------------------------------------

cd "$out/golden"
"$synth" ref --top $top $lib_args $golden_params --threads "$threads" \
    --findings "$out/golden/ref.findings" -o "$out/in/golden.v" $files > "$out/golden/ref.log" 2>&1

cd "$out/mutant"
"$synth" ref --top $top $lib_args $mutant_params --threads "$threads" \
    --findings "$out/mutant/ref.findings" -o "$out/mutant/ref.v" $files > "$out/mutant/ref.log" 2>&1
cp "$out/mutant/ref.v" "$out/in/mutant_ref.v"

# The checker takes no word cells in a candidate, so the mutant is lowered to
# Yosys gate cells. Its x bits are tied to 0, which the lowering proof below
# accepts only where no output can see them.
read_libs=$(for lib in $libs; do printf 'read_liberty -lib %s; ' "$lib"; done)
yosys -q -l "$out/mutant/lower.log" -p "$read_libs
    read_verilog -sv -icells $out/mutant/ref.v; hierarchy -top $top;
    techmap; setundef -zero; opt_clean;
    write_verilog -noattr -noexpr $out/in/mutant.v"

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

fill() {
    sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$lib_list|" -e "s|@THREADS@|$threads|" \
        -e "s|@CLOCKS@|$clocks|" -e "s|@RESET@|$reset|" -e "s|@CONSTANTS@|$constants|" \
        -e "s|@BUDGET@|$budget|" "$1" > "$2"
}

cd "$out"
fill "$here/mutant_lowered.yaml" lowered.yaml
fill "$here/$job.yaml" job.yaml

# Lowered netlist against its own reference
status=0
"$eqcheck" --config lowered.yaml > lowered.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
    grep -h "Verdict" lowered.log >&2 || tail -3 lowered.log >&2
    exit 7
fi

# Mutant against the release, from reset
start=$(date +%s)
"$eqcheck" --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "wall $(( $(date +%s) - start )) s, exit $status" > time.txt
grep -h "Verdict" eqcheck.log | cut -c1-300 || tail -3 eqcheck.log
exit $status
