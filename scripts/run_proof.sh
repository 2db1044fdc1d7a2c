#!/usr/bin/env bash
# Proves that a mutant of the RTL changes no output of its harness:
# run_proof.sh NAME PATCH FOLDER [pass|fail [TASK...]].
# The proof passes only when sby exits 0 and every task's status reads PASS. With 'fail', the patch
# is a bad twin that does change an output, and the run passes only when a task ends FAIL with a
# counterexample, so an error or an undecided proof never counts. TASKs limit the run to the
# harness's tasks that read the mutated unit.
set -euo pipefail
cd "$(dirname "$0")/.."

name=$1
patch_file=$(realpath "$2")
folder=$3
expect=${4:-pass}
shift $(( $# < 4 ? $# : 4 ))

# ORIGINAL AND MUTANT SOURCES
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/mutant"
cp rtl/*.sv "$folder/gold/"
cp rtl/*.sv "$folder/mutant/"
patch --quiet --batch -d "$folder/mutant" -p2 < "$patch_file"
cp formal/common/* formal/"$name"/* "$folder/"

# PROOF
cd "$folder"
set +e
timeout 2700 sby -f "$name.sby" "$@" > sby.log 2>&1
code=$?
set -e
verdicts=$(find . -mindepth 2 -maxdepth 2 -name status -exec sh -c 'head -n 1 "$1" | cut -d" " -f1' _ {} \; | sort | tr '\n' ' ')
if [ -z "$verdicts" ]; then
    echo "proof $name: FAIL (no task status, sby exit $code, see $folder/sby.log)"
    exit 1
fi

if [ "$expect" = fail ]; then
    case " $verdicts" in
        *" ERROR"*|*" UNKNOWN"*|*" TIMEOUT"*)
            echo "bad twin $name: FAIL (tasks read $verdicts, see $folder/sby.log)"
            exit 1 ;;
        *" FAIL"*)
            echo "bad twin $name: caught (tasks read $verdicts)"
            exit 0 ;;
    esac
    echo "bad twin $name: FAIL (no counterexample, tasks read $verdicts)"
    exit 1
fi

if [ $code -ne 0 ]; then
    echo "proof $name: FAIL (sby exit $code, tasks read $verdicts, see $folder/sby.log)"
    exit 1
fi
for verdict in $verdicts; do
    if [ "$verdict" != PASS ]; then
        echo "proof $name: FAIL (tasks read $verdicts, see $folder/sby.log)"
        exit 1
    fi
done
echo "proof $name: PASS (tasks read $verdicts)"
