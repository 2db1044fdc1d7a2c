#!/usr/bin/env bash
# Runs the original tile and a patched copy side by side on the tile unit bench's vectors:
# trace_tile_105.sh PATCH FOLDER. Fails when any output differs in any cycle, or a run fails.
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$(realpath "$1")
folder=$(realpath -m "$2")

# ORIGINAL AND MUTANT SOURCES
# The mutant's two changed modules get names of their own, so both tiles live in one bench.
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/mutant" "$folder/vectors"
cp rtl/*.sv "$folder/gold/"
cp rtl/dtf_pe.sv rtl/dtf_tile.sv "$folder/mutant/"
patch --quiet --batch -d "$folder/mutant" -p2 < "$patch_file"
sed -i -e 's/\bdtf_pe\b/dtf_pe_m/g' -e 's/\bdtf_tile\b/dtf_tile_m/g' "$folder/mutant/dtf_pe.sv" "$folder/mutant/dtf_tile.sv"

# The kit's flip-flop models give the clock gate cell, renamed to the flavour the RTL names.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$folder/cells.v"
python3 tb/unit/gen_tile_vectors.py --out "$folder/vectors" --seed 105 --random-jets 20000 > "$folder/vectors.log"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dtf_tile_tb \
    --Mdir "$folder/obj" -j 4 -o sim "$folder"/gold/*.sv "$folder"/mutant/*.sv tb/models/fakeregfile_64x64.sv \
    "$folder/cells.v" tb/traces/tile_105_dual_tb.sv > "$folder/build.log" 2>&1

# RUNS
status=0
for vectors in tests/cases/tile_{small,ties,review,full,config,random}.hex "$folder"/vectors/tile_{ties,full,review,random}.hex; do
    log="$folder/$(basename "$(dirname "$vectors")")_$(basename "$vectors" .hex).log"
    "$folder/obj/sim" +vectors="$vectors" > "$log" 2>&1 || true
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" || echo "no summary")
    dual=$(grep '^DUAL ' "$log" || echo "DUAL missing")
    echo "$vectors: $result; ${dual#DUAL }"
    case "$result $dual" in
        *" 0 failed"*"port_diff=0 "*) ;;
        *) status=1 ;;
    esac
done
exit $status
