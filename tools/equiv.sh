#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/equiv.sh FOLDER NETLIST|LAYOUT.odb STAGES [scan]" >&2
    exit 2
fi
folder=$1
netlist=$(realpath "$2")
hints=$3
scan=${4:-}
budget=${EQUIV_BUDGET:-900}

# The checker refuses paths through a link and inputs in its own folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work"/*
mkdir -p "$work/in"

# GOLDEN
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
fi
libs=()
for lib in $LIBERTY; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" "${remove[@]}" --findings "$work/in/reference.found" \
    -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 5; }

# CANDIDATE
case "$netlist" in
*.odb)
    cat > "$work/netlist.tcl" <<EOF
read_db $netlist
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $work/in/layout.v
EOF
    laypnr -threads "$THREADS" -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || { tail -20 "$work/netlist.log"; exit 5; }
    candidate=$work/in/layout.v
    ;;
*)
    cp "$netlist" "$work/in/netlist.v"
    candidate=$work/in/netlist.v
    ;;
esac
if [ "$scan" = scan ]; then
    python3 - "$candidate" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(path, "w").write(head + ";" + body)
EOF
fi
cp -r "$hints" "$work/in/stages"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/$(basename "$candidate")', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: [$(printf "'%s', " $LIBERTY | sed 's/, $//')]"
    echo "mode: replace"
    # An x of the RTL (findings x, undriven, full_case, parallel_case) lets
    # either value pass, as the language leaves it free.
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1 || true
exit $status
