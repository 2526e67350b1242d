fri_engine pass 16: the closing ECO with sized clock buffers
============================================================

Pass 16 rebuilds both levels from an empty build folder at commit
``5051b5a`` and runs the closing ECO stage (``make engine-fix``,
flow/fri_engine/eco_fix.tcl) as changed there. Each clock buffer that the
stage puts in is stepped up from BUFx2 through BUFx3, BUFx4f and BUFx6f
until the slew at the clock pins that it drives, with a placement estimate
of its net, is at most 60 ps at every loaded corner, and the stage stops if
the largest is still over. Its hold repair takes 20 ps more uncertainty
than the SDC's at the clock pins of the top's clk_core registers that the
data input ports reach, besides the 12 ps more at the lanes' clock pins.
Pass 15, at ``42d4d01``, had failed sign-off on one hold path at FF (-6.2
ps, ``in_data[511]`` into ``u_ingress.g_slot[3].slot_data[127]``) and on
clock slew at TT (64.9 ps) behind a BUFx2 that drove 17 registers.

Both levels ran in a working tree of their own, checked out clean at
``5051b5a``, by one ``make signoff``. The lane's flow ran on 8 threads, the
top's on 12, the lane's sign-off on 4 and the top's on 11. Slack is in ps.

A first build of the same commit, begun at 06:33 UTC on 2026-12-31 on
another machine, gave the same figures through global route and the lane's
SIGNOFF PASS; the session ended during its detailed route, and its build
folder was not kept. The timeline below is that of the second build, on
2027-01-01, whose stages and checks all ran in one ``make signoff`` started
at 06:29, which exited with 0 at 12:42.

Timeline
--------

==========================================  =====  ==========================================
Stage                                       Ended  Result
==========================================  =====  ==========================================
fri_lane synthesis to final stage           06:54  the lane's inputs are those of pass 14
fri_lane views                              06:55
fri_lane sign-off                           07:07  SIGNOFF PASS, 27 passed; figures as pass 14
fri_engine synthesis and floorplan          06:56
fri_engine global placement                 07:03  out_ready tree as pass 14 (41 buffers, 31
                                                   relay clones)
fri_engine placement and clock tree         07:12
fri_engine global route                     07:25  setup -43.2 *est.* at exit (TNS -5,552.5,
                                                   469 endpoints), as pass 14
fri_engine detailed route and fill          08:42  0 markers after 7 passes (15,960, 2,595,
                                                   2,141, 79, 2, 2, 0), as pass 14
fri_engine ECO stage                        10:21  entry -60.6 setup, -84.4 hold; exit -8.4
                                                   and -30.2; post-route swaps +12.4 and
                                                   -30.2, all as pass 14
fri_engine closing ECO, repairs             10:31  11 clock buffers, 3 of them stepped up;
                                                   1,345 new or changed cells; setup +4.2,
                                                   hold +10.1 in its own view
fri_engine closing ECO, route from the      12:00  no marker after 8 passes (19,977, 3,002,
guides                                             2,217, 142, 8, 1, 1, 0); exit setup +1.7,
                                                   hold +9.5
fri_engine final stage                      12:09  GDS merged
fri_engine sign-off and own checks          12:42  SIGNOFF PASS, 29 passed; own checks pass
fri_lane and fri_engine hand-off            12:49  ``make handoff`` at ``6ead99e``, 34 files
==========================================  =====  ==========================================

The closing ECO
---------------

The stage read the ECO stage's database on its own extraction, at pass
15's entry figures::

    [INFO FLW-1106] eco_fix entry: setup 12.4 ps, hold -30.2 ps
    [INFO FLW-1101] eco_fix entry: clk_core at the top, slow late mean 558.3 ps (-59.1 to +57.5), fast early mean 306.0 ps (-42.8 to +43.7)

