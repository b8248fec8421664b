#!/bin/sh
# ===========================================================================
# prove_mutant_miter.sh: sequential proof of a mutated branch against the RTL
# ===========================================================================

# Arguments: patch of the mutant (tests/cases/mutants/), work folder, engine
# (pdr, dprove or scorr) and time limit in seconds.
#
# Yosys builds a miter of dvc_branch and its mutated copy. Each SRAM is the
# model of tests/cases/mutants/sram_hold.sv, whose output register holds
# between reads and whose array is a black box: the array's pins are cut out
# of both designs, its read word becomes one free input shared by both, and
# its write and address pins become outputs that must agree, like the
# block's own outputs. A free read word in every cycle covers every content
# of the array. Clocks and asynchronous resets are modelled by clk2fflogic,
# so the clock gates, reset pulses between edges and every order of clock
# and reset are in the model. Every register of both designs starts at 0.
# ABC then proves that no input sequence makes an output differ.
#
# Exit status: 0 proved equivalent, 1 a difference found, 2 no answer within
# the limit, 5 a bad call.
set -eu

if [ $# -ne 4 ]; then
    echo "prove_mutant_miter.sh: PATCH WORK ENGINE SECONDS expected" >&2
    exit 5
fi
patch_file=$(cd "$(dirname "$1")" && pwd -P)/$(basename "$1")
work=$2
engine=$3
limit=$4
root=$(cd "$(dirname "$0")/.." && pwd -P)

case $engine in
    pdr)    abc_command="strash; pdr -v -T $limit" ;;
    dprove) abc_command="dprove -v" ;;
    scorr)  abc_command="strash; scorr -F 4 -v; print_stats; iprove -v" ;;
    *)      echo "prove_mutant_miter.sh: engine is pdr, dprove or scorr" >&2; exit 5 ;;
esac

files=$(cd "$root" && ${PYTHON:-python3} -c 'import glob, json
print(" ".join(f for p in json.load(open("designs/dvc_branch.json"))["files"] for f in sorted(glob.glob(p))))')
models="$root/tests/cases/mutants/sram_hold.sv $root/checks/cells/sg13g2_slgcp_1.v"

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/mutated"
for file in $files; do
    mkdir -p "$work/mutated/$(dirname "$file")"
    cp "$root/$file" "$work/mutated/$file"
done
patch -s -p1 -d "$work/mutated" < "$patch_file"
if (cd "$root" && for file in $files; do cmp -s "$file" "$work/mutated/$file" || exit 1; done); then
    echo "prove_mutant_miter.sh: the patch changes nothing" >&2
    exit 5
fi

original=""
mutated=""
for file in $files; do
    original="$original $root/$file"
    mutated="$mutated $work/mutated/$file"
done

# One design of the miter: read, flatten, and cut the SRAM arrays out
design() {
    cat <<EOF
read_slang --empty-blackboxes --top dvc_branch $1 $models
hierarchy -top dvc_branch
proc
flatten
expose -evert t:dvc_sram_array
opt_clean
rename dvc_branch $2
design -stash $2
EOF
}

{
    design "$original" gold
    design "$mutated" gate
    cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
memory -nomap
memory_map
clk2fflogic
opt -fast
setundef -undriven -anyseq
setundef -init -zero
dffunmap
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit -map $work/miter.aim $work/miter.aig
EOF
} > "$work/miter.ys"

if ! (cd "$work" && TMPDIR=/tmp yosys -q -l miter.log miter.ys > /dev/null 2>&1); then
    tail -n 15 "$work/miter.log" >&2
    echo "prove_mutant_miter.sh: the miter could not be built" >&2
    exit 2
fi
timeout $((limit + 300)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; $abc_command" \
    > "$work/abc.log" 2>&1 || true

if grep -q -e "Property proved" -e "Networks are equivalent" "$work/abc.log"; then
    echo "prove_mutant_miter.sh: equivalent ($engine)"
    exit 0
fi
if grep -q -e "was asserted in frame" -e "Networks are not equivalent" -e "Output 0 of miter .* was asserted" "$work/abc.log"; then
    echo "prove_mutant_miter.sh: a difference was found ($engine, $work/abc.log)"
    exit 1
fi
echo "prove_mutant_miter.sh: no answer within $limit s ($engine, $work/abc.log)"
exit 2
