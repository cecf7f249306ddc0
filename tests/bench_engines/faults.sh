#!/usr/bin/env bash
# The new cases of the floods run on RTL with the faults that they must catch
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/bench_engines/bench_build.sh

out=${OUT:-build/bench_engines/faults}
bench=${BENCH:-tb/lss_tb.sv}
export THREADS=${THREADS:-4}
if (( $# > 0 )); then
    designs=("$@")
else
    designs=(design_1000.json design_n5_1000.json)
fi

# patch and the first error that the floods run must stop with
faults=(
    "tests/unit_bench/move_retry_no_furthest.patch|move retry at F: move"
    "tests/bench_engines/last_candidate_stale.patch|last candidate: RETRIES rose by"
)

rm -rf "$out"
mkdir -p "$out"
echo "faults: ${#faults[@]} faulted copies of the RTL, floods of $bench with ${designs[*]}, in $out"

# Copy the RTL for each fault and build the bench on it for each design file
declare -A builder
prepared=()
missed=0
for entry in "${faults[@]}"; do
    IFS='|' read -r patch message <<< "$entry"
    fault=$(basename "$patch" .patch)
    mkdir -p "$out/$fault"
    cp -r rtl "$out/$fault/" || exit 1
    if ! patch -s -d "$out/$fault" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$out/$fault/patch.log" 2>&1; then
        echo "faults: $fault: FAIL, the patch does not apply"
        missed=$((missed + 1))
        continue
    fi
    if diff -rq rtl "$out/$fault/rtl" > /dev/null; then
        echo "faults: $fault: FAIL, the patch changes no RTL file"
        missed=$((missed + 1))
        continue
    fi
    prepared+=("$entry")
    for design in "${designs[@]}"; do
        name=$fault/$(basename "$design" .json)
        mapfile -t defines < <(design_defines "$design")
        build_bench "$out/$name" "$design" "$bench" "$out/$fault/rtl" "${defines[@]}" &
        builder[$name]=$!
    done
done

# Each run must fail, and its first error must be the case's
caught=0
for entry in "${prepared[@]}"; do
    IFS='|' read -r patch message <<< "$entry"
    fault=$(basename "$patch" .patch)
    for design in "${designs[@]}"; do
        name=$fault/$(basename "$design" .json)
        log=$out/$name/floods.log
        if ! wait "${builder[$name]}"; then
            echo "faults: $name: FAIL, the bench did not build, see $out/$name/build.log"
            missed=$((missed + 1))
            continue
        fi
        timeout 300 "$out/$name/obj/lss_tb" +test=floods "+period_ns=$(design_period "$design")" > "$log" 2>&1
        status=$?
        first_error=$(grep -m1 '^ERROR' "$log")
        if (( status == 0 )) || grep -q '^BENCH PASS' "$log"; then
            echo "faults: $name: FAIL, floods passed, see $log"
            missed=$((missed + 1))
        elif [[ $first_error != *"$message"* ]]; then
            echo "faults: $name: FAIL, the first error is not \"$message\", see $log"
            echo "    ${first_error:-no ERROR line, exit $status}"
            missed=$((missed + 1))
        else
            echo "faults: $name: caught, exit $status"
            echo "    $first_error"
            caught=$((caught + 1))
        fi
    done
done
echo "faults: $caught caught, $missed not"
(( missed == 0 ))