Its clock rounds put in 11 buffers ahead of groups of registers that
arrived more than 42 ps before the late mean (pass 15: 13). Each started as
a BUFx2, and the three that drive the largest groups were stepped up until
the slew at their clock pins, with a placement estimate of the new net,
was at most 60 ps at the slow corner, the worst of the loaded corners::

    [INFO FLW-1122] eco_fix: fix_clock_4_27412 resized to BUFx3_ASAP7_75t_L, slew at its clock pins 68.4 ps, was 99.3
    [INFO FLW-1122] eco_fix: fix_clock_4_27412 resized to BUFx4f_ASAP7_75t_L, slew at its clock pins 52.6 ps, was 68.4
    [INFO FLW-1105] eco_fix: fix_clock_4_27412 (BUFx4f_ASAP7_75t_L) on clknet_leaf_17_clk_core_regs at (324.02, 132.40) um drives 17 clock pins, slew 52.6 ps
    [INFO FLW-1105] eco_fix: fix_clock_5_27413 (BUFx3_ASAP7_75t_L) on clknet_leaf_5_clk_core_regs at (399.28, 131.50) um drives 17 clock pins, slew 48.4 ps
    [INFO FLW-1105] eco_fix: fix_clock_6_27414 (BUFx3_ASAP7_75t_L) on clknet_leaf_9_clk_core_regs at (402.70, 147.56) um drives 15 clock pins, slew 49.5 ps
    [INFO FLW-1101] eco_fix after the clock rounds: clk_core at the top, slow late mean 558.7 ps (-42.1 to +57.2), fast early mean 306.1 ps (-28.3 to +43.5)
    [WARNING FLW-1107] eco_fix: 1 clock pins still more than 42.0 ps early after 3 rounds

``clknet_leaf_17_clk_core_regs`` is the leaf whose BUFx2 gave pass 15's
clock slew miss (99.3 ps here as a BUFx2 at SS; 64.9 ps in pass 15's
sign-off at TT). The other eight buffers drive one to seven clock pins at
9.3 to 43.0 ps.

The hold repair took the HB delay cells, 20 ps of hold uncertainty at the
lanes' clock pins as in pass 15, and 28 ps (the SDC's 8 and 20 more) at
the clock pins of the 1,072 clk_core registers of the top that the data
input ports reach::

    [INFO FLW-1124] eco_fix: hold uncertainty 28.0 ps at the 1072 clk_core registers that the data inputs reach: worst hold into them -50.2 ps, -30.2 with the SDC's uncertainty; worst hold -50.2 ps
    [INFO RSZ-0046] Found 1243 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-1110] eco_fix after the repair: setup 4.2 ps, hold 10.1 ps with the SDC's uncertainty; hold into the registers that the data inputs reach 26.4 ps
    [INFO FLW-1112] eco_fix: 1345 new or changed cells, 2688 nets routed again

The uncertainty is set on the registers' clock pins, so it holds for every
data pin of those registers, scan inputs included: the repair's progress
rows name an ``SI`` pin as the worst endpoint in 119 of 128, and the repair
put delay cells on scan paths between neighbouring registers, which the
input margin was not meant for. Setup in the repair's view fell from +12.4
to +4.2 ps; the paths behind that fall were not traced. The 1,345 new or changed cells were legalized with every other cell locked
(at most 4.7 um of displacement), and the route from the guides began at
10:31 with every signal wire destroyed (37,188 nets).

The route
---------

The route from the guides counted 19,977 markers after its first pass
(pass 15: 20,144), then 3,002, 2,217, 142, 8, 1, 1 and none after the
eighth (pass 15 kept one marker for 30 passes), in 1 h 29 min on 12
threads. The exit extraction::

    [INFO FLW-1119] eco_fix: the route ended with no marker
    [INFO FLW-1118] eco_fix exit: setup 1.7 ps, hold 9.5 ps; hold into the registers that the data inputs reach 23.5 ps
    [INFO FLW-1101] eco_fix exit: clk_core at the top, slow late mean 559.0 ps (-42.1 to +55.5), fast early mean 306.3 ps (-28.5 to +42.3)
    [INFO FLW-1128] eco_fix exit: clock buffer group 4, 17 clock pins, slew 50.8 ps
    [INFO FLW-1128] eco_fix exit: clock buffer group 6, 15 clock pins, slew 52.5 ps

The stage put in 1,334 hold cells (1,333 HB4xp67 and one BUFx2), counted
by a probe that compared the ECO stage's database with the closing ECO's
and followed each new cell's output through the others: 862 of them lie on
paths that end at ``SI`` pins, 31 at ``D`` pins, and 441 feed logic.

Sign-off
--------

