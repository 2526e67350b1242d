# Umangite-FRI

Umangite-FRI is the binary-field FRI folding engine of a proving accelerator.
Eight lane partitions each fold one pair of 128-bit tower-field elements per
cycle at 1.1 GHz through a pipelined Karatsuba multiplier, with ten
fakeram_256x64 macros per lane. The top holds the exchange crossbar, the round
sequencer, a four-entry challenge buffer, an AXI4-Lite register file and a
512-bit pass-through bus. The target is ASAP7 with OpenROAD-flow-scripts.

![fri_lane after routing](runs/img/fri_lane_route.png)

*fri_lane after detailed routing (run fri_lane pass-5): buffer A and the basis
macros in the north row, buffer B in the south row facing the spine, the
multiplier in the band between them.*

**Status.** fri_lane is signed off: `signoff run signoff/fri_lane.toml` ends in
SIGNOFF PASS. The lane was rebuilt from an empty build folder by `make
signoff` at commit `2e18fa3` and gave the pass-5 figures again, to the last
digit in runs/signoff.csv. The top, fri_engine, went through its fourth pass
(run fri_engine pass-4) to a final GDS: placement, clock tree, global and
detailed route (no router marker), the ECO stage and the final stage. Its
`signoff run` on that final layout was started at the end of the session and
its verdict is not recorded here. A `signoff run` on the routed top before the
ECO stage (the same routed database taken through the final stage in a run of
its own; the pre-ECO run below) ended in SIGNOFF FAIL: 23 checks passed, drc
among them (on 541 of the die's 2,701 windows, as the command draws them), and
structure, ir, slack, clocks, electrical, levels and record failed. The
failing items stand in signoff/pending with their figures and causes, but for
structure and levels, which are now met in the configuration. The top is not
signed off.

RTL is frozen at commit `2241bee`. The die outline that the lane at 52%
utilization, the channels and the 2:1 shape give is 726.84 x 363.42 um, with
lanes of 170.1 x 119.61 um and 9.996 um channels.

## Targets and results

Lane figures come from run fri_lane pass-5 (scripts of commit `385a4aa`, RTL
of commit `2241bee`; repeated from an empty build at commit `2e18fa3`), top
figures from run fri_engine pass-4 (scripts of commit `562c3bb`, whose stages
up to detailed route are those of commit `17928bd`), and the
bench, coverage and mutant figures from the CI run of commit `08f99c6`.
Figures through the macros rest on their typical-only view and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Round of a full tile | at most 268 cycles | 268 | bench `workload` |
| Fold latency | at most 9 cycles | 9 (7 in-lane, 9 straddling) | bench `workload` |
| Bench runs | all pass | 10 of 10 | `signoff --only bench` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Lane setup at SS, clk_core 909 ps | slack at least 0 | +9.3 ps | fri_lane pass-5 |
| Lane hold at FF | slack at least 0 | +6.8 ps | fri_lane pass-5 |
| Lane clock skew | at most 100 ps | 45.5 ps | fri_lane pass-5 |
| Lane clock slew at TT | at most 60 ps | 24.6 ps | fri_lane pass-5 |
| Lane IR drop | 0.5% (share of 2.5%) | 0.40% | fri_lane pass-5 |
| Lane routing, DRC, LVS | no marker | 0 router, 0 deck, LVS pass | fri_lane pass-5 |
| Lane power | | 54.7 mW (50.9 mW macros) | fri_lane pass-5 |
| Lane utilization | starts at 52% | 54.6% final | fri_lane pass-5 |
| Lane cells | about 26,000 | 22,447 synthesized | fri_lane synthesis |
| Top cells | about 17,000 | 23,058 synthesized, the eight lanes included | fri_engine pass-4 |
| Top setup at SS after placement | slack at least 0 | +5.6 ps *est.* | fri_engine pass-4 |
| Top setup at SS after the tree | slack at least 0 | -18.4 ps *est.* | fri_engine pass-4 |
| Top hold at FF after the tree | slack at least 0 | +9.6 ps *est.*, 7,348 hold buffers | fri_engine pass-4 |
| Top clk_core registers at SS after the tree | within 100 ps with the lanes' | 530.5 to 582.0 ps *est.* (lanes' mean 547.4) | fri_engine pass-4 |
| Top clk_fabric registers at SS after the tree | | 318.2 to 364.2 ps *est.* | fri_engine pass-4 |
| Top setup at SS after global route | slack at least 0 | -75.1 ps *est.*, 206 endpoints, on `in_data` ports | fri_engine pass-4 |
| Top global route | no overflow | 0, 1,523 mm of wire | fri_engine pass-4 |
| Top detailed route | no marker | 0 after 7 iterations, 1,438 mm of wire | fri_engine pass-4 |
| Top setup at SS, routed, extracted | slack at least 0 | -136.2 ps on `out_data` ports, 340 endpoints | fri_engine pass-4 |
| Top hold at FF, routed, extracted | slack at least 0 | -43.1 ps on scan hops | fri_engine pass-4 |
| Top setup and hold after the ECO's repair, before its route | slack at least 0 | -86.1 ps (142 endpoints), +5.0 ps | fri_engine pass-4 |
| Top setup and hold after the ECO stage, its own extraction | slack at least 0 | -87.3 ps, -2.1 ps | fri_engine pass-4 |
| Top sign-off, pre-ECO run: setup at SS | slack at least 0 | -104.1 ps inputs, -135.5 ps outputs | fri_engine pass-4, pre-ECO |
| Top sign-off, pre-ECO run: hold | slack at least 0 | -43.1 ps at SS, scan hops | fri_engine pass-4, pre-ECO |
| Top sign-off, pre-ECO run: LVS, DRC, routing, equiv, rtl, gatesim, crossings, power, bench, mutants | pass | pass | fri_engine pass-4, pre-ECO |
| Top sign-off, pre-ECO run: electrical | limits of Liberty | slew on 8,863 pins (7,895 on scan_en's net), capacitance on 5 output buffers | fri_engine pass-4, pre-ECO |
| Top sign-off, pre-ECO run: IR drop | 2.0% | 122.98% at one cell, (9.072, 128.79) | fri_engine pass-4, pre-ECO |
| Top sign-off, pre-ECO run: port registers' skew | 50 ps in clk_fabric | 58.4 ps (u_hash.stage_valid) | fri_engine pass-4, pre-ECO |
| Core skew across the hierarchy, flat | at most 100 ps | 118.4 ps at SS, 95.1 ps at FF | `flat_timing.py`, pre-ECO |
| Four-state simulation and scan flush of the netlist | no unknown control output; every chain flushes | pass, pass | pre-ECO netlist |
| Lane clock pins, spread at SS | | 317.9 to 319.5 ps | fri_engine pass-4 |
| Die outline, 2:1 | | 726.84 x 363.42 um | fri_engine pass-4 |
| Channels between lanes | at most 12 um | 9.996 um | fri_engine placement |
| Withdrawn 256x128 shape | absent, fails at link | fails at link | `make test-kit` |

![fri_engine final layout](runs/img/fri_engine_route.png)

*fri_engine's final layout (run fri_engine pass-4, after its ECO stage), drawn
from its DEF with the lanes as their abstract views: four lanes north and four
south of the spine, the clocks and the challenge handshake in the centre
channel's mouth, the AXI4-Lite and challenge ports on the north edge and the
hash ports on the west and east edges. The spine's cells, drawn at this scale, fill it.*

![fri_engine congestion after global route](runs/img/fri_engine_congestion.png)

*The spine's congestion from the global route's guides (run fri_engine
pass-4), in tiles of 2 um across the die's width: white empty, yellow half,
red full of the M2 to M7 tracks; the peak is 97%.*

## Open items

The pending rows are in signoff/pending, each with its figure and cause. The
top's rows come from the pre-ECO run, since the run on the final layout did
not end within the session; the lane's run passes and has none.

- The top's `signoff run` on its final layout (with the ECO), and the own
  checks on that layout (flat timing, four-state simulation, scan flush, the
  figures check), were not finished in this session, so runs/signoff.csv has
  no row for the top and its record check fails.
- The pre-ECO run's structure check listed two constant outputs
  (`s_axi_bresp[0]`, `s_axi_rresp[0]`) and four unread inputs (the low two
  bits of each AXI address), which the interface document specifies: they are
  now under [[allow]] in signoff/fri_engine.toml, which no full run has read
  yet. Its levels check found no run of the lane's own on the lane's GDS: the
  lane's [[macro]] now names the lane's report, and a levels-only run then
  passed.
- scan_en drives 7,904 scan enables unbuffered: the flow's SDC holds it by case
  analysis, so no repair buffers its net, and sign-off's slew check fails on
  8,863 pins, 7,895 of them on that net. The flow needs an SDC that leaves scan_en free.
- Core skew across the hierarchy at SS is 118.4 ps on the pre-ECO layout: the
  latest top registers (egress `g_entry[3].g_slot[3]`, a gated branch) at 607
  ps and the earliest lane registers at 489 ps. The same branch sets the worst
  hold at FF on the exchange's output (-42.8 ps).
- The IR drop of 122.98% sits on one cell at the spine's west end just above
  lane 4; the flow's own drop report also shows an outlier (a worst node below
  0 V with an average drop of 1.3%). Its rail's path to the grid was not traced.
