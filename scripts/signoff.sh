#!/usr/bin/env bash
# Whole sign-off of the block
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
# The layout repeats exactly only at a fixed thread count, and the committed hand-off views come from it.
flow_threads=${FLOW_THREADS:-8}
design_dir=build/lss_scheduler
handoff_dir=build/handoff
final=$design_dir/6_final.v
logs=build/signoff/steps
passed=0
failed=0
failures=()
mkdir -p "$logs"
echo "signoff: both grades on $design_dir, the flow at $flow_threads threads, logs in $logs"

# Run one step and keep its log
step() {
    local step_name=$1
    shift
    echo "signoff: $step_name"
    local start=$SECONDS
    if "$@" > "$logs/$step_name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $step_name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$step_name")
        tail -30 "$logs/$step_name.log" | sed 's/^/    /'
        echo "signoff: $step_name FAILED after $((SECONDS - start)) s"
    fi
}

# Build every stage to the GDS, and the hand-off views that the command compares with the committed copies
step build make --no-print-directory THREADS="$flow_threads" gds
step handoff make --no-print-directory THREADS="$flow_threads" handoff
step abstract make --no-print-directory compare-abstract

# Run the sign-off command for each grade, side by side
# Give RECORD=1 to renew runs/signoff.csv from this run
record=()
if [[ ${RECORD:-0} == 1 ]]; then
    record=(--record)
fi
grade_threads=$(( (threads + 1) / 2 ))
signoff run signoff/lss_scheduler_900.toml -j "$grade_threads" --out build/signoff/lss_scheduler_900 "${record[@]}" \
    > "$logs/command-900.log" 2>&1 &
pid_900=$!
step command-800 signoff run signoff/lss_scheduler.toml -j "$grade_threads" --out build/signoff/lss_scheduler "${record[@]}"
step command-900-wait wait $pid_900

# Run the project's own checks on the routed netlist and layout
step census make --no-print-directory census CENSUS_NETLIST="$final"
step gate-check make --no-print-directory gate-check
for grade in 900 800; do
    step power-census-$grade make --no-print-directory power-census POWER_GRADE=$grade
done
step floorplan make --no-print-directory THREADS="$flow_threads" check-floorplan
step clocks make --no-print-directory THREADS="$flow_threads" clock-report CLOCK_DEF="$design_dir/6_final.def" \
    CLOCK_LOG="$design_dir/6_final_clocks.log"
step scan-shift make --no-print-directory scan-shift NETLIST="$final"
step xcheck make --no-print-directory xcheck NETLIST="$final"
step hold-census make --no-print-directory THREADS="$flow_threads" hold-census HOLD_DEF="$design_dir/6_final.def" \
    HOLD_DIR="$design_dir/hold"
# The pool of spare cells must hold twice the trial netlist of the 3.3 change
step spares make --no-print-directory spare-census SPARE_DEF="$design_dir/6_final.def"

# Check the hand-off views against the sign-off timing of each grade
for grade in 900 800; do
    name=lss_scheduler$([[ $grade == 900 ]] && echo _900)
    step handoff-sdc-$grade make --no-print-directory THREADS="$threads" check-handoff HANDOFF_DIR="$handoff_dir" \
        GRADE=$grade SIGNOFF_REPORT="build/signoff/$name/report.json" SIGNOFF_TIMING="build/signoff/$name/timing"
    step model-vs-flat-$grade make --no-print-directory THREADS="$threads" model-vs-flat HANDOFF_DIR="$handoff_dir" GRADE=$grade
done

# Summarise
for grade in 900 800; do
    echo "signoff: $grade MHz: $(grep -h "^SIGNOFF" "$logs/command-$grade.log" || echo "the command printed no verdict")"
done
if (( failed > 0 )); then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