The build's own ``signoff run signoff/fri_engine.toml --record``::

    SIGNOFF PASS fri_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- slack, func: setup +1.7 ps at SS (``u_egress.read_select[2]`` to
  ``u_egress.g_out[3].stored[122]``), +128.1 at TT, +177.6 at FF; outputs
  +13.0, +81.3 and +125.4 (``sts_write[7]``). Hold +24.2 ps at SS
  (``chal_data[14]``), +14.8 at TT, +9.9 at FF
  (``u_chal.read_data[63]`` to ``u_chal.read_data[64]/SI``). Pass 15's
  miss, ``in_data[511]`` into ``u_ingress.g_slot[3].slot_data[127]``, is
  no longer the worst at any corner.
- slack, shift (``scan_en`` free): setup +653.3 ps at SS, hold as in func.
- clocks: clock slew 52.7 ps at TT (limit 60; pass 15: 64.9), at
  ``u_egress.g_entry[6].g_slot[3].stored[40]``, 0 of 7,839 clock pins
  over. clk_core's port skew 40.0 / 42.1 / 43.9 ps at SS / TT / FF
  (limit 45.45; pass 15: 41.0, 42.9, 44.6); clk_fabric 37.1 ps at SS
  (limit 50), clk_axi 12.9 ps (90.9).
- electrical: worst slew 308.6 ps at SS (``place21427/A``, limit 320), no
  pin over its capacitance limit.
- routing (0 opens in 39,918 signal nets, no short, nothing above M7), drc
  (258 rules, no marker in judged rules), lvs, ir (VDD 1.823%, VSS
  1.854%), power (460.0 mW at TT, 437.2 mW in the macros), equiv,
  gatesim, bench (17 of 17), coverage (100% lines, 99.3% branches),
  mutants (30 of 30, 19 of 20 control) and the rest pass.
- Figures: 38,111 cells placed at the top, 22,962 synthesized, 6,388.2 um2
  of cell area without the lanes, 1,362,207 um of wire.

fri_lane's sign-off in the same run: ``SIGNOFF PASS fri_lane: 27 passed``,
setup +9.3 ps, shift hold +6.75 ps at FF, 22,116 endpoints timed, clock
slew 24.6 ps, 26,844 cells, utilisation 54.55%, as in pass 14. ``--record``
wrote both levels' rows of runs/signoff.csv, committed at ``6ead99e``.

Own checks
----------

In the same ``make signoff``, all passing, each negative case failing as it
must:

- flat timing: core skew 95.21 ps at SS and 77.62 ps at FF over 33,155
  clk_core registers (limit 100; pass 15: 98.12 at SS); setup +1.73 ps at
  SS; hold +21.06 ps at SS and +6.61 ps at FF (lane 5's ``tx_data[72]``
  into ``u_egress.g_entry[5].g_slot[1].stored[72]``); hold into the lanes'
  exchange inputs +8.76 ps at FF.
- scan shift on both final netlists (43 chains at the top), chain trace,
  four-state simulation of both levels, netlist rate (268 cycles a round,
  fold latency 9, and the check fails a limit of 267), scan-input proof,
  mutant equivalence, the checks' own cases.
- figures: 0 failed; lane utilization 54.1%, channels 9.996 um, SLVT 0.44%
  in the lane and 1.72% at the top (657 of 38,111 cells), IR sum VDD
  2.185% and VSS 2.252%.

Hand-off
--------

``make handoff`` ran at ``6ead99e``, which adds only documents and
runs/signoff.csv to ``5051b5a``, so no stage was redone: 34 files from the
signed-off build, both levels SIGNOFF PASS, and no file names the withdrawn
shape. Its manifest is runs/handoff_manifest.txt.

Pictures and excerpts: the final layout as drawn by
flow/fri_engine/layout_images.tcl on the build's ``final.odb`` is
runs/img/fri_engine_pass16_layout.png (scaled to 800 pixels wide), and the
worst paths of the build's sign-off run are in
runs/excerpts/fri_engine-pass16.txt (flow/common/path_excerpts.py on the
build's ``signoff`` folder).

.. figure:: img/fri_engine_pass16_layout.png

   fri_engine pass 16's final layout, cells and signal wires without the
   supply straps, drawn as pass 15's.
