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

**Status.** The current design is signed off at both levels. Run *pass
16*, a clean `make signoff` from an empty build folder at commit `5051b5a`,
gave SIGNOFF PASS for fri_lane (27 checks) and for fri_engine (29 checks),
and every own check of the same run passed: flat timing, scan shift and
chain trace, four-state simulation of both final netlists, netlist rate,
scan-input proof, mutant equivalence, the checks' own cases and the figures
check. The hand-off (runs/handoff_manifest.txt, `make handoff`) was
collected from that build, at commit `6ead99e`, which changes no stage
input of `5051b5a`.

The design signed off includes the register file's handling of a core
reset: ERROR is cleared when the register file first sees the core domain
in reset, and a START or BASIS_CMD that the core's reset answers with
SLVERR records nothing (commit `4c72eef`, *Umangite-FRI interface*,
*Resets*); the testbench's `core_reset_error` and `start_held_reset`
check it. Shift mode is timed with `scan_en` free at both levels, with the
top's shift clocks one scan clock in phase on every clock port (commit
`d1a175d`).

The top's layout ends with a closing ECO stage (`make engine-fix`,
flow/fri_engine/eco_fix.tcl) after the ECO stage: a buffer ahead of each
group of early clk_core registers, stepped up from BUFx2 until the slew at
its clock pins is at most 60 ps, hold repair with 20 ps more uncertainty at
the clk_core registers that the data inputs reach and 12 ps more at the
lanes' clock pins, and a route from the global route's guides. The margins
are thin: setup +1.7 ps at SS, and clk_core's port skew 43.9 ps at FF
against 45.45 ps (see *Open items and known weaknesses*).

The run record is runs/fri_engine-pass16.rst, with its layout picture and
the worst paths of its sign-off report (runs/excerpts/fri_engine-pass16.txt).

The way there is in runs/runs.rst and the run records. RTL was frozen at
commit `2241bee`. Since then the pass-through (commit `8b845bd`, review item
R18) and the register file's core-reset handling (commit `4c72eef`) have
changed. The die outline is 726.84 x 363.42 um, with lanes of 170.1 x 119.61
um and 9.996 um channels.

## Targets and results

