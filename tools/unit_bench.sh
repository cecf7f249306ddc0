#!/usr/bin/env bash
# Unit benches in poppy
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the bench by name, slot_choice unless one of tb/unit is named first
bench=slot_choice
if (( $# > 0 )) && [[ ! -e $1 && -f tb/unit/${1}_tb.sv ]]; then
    bench=$1
    shift
fi

# Take another design file, a folder that stands in for rtl/ such as a faulted copy, or both
design=design_1000.json
design_given=0
rtl_dir=
if (( $# > 2 )); then
    echo "unit: too many arguments, give [bench] [design file] [RTL folder]" >&2
    exit 1
fi
for argument in "$@"; do
    if [[ -d $argument && -z $rtl_dir ]]; then
        rtl_dir=${argument%/}
    elif [[ -f $argument ]] && (( design_given == 0 )); then
        design=$argument
        design_given=1
    else
        echo "unit: $argument is no design file or RTL folder, or the second of its kind" >&2
        exit 1
    fi
done

sim_dir=${SIM_DIR:-build/unit_bench}
threads=${THREADS:-4}
log=$sim_dir/$bench.log
mkdir -p "$sim_dir"

# List the bench defines, the RTL of the design file, the macro models and the bench
python3 - "$design" "$rtl_dir" > "$sim_dir/$bench.f" <<'EOF' || exit 1
import json, os, sys
design, rtl_dir = sys.argv[1], sys.argv[2]
data = json.load(open(design))
defines = data["bench"].get("defines") or {}
if not {"LSS_DUT", "LSS_ENGINES"} <= defines.keys():
    sys.exit(f"unit: {design} gives no LSS_DUT and LSS_ENGINES among its bench defines")
files = data["files"]
if rtl_dir:
    files = [os.path.join(rtl_dir, f[len("rtl/"):]) if f.startswith("rtl/") else f for f in files]
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("unit: missing " + " ".join(missing))
print("\n".join(f"+define+{name}={value}" for name, value in defines.items()))
print("\n".join(files))
EOF
ls tb/macros/*.v >> "$sim_dir/$bench.f"
echo "tb/unit/${bench}_tb.sv" >> "$sim_dir/$bench.f"
echo "unit: ${bench}_tb on $design${rtl_dir:+ with the RTL of $rtl_dir}, $(grep -h '^+define+' "$sim_dir/$bench.f" | tr '\n' ' ')"

# Run in four states, showing the bench's progress lines as they come
start=$(date +%s)
timeout 600 poppy sim -f "$sim_dir/$bench.f" --top "${bench}_tb" --threads "$threads" --seed 1 2>&1 \
    | tee "$log" | grep --line-buffered -E '^([0-9.]+ ns: |ERROR)' | sed -u 's/^/    /'
status=${PIPESTATUS[0]}
echo "unit: poppy exit $status after $(( $(date +%s) - start )) s, log $log"
if (( status != 0 )) || [[ $(tail -1 "$log") != "BENCH PASS" ]]; then
    tail -5 "$log" | sed 's/^/    /'
    echo "unit: ${bench}_tb FAILED"
    exit 1
fi
echo "unit: ${bench}_tb passed"
