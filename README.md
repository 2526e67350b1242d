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

**Status.** fri_lane is signed off. fri_engine, the top, is not: in the
latest clean build (pass 12) its sign-off fails two checks, slack (setup
-1.93 ps at SS on one endpoint) and electrical (slew on two pins at SS),
and the project's flat timing check fails the same setup path.

The latest clean build is run *fri_engine pass-9*: `make signoff` on a
clean checkout with an empty build folder, at commit `3fa3bcf`, started at
00:29 UTC on 2026-12-28 on a machine with no earlier build, the lane's flow
on 8 threads and the top's on 12. Every figure below marked pass-9 comes
from it.

- fri_lane: SIGNOFF PASS, with run fri_lane pass-5's figures again to the
  last digit of runs/signoff.csv.
- fri_engine: SIGNOFF FAIL, 28 checks passed, among them slack (setup
  +10.9 ps at SS, outputs +17.8 ps, hold +0.2 / +4.2 / +1.4 ps at SS / TT /
  FF), clocks (clock slew 39.0 ps at TT, port skew 42.9 ps on clk_core),
  drc, lvs, routing, ir (VDD 1.822%, VSS 1.854%), power and the die-area
  goal. Failed: electrical, with slew over 320 ps on 71 pins at SS (15 at
  TT, 11 at FF), worst 396.2 ps: the ends of 17 port wires over lanes and
  internal nets behind weak drivers. Capacitance passes.
- Own checks on the pass-9 layouts: scan shift and chain trace, four-state
  simulation, netlist rate (268 cycles a round, fold latency 9), scan-input
  proof, mutant equivalence, the figures check (utilization, channels,
  SLVT, IR sum VDD 2.185%, VSS 2.252%) and the checks' own tests pass.
  Flat timing fails at FF: hold -3.75 ps from the crossbar into lane 5's
  `control.rx_data_q[63]`, a path that sign-off reads through the lane's
  view (met there); core skew 82.7 ps at SS, 72.3 ps at FF; in shift mode
  `scan_en` now meets setup by 3.9 ns at SS (pass 8: -468 ps).

Against pass 8 (the clean build before, at `529476f`), pass 9 closes setup
(-10.5 ps on 3 endpoints and -16.8 ps at an output), the clock slew at TT
(68.4 ps) and the slew on a select net of 135 loads, through four changes
to the top's flow: a planned `scan_en` tree after global placement, nets of
more than 48 loads split into groups before the clock tree, a clock reach
of 35 um, and an ECO that aims its setup repair at 20 ps and applies the
flow's dont-use list. The ECO's route met DRT-1231 twice and its router
ended with 1,943 markers in its own report; sign-off's routing and DRC
checks found none on the final layout.

Two further clean builds followed. Run *fri_engine pass 10* (commit
`f1579be` for every stage) repeated pass 9 to the detailed route; its ECO,
which sizes up the drivers of nets over the slew limit, gives the wires
they cannot drive double width and spacing, buffers lane outputs at the
lane's pin and adds hold margin into the lanes' inputs, met DRT-1231 again
and its retry had not ended its route at that session's end. Run *fri_engine
pass 11* (commit `c98ac98` for every stage; started 14:29 UTC on
2026-12-28) has its ECO route from the guides with every signal wire
destroyed: the lane signed off again with pass 5's figures, the top
repeated pass 10 to the detailed route, and the ECO's route passed the pin
that had stopped passes 9 and 10 but ended after 47 passes with 63 router
markers, all *Rect Only* on the 35 wires that the ECO gives double width,
and its own extraction read setup +4.7 ps and hold -13.3 ps (see its run
record). A probe session of our own on the ECO's routed database and
extraction (not sign-off) found 4 pins over the slew limit at SS (pass 9's
sign-off: 71) and two hold misses at FF from `in_data` ports into ingress
slots (-13.57 and -0.81 ps), the worse behind one of the double-width
wires. The build's own sign-off of the top was stopped with the session
that ran it; `signoff run` on pass 11's final layout, run in the next
session with an output folder of its own and without `--record`, gave
SIGNOFF FAIL with 26 checks passed and four failed: routing (the router's
63 *Rect Only* markers), drc (72 markers of the kit's width and bend rules
at the double-width wires' via stacks), slack (hold -12.8 ps at FF into
`u_ingress.g_slot[2].slot_data[8]`, behind a double-width wire; setup +4.7
ps at SS) and electrical (slew over 320 ps on 4 pins at SS, worst 338.2
ps). The kit allows no wider wire, so the ECO's rules are now spacing
alone (commit `a764c6d`).

