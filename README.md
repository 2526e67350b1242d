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
digit in runs/signoff.csv; its sign-off ran again at commit `102fb25` on the
same layout, after the pass-through's change, and passed with the same
figures (not recorded). The top, fri_engine, is not signed off, and the clean
`make signoff` from an empty build folder, from which its sign-off must come,
has not been run. Its last
recorded sign-off is that of run fri_engine pass-4b (scripts of commit
`61379a1`): SIGNOFF FAIL with 25 checks passed (drc and LVS among them); what
failed is listed in signoff/pending with its figure and cause.

Passes 5 and 6 moved the port buffers into rows in the edge strips, planned
the `out_ready` tree, took the clock-gate enables off the ports, stitched the
scan chains in the tree's order, widened M8/M9, and found why the global
route did not converge (the router took M7 over the lanes as blocked, and
legalization put spine cells into the strips and end gaps; review items R26
and R27). A trial sign-off of pass 6's final layout (not recorded) failed on
setup at SS (-40.1 ps on 3 endpoints, against pass 4b's -85.6 ps on 178), the
outputs (-22.4 ps), hold at FF from the lanes into the egress slots (-27.0
ps), slew on the `scan_en` tree at SS, clk_core's port skew at SS (49.9 ps
against 45.5) and VDD drop at one point (30.9%); it passed DRC, LVS, routing
and 20 other checks (run record *fri_engine pass 6*).

Pass 7 traced those misses on pass 6's own databases to the ECO stage and the
lanes' clock (run record *fri_engine pass 7*, review items R28 to R31): the
ECO repaired hold on a SPEF that no longer described the nets it had changed,
the routed trunk put the lanes' registers 46 to 64 ps before the top's mean
at SS, the spine's outer VDD rails had lost their extra vias when the strips
got rows, and the lanes' views carried no input slew limit (151 lane inputs
over 320 ps in pass 7's global route). Each has a fix in the scripts of
commit `2be9942`. Pass 7 continued trial 6b's build folder: detailed
route without a marker, then the ECO stage with these fixes, whose repair
ended at +2.7 ps setup and +5.0 ps hold in its own view (on the rewritten
SPEF) and whose route stopped with DRT-1231 (a pin without an access
point) after 70 minutes. With the retry written since, the stage ran again,
stopped at the same pin, and the retry started a second route, which had not
ended when this README was written: pass 7 has no final layout and no
sign-off figure.

RTL was frozen at commit `2241bee`. Since then the pass-through alone has
changed (commit `8b845bd`, review item R18), after the top's sign-off found a
clock-gate enable driven from a port. The die outline that the lane at 52%
utilization, the channels and the 2:1 shape give is 726.84 x 363.42 um, with
lanes of 170.1 x 119.61 um and 9.996 um channels.

## Targets and results

