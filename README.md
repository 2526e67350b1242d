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

**Status.** fri_lane is signed off. fri_engine, the top, is not.

The latest whole sign-off of the top is run *fri_engine pass-8*, a clean
build: `make signoff` on a clean checkout with an empty build folder, at
commit `529476f` (started at `dd042bc`; the commit between them empties
signoff/pending, which no stage reads before the sign-off runs). The lane's
flow ran on 8 threads and the top's on 12; the whole target took 3 h 43 min
to the end of the own checks. Every figure below marked pass-8 comes from
it.

- fri_lane: SIGNOFF PASS, with run fri_lane pass-5's figures again to the
  last digit of runs/signoff.csv.
- fri_engine: SIGNOFF FAIL, 26 checks passed (drc, lvs, routing, ir, equiv,
  gatesim, bench, mutants, power and the die-area goal among them). Failed:
  setup at SS by 10.5 ps on 3 endpoints and by 16.8 ps at the output
  `scan_out[40]`; clock slew at TT 68.4 ps against 60 ps on 2 register
  pins; slew over 320 ps on 143 pins at SS, 135 of them on one net. Hold,
  port skew, capacitance and IR drop pass.
- Own checks on the pass-8 layouts: scan shift and chain trace, four-state
  simulation, netlist rate, scan-input proof, mutant equivalence, the
  figures check (utilization, channels, SLVT, IR sum) and the checks' own
  tests pass. Flat timing fails: in func mode it reads sign-off's two setup
  misses to the digit and holds core skew to 80.1 ps at SS and 64.8 ps at
  FF. In shift mode (the check run again after a fix) it finds `scan_en`
  468 ps late at SS, through a tree of up to 68 buffer levels, which
  sign-off does not time (it holds `scan_en` at 1).

The next clean build, run *fri_engine pass-9*, is `make signoff` at commit
`3fa3bcf`, started at 00:29 UTC on 2026-12-28 on a machine with no earlier build. It
carries four changes to the top's flow: a planned `scan_en` tree after
global placement, nets of more than 48 loads split into groups before the
clock tree (pass 8's 135 slew pins stood on one such net), a clock reach of
35 um (for the clock slew at TT), and an ECO that aims its setup repair at
20 ps and applies the flow's dont-use list. Its figures so far (run record
*fri_engine pass 9*):

- fri_lane: SIGNOFF PASS again, pass-5's figures to the digit.
- fri_engine: detailed route without a marker; setup +6.4 ps at SS on the
  routed extraction at the ECO's entry (pass 8: -72.6 ps), hold -79.5 ps
  before the ECO's hold repair. A probe session of our own on the routed
  database counted 72 pins over the slew limit at SS on 38 nets (pass 8's
  sign-off: 143), none of them on a split net: the ends of 17 port wires
  over lanes and internal nets behind weak drivers.
- The ECO's route met DRT-1231 twice; each retry started from the failed
  attempt's wiring, and the third attempt ended with 1,943 routing markers
  along the whole spine (the ECO's own extraction: setup +10.9 ps, hold
  +0.2 ps). The stage raised no error, so the final stage went on; with
  those markers the layout cannot pass sign-off's routing and DRC checks.
  The top's sign-off and the own checks of pass 9 had not run when this
  was written.

Run record *fri_engine pass 8* gives each of its misses' causes. signoff/pending is
empty, so the top's verdict is FAIL rather than OPEN: no target has yet been
missed by three different attempts, and none of these misses is listed.

RTL was frozen at commit `2241bee`. Since then the pass-through alone has
changed (commit `8b845bd`, review item R18). The die outline is 726.84 x
363.42 um, with lanes of 170.1 x 119.61 um and 9.996 um channels.

## Targets and results

