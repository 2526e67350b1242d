#!/usr/bin/env python3
"""Lane utilization, channels between lanes, SLVT share and the IR split of the final databases."""
import argparse
import json
import math
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("figures: run under OpenROAD's Python: openroad -python -exit figures.py ...")


# Umangite-FRI specification, sections Floorplan, Budgets, and Routing, power
# and clock structure
MAX_CHANNEL_UM = 12.0
MAX_SLVT_SHARE = 0.35
MAX_IR_DROP_PCT = 2.5

# The lane starts at 52%. Timing repair and hold buffers add cells after that,
# so the final figure is only held under the point where the lane's pin-dense
# bank edges stop routing.
MAX_LANE_UTILIZATION = 0.70

LEVELS = ("fri_lane", "fri_engine")
GROUPS = ("utilization", "channels", "slvt", "ir")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
DROP_ITEM = re.compile(r"^drop/(\w+)$")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % ")


class Check:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def expect(self, item, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failed += 1
        print(self.lines[-1])


def load(path):
    if path is None:
        raise RuntimeError("no database given")
    if not pathlib.Path(path).is_file():
        raise RuntimeError(f"database {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"database {path} holds no design")
    return chip.getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def base_name(inst):
    return inst.getName().replace("\\", "")


def is_physical(master):
    return master.getName().startswith(PHYSICAL_ONLY) or master.isFiller() or master.isEndCap()


# utilization of the lane: cells and macros over the core
def check_utilization(check, block):
    dbu = block.getDbUnitsPerMicron()
    core = area(block.getCoreArea())
    cells = sum(area(inst.getBBox()) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not is_physical(inst.getMaster()))
    macros = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
    if core <= 0:
        raise RuntimeError("the lane's core area is empty")
    share = (cells + macros) / core
    check.expect("utilization/fri_lane", share <= MAX_LANE_UTILIZATION,
                 f"{100 * share:.1f}% ({cells / dbu ** 2:.0f} um2 cells, {macros / dbu ** 2:.0f} um2 macros, "
                 f"{core / dbu ** 2:.0f} um2 core), at most {100 * MAX_LANE_UTILIZATION:.0f}%")


# channels between neighbouring lanes of a row
def check_channels(check, block):
    dbu = block.getDbUnitsPerMicron()
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fri_lane"]
    if not lanes:
        raise RuntimeError("the top holds no fri_lane instance")
    rows = {}
    for inst in lanes:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    gaps = 0
    for y, row in sorted(rows.items()):
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            width = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
            gaps += 1
            check.expect(f"channels/{base_name(west)} {base_name(east)}", 0 < width <= MAX_CHANNEL_UM,
                         f"{width:.3f} um at y {y / dbu:.3f}, at most {MAX_CHANNEL_UM:g}")
    if gaps == 0:
        check.expect("channels", False, f"{len(lanes)} lanes in {len(rows)} rows leave no channel between them")


# SLVT share of a level's own cells
def check_slvt(check, level, block):
    counts = {}
    strange = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        match = KIT_CELL.match(master.getName())
        if not match:
            strange.append(master.getName())
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if strange:
        check.expect(f"slvt/{level}", False, f"{len(strange)} cells of no known threshold, first {strange[0]}")
        return
    total = sum(counts.values())
    if total == 0:
        raise RuntimeError(f"{level} holds no standard cell")
    share = counts.get("SL", 0) / total
    check.expect(f"slvt/{level}", share <= MAX_SLVT_SHARE,
                 f"{100 * share:.2f}% ({counts.get('SL', 0)} of {total} cells; "
                 + ", ".join(f"{threshold} {count}" for threshold, count in sorted(counts.items()))
                 + f"), at most {100 * MAX_SLVT_SHARE:.0f}%")


# IR drop of each supply net, from a level's sign-off report
def drops(level, path):
    if path is None:
        raise RuntimeError(f"no sign-off report given for {level}")
    path = pathlib.Path(path)
    if not path.is_file():
        raise RuntimeError(f"{level}'s sign-off report {path} does not exist")
    report = json.loads(path.read_text())
    if report.get("name") != level:
        raise RuntimeError(f"{path} is the report of {report.get('name')!r}, not {level}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise RuntimeError(f"{path} has no figure ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise RuntimeError(f"{path} has no items under the ir check")
    nets = {}
    for item in items:
        net = DROP_ITEM.match(item.get("name", ""))
        value = DROP_TEXT.match(item.get("text", ""))
        if not net or not value:
            raise RuntimeError(f"unparsed ir item in {path}: {item.get('name')!r} {item.get('text')!r}")
        nets[net.group(1)] = float(value.group(1))
    # The item text is rounded, so it must agree with the figure to a few digits.
    if not math.isclose(max(nets.values()), worst, rel_tol=1e-3, abs_tol=1e-4):
        raise RuntimeError(f"{path}: the worst net's drop {max(nets.values())}% differs from ir_drop_pct {worst}%")
    return nets


def check_ir(check, reports):
    # Each level's own share (2.0% top, 0.5% lane) is judged by the sign-off
    # run of that level. Only the sum of both drops on a rail is judged here.
    found = {level: drops(level, reports[level]) for level in LEVELS}
    nets = sorted(set(found["fri_lane"]) | set(found["fri_engine"]))
    for net in nets:
        if any(net not in found[level] for level in LEVELS):
            missing = [level for level in LEVELS if net not in found[level]]
            check.expect(f"ir/sum {net}", False, f"no drop for {net} in {', '.join(missing)}")
            continue
        total = sum(found[level][net] for level in LEVELS)
        check.expect(f"ir/sum {net}", total <= MAX_IR_DROP_PCT,
                     f"{total:.3f}% ({found['fri_engine'][net]:.3f}% top plus {found['fri_lane'][net]:.3f}% lane), "
                     f"at most {MAX_IR_DROP_PCT}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-odb", help="the lane's final database")
    parser.add_argument("--top-odb", help="the top's final database")
    parser.add_argument("--lane-report", help="the lane's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=list(GROUPS))
    parser.add_argument("--summary", required=True, help="file for the summary, a line a figure")
    args = parser.parse_args()

    check = Check()
    blocks = {}

    def block(level):
        if level not in blocks:
            blocks[level] = load(args.lane_odb if level == "fri_lane" else args.top_odb)
        return blocks[level]

    steps = {
        "utilization": [("fri_lane", lambda: check_utilization(check, block("fri_lane")))],
        "channels": [("fri_engine", lambda: check_channels(check, block("fri_engine")))],
        "slvt": [(level, lambda level=level: check_slvt(check, level, block(level))) for level in LEVELS],
        "ir": [("both levels", lambda: check_ir(check, {"fri_lane": args.lane_report,
                                                        "fri_engine": args.top_report}))],
    }
    for group in GROUPS:
        if group not in args.only:
            continue
        for level, step in steps[group]:
            try:
                step()
            except Exception as error:
                check.expect(f"{group}/{level}", False, str(error))

    check.lines.append(f"figures: {check.failed} failed")
    pathlib.Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.summary).write_text("\n".join(check.lines) + "\n")
    print(check.lines[-1])
    sys.exit(1 if check.failed else 0)


main()
