#!/usr/bin/env python3
"""Copy a netlist with one chain cut, to show that the scan shift simulation fails on a broken chain."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lane-port", action="store_true",
                    help="tie the first fri_lane instance's scan_in[0] low instead of a scan flop's SI")
args = parser.parse_args()

text = open(args.source).read()

if args.lane_port:
    # The port's connection is a concatenation, most significant bit first.
    lane = re.search(r"^\s*fri_lane\s+\S+\s*\(.*?\.scan_in\(\{([^{}]*)\}\)", text, re.S | re.M)
    if not lane:
        sys.exit(f"break_chain: no fri_lane instance with a scan_in concatenation in {args.source}")
    bits = lane.group(1).split(",")
    victim = bits[-1]
    start = lane.start(1) + len(lane.group(1)) - len(victim)
    open(args.target, "w").write(text[:start] + " 1'b0" + text[lane.end(1):])
    print(f"break_chain: scan_in[0] of the first lane tied low (was {victim.strip()})")
    sys.exit(0)

# the tenth SI connection in the file, well inside some chain
matches = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(matches) < 10:
    sys.exit(f"break_chain: {args.source} has {len(matches)} SI pins")
victim = matches[9]
open(args.target, "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
print(f"break_chain: SI of the tenth scan flop tied low (was {victim.group(1).strip()})")