Lane figures come from run fri_lane pass-5 (repeated to the digit in pass
8), top figures from run fri_engine pass-8 at commit `529476f`, its sign-off
and its own checks. Figures through the macros rest on their typical-only
view and are estimates. The earlier passes' figures are in runs/runs.rst and
the run records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS | 909 ps (1.1 GHz) | setup -10.5 ps on 3 endpoints, -16.8 ps at `scan_out[40]` | fri_engine pass-8 |
| AXI4-Lite and fabric clocks | 1,818 ps, 1,000 ps | setup +248.6 ps (clk_axi), -16.8 ps (clk_fabric, `scan_out[40]`) at SS | fri_engine pass-8 |
| Setup at TT and FF | slack at least 0 | +83.7 ps, +144.6 ps | fri_engine pass-8 |
| Hold, 8 ps uncertainty, SS / TT / FF | slack at least 0 | +1.7 / +5.4 / +1.1 ps | fri_engine pass-8 |
| Setup uncertainty 3% | 27.3 ps on clk_core | in the SDC | constraints/fri_engine |
| Port budgets, ingress and egress 40%, challenge 50%, AXI4-Lite 45%, pass-through 45% | slack at least 0 | outputs -16.8 ps at SS (`scan_out[40]`); inputs met | fri_engine pass-8 |
| Port registers' skew | 45.5 ps (clk_core), 50 ps (clk_fabric) | 37.8 ps, 37.7 ps at SS | fri_engine pass-8 |
| Core skew across the hierarchy, flat | at most 100 ps | 80.1 ps at SS, 64.8 ps at FF | `make check-flat-timing`, pass-8 |
| Clock slew | at most 60 ps at TT | 68.4 ps on 2 pins (`u_seq.sts_read[7]`) | fri_engine pass-8 |
| Slew and capacitance | Liberty's limits | slew: 143 pins at SS, 121 at TT, 129 at FF; capacitance met | fri_engine pass-8 |
| Round of a full tile | at most 268 cycles | 268 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass-8 |
| Fold latency | at most 9 cycles | 9 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass-8 |
| Instances | about 26,000 a lane, 17,000 at the top, 225,000 in all | 26,844 a lane, 35,938 at the top (22,998 synthesized), 197,197 in all | fri_lane pass-5, fri_engine pass-8 |
| SRAM macros | 80 fakeram_256x64 | 80 (10 a lane) | fri_engine pass-8 |
| Lane utilization | starts at 52% | 54.6% final | fri_lane pass-5 |
| Channels between lanes | at most 12 um | 9.996 um | `make check-figures`, pass-8 |
| SLVT share | at most 35% of instances | 0.44% lane, 1.04% top | `make check-figures`, pass-8 |
| IR drop, top's share | 2.0% a rail | VDD 1.822%, VSS 1.854% | fri_engine pass-8 |
| IR drop, lane's share | 0.5% a rail | 0.40% | fri_lane pass-5 |
| IR drop, top plus lane | 2.5% a rail | VDD 2.185%, VSS 2.251% | `make check-figures`, pass-8 |
| Routing layers | lanes M1 to M6, top to M7, M8 and M9 power | as set; no signal net above M7 | fri_engine pass-8 |
| Modes | functional and scan shift | both signed off in each run; 43 chains flush on the final netlists | fri_engine pass-8, `make engine-scan` |
| Die outline | fixed at RTL freeze, 2:1 | 726.84 x 363.42 um, 264,148 um2, within its goal | fri_engine pass-8 |
| Withdrawn 256x128 shape | absent, fails at link | a reference fails at link (`make test-kit`); none in what CI builds (`make ci-withdrawn`) | CI |
| Lane setup / hold | slack at least 0 | +9.3 / +6.8 ps | fri_lane pass-5 |
| Lane clock skew / slew at TT | 100 ps / 60 ps | 45.5 ps / 24.6 ps | fri_lane pass-5 |
| DRC, LVS, routing | no marker | 0 on both levels, LVS pass | fri_lane pass-5, fri_engine pass-8 |
| Power on the workload | | lane 54.7 mW; top 459.9 mW, 437.2 mW of it in the macros | fri_lane pass-5, fri_engine pass-8 |
| Bench, coverage, mutants | all pass; 90%; 26 of 30, 14 of 20 control | 15 of 15; 100% lines, 99.3% branches; 30 of 30, 18 of 20 control | fri_engine pass-8 |

