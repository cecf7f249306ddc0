#!/usr/bin/env bash
# Bench builds for the wrong engine count, or for none, must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/bench_engines/bench_build.sh

out=${OUT:-build/bench_engines/wrong_count}
export THREADS=${THREADS:-4}
run=axi
bench=${BENCH:-tb/lss_tb.sv}

# name, design file, defines and the message that the run must stop with
cases=(
    "four_built_for_five|design_1000.json|LSS_DUT=lss_scheduler LSS_ENGINES=5|CAPABILITY: register 000 reads 40801004, expected 40801005"
    "five_built_for_four|design_n5_1000.json|LSS_DUT=lss_scheduler_n5 LSS_ENGINES=4|CAPABILITY: register 000 reads 40801005, expected 40801004"
    "no_defines|design_1000.json||LSS_DUT is not defined"
)

rm -rf "$out"
mkdir -p "$out"
echo "wrong count: ${#cases[@]} builds of $bench in $out, each run as +test=$run"

# Build every case side by side
declare -A builder
for entry in "${cases[@]}"; do
    IFS='|' read -r name design defines message <<< "$entry"
    # shellcheck disable=SC2086
    build_bench "$out/$name" "$design" "$bench" "" $defines &
    builder[$name]=$!
done

# Run each and look for its message
caught=0
missed=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name design defines message <<< "$entry"
    log=$out/$name/$run.log
    if ! wait "${builder[$name]}"; then
        echo "wrong count: $name: FAIL, the bench did not build, see $out/$name/build.log"
        missed=$((missed + 1))
        continue
    fi
    period=$(design_period "$design")
    timeout 300 "$out/$name/obj/lss_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
    status=$?
    if (( status == 0 )) || grep -q '^BENCH PASS' "$log"; then
        echo "wrong count: $name: FAIL, the run passed (exit $status), see $log"
        missed=$((missed + 1))
    elif ! grep -qF "$message" "$log"; then
        echo "wrong count: $name: FAIL, exit $status without \"$message\", see $log"
        grep -E '^(ERROR|%Fatal|%Error)' "$log" | head -3 | sed 's/^/    /'
        missed=$((missed + 1))
    else
        echo "wrong count: $name (${defines:-no defines}): rejected, exit $status"
        grep -F "$message" "$log" | head -1 | sed 's/^/    /'
        caught=$((caught + 1))
    fi
done
echo "wrong count: $caught of ${#cases[@]} builds rejected, $missed not"
(( missed == 0 ))
