#!/usr/bin/env bash
# Runs every bench run on the original macro and on a patched copy, and compares all outputs at
# every core clock edge: trace_top.sh PATCH FOLDER. Fails when a run's outputs differ, or when
# either build's run fails or gives no BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$(realpath "$1")
folder=$(realpath -m "$2")
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/mutant"
cp rtl/*.sv "$folder/gold/"
cp rtl/*.sv "$folder/mutant/"
patch --quiet --batch -d "$folder/mutant" -p2 < "$patch_file"

# The kit's flip-flop models give the clock gate cell, renamed to the flavour the RTL names.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$folder/cells.v"

# BUILDS
# The bench is built as the sign-off command builds it, with the dump bound into the macro.
files=$(python3 -c 'import json; d = json.load(open("designs/rainy_dtf.json")); print(" ".join(d["files"]))')
plusargs=$(python3 -c 'import json; d = json.load(open("designs/rainy_dtf.json")); print(" ".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d = json.load(open("designs/rainy_dtf.json")); print(d["clocks"][0]["period_ns"])')
for side in gold mutant; do
    sources=""
    for file in $files; do
        sources="$sources $folder/$side/$(basename "$file")"
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique --top-module rainy_dtf_tb --Mdir "$folder/$side/obj" -j 4 -o bench \
        -Itb -I"$folder/$side" "$folder/cells.v" tb/models/fakeregfile_64x64.sv $sources tb/rainy_dtf_tb.sv \
        tb/traces/output_dump.sv > "$folder/$side/build.log" 2>&1 &
done
wait
for side in gold mutant; do
    if [ ! -x "$folder/$side/obj/bench" ]; then
        echo "trace: FAIL (the $side build failed, see $folder/$side/build.log)"
        exit 1
    fi
done

# RUNS
# Registers start at zero in both builds, so the dumps differ only by the patch.
status=0
for plusarg in $plusargs; do
    run=${plusarg#+test=}
    for side in gold mutant; do
        "$folder/$side/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 "$plusarg" \
            +period_ns="$period" +dump="$folder/$side/$run.dump" > "$folder/$side/$run.log" 2>&1 || true
    done
    gold_end=$(grep -E '^BENCH (PASS|FAIL)' "$folder/gold/$run.log" | tail -n 1 || true)
    mutant_end=$(grep -E '^BENCH (PASS|FAIL)' "$folder/mutant/$run.log" | tail -n 1 || true)
    cycles=$(wc -l < "$folder/gold/$run.dump")
    if [ "$gold_end" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$folder/gold/$run.log"; then
        echo "$run: FAIL (the original ends with '$gold_end')"
        status=1
    elif [ "$mutant_end" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$folder/mutant/$run.log"; then
        echo "$run: mutant caught ('$mutant_end')"
        status=1
    elif ! first=$(cmp "$folder/gold/$run.dump" "$folder/mutant/$run.dump" 2>&1); then
        echo "$run: outputs differ ($first)"
        status=1
    else
        echo "$run: outputs equal in all $cycles cycles"
    fi
done
exit $status
