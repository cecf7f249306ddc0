#!/usr/bin/env bash
# The SRAM wrappers' clock gate checks on faulted copies of the RTL
# Each copy's bench run must stop with the checks' message, and the unfaulted
# RTL must pass the same run, so the message comes from the fault alone.
set -uo pipefail
cd "$(dirname "$0")/../.."

patches=("$@")
(( ${#patches[@]} > 0 )) || patches=(tests/gate_check/*.patch)
run=${GATE_CHECK_RUN:-commit_tick}
out=build/gate_check
export THREADS=${THREADS:-4}
expected="clock gate check: "

fail() {
    echo "gate-check: FAIL, $1"
    exit 1
}

mapfile -t files < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")
(( ${#files[@]} > 0 )) || fail "design.json lists no file"

# Run the bench on a copy of the design, with and without the fault
run_copy() {
    local dir=$1 patch=$2
    rm -rf "$dir"
    mkdir -p "$dir"
    cp --parents "${files[@]}" "$dir"/ || fail "cannot copy the design files"
    if [[ -n $patch ]]; then
        patch -d "$dir" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1 \
            || { sed 's/^/    /' "$dir/patch.log"; fail "the patch does not apply"; }
        local changed=0
        for file in "${files[@]}"; do
            cmp -s "$file" "$dir/$file" || changed=1
        done
        (( changed )) || fail "the patch changes no design file"
    fi
    python3 - "$dir" "$run" <<'PY' || fail "cannot write $dir/design.json"
import json, sys
folder, run = sys.argv[1:]
design = json.load(open("design.json"))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"] = [f"+test={run}"]
json.dump(design, open(f"{folder}/design.json", "w"), indent=2)
PY
    SIM_DIR=$dir/sim DESIGN_JSON=$dir/design.json tools/sim_bench.sh > "$dir/sim_bench.log" 2>&1 < /dev/null
}

echo "gate-check: run $run on the RTL as it is"
run_copy "$out/clean" ""
status=$?
log=$out/clean/sim/test-$run.log
if (( status != 0 )) || grep -q "$expected" "$log" 2>/dev/null; then
    tail -5 "$log" 2>/dev/null | sed 's/^/    /'
    fail "the run on the RTL as it is did not pass cleanly"
fi

for patch in "${patches[@]}"; do
    [[ -f $patch ]] || fail "no patch $patch"
    name=$(basename "$patch" .patch)
    echo "gate-check: run $run on the copy with $name"
    run_copy "$out/$name" "$patch"
    status=$?
    log=$out/$name/sim/test-$run.log
    [[ -f $log ]] || fail "no log $log"
    (( status != 0 )) || fail "the run passed on the copy with $name"
    message=$(grep -m1 "$expected" "$log") || { tail -5 "$log" | sed 's/^/    /'; fail "the run on $name failed without \"$expected\""; }
    if grep -qx "BENCH PASS" "$log"; then
        fail "the run on $name reached BENCH PASS although the check fired"
    fi
    echo "    $message"
    echo "gate-check: $name: ok, the check stopped the run"
done
echo "gate-check: ${#patches[@]} faulted copies stopped"
