#!/usr/bin/env bash
# Four-state netlist simulation after reset: run.sh LEVEL OUT_DIR NETLIST [LANE_NETLIST]
set -euo pipefail

usage="usage: run.sh fri_lane|fri_engine OUT_DIR NETLIST [LANE_NETLIST]"
level=${1:?$usage}
out=${2:?$usage}
netlist=${3:?$usage}
lane_netlist=${4:-}
kit=${KIT_DIR:-build/kit/asap7}
here=$(dirname "$0")

case "$level" in
    fri_lane)
        netlists=("$netlist")
        ;;
    fri_engine)
        if [ -z "$lane_netlist" ]; then
            echo "netsim: fri_engine needs the lane's netlist as well" >&2
            exit 1
        fi
        netlists=("$netlist" "$lane_netlist")
        ;;
    *)
        echo "netsim: unknown level $level ($usage)" >&2
        exit 1
        ;;
esac

bench="$here/${level}_reset_tb.sv"
for file in "${netlists[@]}" "$bench" "$here/../scan/icg_cells.v" tb/models/fakeram_256x64.sv; do
    if [ ! -f "$file" ]; then
        echo "netsim: $file does not exist" >&2
        exit 1
    fi
done
for tool in yosys iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "netsim: $tool is not installed" >&2
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out/netsim.vvp" "$out/run.log"

# cell models from the typical Liberty of both flavours in use
libs=()
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* | head -1)
        libs+=("read_liberty -ignore_miss_func -ignore_miss_data_latch $found;")
    done
done
yosys -q -l "$out/cells.log" -p "${libs[*]} write_verilog -noattr $out/cells.v"

# Every flop and latch must power up unknown, or the check would prove nothing.
if grep -n "initial" "$out/cells.v" "$here/../scan/icg_cells.v" tb/models/fakeram_256x64.sv; then
    echo "netsim: a cell or macro model sets an initial value" >&2
    exit 1
fi

start=$(date +%s)
iverilog -g2012 -o "$out/netsim.vvp" -s "${level}_reset_tb" "$out/cells.v" "$here/../scan/icg_cells.v" \
    tb/models/fakeram_256x64.sv "${netlists[@]}" "$bench" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "NETSIM FAIL $level: the simulation did not build"
    exit 1
}
status=0
vvp -n "$out/netsim.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
echo "netsim: $level took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -qx "NETSIM PASS $level" "$out/run.log"; then
    grep -q "^NETSIM FAIL" "$out/run.log" || echo "NETSIM FAIL $level: no result line (simulator status $status)"
    exit 1
fi