Run *fri_engine pass 12* is the latest clean build: `make signoff` on a
clean checkout with an empty build folder, every stage at commit
`a764c6d`, started at 20:19 UTC on 2026-12-28. The lane signed off again
with pass 5's figures. The top's ECO route ended with no marker in 5
passes, and sign-off gave SIGNOFF FAIL with 27 checks passed, routing and
drc among them, and two failed: slack (setup -1.93 ps at SS on one
endpoint, `u_egress.g_out[3].stored[123]`; hold met, +3.3 ps at FF) and
electrical (slew 346.4 and 350.7 ps at SS on two pins behind the hold
buffer `hold26674`). Its flat timing check failed on the same setup path;
its scan shift and chain trace passed. A post-route stage of
threshold swaps written from these two misses (commit `8329df0`) cleared
both in a session of our own on pass 12's ECO database (setup +1.85 ps, no
slew pin); no clean build has it yet. The figures below are pass 9's, the
last top sign-off whose figures were recorded; runs/signoff.csv holds no
figure of passes 11 and 12.
The lane's level also passed `signoff run --release` on pass 11's lane
(SIGNOFF PASS, 28 checks).

Run record *fri_engine pass 9* gives the causes of the remaining slew
pins. signoff/pending is empty, so the top's verdict is FAIL rather than
OPEN: the slew limit has not been missed by three different attempts on
these pins, and none is listed.

RTL was frozen at commit `2241bee`. Since then the pass-through alone has
changed (commit `8b845bd`, review item R18). The die outline is 726.84 x
363.42 um, with lanes of 170.1 x 119.61 um and 9.996 um channels.

## Targets and results