Figures come from run fri_engine pass 16 at commit `5051b5a` (both levels'
sign-off runs and the own checks of the same `make signoff`); the lane's
are those of run fri_lane pass-5 again to the digit. Figures through the
macros rest on their typical-only view and are estimates. The earlier
passes' figures are in runs/runs.rst and the run records.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS | 909 ps (1.1 GHz) | setup +1.7 ps | fri_engine pass 16 |
| AXI4-Lite and fabric clocks | 1,818 ps, 1,000 ps | met at SS: clk_axi +218.94 ps, clk_fabric +34.50 ps (`scan_out[40]`) in the flat check | `make check-flat-timing`, pass 16 |
| Setup at TT and FF | slack at least 0 | +128.1 ps, +177.6 ps (outputs +81.3, +125.4) | fri_engine pass 16 |
| Hold, 8 ps uncertainty, SS / TT / FF | slack at least 0 | +24.2 / +14.8 / +9.9 ps | fri_engine pass 16 |
| Setup uncertainty 3% | 27.3 ps on clk_core | in the SDC | constraints/fri_engine |
| Port budgets, ingress and egress 40%, challenge 50%, AXI4-Lite 45%, pass-through 45% | slack at least 0 | met; outputs +13.0 ps at SS (`sts_write[7]`) | fri_engine pass 16 |
| Port registers' skew | 45.45 ps (clk_core), 50 ps (clk_fabric) | clk_core 40.0 / 42.1 / 43.9 ps at SS / TT / FF; clk_fabric 37.1 ps at SS | fri_engine pass 16 |
| Core skew across the hierarchy, flat | at most 100 ps | 95.21 ps at SS, 77.62 ps at FF | `make check-flat-timing`, pass 16 |
| Timing across the hierarchy, flat | slack at least 0 | setup +1.73 ps at SS; hold +21.06 ps at SS, +6.61 ps at FF | `make check-flat-timing`, pass 16 |
| Clock slew | at most 60 ps at TT | 52.7 ps top, 24.6 ps lane | fri_engine pass 16 |
| Slew and capacitance | Liberty's limits, slew 320 ps | met at SS, TT and FF; worst slew 308.6 ps at SS | fri_engine pass 16 |
| Round of a full tile | at most 268 cycles | 268 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass 16 |
| Fold latency | at most 9 cycles | 9 on RTL and on the final netlists | bench `workload`, `make engine-rate`, pass 16 |
| Instances | about 26,000 a lane, 17,000 at the top, 225,000 in all | 26,844 a lane, 38,111 placed at the top (22,962 synthesized); 197,154 in sign-off's count over both levels | fri_engine pass 16 |
| SRAM macros | 80 fakeram_256x64 | 80 (10 a lane) | fri_engine pass 16 |
| Lane utilization | starts at 52%, at most 70% | 54.1% final (cells and macros over the core) | `make check-figures`, pass 16 |
| Channels between lanes | at most 12 um | 9.996 um | `make check-figures`, pass 16 |
| SLVT share | at most 35% of instances | 0.44% lane, 1.72% top | `make check-figures`, pass 16 |
| IR drop, top's share | 2.0% a rail | VDD 1.823%, VSS 1.854% | fri_engine pass 16 |
| IR drop, lane's share | 0.5% a rail | VDD 0.363%, VSS 0.397% | fri_lane, pass 16 |
| IR drop, top plus lane | 2.5% a rail | VDD 2.185%, VSS 2.252% | `make check-figures`, pass 16 |
| Routing layers | lanes M1 to M6, top to M7, M8 and M9 power | as set; no signal net above M7 | fri_engine pass 16 |
| Modes | functional and scan shift | both signed off at both levels, shift timed with `scan_en` free; 43 chains flush on the final netlists | fri_lane and fri_engine pass 16, `make engine-scan` |
| Die outline | fixed at RTL freeze, 2:1 | 726.84 x 363.42 um, 264,148 um2, within its goal | fri_engine pass 16 |
| Withdrawn 256x128 shape | absent, fails at link | a reference fails at link (`make test-kit`); none in what CI builds (`make ci-withdrawn`) | CI |
| Lane setup / hold | slack at least 0 | +9.3 / +6.8 ps | fri_lane, pass 16 |
| Lane clock skew / port skew | 100 ps / 45.45 ps | 45.5 ps / 25.0 ps at SS | fri_lane, pass 16 |
| DRC, LVS, routing | no marker | 0 on both levels, LVS pass | pass 16 |
| Power on the workload | | lane 54.7 mW; top 460.0 mW, 437.2 mW of it in the 80 macros | pass 16 |
| Bench, coverage, mutants | all pass; 90%; 85%, 70% control | 17 of 17; 100% lines, 99.3% branches; 30 of 30, 19 of 20 control | fri_engine pass 16 |

![fri_engine final layout, pass 16](runs/img/fri_engine_pass16_layout.png)

*fri_engine's final layout of run fri_engine pass 16, drawn by the script of
`make engine-images` (flow/fri_engine/layout_images.tcl): four lanes north
and four south of the spine, and the top's M7 wires straight over the lanes
between the port buffers in the edge strips and their buffers at the
spine's edge.*

![fri_engine congestion after global route, pass 8](runs/img/fri_engine_pass8_congestion.png)

*The spine's congestion from pass 8's global route guides, in tiles of 2 um
across the die's width: white empty, yellow half, red full of the M2 to M7
tracks. The peak is 96%, at the spine's south edge behind the ingress
columns.*

## Open items and known weaknesses

Open against sign-off: nothing. Both levels are signed off (pass 16); the
items below are weaknesses of that run, or questions that were not traced.

