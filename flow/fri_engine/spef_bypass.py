#!/usr/bin/env python3
"""Rewrite a routed SPEF for buffers taken out of the netlist after routing.

The top's ECO takes delay buffers out of late clock branches (eco_clock.tcl):
the buffer's loads join its input net, and its output net is destroyed. The
routed SPEF still describes the input net without those loads, and the timing
engine then counts no wire to them (on pass 6, about 50 ps at FF ahead of one
egress clock gate, which hid 27 ps of hold misses from the ECO's repair).

For each buffer, in the order given, this script joins the output net's
network onto the input net's at one node where the buffer's input and output
pins were, so the loads keep the routed wire they had: the input net's wire to
the buffer, then the output net's wire from it. The output net's section is
dropped, its internal nodes are renumbered into the input net (coupling
capacitances of other nets that named them too), and the input net's total
capacitance becomes the sum of both. The buffer's own delay is gone, its pin
capacitance too.

A line "repin NET INSTANCE PIN NEW_INSTANCE NEW_PIN" moves one load of NET
onto a new cell that stands where the old load's pin was: the ECO puts delay
buffers ahead of the lanes' clock feed buffers, and the feed's input net keeps
its routed wire to the first new buffer. The node and the connection are
renamed; the new cell's name is written as it is.

usage: spef_bypass.py SPEF_IN SPEF_OUT BYPASS_LIST
BYPASS_LIST: one line per buffer, "buffer input_pin output_pin input_net
output_net", or a repin line, applied in order, with names as the database
gives them. A name that the SPEF does not hold, or a net section that does not
name the pin, fails.
"""
import re
import sys


def bare(name):
    return name.replace("\\", "")


def parse(path):
    head, order, nets, tail = [], [], {}, []
    name_map = {}
    with open(path) as src:
        lines = src.read().split("\n")
    i = 0
    in_map = False
    while i < len(lines):
        line = lines[i]
        if line.startswith("*D_NET"):
            key = line.split()[1]
            block = []
            while True:
                block.append(lines[i])
                if lines[i].startswith("*END"):
                    break
                i += 1
            nets[key] = block
            order.append(key)
            i += 1
            continue
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and " " in line:
            index, name = line.split(" ", 1)
            name_map[bare(name.strip())] = index
        elif in_map and line.strip() and not line.startswith("*"):
            in_map = False
        elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP") and " " not in line:
            in_map = False
        if order:
            tail.append(line)
        else:
            head.append(line)
        i += 1
    return head, order, nets, tail, name_map


def node_numbers(block, key):
    numbers = [0]
    pattern = re.compile(re.escape(key) + r":(\d+)\b")
    for line in block:
        numbers.extend(int(n) for n in pattern.findall(line))
    return max(numbers)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spef_in, spef_out, bypass_list = sys.argv[1:]
    head, order, nets, tail, name_map = parse(spef_in)
    renames = {}

    def key_of(name):
        name = bare(name)
        if name in name_map:
            return name_map[name]
        if name in nets:
            return name
        sys.exit(f"spef_bypass: {name} is not in {spef_in}")

    count = 0
    with open(bypass_list) as handle:
        entries = [line.split() for line in handle if line.strip()]
    repinned = 0
    for entry in entries:
        if len(entry) == 6 and entry[0] == "repin":
            _, net, inst, pin, new_inst, new_pin = entry
            k_net, k_inst = key_of(net), key_of(inst)
            if k_net not in nets:
                sys.exit(f"spef_bypass: no section for {net}")
            old_node, new_node = f"{k_inst}:{pin}", f"{bare(new_inst)}:{new_pin}"
            block = nets[k_net]
            if not any(line.startswith("*I ") and line.split()[1] == old_node for line in block):
                sys.exit(f"spef_bypass: {net} does not name {inst}/{pin}")
            pattern = re.compile(r"(?<!\S)" + re.escape(old_node) + r"(?!\S)")
            nets[k_net] = [pattern.sub(new_node, line) for line in block]
            repinned += 1
            continue
        if len(entry) != 5:
            sys.exit(f"spef_bypass: bad line {' '.join(entry)}")
        buffer, pin_in, pin_out, net_in, net_out = entry
        buf, k_in, k_out = key_of(buffer), key_of(net_in), key_of(net_out)
        if k_in not in nets or k_out not in nets:
            sys.exit(f"spef_bypass: no section for {net_in} or {net_out}")
        a_node, y_node = f"{buf}:{pin_in}", f"{buf}:{pin_out}"
        block_in, block_out = nets[k_in], nets[k_out]
        if not any(line.startswith("*I ") and line.split()[1] == a_node for line in block_in):
            sys.exit(f"spef_bypass: {net_in} does not name {buffer}/{pin_in}")
        if not any(line.startswith("*I ") and line.split()[1] == y_node for line in block_out):
            sys.exit(f"spef_bypass: {net_out} does not name {buffer}/{pin_out}")
        offset = node_numbers(block_in, k_in)
        junction = f"{k_in}:{offset + node_numbers(block_out, k_out) + 1}"
        out_pattern = re.compile(re.escape(k_out) + r":(\d+)\b")

        def move(line):
            line = out_pattern.sub(lambda m: f"{k_in}:{int(m.group(1)) + offset}", line)
            return re.sub(r"(?<!\S)" + re.escape(a_node) + r"(?!\S)", junction,
                          re.sub(r"(?<!\S)" + re.escape(y_node) + r"(?!\S)", junction, line))

        def split(block):
            sections = {"CONN": [], "CAP": [], "RES": []}
            current = None
            for line in block[1:-1]:
                word = line.strip()
                if word in ("*CONN", "*CAP", "*RES"):
                    current = word[1:]
                    continue
                if current and word:
                    sections[current].append(line)
            return sections

        s_in, s_out = split(block_in), split(block_out)
        total = float(block_in[0].split()[2]) + float(block_out[0].split()[2])
        conn = [l for l in s_in["CONN"] if l.split()[1] != a_node]
        conn += [l for l in s_out["CONN"] if l.split()[1] != y_node]
        caps = [move(l) for l in s_in["CAP"] + s_out["CAP"]]
        ress = [move(l) for l in s_in["RES"] + s_out["RES"]]
        # pin nodes of the buffer become the junction: drop their own pin-cap lines
        caps = [l for l in caps if l.split()[1:2] != [junction] or len(l.split()) > 3 or float(l.split()[2]) > 0]
        caps = [f"{n + 1} {' '.join(l.split()[1:])}" for n, l in enumerate(caps)]
        ress = [f"{n + 1} {' '.join(l.split()[1:])}" for n, l in enumerate(ress)]
        nets[k_in] = [f"*D_NET {k_in} {total:g}", "*CONN", *conn, "*CAP", *caps, "*RES", *ress, "*END"]
        del nets[k_out]
        order.remove(k_out)
        renames[k_out] = (k_in, offset, out_pattern)
        # coupling capacitances elsewhere that name the output net's nodes
        for key in order:
            if key == k_in:
                continue
            block = nets[key]
            if any(k_out + ":" in line for line in block):
                nets[key] = [out_pattern.sub(lambda m: f"{k_in}:{int(m.group(1)) + offset}", line) for line in block]
        count += 1
    with open(spef_out, "w") as dst:
        dst.write("\n".join(head))
        dst.write("\n")
        for key in order:
            dst.write("\n".join(nets[key]))
            dst.write("\n\n")
    print(f"spef_bypass: {count} buffers bypassed, {repinned} pins moved")


if __name__ == "__main__":
    main()
