#!/usr/bin/env python3
"""Copy the final netlists or the functional SDC with one planted fault that the scan_in proof must catch."""
import argparse
import os
import pathlib
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell == "module":
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                start = match.start(3) + connection.start(2)
                pins[connection.group(1)] = (connection.group(2).strip(), start, start + len(connection.group(2)))
                self.loads.setdefault(connection.group(2).strip(), []).append((name, connection.group(1)))
            self.instances[name] = (cell, pins)
        self.edits = []

    def chain_head(self, port):
        """The first flop that port reaches through buffers, with the net at its SI."""
        net = port
        for _ in range(100):
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "SI":
                    return name, net
                if pin == "A" and re.match(r"(BUF|HB)", cell) and "Y" in pins:
                    net = pins["Y"][0]
                    break
            else:
                sys.exit(f"plant: {port} of {self.path} reaches no SI through buffers")
        sys.exit(f"plant: no end to the buffers after {port} in {self.path}")

    def first(self, prefix, pin, avoid):
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(prefix) and name != avoid and pin in pins and not pins[pin][0].startswith("{"):
                return name, cell
        sys.exit(f"plant: no {prefix} instance with pin {pin} in {self.path}")

    def connect(self, instance, pin, net):
        _, start, end = self.instances[instance][1][pin]
        self.edits.append((start, end, net))

    def add(self, lines):
        end = self.text.rindex("endmodule")
        self.edits.append((end, end, "".join(line + "\n" for line in lines)))

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        path.write_text(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["data-pin", "logic-gate", "enable-tied-high", "enable-inverted",
                                          "enable-other-port", "no-endpoint", "unparsed", "missing", "sdc-free"])
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--lane", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    targets = {"top": args.out / "fri_engine.v", "lane": args.out / "fri_lane.v", "sdc": args.out / "func.sdc"}
    for target in targets.values():
        if target.is_symlink() or target.exists():
            target.unlink()
    changed = {}
    fault = args.fault

    # one fault per copy
    if fault == "data-pin":
        netlist = Netlist(args.top)
        head, net = netlist.chain_head("scan_in[42]")
        victim, cell = netlist.first("SDFH", "D", head)
        netlist.connect(victim, "D", net)
        expect = f"reaches {plain(victim)}/D ({cell}): SE must be 1 to hold it off, but is scan_en"
        changed["top"] = netlist
    elif fault == "logic-gate":
        netlist = Netlist(args.lane)
        head, net = netlist.chain_head("scan_in[0]")
        victim, cell = netlist.first("NAND2", "A", head)
        netlist.connect(victim, "A", net)
        expect = f"{plain(victim)}/A ({cell}): logic input"
        changed["lane"] = netlist
    elif fault == "enable-tied-high":
        netlist = Netlist(args.lane)
        head, _ = netlist.chain_head("scan_in[3]")
        netlist.add([" wire planted_high;", " TIEHIx1_ASAP7_75t_L planted_tie (.H(planted_high));"])
        netlist.connect(head, "SE", "planted_high")
        expect = f"{plain(head)}/SI (" + netlist.instances[head][0] + "): SE driven by planted_tie/H"
        changed["lane"] = netlist
    elif fault == "enable-inverted":
        netlist = Netlist(args.top)
        head, _ = netlist.chain_head("scan_in[32]")
        enable = netlist.instances[head][1]["SE"][0]
        netlist.add([" wire planted_enable_n;",
                     f" INVx1_ASAP7_75t_L planted_inverter (.A({enable}),\n    .Y(planted_enable_n));"])
        netlist.connect(head, "SE", "planted_enable_n")
        expect = f"{plain(head)}/SI (" + netlist.instances[head][0] + "): SE must be 0 to hold it off, but is !scan_en"
        changed["top"] = netlist
    elif fault == "enable-other-port":
        netlist = Netlist(args.top)
        head, _ = netlist.chain_head("scan_in[33]")
        netlist.connect(head, "SE", "rst_core_n")
        expect = f"{plain(head)}/SI (" + netlist.instances[head][0] + "): SE follows port rst_core_n, not scan_en"
        changed["top"] = netlist
    elif fault == "no-endpoint":
        netlist = Netlist(args.top)
        loads = netlist.loads.get("scan_in[0]", [])
        if not loads:
            sys.exit(f"plant: scan_in[0] has no load in {args.top}")
        for name, pin in loads:
            netlist.connect(name, pin, "1'b0")
        expect = "scan_in[0] reaches no endpoint"
        changed["top"] = netlist
    elif fault == "unparsed":
        netlist = Netlist(args.lane)
        netlist.add([" planted text that no netlist holds;"])
        line = netlist.text.count("\n", 0, netlist.text.rindex("endmodule")) + 1
        expect = f"fri_lane.v line {line}: "
        changed["lane"] = netlist

    for key, source in (("top", args.top), ("lane", args.lane), ("sdc", args.sdc)):
        if key in changed:
            changed[key].write(targets[key])
        elif not (fault == "missing" and key == "lane"):
            os.symlink(source.resolve(), targets[key])
    if fault == "missing":
        expect = f"{targets['lane']} does not exist"
    if fault == "sdc-free":
        text = args.sdc.read_text()
        held = re.compile(r"^\s*set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\s*\]\s*$", re.M)
        if not held.search(text):
            sys.exit(f"plant: {args.sdc} does not hold scan_en at 0")
        targets["sdc"].unlink()
        targets["sdc"].write_text(held.sub("", text))
        expect = "does not hold scan_en at 0"

    (args.out / "expect.txt").write_text(expect + "\n")
    print(f"plant {fault}: expect '{expect}'")


if __name__ == "__main__":
    main()
