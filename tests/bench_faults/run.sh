#!/usr/bin/env bash
# Testbench checks on faulted RTL
set -uo pipefail
cd "$(dirname "$0")/../.."

table=${1:-tests/bench_faults/faults.txt}
patch_dir=$(dirname "$table")
out=build/bench_faults
export THREADS=${THREADS:-4}

if [[ ! -f $table ]]; then
    echo "bench-faults: no table $table" >&2
    exit 1
fi

# List the RTL and bench files that design.json gives
mapfile -t files < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")
if (( ${#files[@]} == 0 )); then
    echo "bench-faults: design.json lists no file" >&2
    exit 1
fi

caught=0
missed=0
entries=0

# Count a patch that was not seen to fail as expected
miss() {
    echo "bench-faults: $name: FAIL, $1"
    missed=$((missed + 1))
}

while read -r name run label <&3; do
    [[ -z $name || $name == \#* ]] && continue
    entries=$((entries + 1))
    if [[ -z $label || ! $name =~ ^[A-Za-z0-9_]+$ || ! $run =~ ^[A-Za-z0-9_]+$ ]]; then
        echo "bench-faults: cannot parse the line for $name in $table"
        missed=$((missed + 1))
        continue
    fi
    patch=$patch_dir/$name.patch
    if [[ ! -f $patch ]]; then
        miss "no patch $patch"
        continue
    fi
    dir=$out/$name
    log=$dir/sim/test-$run.log
    echo "bench-faults: $name, run $run, expecting \"$label\""

    # Copy the files and apply the fault
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! cp --parents "${files[@]}" "$dir"/; then
        miss "cannot copy the design files"
        continue
    fi
    if ! patch -d "$dir" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1; then
        sed 's/^/    /' "$dir/patch.log"
        miss "the patch does not apply"
        continue
    fi
    changed=0
    for file in "${files[@]}"; do
        cmp -s "$file" "$dir/$file" || changed=1
    done
    if (( changed == 0 )); then
        miss "the patch changes no design file"
        continue
    fi

    # Write a design file for the copy with this run alone
    if ! python3 - "$dir" "$run" <<'EOF'
import json, sys
folder, run = sys.argv[1:]
design = json.load(open("design.json"))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"] = [f"+test={run}"]
json.dump(design, open(f"{folder}/design.json", "w"), indent=2)
EOF
    then
        miss "cannot write $dir/design.json"
        continue
    fi

    # Run the bench on the copy
    start=${EPOCHREALTIME/./}
    SIM_DIR=$dir/sim DESIGN_JSON=$dir/design.json tools/sim_bench.sh > "$dir/sim_bench.log" 2>&1 < /dev/null
    status=$?
    elapsed=$(( ${EPOCHREALTIME/./} - start ))
    seconds=$((elapsed / 1000000)).$((elapsed / 100000 % 10))

    # Judge the run by its log
    if (( status == 0 )); then
        miss "the run passed on the faulted copy (${seconds} s)"
        continue
    fi
    if [[ ! -f $log ]]; then
        sed 's/^/    /' "$dir/sim_bench.log"
        miss "no log $log"
        continue
    fi
    # Accept a run that an RTL check stopped with the label in its message
    stop=$(grep '^FATAL: ' "$log" | grep -F -m1 -- "$label")
    if [[ -n $stop ]]; then
        echo "    ${stop#FATAL: }"
        echo "bench-faults: $name: ok, an RTL check stopped the run with \"$label\" in ${seconds} s"
        caught=$((caught + 1))
        continue
    fi
    if ! grep -qx "BENCH FAIL" "$log"; then
        tail -5 "$log" | sed 's/^/    /'
        miss "the run ended without BENCH FAIL (crash or time-out) after ${seconds} s"
        continue
    fi
    errors=$(sed -nE 's/^ERROR [0-9.]+ ns: //p' "$log")
    expected=$(awk -v label="$label:" 'index($0, label) == 1' <<< "$errors")
    if [[ -z $expected ]]; then
        grep '^ERROR' "$log" | head -5 | sed 's/^/    /'
        miss "the run failed without \"$label\" (${seconds} s)"
        continue
    fi
    head -1 <<< "$expected" | sed 's/^/    /'
    others=$(awk -v label="$label:" 'NF && index($0, label) != 1' <<< "$errors" | sed -E 's/:.*//; s/[0-9]+/N/g' | sort | uniq -c | sort -rn)
    if [[ -n $others ]]; then
        echo "    other failures, by first words:"
        sed 's/^/    /' <<< "$others"
    fi
    echo "bench-faults: $name: ok, \"$label\" failed in ${seconds} s"
    caught=$((caught + 1))
done 3< "$table"

if (( entries == 0 )); then
    echo "bench-faults: $table lists no patch" >&2
    exit 1
fi
echo "bench-faults: $caught passed, $missed failed"
(( missed == 0 ))
