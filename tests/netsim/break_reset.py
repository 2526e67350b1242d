#!/usr/bin/env python3
"""Copy a netlist with the D pin of one reset flop tied high, so that its domain never leaves the unknown state."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--flop", required=True, help="instance name of the flop, without the cell's suffix")
args = parser.parse_args()

text = open(args.source).read()

# An instance runs from its cell name to the closing ");" of its pin list.
pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(args.flop) + r"(\$\S*)?\s+\((.*?)\);", re.S | re.M)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"break_reset: {len(found)} instances named {args.flop} in {args.source}")
instance = found[0]
pins = instance.group(2)
data_pin = re.search(r"\.D\(([^()]*)\)", pins)
if not data_pin:
    sys.exit(f"break_reset: {args.flop} has no D pin")

start = instance.start(2) + data_pin.start()
end = instance.start(2) + data_pin.end()
open(args.target, "w").write(text[:start] + ".D(1'b1)" + text[end:])
print(f"break_reset: D of {args.flop} tied high (was {data_pin.group(1).strip()})")
