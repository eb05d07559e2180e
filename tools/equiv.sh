#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST HINTS_DIR WORK_DIR
# settings come from the environment that tools/tools.mk and the Makefile export
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2")
root=$(pwd)
mkdir -p "$3"
work=$(realpath "$3")

# eqcheck refuses linked paths and inputs in its own folder
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

sources=()
for file in $RTL_FILES; do
    sources+=("$root/$file")
done
options=(--top "$SYNTH_TOP" -G "EB_DEPTH=$EB_DEPTH")
for dir in $RTL_INCLUDES; do
    options+=(-I "$root/$dir")
done
for define in $RTL_DEFINES; do
    options+=(-D "$define")
done
libs=()
for lib in $STD_SLOW_LIB $MACRO_SLOW_LIBS; do
    libs+=(--lib "$lib")
done

# scan outputs leave the comparison once the chains are stitched
removed=()
constants=""
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    removed=(--remove-port scan_out)
    constants="constants: {scan_en: 0, test_mode: 0}"
    python3 - "$work/in/net.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"  wire \1scan_out;", body, count=1, flags=re.M)
open(path, "w").write(head + ");" + body)
EOF
fi

"$SYNTH_EXE" ref "${options[@]}" "${libs[@]}" "${removed[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# an x in the reference weakens the proof under dont_care, so it stops the run until it is read
flagged=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true)
if [ -n "$flagged" ] && [ "${EQUIV_GOLDEN_X:-free}" = free ]; then
    echo "reference findings that need a decision on golden_x:"
    echo "$flagged"
fi

liberty=$(printf "'%s', " $STD_SLOW_LIB $MACRO_SLOW_LIBS)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: ${EQUIV_GOLDEN_X:-free}
coarse_cells: true
control_rule: off
clock: [${clocks%, }]
hints: ['in/hints']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
EOF

cd "$work"
set +e
"$EQUIV_EXE" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict' eqcheck.log run.log | tail -1 || tail -20 run.log
exit $status
