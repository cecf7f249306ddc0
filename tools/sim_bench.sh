#!/usr/bin/env bash
# Testbench runs in poppy
set -uo pipefail
cd "$(dirname "$0")/.."

sim_dir=${SIM_DIR:-build/sim}
threads=${THREADS:-4}
design=${DESIGN_JSON:-design.json}
mkdir -p "$sim_dir"

# List the RTL, models and bench as the design file gives them
echo "sim: runs of $design"
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" \
    "$design" > "$sim_dir/files.f" || exit 1
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if (( ${#runs[@]} == 0 )); then
    echo "sim: $design lists no bench run" >&2
    exit 1
fi

# Run each in four states, from unknown
passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log="$sim_dir/$name.log"
    # shellcheck disable=SC2086
    if timeout 300 poppy sim -f "$sim_dir/files.f" --top lss_tb --threads "$threads" --seed 1 $args > "$log" 2>&1 \
        && [[ $(tail -1 "$log") == "BENCH PASS" ]]; then
        passed=$((passed + 1))
        echo "sim: $args passed"
    else
        failed=$((failed + 1))
        tail -5 "$log" | sed 's/^/    /'
        echo "sim: $args FAILED, see $log"
    fi
done
echo "sim: $passed passed, $failed failed"
(( failed == 0 ))
