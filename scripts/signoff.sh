#!/usr/bin/env bash
# Whole sign-off of the block
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
final=build/lss_scheduler/6_final.v
passed=0
failed=0
failures=()
mkdir -p build/signoff

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "signoff: $name"
    local start=$SECONDS
    if "$@" > "build/signoff/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -30 "build/signoff/$name.log" | sed 's/^/    /'
        echo "signoff: $name FAILED after $((SECONDS - start)) s"
    fi
}

# Build every stage to the GDS, the routed repair included
step build make --no-print-directory THREADS="$threads" gds

# Build the hand-off views, which the command compares with the committed copies
step handoff make --no-print-directory THREADS="$threads" handoff

# Run the sign-off command on the routed block
# Give RECORD=1 to renew runs/signoff.csv from this run
record=()
if [[ ${RECORD:-0} == 1 ]]; then
    record=(--record)
fi
step command signoff run signoff/lss_scheduler.toml -j "$threads" --out build/signoff/lss_scheduler "${record[@]}"

# Run the project's own checks on the routed netlist
step census make --no-print-directory census CENSUS_NETLIST="$final"
step floorplan make --no-print-directory check-floorplan
step clocks make --no-print-directory clock-report
step scan-shift make --no-print-directory scan-shift NETLIST="$final"
step xcheck make --no-print-directory xcheck NETLIST="$final"
step hold-census make --no-print-directory THREADS="$threads" hold-census

# Check the hand-off views against the sign-off timing
step handoff-sdc make --no-print-directory THREADS="$threads" check-handoff
step model-vs-flat make --no-print-directory THREADS="$threads" model-vs-flat

# Summarise
grep -h "^SIGNOFF" build/signoff/command.log || echo "signoff: the command printed no verdict"
if (( failed > 0 )); then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
