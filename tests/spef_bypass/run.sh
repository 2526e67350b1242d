#!/usr/bin/env bash
# spef_bypass.py on a small SPEF: a buffer b between net n_in (driver d,
# load x) and net n_out (loads y, z), with a coupling capacitance from another
# net to a node of n_out. The rewritten file must join n_out's network onto
# n_in's at one node, drop n_out and every reference to b, move the coupling
# capacitance, and add up the total capacitance. A buffer that the SPEF does
# not hold must make the script fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../flow/fri_engine/spef_bypass.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/in.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_in
*2 n_out
*3 other
*4 d
*5 b
*6 x
*7 y
*8 z
*9 w

*PORTS

*D_NET *1 0.003
*CONN
*I *4:Y O *D BUFx4_ASAP7_75t_L
*I *5:A I *D BUFx2_ASAP7_75t_L
*I *6:A I *D INVx1_ASAP7_75t_L
*CAP
1 *4:Y 0
2 *5:A 0.0005
3 *1:1 0.001
4 *1:2 0.0015
*RES
1 *4:Y *1:1 10
2 *1:1 *1:2 20
3 *1:2 *5:A 5
4 *1:1 *6:A 7
*END

*D_NET *2 0.002
*CONN
*I *5:Y O *D BUFx2_ASAP7_75t_L
*I *7:A I *D INVx1_ASAP7_75t_L
*I *8:A I *D INVx1_ASAP7_75t_L
*CAP
1 *5:Y 0
2 *2:1 0.001
3 *2:2 0.001
*RES
1 *5:Y *2:1 30
2 *2:1 *7:A 3
3 *2:1 *2:2 40
4 *2:2 *8:A 4
*END

*D_NET *3 0.0011
*CONN
*I *9:A I *D INVx1_ASAP7_75t_L
*CAP
1 *3:1 0.001
2 *3:1 *2:2 0.0001
*RES
1 *3:1 *9:A 1
*END
SPEF

echo "b A Y n_in n_out" > "$work/list"
python3 "$script" "$work/in.spef" "$work/out.spef" "$work/list"

python3 - "$work/out.spef" <<'PY'
import sys
text = open(sys.argv[1]).read()
fail = []
if "*D_NET *2 " in text:
    fail.append("the output net's section is still there")
if "*5:" in text:
    fail.append("the buffer is still named")
net_in = text[text.index("*D_NET *1 "):text.index("*END", text.index("*D_NET *1 "))]
if "*D_NET *1 0.005" not in net_in:
    fail.append("total capacitance is not 0.005: " + net_in.splitlines()[0])
for pin in ("*7:A", "*8:A", "*6:A", "*4:Y"):
    if f"*I {pin} " not in net_in:
        fail.append(f"{pin} missing from the input net")
# the junction: the input net's wire to the buffer meets the output net's wire
if "*1:2 *1:5 5" not in net_in or "*1:5 *1:3 30" not in net_in:
    fail.append("the two networks are not joined at one node:\n" + net_in)
if "*1:4 *8:A 4" not in net_in:
    fail.append("the output net's nodes were not renumbered")
if "*3:1 *1:4 0.0001" not in text:
    fail.append("the coupling capacitance of another net was not moved")
if fail:
    print("spef_bypass test: FAIL\n" + "\n".join(fail))
    sys.exit(1)
print("spef_bypass test: joined network checked")
PY

# a repin moves the load x/A of n_in onto a new cell nb/A, nothing else
echo "repin n_in x A nb A" > "$work/repin"
python3 "$script" "$work/in.spef" "$work/repin.spef" "$work/repin"
if ! grep -q '^\*I nb:A I ' "$work/repin.spef" || ! grep -q '^4 \*1:1 nb:A 7$' "$work/repin.spef" \
    || grep -q '\*6:A' "$work/repin.spef" || ! grep -q '^\*D_NET \*2 ' "$work/repin.spef"; then
    echo "spef_bypass test: FAIL, the repin did not move x/A alone"
    exit 1
fi
echo "repin n_in y A nb A" > "$work/repin_bad"
if python3 "$script" "$work/in.spef" "$work/repin_bad.spef" "$work/repin_bad" 2>/dev/null; then
    echo "spef_bypass test: FAIL, a repin of a pin that the net does not name was accepted"
    exit 1
fi

echo "nobuf A Y n_in n_out" > "$work/bad"
if python3 "$script" "$work/in.spef" "$work/bad.spef" "$work/bad" 2>/dev/null; then
    echo "spef_bypass test: FAIL, a buffer that the SPEF does not hold was accepted"
    exit 1
fi
echo "spef_bypass test: PASS"
