#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(tools test sim unit-bench n5-unit-bench bench n5-bench synth place check-floorplan equiv early)
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run each step and keep its log
for step in "${steps[@]}"; do
    echo "ci: $step"
    start=$SECONDS
    if make --no-print-directory "ci-$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        tail -40 "build/ci/$step.log" | sed 's/^/    /'
        echo "ci: $step FAILED after $((SECONDS - start)) s"
    fi
done

# Summarise
if (( failed > 0 )); then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
