#!/usr/bin/env python3
"""Flat timing of fri_engine with every lane, at each corner and mode, held to the specification."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check" / "flat_timing.tcl"

# Umangite-FRI specification, sections Clocks, resets and modes, and Routing,
# power and clock structure
LANES = 8
MAX_CORE_SKEW_PS = 100.0
CLOCKS = ["clk_core", "clk_axi", "clk_fabric"]
MODES = ["func", "shift"]
RUN_SECONDS = 1800

# Warnings that a clean run prints. Any other fails the run.
EXPECTED_WARNINGS = [
    # output pins of a few kit cells carry timing groups, which sta drops
    re.compile(r"^Warning 1212: \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    # physical-only cells have no Liberty
    re.compile(r"^Warning 198: \S+ line \d+, module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$"),
    # clk_axi, and clk_fabric in shift mode, are defined at their own ports, which no path from clk_core reaches
    re.compile(r"^Warning 1062: generated clock (clk_axi|clk_fabric) source pin \1 missing paths from master clock clk_core\.$"),
]

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "header": re.compile(rf"^flat_timing corner {NAME} mode {NAME}$"),
    "design": re.compile(r"^design instances (\d+) lanes (\d+)$"),
    "parasitics": re.compile(r"^parasitics lanes (\d+) unannotated_drivers (\d+) of (\d+)$"),
    "reference": re.compile(rf"^reference {NAME} (?:{NUMBER} ps at {NAME} over (\d+) registers, "
                            r"(\d+) in the lanes left out|none)$"),
    "slack": re.compile(rf"^(setup|hold|exchange_in setup|exchange_in hold|exchange_out setup|exchange_out hold)"
                        rf"(?: {NAME})? (?:{NUMBER} ps from {NAME} to {NAME}|none)$"),
    "exchange": re.compile(r"^exchange lane_inputs (\d+) lane_outputs (\d+)$"),
    "unclocked": re.compile(rf"^unclocked clk_core (\d+) registers(?:, first {NAME})?$"),
    "arrival": re.compile(rf"^arrival clk_core (min|max) {NUMBER} ps at {NAME}$"),
    "skew": re.compile(rf"^skew clk_core {NUMBER} ps over (\d+) registers, (\d+) in the top and (\d+) in the lanes$"),
    "end": re.compile(r"^end$"),
}


class Summary:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def figure(self, corner, mode, item, text, ok):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {corner} {mode} {item}: {text}")
        if not ok:
            self.failed += 1

    def fail(self, corner, mode, problem):
        self.figure(corner, mode, "report", problem, False)


def parse(path, corner, mode, lanes, summary):
    """Judges one report; every line must be known and every figure present."""
    if not path.is_file():
        summary.fail(corner, mode, f"{path} does not exist")
        return
    lines = path.read_text().splitlines()
    slacks = {}
    references = {}
    arrivals = {}
    seen = set()
    for number, line in enumerate(lines, 1):
        kind = next((kind for kind, pattern in LINES.items() if pattern.match(line)), None)
        if kind is None:
            summary.fail(corner, mode, f"unparsed line {number} of {path}: {line!r}")
            continue
        match = LINES[kind].match(line)
        seen.add(kind)
        if kind == "header":
            if match.groups() != (corner, mode):
                summary.fail(corner, mode, f"{path} is for {match.group(1)} {match.group(2)}")
        elif kind == "design":
            found = int(match.group(2))
            summary.figure(corner, mode, "lanes", f"{found} lane instances in {match.group(1)} instances, "
                           f"expected {lanes}", found == lanes)
        elif kind == "parasitics":
            annotated, unannotated, listed = (int(group) for group in match.groups())
            summary.figure(corner, mode, "parasitics", f"{annotated} lanes read, {unannotated} loaded nets "
                           f"without parasitics ({listed} drivers unannotated in all)",
                           annotated == lanes and unannotated == 0)
        elif kind == "reference":
            clock = match.group(1)
            if clock in references:
                summary.fail(corner, mode, f"the reference of {clock} is given twice in {path}")
            references[clock] = match.groups()[1:]
        elif kind == "slack":
            check, clock, slack, start, end = match.groups()
            key = f"{check} {clock}" if clock else check
            if key in slacks:
                summary.fail(corner, mode, f"'{key}' is given twice in {path}")
            slacks[key] = None if slack is None else (float(slack), start, end)
        elif kind == "exchange":
            inputs, outputs = int(match.group(1)), int(match.group(2))
            summary.figure(corner, mode, "exchange pins", f"{inputs} lane inputs, {outputs} lane outputs",
                           inputs > 0 and outputs > 0)
        elif kind == "unclocked":
            missing = int(match.group(1))
            summary.figure(corner, mode, "clock reach", f"{missing} clk_core registers without a rising clock edge"
                           + (f", first {match.group(2)}" if match.group(2) else ""), missing == 0)
        elif kind == "arrival":
            arrivals[match.group(1)] = float(match.group(2))
            summary.lines.append(f"INFO {corner} {mode} arrival {match.group(1)}: "
                                 f"{float(match.group(2)):.2f} ps at {match.group(3)}")
        elif kind == "skew":
            skew = float(match.group(1))
            if set(arrivals) != {"min", "max"} or abs(arrivals["max"] - arrivals["min"] - skew) > 0.011:
                summary.fail(corner, mode, f"the skew of {skew} ps is not the spread of the arrivals {arrivals}")
            total, top, lane = (int(group) for group in match.groups()[1:])
            summary.figure(corner, mode, "core skew", f"{skew:.2f} ps over {total} clk_core registers "
                           f"({top} top, {lane} lanes), at most {MAX_CORE_SKEW_PS:g}",
                           skew <= MAX_CORE_SKEW_PS and top > 0 and lane > 0 and total == top + lane)
        elif kind == "end" and number != len(lines):
            summary.fail(corner, mode, f"{path} goes on after its end line")

    # port budgets' reference, a register of the top
    for clock in CLOCKS:
        if clock not in references:
            summary.fail(corner, mode, f"no reference of {clock} in {path}")
            continue
        arrival, pin, top, lane = references[clock]
        if pin is None:
            summary.figure(corner, mode, f"reference {clock}", "no reference register", False)
            continue
        inside_lane = "/" in pin.rpartition("/")[0]
        text = f"{pin} at {float(arrival):.2f} ps, nearest the mean of {top} registers ({lane} in the lanes left out)"
        summary.figure(corner, mode, f"reference {clock}", text + (", a lane's register" if inside_lane else ""),
                       not inside_lane and int(top) > 0)

    expected = [f"{check} {clock}" for clock in CLOCKS + ["all"] for check in ("setup", "hold")]
    expected += [f"exchange_{way} {check}" for way in ("in", "out") for check in ("setup", "hold")]
    for key in expected:
        if key not in slacks:
            summary.fail(corner, mode, f"no '{key}' line in {path}")
        elif slacks[key] is None:
            summary.figure(corner, mode, key, "no path found", False)
        else:
            slack, start, end = slacks[key]
            summary.figure(corner, mode, key, f"{slack:.2f} ps from {start} to {end}", slack >= 0)
    for kind in LINES:
        if kind not in seen:
            summary.fail(corner, mode, f"no {kind} line in {path}")


def run(args, corner, mode, report):
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_LIB_DIR=str(args.lib_dir.resolve()),
                       FLAT_LANE_NETLIST=str(args.lane_netlist.resolve()),
                       FLAT_LANE_SPEF=str(args.lane_spef.resolve()),
                       FLAT_TOP_NETLIST=str(args.top_netlist.resolve()),
                       FLAT_TOP_SPEF=str(args.top_spef.resolve()),
                       FLAT_SDC=str(ROOT / "constraints" / "fri_engine" / f"{mode}.sdc"),
                       FLAT_REPORT=str(report),
                       FLAT_THREADS=str(args.threads))
    log = report.with_suffix(".log")
    if report.exists():
        report.unlink()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"sta ran past {RUN_SECONDS} s (see {log})"
        except OSError as error:
            return f"sta could not start: {error}"
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
        detail = f", reporting {errors[0]!r}" if errors else ""
        return f"sta exited with {result.returncode}{detail} (see {log})"
    for line in log.read_text().splitlines():
        if line.startswith("Error"):
            return f"sta reported {line!r} (see {log})"
        if line.startswith("Warning") and not any(pattern.match(line) for pattern in EXPECTED_WARNINGS):
            return f"sta warned {line!r} (see {log})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, type=pathlib.Path, help="file for the summary, a line a figure")
    parser.add_argument("--out", type=pathlib.Path, help="directory for the reports and logs of the runs")
    parser.add_argument("--lane-netlist", type=pathlib.Path)
    parser.add_argument("--lane-spef", type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--lib-dir", type=pathlib.Path, default=ROOT / "build" / "kit" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=1, help="sta runs at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta run")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--reports", nargs="+", metavar="CORNER:MODE:REPORT",
                        help="judge existing reports instead of running sta")
    args = parser.parse_args()

    summary = Summary()
    if args.reports:
        for entry in args.reports:
            fields = entry.split(":", 2)
            if len(fields) != 3 or fields[1] not in MODES:
                summary.fail("-", "-", f"{entry} is not CORNER:MODE:REPORT")
                continue
            corner, mode, report = fields
            parse(pathlib.Path(report), corner, mode, LANES, summary)
    else:
        inputs = {"--lane-netlist": args.lane_netlist, "--lane-spef": args.lane_spef,
                  "--top-netlist": args.top_netlist, "--top-spef": args.top_spef, "--out": args.out}
        for option, path in inputs.items():
            if path is None:
                summary.fail("-", "-", f"{option} is not given")
            elif option != "--out" and not path.is_file():
                summary.fail("-", "-", f"{option} {path} does not exist")
        if not summary.failed:
            args.out.mkdir(parents=True, exist_ok=True)
            runs = [(corner, mode, (args.out / f"{mode}_{corner}.rpt").resolve())
                    for corner in args.corners for mode in args.modes]
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                problems = list(pool.map(lambda entry: run(args, *entry), runs))
            for (corner, mode, report), problem in zip(runs, problems):
                if problem:
                    summary.fail(corner, mode, problem)
                parse(report, corner, mode, LANES, summary)

    summary.lines.append(f"flat_timing: {summary.failed} failed")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(summary.lines) + "\n")
    print("\n".join(summary.lines))
    sys.exit(1 if summary.failed else 0)


main()