Lane figures come from run fri_lane pass-5 (repeated to the digit in passes
8 and 9), top figures from run fri_engine pass-9 at commit `3fa3bcf` and
its sign-off and its own checks. Figures through the macros
rest on their typical-only view and are estimates. The earlier passes'
figures are in runs/runs.rst and the run records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS | 909 ps (1.1 GHz) | setup +10.9 ps | fri_engine pass-9 |
| AXI4-Lite and fabric clocks | 1,818 ps, 1,000 ps | met at SS (worst output +17.8 ps, `scan_out[8]`) | fri_engine pass-9 |
| Setup at TT and FF | slack at least 0 | +132.5 ps, +179.4 ps | fri_engine pass-9 |
| Hold, 8 ps uncertainty, SS / TT / FF | slack at least 0 | +0.2 / +4.2 / +1.4 ps | fri_engine pass-9 |
| Setup uncertainty 3% | 27.3 ps on clk_core | in the SDC | constraints/fri_engine |
| Port budgets, ingress and egress 40%, challenge 50%, AXI4-Lite 45%, pass-through 45% | slack at least 0 | met; outputs +17.8 ps at SS | fri_engine pass-9 |
| Port registers' skew | 45.5 ps (clk_core), 50 ps (clk_fabric) | 42.9 ps, 33.7 ps at SS | fri_engine pass-9 |
| Core skew across the hierarchy, flat | at most 100 ps | 82.7 ps at SS, 72.3 ps at FF | `make check-flat-timing`, pass-9 |
| Hold across the hierarchy, flat | slack at least 0 | +0.25 ps at SS; -3.75 ps at FF into lane 5's `rx_data_q[63]` | `make check-flat-timing`, pass-9 |
| Clock slew | at most 60 ps at TT | 39.0 ps | fri_engine pass-9 |
| Slew and capacitance | Liberty's limits | slew: 71 pins at SS, 15 at TT, 11 at FF; capacitance met | fri_engine pass-9 |
| Round of a full tile | at most 268 cycles | 268 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass-9 |
| Fold latency | at most 9 cycles | 9 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass-9 |
| Instances | about 26,000 a lane, 17,000 at the top, 225,000 in all | 26,844 a lane, 35,761 placed at the top (22,998 synthesized); 197,197 in all on pass 8 | fri_lane pass-5, fri_engine pass-9 |
| SRAM macros | 80 fakeram_256x64 | 80 (10 a lane) | fri_engine pass-9 |
| Lane utilization | starts at 52% | 54.6% final | fri_lane pass-5 |
| Channels between lanes | at most 12 um | 9.996 um | `make check-figures`, pass-9 |
| SLVT share | at most 35% of instances | 0.44% lane, 1.71% top | `make check-figures`, pass-9 |
| IR drop, top's share | 2.0% a rail | VDD 1.822%, VSS 1.854% | fri_engine pass-9 |
| IR drop, lane's share | 0.5% a rail | 0.40% | fri_lane pass-5 |
| IR drop, top plus lane | 2.5% a rail | VDD 2.185%, VSS 2.252% | `make check-figures`, pass-9 |
| Routing layers | lanes M1 to M6, top to M7, M8 and M9 power | as set; no signal net above M7 | fri_engine pass-9 |
| Modes | functional and scan shift | both signed off in each run; 43 chains flush on the final netlists | fri_engine pass-9, `make engine-scan` |
| Die outline | fixed at RTL freeze, 2:1 | 726.84 x 363.42 um, 264,148 um2, within its goal | fri_engine pass-9 |
| Withdrawn 256x128 shape | absent, fails at link | a reference fails at link (`make test-kit`); none in what CI builds (`make ci-withdrawn`) | CI |
| Lane setup / hold | slack at least 0 | +9.3 / +6.8 ps | fri_lane pass-5 |
| Lane clock skew / slew at TT | 100 ps / 60 ps | 45.5 ps / 24.6 ps | fri_lane pass-5 |
| DRC, LVS, routing | no marker | 0 on both levels, LVS pass | fri_lane pass-5, fri_engine pass-9 |
| Power on the workload | | lane 54.7 mW; top 459.8 mW | fri_lane pass-5, fri_engine pass-9 |
| Bench, coverage, mutants | all pass; 90%; 26 of 30, 14 of 20 control | 15 of 15; 100% lines, 99.3% branches; 30 of 30, 18 of 20 control | fri_engine pass-9 |

![fri_engine final layout, pass 9](runs/img/fri_engine_pass9_layout.png)

*fri_engine's final layout of run fri_engine pass-9, drawn by the script of
`make engine-images` (flow/fri_engine/layout_images.tcl): four lanes north
and four south of the spine, and the top's M7 wires straight over the lanes
between the port buffers in the edge strips and their buffers at the
spine's edge.*

![fri_engine congestion after global route, pass 8](runs/img/fri_engine_pass8_congestion.png)

*The spine's congestion from pass 8's global route guides, in tiles of 2 um
across the die's width: white empty, yellow half, red full of the M2 to M7
tracks. The peak is 96%, at the spine's south edge behind the ingress
columns.*

## Open items

- The top is not signed off. Pass 12's sign-off fails setup by 1.93 ps at
  SS on `u_egress.g_out[3].stored[123]` (a path that the hold repair gave
  a delay cell) and slew on two pins behind `hold26674`, an HB4xp67 that
  the hold repair put in the middle of a 148 um net. The post-route swap
  stage (`flow/fri_engine/eco_post_swaps.tcl`) cleared both in our own
  session on pass 12's database; it needs a clean build. The hold repair
  itself still puts delay cells on long nets and on setup-tight paths.
