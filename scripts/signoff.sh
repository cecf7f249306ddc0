#!/usr/bin/env bash
# Whole sign-off of the block
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
# The layout repeats exactly only at a fixed thread count, and the committed hand-off views come from it.
flow_threads=${FLOW_THREADS:-8}
design_dir=build/lss_scheduler
handoff_dir=build/handoff
logs=build/signoff/steps
passed=0
failed=0
failures=()
mkdir -p "$logs"
echo "signoff: the three grades on $design_dir, the flow at $flow_threads threads, logs in $logs"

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

# Run the sign-off command for each grade and layout, side by side
# Give RECORD=1 to renew runs/signoff.csv from this run
record=()
if [[ ${RECORD:-0} == 1 ]]; then
    record=(--record)
fi
configurations=(lss_scheduler_1000 lss_scheduler_900 lss_scheduler)
config_threads=$(( (threads + 3) / 4 ))
pids=()
for name in "${configurations[@]}"; do
    signoff run "signoff/$name.toml" -j "$config_threads" --out "build/signoff/$name" "${record[@]}" \
        > "$logs/command-$name.log" 2>&1 &
    pids+=($!)
done
# Wait for each run under a log name of its own, because a step truncates the log that it names
for index in "${!configurations[@]}"; do
    step "verdict-${configurations[$index]}" wait "${pids[$index]}"
done

# Run the project's own checks on the routed layout
dir=$design_dir
views=$handoff_dir
step gate-check make --no-print-directory gate-check
step bench-engines make --no-print-directory bench-engines
step census make --no-print-directory census CENSUS_NETLIST="$dir/6_final.v"
step floorplan env CHECK_FLOORPLAN_DEF="$dir/6_final.def" make --no-print-directory THREADS="$flow_threads" check-floorplan
step clocks make --no-print-directory THREADS="$flow_threads" clock-report CLOCK_DEF="$dir/6_final.def" \
    CLOCK_LOG="$dir/6_final_clocks.log"
step scan-shift make --no-print-directory scan-shift NETLIST="$dir/6_final.v"
step xcheck make --no-print-directory xcheck NETLIST="$dir/6_final.v"
step hold-census make --no-print-directory THREADS="$flow_threads" hold-census HOLD_DEF="$dir/6_final.def" HOLD_DIR="$dir/hold"
step spares make --no-print-directory spare-census SPARE_DEF="$dir/6_final.def"

# Check the power and the hand-off views against the sign-off of each grade
for grade in 1000 900 800; do
    name=lss_scheduler$([[ $grade != 800 ]] && echo _$grade)
    step power-census-$grade make --no-print-directory power-census POWER_GRADE=$grade \
        POWER_SIGNOFF="build/signoff/$name" POWER_OUT="$dir/power_$grade.txt"
    step handoff-sdc-$grade make --no-print-directory THREADS="$threads" check-handoff HANDOFF_DIR="$views" \
        GRADE=$grade SIGNOFF_REPORT="build/signoff/$name/report.json" SIGNOFF_TIMING="build/signoff/$name/timing"
    step model-vs-flat-$grade make --no-print-directory THREADS="$threads" model-vs-flat HANDOFF_DIR="$views" GRADE=$grade
done

# Summarise
for name in "${configurations[@]}"; do
    echo "signoff: $name: $(grep -h "^SIGNOFF" "$logs/command-$name.log" || echo "the command printed no verdict")"
done
if (( failed > 0 )); then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