- The margins are thin: setup +1.7 ps at SS inside the top
  (`u_egress.read_select[2]` to `u_egress.g_out[3].stored[122]`), flat
  hold +6.61 ps at FF (lane 5's `tx_data[72]` into the egress), clk_core's
  port skew 43.9 ps at FF against 45.45 ps, and flat core skew 95.21 ps at
  SS against 100 ps.
- The closing ECO's extra hold uncertainty is set on the clock pins of the
  registers that the data inputs reach, so it holds for their scan inputs
  too. In pass 16 its repair put in 1,334 delay cells; 862 of them lie on
  paths that end at `SI` pins, which the input margin was not meant for,
  31 end at `D` pins and 441 feed logic. Setup in the stage's own view fell
  from +12.4 to +4.2 ps over the repair, and it read +1.7 ps after the
  route; the paths behind that fall were not traced.
- The top's incremental detailed route does not work: in passes 9 and 10,
  in the closing ECO's first run and in a hold touch-up on its database
  (flow/fri_engine/eco_hold.tcl, outside the build; it ran at commit
  `42d4d01` from the rule in its header) it stopped with DRT-1231 on a cell
  that the ECO had not touched and then kept hundreds of markers (424,
  872), so every change to the routed top costs a route from the guides
  (1 h 29 min in pass 16, on 12 threads). The cause is not traced.
- The out_ready tree (`flow/fri_engine/ready_tree.tcl`) expects one pop gate
  that feeds every output register's load select. Synthesis of the new
  register file's netlist merged pop with another term into an AND2 that
  feeds 406 of the 512 load selects, so the tree now clones that gate at
  each leaf (31 clones). The clone adds a stage of about 40 ps after the
  leaf buffer (placement estimate), and pass 14's global route read -43.2
  ps there (pass 16's the same), against -26.5 ps for pass 9's; the
  routed layout meets setup in sign-off.
  A leaf that drives only a clone could be left out; that was not tried.
- The ECO's hold repair puts HB delay cells in the middle of long wires and
  on setup-tight paths (pass 16's final database holds 2,894 HB cells among
  3,398 hold cells). The post-route swap stage mends what sign-off would see
  (three swaps in pass 16), not the cause.
- Port wires down the channels (review R35): the global route puts many port
  wires on M2 to M6 along a channel or an end gap, where no repeater can
  stand, while M7 over the lanes is about 9% used. The ECO's driver sizing
  and spacing rules carry those wires within the slew limit; the cause is
  not traced.
- The planned trees' trunks (`out_ready`, `scan_en`) have no layer
  assignment (review R34); pass 9's global route put 66 um of the
  `out_ready` trunk on M2. The routed layouts meet setup.
- The lanes' views give every input a 320 ps slew limit; the lanes'
  outputs carry no capacitance limit in the views.
- The ECO's lane-feed delay and lane-fed hold margin, and its hold and
  setup uncertainties per clock, use func.sdc's numbers written into the
  scripts; they must follow the SDC if it changes.
- Control mutants that survive the bench: in CI at `63c3627` one (19 of 20,
  above the 14 required), crossbar lane 0's `partner_valid` stuck at 0; in
  earlier runs also lane 2's `tx_valid` stuck at 0, whose only reader is
  that same `partner_valid`. They change lane 0's `rx_valid` only in cycles that carry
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
  delay cells freed for the hold repair alone. The resizer's own count of
  hold buffers in the ECO log (RSZ-0032) does not match the database.
- Pass 9's router ended with 1,943 markers that sign-off's routing and DRC
  checks did not find; that difference was not traced. Since pass 12 the
  ECO's route ends with none.
- Setup through the macros rests on their typical-only view with a 10%
  derate; those figures are estimates.
- The closing ECO (flow/fri_engine/eco_fix.tcl) and the hold touch-up
  (flow/fri_engine/eco_hold.tcl) repeat code of each other, of the common
  ECO (flow/common/eco.tcl) and of flow/fri_engine/eco_top.tcl: the
  locking around legalization, the nets of changed cells, the route's
  DRT-1231 retry and the marker count. Shared procedures would change the
  closing ECO's stage inputs and rerun it (about two hours); they have not
  been written.
- `start_held_reset` checks that the core reset's SLVERR answer leaves ERROR
  at 0, but its IRQ_STATUS check cannot tell a bit set by that answer from
  the aborted job's own error bit, which is set two cycles earlier while no
  write can be taken; `core_reset_error` covers the interrupt bits of a
  core reset alone.
- Branch coverage leaves the BASIS_CMD write with the word's or the lane's
  strobe bit clear unexercised in the register file.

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
| `make engine-fix` | fri_engine's closing ECO on the ECO stage's database |
| `make engine-final` | fri_engine through clock tree, routing, ECO stage, closing ECO and GDS |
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