![fri_engine final layout, pass 8](runs/img/fri_engine_pass8_layout.png)

*fri_engine's final layout of run fri_engine pass-8, drawn by `make
engine-images`: four lanes north and four south of the spine, and the top's
M7 wires straight over the lanes between the port buffers in the edge strips
and their buffers at the spine's edge.*

![fri_engine congestion after global route, pass 8](runs/img/fri_engine_pass8_congestion.png)

*The spine's congestion from pass 8's global route guides, in tiles of 2 um
across the die's width: white empty, yellow half, red full of the M2 to M7
tracks. The peak is 96%, at the spine's south edge behind the ingress
columns.*

## Open items

- The top is not signed off. Pass 8's four misses, their causes (run record
  *fri_engine pass 8*) and where pass 9 stands on each:
  - slew on 143 pins at SS: one select net of 135 AO22 loads behind a
    BUFx10, and the ends of 8 wires that cross a lane. Pass 9 splits every
    net of more than 48 loads into groups behind BUFx6f buffers before the
    tree (59 nets, 198 buffers); on its routed database (probe session,
    before the ECO) no split net is over the limit, but 72 pins on 38 other
    nets are: 17 ends of port wires over lanes behind BUFx12f drivers, and
    internal nets behind weak drivers (BUFx2 to BUFx5, register outputs,
    OR5x1), worst 396.2 ps. The flow's repair judged them on estimates
    under the limit, and the ECO repairs `scan_en`'s tree alone. A repair
    margin at the flow's stages, and the ECO's repair of internal nets now
    that its session applies the dont-use list, are the next steps; neither
    is in the scripts.
  - setup at SS, -10.5 ps on 3 endpoints and -16.8 ps at `scan_out[40]`,
    with the ECO aiming at 0 ps. Pass 9's ECO aims at 20 ps; its entry on
    the routed extraction read +6.4 ps.
  - clock slew at TT, 68.4 ps on 2 registers up to 40 um from their leaf
    buffer. Pass 9 gives every register beyond 35 um a buffer of its own
    (trial 9C: none left beyond 35 um, hold held at the tree stage), not
    yet judged by a sign-off run. Trial 8b at 30 um broke hold, trial 9B (a
    smaller sink cluster diameter) spread the leaves over 105 ps.
- The ECO's route on pass 9 met DRT-1231 at a register's scan enable twice;
  each retry starts from the previous attempt's wiring, which grew from 102
  markers to 4,691 over the attempts, and the third attempt's router ended
  with 1,943 that it no longer reduced. The retry must start from the
  ECO's database before the route, or reroute every wire on the kept
  guides; and a route that ends with markers must stop the stage.
- Pass 9's global route put 66 um of the `out_ready` tree's trunk (from
  `out_ready_root` to `out_ready_west_1`) on M2, 37.2 ps of wire against
  14.7 ps in trial 9A where it ran on M5 and M6; the global route read
  -26.5 ps there (TNS -2,096.7 ps over the egress registers). The planned
  trees' trunks have no layer assignment.
- `scan_en` missed setup by 468 ps at SS in the flat check's shift mode on
  pass 8's layouts, through chains of up to 68 buffer levels; sign-off
  holds `scan_en` at 1 in shift mode and does not see it. Pass 9 carries
  the planned tree (three levels, 16 enables a buffer; 538 ps from the port
  to the last enable at placement in trial 8c); no flat check has run on
  it yet.
- The flat timing check's message for a reference without an arrival (added
  after pass 8's shift-mode crash) has not yet been seen to fire on a bad
  input.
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
  its manifest says so, and it was last run on pass 4b, not on pass 8 or 9.
  Release 1.0 waits for the top's sign-off.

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
| `make signoff` | both levels to GDS (the lane's flow on `NUM_CORES`, 8, the top's on `ENGINE_CORES`, 12), each level's `signoff run` (the lane's beside the top's flow, the top's on `ENGINE_SIGNOFF_CORES`, 12), then the project's own checks |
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