Lane figures come from run fri_lane pass-5 (scripts of commit `385a4aa`, RTL
of commit `2241bee`; repeated from an empty build at commit `2e18fa3`), top
figures from runs fri_engine pass-4 (scripts of commit `562c3bb`, whose stages
up to detailed route are those of commit `17928bd`) and pass-4b (the ECO
stage of commit `61379a1` on pass 4's routed database), the pass-5 rows from
its trials (scripts of commits `b4883a6` to `d68c2bf`, named in its run
record), the pass-6 rows from its run (scripts of commit `b3a61d1`), those of trial
6b from commit `fa86c69`, the pass-7 rows from its run (trial 6b's build
folder through global route, then the ECO stage of commit `2be9942`), those
of trial 7b from commit `bc4ab49` (8 threads), and
the bench, coverage and mutant figures from the CI run of commit `08f99c6`.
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
| Top setup and hold at SS / FF after the tree, pass 5 | slack at least 0 | +5.0 / +10.0 ps *est.*, 548 hold buffers (pass 4: -18.4 / +9.6, 7,348) | fri_engine trial 5d |
| Top clk_core registers at SS after the tree, pass 5 | within 100 ps with the lanes' | mean 541.1 ps against the lanes' 546.6 | fri_engine trial 5d |
| Top global route, pass 5 | no overflow | did not converge (trials 5d and 5e with M7 straps at 5.4 um, 5f at 10.8 um); causes in review items R26 and R27 | fri_engine pass 5 |
| Top global route, pass 6 | no overflow | 0 after 5 extra iterations, M7 8.9% used | fri_engine pass 6 |
| Top setup at SS after global route, pass 6 | slack at least 0 | -58.0 ps *est.*, 2 endpoints (ingress slot 0) | fri_engine pass 6 |
| Top hold buffers at the tree stage, pass 6 | | 788 (lane views rebuilt) | fri_engine pass 6 |
| Top detailed route, pass 6 | no marker | 0 after 6 passes, 1,407.7 mm of wire | fri_engine pass 6 |
| Top trial sign-off, pass 6: setup at SS | slack at least 0 | -40.1 ps, 3 endpoints (`in_data`); outputs -22.4 ps, 9 | fri_engine pass 6 (not recorded) |
| Top trial sign-off, pass 6: hold | slack at least 0 | -27.0 ps at FF, 220 endpoints; -2.7 ps at TT, 4 | fri_engine pass 6 (not recorded) |
| Top trial sign-off, pass 6: slew | limits of Liberty | 6,041 pins at SS (`scan_en` tree), 35 at TT, 32 at FF | fri_engine pass 6 (not recorded) |
| Top trial sign-off, pass 6: port skew and IR | 45.5 ps; 2.0% | clk_core 49.9 ps at SS (78 registers); VDD 30.9% at one point, VSS pass | fri_engine pass 6 (not recorded) |
| Flat timing and core skew, pass 6 | slack at least 0, skew at most 100 ps | setup -40.06 ps at SS, hold -35.76 ps at FF; skew 125.80 ps at SS, 101.93 ps at FF | `flat_timing.py`, pass 6 |
| Top setup and hold at SS / FF after the tree, trial 6b | slack at least 0 | +6.4 / +9.7 ps *est.*, 596 hold buffers | fri_engine trial 6b |
| Top setup at SS after global route, trial 6b | slack at least 0 | +5.7 ps *est.*, no overflow after 4 extra iterations | fri_engine trial 6b |
| Top detailed route, pass 7 | no marker | 0 after 7 passes, 1,350.5 mm of wire | fri_engine pass 7 |
| Top ECO repair, pass 7, its own view | slack at least 0 | setup +2.7 ps, hold +5.0 ps (353 hold buffers); entry -34.2 / -74.2 ps | fri_engine pass 7 |
| Lanes' registers against the top's clk_core mean at SS, pass 7 ECO | | 514-534 ps before the lane-feed delay, 541-556 ps after, top 573.5 ps (late) | fri_engine pass 7 |
| Lane inputs over 320 ps at global route, placement estimate | none | 151 in pass 7 (views without the limit), 0 in trial 7b | fri_engine pass 7, trial 7b |
| Top setup and hold at SS / FF after the tree, trial 7b | slack at least 0 | +5.4 / +10.0 ps *est.* | fri_engine trial 7b |
| Top setup at SS after global route, trial 7b | slack at least 0 | +5.3 ps *est.*, no overflow after 5 extra iterations | fri_engine trial 7b |
| IR drop, model of the grid above M5 | 2.0% | 1.91% / 1.93% with M8 and M9 at 2.0 um *model* (pass 4b: 2.09% / 2.12% at sign-off) | *fri_engine pass 5* record |
| Top detailed route | no marker | 0 after 7 iterations, 1,438 mm of wire | fri_engine pass-4 |
| Top setup at SS, routed, extracted | slack at least 0 | -136.2 ps on `out_data` ports, 340 endpoints | fri_engine pass-4 |
| Top hold at FF, routed, extracted | slack at least 0 | -43.1 ps on scan hops | fri_engine pass-4 |
| Top setup and hold after the ECO's repair, before its route | slack at least 0 | -86.1 ps (142 endpoints), +5.0 ps | fri_engine pass-4 |
| Top setup and hold after the ECO stage, its own extraction | slack at least 0 | -87.3 ps, -2.1 ps | fri_engine pass-4 |
| Top sign-off on the pass-4 final layout | SIGNOFF PASS | FAIL: 25 passed; ir, record failed; slack, clocks, electrical open | fri_engine pass-4 |
| Top second ECO stage, its own extraction | slack at least 0 | -86.9 ps, +0.5 ps | fri_engine pass-4b |
| Top sign-off: verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed: slack, clocks, electrical (with stale pending rows); open: ir | fri_engine pass-4b |
| Top sign-off: setup at SS | slack at least 0 | -85.6 ps, 178 endpoints (column inputs, `out_ready`); outputs -31.9 ps, 6 | fri_engine pass-4b |
| Top sign-off: setup at TT | slack at least 0 | -6.3 ps, 3 endpoints | fri_engine pass-4b |
| Top sign-off: hold | slack at least 0 | +0.5 ps at FF (pass 4: -2.1 ps) | fri_engine pass-4b |
| Top sign-off: port registers' skew | at most 50 ps | pass (pass 4: 58.1 ps in clk_fabric) | fri_engine pass-4b |
| Top sign-off: electrical | limits of Liberty | slew on 648 pins at SS (8,839 in pass 4); capacitance pass | fri_engine pass-4b |
| Top sign-off: IR drop | 2.0% | VDD 2.0906%, VSS 2.1184%, inside lanes (pass 4: VDD 139.55%) | fri_engine pass-4b |
| Top sign-off: DRC, LVS, routing, equiv, rtl, gatesim, crossings, power, bench, mutants | pass | pass (drc 2,894 s on the windows the command draws) | fri_engine pass-4b |
| Top power | | 457.3 mW | fri_engine pass-4b |
| IR sum per rail, top plus lane | at most 2.5% | VDD 2.453%, VSS 2.516% | `make check-figures`, pass-4b |
| Core skew across the hierarchy, flat | at most 100 ps | 98.07 ps at SS, 80.42 ps at FF (pass 4: 118.48, 95.24) | `flat_timing.py`, pass-4b |
| Flat timing across the hierarchy | slack at least 0 | setup -85.56 ps at SS (`in_data[68]`); hold -16.63 ps at FF (exchange output); `scan_in[34]` hold at SS +2.58 ps (check of commit `6edc6db`; -68.11 and -12.23 ps with the lanes' registers in the port reference) | `flat_timing.py`, pass-4b |
| Four-state simulation and scan flush of the netlist | no unknown control output; every chain flushes | pass, pass | pass-4b netlist |
| Lane clock pins, spread at SS | | 317.9 to 319.5 ps | fri_engine pass-4 |
| Die outline, 2:1 | | 726.84 x 363.42 um | fri_engine pass-4 |
| Channels between lanes | at most 12 um | 9.996 um | fri_engine placement |
| Withdrawn 256x128 shape | absent, fails at link | fails at link | `make test-kit` |

![fri_engine final layout, pass 6](runs/img/fri_engine_pass6_layout.png)

*fri_engine's final layout of run fri_engine pass-6, drawn by `make
engine-images`: four lanes north and four south of the spine, and the top's
M7 wires straight over the lanes between the port buffers in the edge strips
and their buffers at the spine's edge. The spine's cells, drawn at this
scale, fill it.*

![fri_engine congestion after global route, pass 6](runs/img/fri_engine_pass6_congestion.png)

*The spine's congestion from the global route's guides (run fri_engine
pass-6), in tiles of 2 um across the die's width: white empty, yellow half,
red full of the M2 to M7 tracks; the peak is 98%, at the spine's south edge
behind the ingress columns.*

## Open items

The pending rows in signoff/pending come from the top's sign-off run on its
pass-4b final layout; the lane's run passes and has none. The classes below
each have a fix in the scripts; pass 6's final layout went through a trial
sign-off with them (not recorded), and pass 7 changes the ECO stage.

- The top is not signed off. signoff/pending holds the rows of pass 4b's
  recorded run. Pass 6's trial sign-off and flat check (run record
  *fri_engine pass 6*) left: hold at FF from the lanes into the egress slots
  (-27.0 ps, flat -35.8 ps) and the core skew across the hierarchy (125.8 ps
  at SS, 101.9 ps at FF, flat), both from the lanes' early clock and the
  ECO's view of the nets it changed (R28, R29); the `scan_en` tree's slew at
  SS (R28); setup into ingress slot 0 (-40.1 ps) and at the outputs (-22.4
  ps); slew on 35 pins at TT; clk_core's port skew at SS (49.9 ps against
  45.5 ps, worst in ingress slot 2); and VDD drop at the spine's south edge
  (30.9%, R30). Pass 7 has fixes for the first four in its ECO stage, and
  none specific to the port skew or to the ingress and output setup beyond
  trial 6b's placement.
- The clean `make signoff` from an empty build folder has not been run. At 8
  threads it takes about six hours (the lane to its views about 40 minutes,
  the top's flow about 4 h 20 min on pass 6, the sign-off runs about 1 h 20
  min); `make signoff` now runs the lane's sign-off beside the top's flow and
  the top's sign-off on 12 cores (`ENGINE_SIGNOFF_CORES`).
- The lanes' views now give every input a 320 ps slew limit (R31). Trial 7b
  shows the placement stage buffering those nets (no lane input over 320 ps
  at global route, on a placement estimate); no routed layout has been made
  with the new views, and the lanes' outputs still carry no capacitance
  limit in the views.
- The ECO's route retry after DRT-1231 (a pin without an access point)
  caught the error on pass 7 and started a second route; whether a retried
  route ends clean has not been seen, and each retry costs a whole ECO route
  (about 70 minutes on the top).

- Column and edge ports (306 slew pins, setup -85.6 ps into the ingress
  registers, -31.9 ps at the outputs on pass 4b). The core now reaches into
  the 8.1 um strips in front of the lanes (22 rows), each edge port's buffer
  stands at its pin, and a second buffer stands across the lane at the
  spine's edge, with the net between them kept from repair.
- Wires over lanes. No net of the top crosses a lane: every lane pin faces the
  spine. The 187 repeaters that pass 4b's sign-off counted sat on port nets
  that ran along the edge and up a channel, which the strips replace.
- `out_ready` (-67.6 ps on pass 4b). Its tree is built by script after
  global placement: 41 buffers, four or five levels to the load selects. After
  pass 5's tree stage the top read +5.0 ps setup *est.*
- `rst_fabric_n` to the hash stage's clock gates (-54.0 ps). The gates'
  enables now come from a register; the first stage has no gate.
- Scan. The chains are stitched again after the clock tree, by branch: the
  tree stage's hold repair added 548 buffers in pass 5 against 7,348 in pass
  4. `scan_en` is free in the flow's SDC and timed in the shift SDC. The
  `scan_in` ports' func-mode setup into the lanes' scan inputs (-37.8 ps on
  pass 4b) is no longer timed: the functional SDC cuts setup from the scan
  inputs, and `make check-scan-func` proves on the final netlists that every
  `scan_in` port reaches only SI pins held off while `scan_en` is 0 (R25).
- IR drop (2.09% / 2.12% inside lanes 2 and 4). A model of the grid put 40% of
  it on the lanes' M6 pins between M7 straps 10.8 um apart and a quarter on
  M8. M8 and M9 are now 2.0 um wide, their maximum, which the model puts at
  1.91% / 1.93%: inside the limit, with little margin. Halving the M7 pitch as
  well (1.63% / 1.47% in the model) made global route overflow over the
  lanes in two trials, so the pitch stays at 10.8 um. Sign-off's ir check has
  not run on the new grid.
- Flat timing across the hierarchy (pass 4b): hold at FF -16.6 ps from the
  lanes into the egress slot `g_entry[3].g_slot[3]` behind the latest gated
  branch. The lane views' late output arcs hid 11.4 ps of it from sign-off
  and the top's hold repair; the views are rebuilt. The flat check now counts
  port budgets from the top's own registers, as sign-off does, and then reads
  sign-off's port figures on pass 4b to the last digit (setup -85.56 ps at
  `in_data[68]`, hold +2.58 ps at `scan_in[34]`). The check does this by
  keeping the SDC helper's register list to the top's registers while the
  SDC is read, which depends on two internal names of that helper; if they
  change, the check fails rather than passes. Not yet run on a pass-6
  layout.
- The sequencer's state into 13 crossbar registers (-3.8 ps) and setup at TT
  (-6.3 ps) on pass 4b were not worked on.
- Two control mutants survive the bench in every mutants run (18 of 20, above
  the 14 required): crossbar lane 0's `partner_valid` stuck at 0, and lane 2's
  `tx_valid` stuck at 0, whose only reader is that same `partner_valid`. They
  change lane 0's `rx_valid` only in cycles that carry a partner element, and
  the lane reads `rx_valid` only for the other kinds, so no port can show
  them and no test can catch them. `make check-mutant-equivalence` proves this
  with SymbiYosys (abc pdr, about ten minutes): two copies of the crossbar and
  the eight lanes' control, one with every `tx_valid` and lane 0's
  `partner_valid` cut free, give equal control outputs in every cycle from a
  start of zeros. Two negative tasks, which cut `rx_valid` or `partner_hit`
  instead, fail as they must. The proof leaves the lanes' other inputs free
  and does not cover starts other than zeros.
- The ECO stage on the top needs workarounds in `flow/fri_engine/eco_top.tcl`:
  the resizer crashed in its buffer-removal move and stopped in its
  rebuffering move (RSZ-0074), so setup repair runs by sizing and swaps
  alone; locked cells are freed for the repair (ODB-0359); and the top reads
  parasitics extracted in a session of their own, since extraction in the
  routing session drops the router's patches. The lane's ECO stage found
  nothing to fix in its build, so its route path was not exercised.
- The hand-off (`make handoff`) runs, but on a top that is not signed off;
  its manifest says so. Release 1.0 waits for the top's sign-off.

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
| `make signoff` | both levels to GDS, each level's `signoff run` (the lane's beside the top's flow, the top's on `ENGINE_SIGNOFF_CORES`, 12 by default), then the project's own checks |
| `make lane-final` | fri_lane through clock tree, routing, ECO stage and GDS |
| `make lane-views` | the lane's abstract LEF and Liberty views, one corner a session |
| `make lane-signoff` | `signoff run` on fri_lane |
| `make engine-final` | fri_engine through clock tree, routing, ECO stage and GDS |
| `make engine-signoff` | `signoff run` on fri_engine |
| `make check-flat-timing` | flat timing of both netlists with every lane's parasitics |
| `make check-figures` | utilization, channels, SLVT share and the IR sum |
| `make lane-scan`, `make engine-scan` | scan shift through every chain of a final netlist |
| `make lane-netsim`, `make engine-netsim` | four-state simulation of a final netlist after reset |
| `make engine-rate` | the workload on both final netlists together: round cycles and fold latency |
| `make engine-scan-trace` | the top's chains traced through the final database against the chain file |
| `make engine-images` | pictures of the top: the whole block, the spine's centre, the south strip |
| `make handoff` | the hand-off views, their manifest and the withdrawn-shape check |

Each stage keeps a database under build/ and is redone only when the content
of its inputs changes. `make handoff` collects the hand-off views of both
levels from the signed-off build, with a manifest, and checks every file
that names cells for the withdrawn shape (*Umangite-FRI hand-off*).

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
