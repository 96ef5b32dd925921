#!/bin/bash
# One simulator run of a bench, for the scan shift and reset checks
set -euo pipefail

top=
log=
threads=4
options=()
sources=()

while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --files) options+=(-f "$2"); shift 2 ;;
        --library) options+=(-v "$2"); shift 2 ;;
        --define) options+=("+define+$2"); shift 2 ;;
        --parameter) options+=(-G "$2"); shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --gates) options+=(-nospecify); shift ;;
        --*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
        *) sources+=("$1"); shift ;;
    esac
done

if [ -z "$top" ] || [ -z "$log" ]; then
    echo "simulate.sh: --top and --log are needed" >&2
    exit 2
fi
mkdir -p "$(dirname "$log")"

# Four states, with every register and memory at X until written. Netlists run with zero delays
# (--gates). The project's clock gate model has no time unit, so one is set for files without.
status=0
poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --error-exit 1 \
    "${options[@]}" "${sources[@]}" > "$log" 2>&1 || status=$?
exit $status
