#!/usr/bin/env bash
# The scan_in proof fails on each planted fault, for the planted reason: run.sh OUT_DIR TOP_NETLIST LANE_NETLIST SDC CHECK...
set -uo pipefail

out=${1:?usage: run.sh OUT_DIR TOP_NETLIST LANE_NETLIST SDC CHECK...}
top=${2:?usage: run.sh OUT_DIR TOP_NETLIST LANE_NETLIST SDC CHECK...}
lane=${3:?usage: run.sh OUT_DIR TOP_NETLIST LANE_NETLIST SDC CHECK...}
sdc=${4:?usage: run.sh OUT_DIR TOP_NETLIST LANE_NETLIST SDC CHECK...}
shift 4
if [ $# -eq 0 ]; then
    echo "scan_func: no check command given" >&2
    exit 1
fi
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
faults="data-pin logic-gate enable-tied-high enable-inverted enable-other-port no-endpoint unparsed missing sdc-free"
failures=0
mkdir -p "$out"

for fault in $faults; do
    case_dir=$out/$fault
    if ! "$python" "$here/plant.py" "$fault" --top "$top" --lane "$lane" --sdc "$sdc" --out "$case_dir" \
            >"$out/plant_$fault.log" 2>&1; then
        echo "FAIL $fault: the fault could not be planted (see $out/plant_$fault.log)"
        failures=$((failures + 1))
        continue
    fi
    want=$(cat "$case_dir/expect.txt")

    "$@" "$case_dir/fri_engine.v" "$case_dir/fri_lane.v" --sdc "$case_dir/func.sdc" \
        --summary "$case_dir/summary.txt" >"$case_dir/check.log" 2>&1
    status=$?

    if [ $status -ne 0 ] && grep -q '^FAIL scan_func$' "$case_dir/summary.txt" \
            && grep -qF -- "$want" "$case_dir/summary.txt"; then
        echo "PASS $fault: the check fails with '$want'"
    else
        echo "FAIL $fault: expected a failure with '$want', exit $status (see $case_dir/summary.txt)"
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "scan_func: $failures planted faults not caught"
    exit 1
fi
echo "scan_func: every planted fault caught"
