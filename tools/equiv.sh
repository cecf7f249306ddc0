#!/usr/bin/env bash
# Equivalence of a netlist to the RTL

set -eo pipefail

netlist=$1
top=${TOP:-lss_scheduler}
budget=${EQUIV_BUDGET_S:-1200}

# Work in the real folder with the inputs one level down
# eqcheck refuses paths through symbolic links (build is one) and inputs in its working folder.
work=$(realpath -m "${EQUIV_DIR:-$DESIGN_DIR/equiv}")
rm -rf "$work"
mkdir -p "$work/inputs"
echo "equiv: working in $work"

# Copy a netlist with the scan outputs turned into inner wires
copy_netlist() {
    perl -0pe '
        s{^/\*.*?\*/\s*}{}s;
        s{^(module\s+'$top'\s*\()(.*?)(\);)}{
            $1 . join(",\n    ", grep { $_ ne "scan_out" } map { s/^\s+|\s+$//gr } split(/,/, $2)) . $3
        }se or die "no module header\n";
        s{^\s*output\s+(\[\d+:\d+\])\s+scan_out;}{ wire $1 scan_out;}m or die "no scan_out port\n";
    ' "$1" > "$2"
}

# Write the reference without the scan outputs, which the RTL ties low
# With GOLDEN_NETLIST set, that netlist is the reference instead, compared gate for gate.
golden=ref.v
if [[ -n ${GOLDEN_NETLIST:-} ]]; then
    golden=golden.v
    copy_netlist "$GOLDEN_NETLIST" "$work/inputs/golden.v"
    echo "equiv: reference copied from $GOLDEN_NETLIST without scan_out"
fi
lib_options=()
for lib in $LIB_FILES; do
    lib_options+=(--lib "$(realpath "$lib")")
done
parameters=()
if [[ -n ${ENGINES:-} ]]; then
    parameters=(-G ENGINES="$ENGINES")
fi
gatesyn ref --top $top "${parameters[@]}" "${lib_options[@]}" --remove-port scan_out \
    --threads "$THREADS" --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" $RTL_FILES \
    > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }
echo "equiv: reference written, findings by kind:"
awk '{ print $1 }' "$work/inputs/findings.txt" | sort | uniq -c | sed 's/^/equiv:   /'

copy_netlist "$netlist" "$work/inputs/netlist.v"
echo "equiv: netlist copied from $netlist without scan_out"

# Copy the synthesis stages that guide the search
cp -r "$(realpath "$STAGES_DIR")" "$work/inputs/stages"

# Write the job
# Both clocks are listed with control_rule off, so glitches and clock-domain crossings go unchecked.
# scan_en is held low, the functional mode.
{
    echo "input_paths:"
    echo "  - ['inputs/$golden', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(for lib in $LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    if [[ $golden == ref.v ]]; then
        echo "coarse_cells: true"
    fi
    echo "clock: [core_clk, cfg_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [[ $golden == ref.v ]]; then
        echo "hints: ['inputs/stages']"
    fi
    echo "budget_wall_s: $budget"
    echo "threads: $THREADS"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove it
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, higher codes a refusal.
echo "equiv: proving with a budget of $budget s"
start=$SECONDS
cd "$work"
status=0
eqcheck --config job.yaml 2>&1 | tee run.log || status=$?
if (( status != 0 )); then
    echo "equiv: FAILED with exit $status after $((SECONDS - start)) s, see $work/run.log" >&2
    exit 1
fi
if ! grep -q "Verdict: EQUIVALENT" run.log; then
    echo "equiv: FAILED, exit 0 without a verdict of equivalence" >&2
    exit 1
fi
echo "equiv: proved equal in $((SECONDS - start)) s"