- The ECO's rules (review R38): pass 11's double width broke the router's
  RECTONLY rule and the deck's width and bend rules; pass 12's spacing
  rules (triple on 37 nets over the slew limit, double on 74 channel wires)
  routed with no marker in about 95 minutes and passed routing and drc.
  The hold repair behind those nets takes 20 ps more uncertainty, which
  put in about 1,675 hold cells (pass 11: about 629).
- Pass 9's router ended with 1,943 markers that sign-off's routing and DRC
  checks did not find; that difference was not traced.
- Pass 9's global route put 66 um of the `out_ready` tree's trunk (from
  `out_ready_root` to `out_ready_west_1`) on M2, 37.2 ps of wire against
  14.7 ps in trial 9A where it ran on M5 and M6; the global route read
  -26.5 ps there (TNS -2,096.7 ps over the egress registers); the routed
  layout met setup. The planned trees' trunks have no layer assignment.
- Flat hold at FF misses by 3.75 ps on pass 9's layouts, from
  `u_xbar.g_lane[5].data[63]` into `g_lane[5].u_lane/control.rx_data_q[63]`:
  sign-off times that path through the lane's view and finds it met. Since
  pass 10 the ECO's hold repair gives the lanes' inputs 8 ps more hold
  uncertainty (review R36); on pass 11's layout the flat check read +1.60
  ps into the lanes. The difference between the view and the flat path was
  not traced.
- Port wires down the channels (review R35): 373 nets of the global route
  run 60 um or more on M2 to M6 along a channel or an end gap, where no
  repeater can stand, while M7 over the lanes is 9.1% used; the global
  route's cause is not traced, and the ECO's wide rule and lane buffers are
  untested on a routed sign-off.
- The lanes' views give every input a 320 ps slew limit; the lanes' outputs
  still carry no capacitance limit in the views.
- The ECO's lane-feed delay and lane-fed hold margin use func.sdc's numbers
  (late derate 1.05, clk_core uncertainties 27.3 and 8 ps) written into the
  scripts; they must follow the SDC if it changes.
- Two control mutants survive the bench in every mutants run (18 of 20,
  above the 14 required): crossbar lane 0's `partner_valid` stuck at 0, and
  lane 2's `tx_valid` stuck at 0, whose only reader is that same
  `partner_valid`. They change lane 0's `rx_valid` only in cycles that carry
  a partner element, and the lane reads `rx_valid` only for the other kinds,
  so no port can show them and no test can catch them. `make
  check-mutant-equivalence` proves this with SymbiYosys (abc pdr, about ten
  minutes), with two negative tasks that fail as they must; the proof leaves
  the lanes' other inputs free and does not cover starts other than zeros.
- The ECO stage on the top needs workarounds in `flow/fri_engine/eco_top.tcl`:
  the resizer crashed in its buffer-removal move and stopped in its
  rebuffering move (RSZ-0074), so setup repair runs by sizing and swaps
  alone; locked cells are freed for the repair (ODB-0359); and the top reads
  parasitics extracted in a session of their own, since extraction in the
  routing session drops the router's patches. The session sets the flow's
  dont-use list itself (the flow's `run` target does not), with the HB
  delay cells freed for the hold repair alone.
- The hand-off (`make handoff`) runs, but on a top that is not signed off;
  its manifest says so. It was run on pass 9's build (34 files, the
  withdrawn-shape check read 349 files and found none), not on a release
  build. Its manifest names the commit of the checkout it runs in, which is
  the build's commit only when the build was made there. Release 1.0 waits
  for the top's sign-off.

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
| `make signoff` | both levels to GDS (the lane's flow on `NUM_CORES`, 8, the top's on `ENGINE_CORES`, 12), each level's `signoff run` (the lane's beside the top's flow, the top's on `ENGINE_SIGNOFF_CORES`, 11, beside the project's own checks on the final layouts), then the figures check, which reads both sign-off reports |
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
| `make engine-excerpts` | the worst path of each of the top's sign-off timing reports, for a run record (`ENGINE_EXCERPT_RUN`, `ENGINE_EXCERPT_COMMIT`) |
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
