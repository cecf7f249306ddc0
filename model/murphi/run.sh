#!/usr/bin/env bash
# Murphi protocol models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/murphi"
threads=4
mkdir -p "$build"

# check tools
for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (install the rumur package)" >&2
    exit 1
  fi
done

# build one model into a verifier
build_model() {
  local source=$1 name=$2
  echo "building $name"
  rumur --threads "$threads" --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"
}

# run one verifier, keep the log, return its status
run_model() {
  local name=$1 start status
  start=$(date +%s)
  set +e
  "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  set -e
  echo "  $name: exit $status after $(( $(date +%s) - start )) s," \
       "$(grep -ao '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)"
  return $status
}

# self-test: every broken case must fail with its own message
if [[ ${1:-} == --self-test ]]; then
  declare -A expect=(
    [ring_messages_no_distance_check]='scoreboard between two and the horizon|pushed|started slot'
    [ring_messages_held_destination]='liveness property "every operation is issued or retired" violated'
    [commit_pipeline_no_clear_priority]='operation pushed outside the legal distance'
    [commit_pipeline_grant_during_clear]='copy B: commit read and tick clear in one cycle'
    [commit_pipeline_back_to_back_ticks]='commit deferred twice by back-to-back ticks'
    [commit_pipeline_registered_ready]='fabric took one operation twice'
  )
  failures=0
  for name in "${!expect[@]}"; do
    # Apply the broken rule to a copy of its model
    case $name in
      ring_messages_*) model=ring_messages ;;
      commit_pipeline_*) model=commit_pipeline ;;
    esac
    patch --quiet --output="$build/$name.m" "$root/model/murphi/$model.m" "$root/tests/cases/murphi/$name.patch"
    build_model "$build/$name.m" "$name"
    if run_model "$name"; then
      echo "FAIL: $name passed but must be rejected"
      failures=$((failures + 1))
    elif grep -aEq "${expect[$name]}" "$build/$name.log"; then
      echo "  $name rejected as expected: $(grep -aE -m1 "${expect[$name]}" "$build/$name.log" | sed 's/^[[:space:]]*//')"
    else
      echo "FAIL: $name failed for another reason, see $build/$name.log"
      failures=$((failures + 1))
    fi
  done
  if (( failures > 0 )); then
    echo "SELF-TEST FAIL: $failures case(s)"
    exit 1
  fi
  echo "SELF-TEST PASS: ${#expect[@]} broken cases rejected"
  exit 0
fi

# check both models
failures=0
for name in ring_messages commit_pipeline; do
  build_model "$root/model/murphi/$name.m" "$name"
  echo "checking $name"
  if run_model "$name" && grep -aq 'No error found' "$build/$name.log"; then
    echo "  $name PASS"
  else
    echo "  $name FAIL, see $build/$name.log"
    failures=$((failures + 1))
  fi
done

if (( failures > 0 )); then
  echo "MODEL FAIL: $failures model(s)"
  exit 1
fi
echo "MODEL PASS"
