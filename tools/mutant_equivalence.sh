#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "usage: mutant_equivalence.sh NAME PATCH FOLDER [equivalent|different]"
    exit 1
fi

name=$1
patch_file=$(realpath "$2")
folder=$3
expect=${4:-equivalent}
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1500}

case $expect in
    equivalent|different) ;;
    *) echo "mutant_equivalence.sh: expectation must be equivalent or different, not $expect"; exit 1 ;;
esac

# LEVEL
# The feeder holds a tile's rst_n low for 11 cycles when the top's rst_n is held for the
# specified minimum of 4, so each level is reset as the level above it resets it.
case $name in
    tile_*)
        level=dtf_tile
        stop=()
        boxes=()
        reset='{rst_n: 0}'
        reset_cycles=11 ;;
    top_*)
        level=rainy_dtf
        stop=(--stop dtf_tile)
        boxes=(--blackbox dtf_tile --boxes-by-parameters)
        reset='{rst_n: 0, ring_rst_n: 0}'
        reset_cycles=4 ;;
    *)
        echo "mutant_equivalence.sh: $name names neither a tile nor a top mutant"
        exit 1 ;;
esac

libraries=$(make -s --no-print-directory --eval 'print-synth-libs: ; @echo $(SYNTH_LIBS)' print-synth-libs)
library_flags=()
for library in $libraries; do
    library_flags+=(--lib "$library")
done
quote() { printf '"%s", ' "$@" | sed 's/, $//'; }
clocks=$(sed -n 's/^create_clock .*get_ports \([A-Za-z0-9_]*\)\].*/\1/p' "constraints/$level.func.sdc")
control_rule=on
settle=/^settle_on:/d
if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
    control_rule=off
    settle=
fi

# ORIGINAL AND MUTANT SOURCES
rm -rf "$folder"
mkdir -p "$folder/original" "$folder/mutant"
folder=$(readlink -f "$folder")
cp rtl/*.sv "$folder/original/"
cp rtl/*.sv "$folder/mutant/"
patch --quiet --batch -d "$folder/mutant" -p2 < "$patch_file"

# REFERENCES
for version in original mutant; do
    sources=$(python3 flow/rtl_files.py "$level" "${stop[@]}" --rtl "$folder/$version")
    gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" --threads "$threads" \
        -o "$folder/$version.v" --findings "$folder/$version.findings" $sources \
        > "$folder/$version.log" 2>&1 \
        || { tail -n 20 "$folder/$version.log"; exit 1; }
done

# MUTANT NETLIST
# The checker takes word-level cells in the golden design only, so the mutant is
# synthesized and the anchor job proves that netlist against the mutant's own reference.
sources=$(python3 flow/rtl_files.py "$level" "${stop[@]}" --rtl "$folder/mutant")
mkdir -p "$folder/stages"
gatesyn --top "$level" "${library_flags[@]}" "${boxes[@]}" --threads "$threads" --same-polarity \
    --registers keep --provable --stages "$folder/stages" -o "$folder/netlist.v" $sources \
    > "$folder/synth.log" 2>&1 \
    || { tail -n 20 "$folder/synth.log"; exit 1; }

# JOBS
# claim: original reference against the mutant netlist
# anchor: mutant reference against the same netlist
for job in claim anchor; do
    golden=original
    [ "$job" = anchor ] && golden=mutant
    mkdir -p "$folder/$job/inputs"
    cp "$folder/$golden.v" "$folder/$golden.v.boxes" "$folder/netlist.v" "$folder/$job/inputs/"
    cp -n "$folder/mutant.v.boxes" "$folder/$job/inputs/"
    cp -r "$folder/stages" "$folder/$job/inputs/stages"
    sed -e "s|@GOLDEN@|$golden|g" -e "s|@LEVEL@|$level|" -e "s|@LIBERTY@|[$(quote $libraries)]|" \
        -e "s|@CLOCKS@|[$(quote $clocks)]|" -e "s|@CONTROL_RULE@|$control_rule|" \
        -e "s|@RESET@|$reset|" -e "s|@RESET_CYCLES@|$reset_cycles|" \
        -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" -e "$settle" \
        tools/mutant_equivalence.yaml > "$folder/$job/job.yaml"
done

# The anchor runs first, since a difference counts only where the netlist is proved to be
# the mutant. timeout backs up the checker's own budget.
run_job() {
    local start code
    start=$(date +%s)
    set +e
    (cd "$folder/$1" && timeout $(( budget + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1)
    code=$?
    set -e
    echo "$name $1: exit $code in $(( $(date +%s) - start )) s"
    grep -h -o 'Verdict: .*' "$folder/$1/eqcheck.out" | cut -c1-400 || true
    grep -h -m 4 'Found difference\|diagnosis' "$folder/$1/eqcheck.out" | cut -c1-400 || true
    return $code
}

# VERDICT
anchor_exit=0
run_job anchor || anchor_exit=$?
if [ $anchor_exit -ne 0 ]; then
    echo "mutant $name: FAIL (anchor exit $anchor_exit, claim not run)"
    exit 1
fi
claim_exit=0
run_job claim || claim_exit=$?
if [ "$expect" = equivalent ] && [ $claim_exit -eq 0 ]; then
    echo "mutant $name: equivalent, as expected"
    exit 0
fi
if [ "$expect" = different ] && [ $claim_exit -eq 1 ]; then
    echo "mutant $name: different, as expected"
    exit 0
fi
echo "mutant $name: FAIL (expected $expect, claim exit $claim_exit)"
exit 1
