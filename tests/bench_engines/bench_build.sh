# Bench builds for the engine-count checks

# Print the bench defines of a design file as NAME=VALUE lines
design_defines() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1]))['bench'].get('defines') or {}; print('\n'.join(f'{k}={v}' for k, v in d.items()))" "$1"
}

# Print the core_clk period of a design file
design_period() {
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$1"
}

# build_bench FOLDER DESIGN_FILE BENCH RTL_FOLDER [NAME=VALUE ...]
# Builds FOLDER/obj/lss_tb as the sign-off does, with Verilator, --binary --timing and a 1ns/1ps timescale,
# from the files of the design file with BENCH in place of tb/lss_tb.sv. A RTL_FOLDER that is not empty
# stands in for rtl/. The defines are given as they are, so a build can leave them out or get them wrong.
build_bench() {
    local folder=$1 design=$2 bench=$3 rtl_dir=$4
    shift 4
    local defines=("${@/#/-D}")
    local files
    mkdir -p "$folder"
    mapfile -t files < <(python3 - "$design" "$bench" "$rtl_dir" <<'PY'
import json, os, sys
design, bench, rtl_dir = sys.argv[1:]
data = json.load(open(design))
files = data["files"]
if rtl_dir:
    files = [os.path.join(rtl_dir, f[len("rtl/"):]) if f.startswith("rtl/") else f for f in files]
files += [bench if f == "tb/lss_tb.sv" else f for f in data["bench"]["files"]]
print("\n".join(files))
PY
    )
    if (( ${#files[@]} == 0 )); then
        echo "build: no files from $design" > "$folder/build.log"
        return 1
    fi
    timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module lss_tb \
        -j "${THREADS:-4}" --Mdir "$folder/obj" -o lss_tb "${defines[@]}" "${files[@]}" > "$folder/build.log" 2>&1 \
        && [[ -x $folder/obj/lss_tb ]]
}

# Verilator's own closing lines, which name the bench's source line and the wall time
VERILATOR_CLOSING='^- (S i m u l a t i o n|Verilator:|.*: Verilog \$finish)'