- Top setup after the ECO's repair: -86.1 ps on extracted parasitics at SS,
  142 endpoints, mostly column ports (below) and ingress registers behind
  them.
- The hash stage's clock gates miss setup on their enables from
  `rst_fabric_n` by up to 74.9 ps on the routed top: their clock pins see
  clk_fabric at 176 ps at SS while the port budget counts from the registers'
  336 ps, since clk_fabric's tree gets no delay ahead of its gates as
  clk_core's does. The next tree pass gives clk_fabric's gates that delay.
- Column ports. The `in_*` and `out_*` pins lie on the die's south and north
  edges in front of the lanes, 8.1 um from them, and that strip holds no
  rows, so no cell can stand between a pin and the lane. The port's
  driver (BUFx4 by the specification) drives the whole crossing: `in_data[34]`
  reaches its first buffer 165 um away, 47.5 fF and a 624 ps slew at the
  buffer's input on global-route parasitics. Its first register is 135 um east
  of the pin. Outputs alike: `out_data[324]` leaves its output buffer into
  101 fF with a 557 ps slew and reaches the pin 396 ps later on extracted
  parasitics. A strip of rows along those edges for the port buffers is the
  next floorplan change; it was not made in pass 4.
- The port budgets count from the register nearest the mean clock arrival,
  which the clock tree stage picks on its placement estimate. On global-route
  parasitics that register (an ingress register) arrived at 615.8 ps at SS,
  later than most, which makes the global-route figure above pessimistic; the
  ECO stage picks it again on extracted parasitics.
