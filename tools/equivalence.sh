#!/bin/bash
# Equivalence of a layout netlist with the RTL, with scan held in its functional mode.
# usage: equivalence.sh TOP FOLDER NETLIST STAGES RTL...
set -euo pipefail
top=$1
folder=$2
netlist=$3
stages=$4
shift 4

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
folder=$(realpath -m "$folder")
SLOW_LIBS=$(for lib in $SLOW_LIBS; do realpath "$lib"; done | tr '\n' ' ')
rm -rf "$folder"
mkdir -p "$folder/in"

gatesyn ref --top "$top" $(printf -- '--lib %s ' $SLOW_LIBS) --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }
python3 tools/drop_ports.py "$netlist" "$folder/in/net.v" scan_out
cp -r "$stages" "$folder/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    # A level whose registers take the reset through a synchronizer names it, so that both sides start
    # from their reset state.
    if [ -n "${EQUIV_RESET:-}" ]; then
        echo "reset: {$EQUIV_RESET: 0}"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
        echo "unset_registers: ${EQUIV_UNSET:-fixed}"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
