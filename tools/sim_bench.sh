#!/usr/bin/env bash
# Testbench runs in poppy
set -uo pipefail
cd "$(dirname "$0")/.."

sim_dir=${SIM_DIR:-build/sim}
threads=${THREADS:-4}
design=${DESIGN_JSON:-design.json}
mkdir -p "$sim_dir"

# List the bench defines, the RTL, models and bench as the design file gives them
echo "sim: runs of $design"
python3 - "$design" > "$sim_dir/files.f" <<'EOF' || exit 1
import json, sys
data = json.load(open(sys.argv[1]))
defines = data["bench"].get("defines") or {}
if not {"LSS_DUT", "LSS_ENGINES"} <= defines.keys():
    sys.exit(f"sim: {sys.argv[1]} gives no LSS_DUT and LSS_ENGINES among its bench defines")
print("\n".join(f"+define+{name}={value}" for name, value in defines.items()))
print("\n".join(data["files"] + data["bench"]["files"]))
EOF
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design") || exit 1
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if (( ${#runs[@]} == 0 )); then
    echo "sim: $design lists no bench run" >&2
    exit 1
fi
echo "sim: $top with $(grep -h '^+define+' "$sim_dir/files.f" | tr '\n' ' ')"

# Run each in four states, from unknown
passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log="$sim_dir/$name.log"
    # shellcheck disable=SC2086
    if timeout 300 poppy sim -f "$sim_dir/files.f" --top "$top" --threads "$threads" --seed 1 $args > "$log" 2>&1 \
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