- The top's hold repair puts in about 7,300 buffers at FF, mostly on scan hops
  between branches of the clock tree, since the chains are stitched at global
  placement without regard to the tree.
- Crossbar lane 0's partner_valid mutant survives: tx_valid and
  partner_valid reach rx_valid only in cycles whose rx_kind no decode in the
  lane reads, so no port shows the difference.
- The ECO stage's repair and route on the top needed three workarounds in
  `flow/fri_engine/eco_top.tcl`: the resizer crashed in its buffer-removal
  move and stopped in its rebuffering move (RSZ-0074), so the top's setup
  repair runs by sizing and swaps alone; resizing a cell that the ECO had
  locked stopped it (ODB-0359), so locked cells are freed for the repair; and
  the common script's extraction in the routing session drops the router's
  patches (875,342 markers at 30% of the route's first pass), so the top reads
  parasitics extracted in a session of their own. The lane's ECO stage uses
  the common script unchanged; in this pass's lane build it found setup at
  +7.0 ps and hold at +6.8 ps and passed the routed database unchanged, so its
  route path was not exercised.
- `make signoff` ran from an empty build folder through the lane's sign-off and
  the top's detailed route in this pass, and again from the ECO stage after
  each change to it, to the final GDS and into the top's sign-off run, which
  did not end within the session.

## Building and testing

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. No kit file is kept here.
`make kit` makes a run-time copy of the platform under build/ without the
withdrawn 256x128 shape, and every flow step uses it.

The test command is:

    make ci

It runs the model's tests, the testbench with its coverage and mutants, the
kit test, the lane through global placement with its constraint, macro,
supply and floorplan checks, and the early sign-off of both levels. Other
targets:

| Target | What it builds |
|---|---|
| `make signoff` | both levels to GDS, each level's `signoff run`, then the project's own checks |
| `make lane-final` | fri_lane through clock tree, routing, ECO stage and GDS |
| `make lane-views` | the lane's abstract LEF and Liberty views, one corner a session |
| `make lane-signoff` | `signoff run` on fri_lane |
| `make engine-final` | fri_engine through clock tree, routing, ECO stage and GDS |
| `make engine-signoff` | `signoff run` on fri_engine |
| `make check-flat-timing` | flat timing of both netlists with every lane's parasitics |
| `make check-figures` | utilization, channels, SLVT share and the IR sum |
| `make lane-scan`, `make engine-scan` | scan shift through every chain of a final netlist |
| `make lane-netsim`, `make engine-netsim` | four-state simulation of a final netlist after reset |

Each stage keeps a database under build/ and is redone only when the content
of its inputs changes. Hand-off views are the final GDS, netlist, SPEF and SDC
of each level under build/, and the lane's abstract LEF and Liberty views.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the specification, interface, lane document, design review, integration notes, sign-off |
| rtl/ | the SystemVerilog, one module per file |
| model/ | the Python reference model and the bench's vector generator |
| tb/ | the top-level testbench, its vectors and the macro's simulation model |
| constraints/ | SDC by level and mode |
| flow/ | kit set-up, ORFS configurations, Tcl hooks, floorplan generators and own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the runs table and run records |
| tests/ | unit tests, kit test, flow, scan, reset and check tests and their cases |
