#!/bin/sh
# ===========================================================================
# prove_mutant.sh: eqcheck proof of a mutated design against the RTL
# ===========================================================================

# Arguments: top, patch of the mutant, work folder, threads, reset cycles,
# then the constants of the job and the black boxes of the models (each may
# be empty), and the files that model the SRAM macro. Exit 0 only for a
# proof.
set -eu

if [ $# -lt 5 ]; then
    echo "prove_mutant.sh: TOP PATCH WORK THREADS RESET_CYCLES [CONSTANTS [BOXES [MODEL ...]]] expected" >&2
    exit 5
fi
top=$1
patch_file=$2
work=$3
threads=$4
reset_cycles=$5
constants=${6:-}
boxes=${7:-}
shift 5
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
models="$*"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
patch_file=$(cd "$(dirname "$patch_file")" && pwd -P)/$(basename "$patch_file")

# Sources of the level, and a mutated copy of them
files=$(${PYTHON:-python3} -c 'import glob, json, sys
print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' "designs/$top.json")

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/mutated"
mkdir -p "$work/in" "$work/mutated"
for file in $files $models; do
    mkdir -p "$work/mutated/$(dirname "$file")"
    cp "$file" "$work/mutated/$file"
done
patch -s -p1 -d "$work/mutated" < "$patch_file"

# The SRAM is a black box unless its model is given
libraries="--lib $cells"
[ -z "$models" ] && libraries="$libraries --lib $sram"
for box in $boxes; do
    libraries="$libraries --blackbox $box"
done

# The reference of the original, and the mutant synthesized, which eqcheck
# takes as the candidate
gatesyn ref --top "$top" $libraries -o "$work/in/golden.v" $files $models
gatesyn ref --top "$top" $libraries -o "$work/golden_copy.v" $files $models
(cd "$work/mutated" && gatesyn ref --top "$top" $libraries -o "$work/mutated_ref.v" $files $models)
cmp -s "$work/golden_copy.v" "$work/mutated_ref.v" && {
    echo "prove_mutant.sh: the patch changes nothing" >&2
    exit 5
}
# The flow's script is not used here, because it reads the SRAM's Liberty
# model, which would displace the model of a proof.
rm -rf "$work/in/stages"
(cd "$work/mutated" && gatesyn --top "$top" $libraries --same-polarity --registers keep \
    --stages "$work/in/stages" --threads "$threads" -o "$work/in/mutated.v" $files $models) \
    > "$work/synth.log" 2>&1

# Both designs from the same reset, registers matched freely
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutated.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: reset
reset: {rst_n: 0}
reset_cycles: $reset_cycles
unset_registers: fixed
golden_x: free
coarse_cells: true
clock: [clk]
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$constants" ]; then
    echo "constants: {$constants}" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
