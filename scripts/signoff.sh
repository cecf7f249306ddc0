#!/usr/bin/env bash
# Whole sign-off of the block
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
release=${RELEASE:-1.1}
case $release in
    1.0)
        config=signoff/lss_scheduler.toml
        design_dir=build/lss_scheduler
        handoff_dir=build/handoff
        build_targets=(gds)
        handoff_target=handoff
        ;;
    1.1)
        config=signoff/lss_scheduler_eco.toml
        design_dir=build/eco/lss_scheduler
        handoff_dir=build/eco/handoff
        build_targets=(gds eco-patch)
        handoff_target=eco-handoff
        ;;
    *)
        echo "signoff: unknown release $release" >&2
        exit 2
        ;;
esac
name=$(basename "$config" .toml)
final=$design_dir/6_final.v
out=build/signoff/$name
logs=build/signoff/steps-$release
passed=0
failed=0
failures=()
mkdir -p "$logs"
echo "signoff: release $release, $config on $design_dir, logs in $logs"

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

# Build every stage to the GDS, and for 1.1 the change on the routed 1.0 database
step build make --no-print-directory THREADS="$threads" "${build_targets[@]}"
if [[ $release == 1.1 ]]; then
    step frozen-list make --no-print-directory eco-frozen-check
fi

# Build the hand-off views, which the command compares with the committed copies
step handoff make --no-print-directory THREADS="$threads" "$handoff_target"

# Run the sign-off command on the routed block
# Give RECORD=1 to renew runs/signoff.csv from this run
record=()
if [[ ${RECORD:-0} == 1 ]]; then
    record=(--record)
fi
step command signoff run "$config" -j "$threads" --out "$out" "${record[@]}"

# Run the project's own checks on the routed netlist and layout
step census make --no-print-directory census CENSUS_NETLIST="$final"
if [[ $release == 1.1 ]]; then
    step floorplan make --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF="$design_dir/6_final.def"
else
    step floorplan make --no-print-directory check-floorplan
fi
step clocks make --no-print-directory clock-report CLOCK_DEF="$design_dir/6_final.def" \
    CLOCK_LOG="$design_dir/6_final_clocks.log"
step scan-shift make --no-print-directory scan-shift NETLIST="$final" SCAN_DIR="build/scan/$name"
step xcheck make --no-print-directory xcheck NETLIST="$final" XCHECK_DIR="build/xcheck/$name"
step hold-census make --no-print-directory THREADS="$threads" hold-census HOLD_DEF="$design_dir/6_final.def" \
    HOLD_DIR="$design_dir/hold"

# Check the hand-off views against the sign-off timing
step handoff-sdc make --no-print-directory THREADS="$threads" check-handoff HANDOFF_DIR="$handoff_dir" \
    SIGNOFF_REPORT="$out/report.json" SIGNOFF_TIMING="$out/timing"
step model-vs-flat make --no-print-directory THREADS="$threads" model-vs-flat HANDOFF_DIR="$handoff_dir"

# Summarise
grep -h "^SIGNOFF" "$logs/command.log" || echo "signoff: the command printed no verdict"
if (( failed > 0 )); then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
