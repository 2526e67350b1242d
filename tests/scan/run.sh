#!/usr/bin/env bash
# Scan shift simulation: run.sh NETLIST CHAINS OUT_DIR, with SCAN_TOP, SCAN_CLOCKS and SCAN_RESETS for another top,
# and SCAN_LANE_NETLIST and SCAN_LANE_CHAINS for a top that instantiates fri_lane
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST CHAINS OUT_DIR}
chains=${2:?usage: run.sh NETLIST CHAINS OUT_DIR}
out=${3:?usage: run.sh NETLIST CHAINS OUT_DIR}
top=${SCAN_TOP:-fri_lane}
clocks=${SCAN_CLOCKS:-clk_core}
resets=${SCAN_RESETS:-rst_core_n}
kit=${KIT_DIR:-build/kit/asap7}
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}

lane_netlist=${SCAN_LANE_NETLIST:-}
lane_chains=${SCAN_LANE_CHAINS:-}
lane_files=()
lane_options=()
if [ -n "$lane_netlist" ] || [ -n "$lane_chains" ]; then
    if [ -z "$lane_netlist" ] || [ -z "$lane_chains" ]; then
        echo "scan: SCAN_LANE_NETLIST and SCAN_LANE_CHAINS go together" >&2
        exit 1
    fi
    lane_files=("$lane_netlist")
    lane_options=(--lane-chains "$lane_chains")
fi

for file in "$netlist" "$chains" ${lane_netlist:+"$lane_netlist" "$lane_chains"}; do
    if [ ! -f "$file" ]; then
        echo "scan: $file does not exist" >&2
        exit 1
    fi
done
mkdir -p "$out"

# cell models from the typical Liberty of both flavours in use
libs=()
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* | head -1)
        libs+=("read_liberty -ignore_miss_func -ignore_miss_data_latch $found;")
    done
done
yosys -q -l "$out/cells.log" -p "${libs[*]} write_verilog -noattr $out/cells.v"

"$python" "$here/make_bench.py" "$netlist" "$chains" --top "$top" --clocks $clocks --resets $resets \
    "${lane_options[@]}" > "$out/scan_shift_tb.sv"

macro_models=$(ls tb/models/*.sv)
verilator --binary --timing --build-jobs ${SCAN_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$out/obj" -o scan_shift "$out/cells.v" "$here/icg_cells.v" $macro_models "$netlist" \
    "${lane_files[@]}" "$out/scan_shift_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/scan_shift" | tee "$out/run.log"
grep -qx "SCAN PASS" "$out/run.log"
