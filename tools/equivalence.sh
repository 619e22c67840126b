#!/usr/bin/env bash
# usage: tools/equivalence.sh TOP FILE_LIST NETLIST STAGES OUTPUT_DIR CLOCK...
# Proves a placed netlist with its scan chains equal to the RTL in functional mode: scan enable held low, scan
# outputs taken off both sides. Libraries come from SYNTH_LIBS, the file list's paths count from SYNTH_SOURCE_ROOT.
set -euo pipefail

top=$1
list=$2
netlist=$3
stages=$4
out=$(realpath -m "$5")
shift 5
clocks=("$@")

rm -rf "$out"
mkdir -p "$out/golden" "$out/candidate"
cp -r "$stages" "$out/hints"

# REFERENCE
sources=()
while read -r line; do
    line=${line%%//*}
    line=${line%%#*}
    [ -n "${line// }" ] && sources+=("$SYNTH_SOURCE_ROOT/$line")
done < "$list"
lib_flags=()
for lib in $SYNTH_LIBS; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings "$out/golden/findings.txt" \
    -o "$out/golden/golden.v" "${sources[@]}" > "$out/golden/ref.log" 2>&1 || { tail -20 "$out/golden/ref.log"; exit 1; }

# CANDIDATE
# The scan outputs become inner wires, so that the chains' last flops stay but are no longer compared.
sed -E -e '/^module /,/\);/s/\bscan_out,? ?//' -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out;/\1wire\2 scan_out;/' \
    "$netlist" > "$out/candidate/candidate.v"

# JOB
quoted() { local first=1; printf '['; for item in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$item"; first=0; done; printf ']'; }
{
    echo "input_paths:"
    echo "  - ['golden/golden.v', 'golden/golden.v.boxes']"
    echo "  - ['candidate/candidate.v', 'golden/golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $SYNTH_LIBS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    echo "hints: ['hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1200}"
    echo "threads: ${EQUIVALENCE_THREADS:-4}"
    [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
} > "$out/job.yaml"

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: not proved (exit $status)"
    exit 1
fi
echo "equivalence: proved"
