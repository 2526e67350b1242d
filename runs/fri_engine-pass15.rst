fri_engine pass 15: the closing ECO
===================================

Pass 15 carries pass 14's top layout through a closing ECO stage (``make
engine-fix``, flow/fri_engine/eco_fix.tcl, commit ``42d4d01``) between the ECO
stage and the final stage, and signs the result off again. The stages before
it, the lane and the lane's sign-off are pass 14's, kept on content in the
same build folder. Pass 14's layout had failed sign-off on hold at FF (-30.7
ps, five ``in_data`` paths into ingress slots 2 and 3), clk_core's port skew
(52.5 ps at SS against 45.45) and, in the flat check, core skew (106.30 ps
against 100) and hold into lane 2 (-0.67 ps at FF). The top's flow ran on 12
threads. Slack is in ps.

Timeline
--------

==========================================  ==============  ==========================================
Stage                                       When (UTC)      Result
==========================================  ==============  ==========================================
closing ECO, first run (an earlier          12-30 15:35 to  13 clock buffers, 58 hold buffers
version of the script, incremental          18:25           (target 8 ps); its incremental route
route)                                                      stopped once with DRT-1231, then kept 424
                                                            markers over 57 passes; exit setup
                                                            +12.1, hold +6.4. The session ended
                                                            before it landed and its script was not
                                                            kept
closing ECO (``42d4d01``)                   20:10 to 22:11  13 clock buffers, 88 hold buffers and
                                                            1 resize (target 10 ps); route from the
                                                            guides, 1 h 46 min, no marker; exit
                                                            setup +9.2, hold -5.6
hold touch-up trial (eco_hold.tcl)          22:21 to 00:11  1 HB4xp67; incremental route stopped with
                                                            DRT-1231, 872 markers after the retry's
                                                            first pass; stopped by hand
``make signoff`` (``42d4d01``)              00:12 to 01:03  top SIGNOFF FAIL (slack, clocks); own
                                                            checks: flat timing fails, the rest pass
==========================================  ==============  ==========================================

The closing ECO
---------------

It reads the ECO stage's database on its own extraction
(eco_fix_spef.tcl), and the clk_core registers of the top, lanes left out,
at their late arrival at SS and their early arrival at FF (6,075 registers)::

    [INFO FLW-1106] eco_fix entry: setup 12.4 ps, hold -30.2 ps
    [INFO FLW-1101] eco_fix entry: clk_core at the top, slow late mean 558.3 ps (-59.1 to +57.5), fast early mean 306.0 ps (-42.8 to +43.7)

Each leaf net whose registers arrived more than 42 ps before the late mean
got a BUFx2 ahead of those registers, at their centre: in the first round
``clknet_leaf_17_clk_core_regs`` (17 registers), ``clknet_leaf_5_clk_core_regs``
(17), ``clknet_leaf_9_clk_core_regs`` (15), three leaves of the crossbar's lane 2
data registers (5, 4 and 7) and ``clknet_reach_7`` (1); four more and two more in
the next rounds, 13 in all::

    [INFO FLW-1101] eco_fix after clock round 1: clk_core at the top, slow late mean 558.8 ps (-50.1 to +57.1), fast early mean 306.2 ps (-28.0 to +43.5)
    [INFO FLW-1101] eco_fix after the clock rounds: clk_core at the top, slow late mean 558.8 ps (-42.0 to +57.0), fast early mean 306.2 ps (-28.0 to +43.5)

The hold repair took the HB delay cells, and the lanes' clock pins with 20 ps
of hold uncertainty (the SDC's 8 and 12 more), since flat timing had read
hold into lane 2's exchange inputs worse than the lane's view::

    [INFO FLW-1109] eco_fix: hold uncertainty 20.0 ps at the lanes' clock pins, worst hold -30.2 ps
    [INFO RSZ-0046] Found 89 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 88 hold buffers.
    [INFO FLW-1110] eco_fix after the repair: setup 12.4 ps, hold 10.0 ps with the SDC's uncertainty
    [INFO FLW-1112] eco_fix: 101 new or changed cells, 200 nets routed again

The new cells were legalized with every other cell locked (at most 1.1 um
of displacement). The route then ran from the global route's guides with
every signal wire destroyed: 20,144 markers after its first pass, 2,940,
2,252, 114, 15, then one for 30 passes, and none after the 37th (1 h 46 min
on 12 threads). The exit extraction::

    [INFO FLW-1119] eco_fix: the route ended with no marker
    [INFO FLW-1118] eco_fix exit: setup 9.2 ps, hold -5.6 ps
    [INFO FLW-1101] eco_fix exit: clk_core at the top, slow late mean 559.2 ps (-45.8 to +57.9), fast early mean 306.5 ps (-27.8 to +44.0)

A probe on the exit database and extraction read the one hold miss at FF,
``in_data[511]`` through the new ``hold25437`` (BUFx2), ``input1145`` and
``port_cross_587`` into ``u_ingress.g_slot[3].slot_data[127]``, -5.63 ps,
with the capture clock at 378.1 ps through ``clkbuf_leaf_3_clk_core``
(59.8 ps) and slot 3's gate; no other hold endpoint was under +8 ps. The
repair's view had read +10 ps or more on every endpoint. The earliest
register after the route is ``u_xbar.rx_kind[4]``, 45.8 ps before the late
mean; the rounds had left every register within 42.0 ps of it in their own
view, which estimated the nets that they changed.

The hold touch-up trial
-----------------------

flow/fri_engine/eco_hold.tcl repaired hold on the closing ECO's exit
extraction with one HB4xp67 (``hold27510``, +9.5 ps in its view) and routed
its two nets incrementally, every other wire kept. The route stopped with
DRT-1231 at ``u_egress.g_entry[0].g_slot[2].stored[69]/SI``, a cell it had not
touched, as the closing ECO's first run had; after the retry its first pass
counted 872 markers, and the run was stopped after 1 h 50 min. The script
stays in the tree outside the build, with the rule that ran it in its header.

Sign-off
--------

The build's own ``signoff run signoff/fri_engine.toml --record``::

    SIGNOFF FAIL fri_engine (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- slack: one hold miss, the path that the closing ECO's exit read, in both
  modes: -6.2 ps at FF, ``in_data[511]`` to
  ``u_ingress.g_slot[3].slot_data[127]`` (1 of 17,003 endpoints in func).
  Hold at TT +1.0 ps, at SS +10.1 ps. Setup passes: +9.2 ps at SS
  (``u_regs.basis_request`` to ``u_xbar.g_lane[0].data[115]``), +82.4 at TT,
  +126.5 at FF. Shift mode, with ``scan_en`` free, times 24,903 endpoints:
  setup +653.4 ps at SS, hold as in func.
- clocks: clk_core's port skew now passes at every corner, 41.0 ps at SS,
  42.9 at TT and 44.6 at FF (limit 45.45; pass 14: 52.5, 48.4, 47.6), its
  extreme now the late ``u_ingress.g_slot[3].slot_data[0]``; clk_fabric 36.7
  ps (limit 50), clk_axi 13.5 ps (90.9). Clock slew fails: 64.9 ps at TT
  (limit 60) at ``u_seq.sts_read[5]``, 17 of 7,839 clock pins over. The
  closing ECO's BUFx2 on ``clknet_leaf_17_clk_core_regs`` drives 17 clock
  pins; a BUFx2 was chosen for its delay, and its slew into 17 registers
  was not checked before the route.
- routing, drc (0 markers in judged rules), lvs, electrical, ir (VDD
  1.823%, VSS 1.854%), power (459.9 mW), equiv, gatesim, bench (17 of 17),
  coverage (100% lines, 99.3% branches), mutants (30 of 30, 19 of 20
  control) and the rest pass.
- Figures: 36,867 cells placed at the top, 6,261.1 um2 of cell area without
  the lanes, 1,361,588 um of wire.

``--record`` wrote fri_engine's rows of runs/signoff.csv in the build's
working tree; they were not committed, since this run is not signed off.

Own checks
----------

In the same ``make signoff``:

- flat timing fails on the same hold path, -6.22 ps at FF in both modes.
  Core skew passes: 98.12 ps at SS (pass 14: 106.30) and 79.20 ps at FF
  over 33,155 clk_core registers. Hold into the lanes' exchange inputs
  +11.89 ps at FF (pass 14: -0.67), from the lanes' outputs +6.08 ps; setup
  +9.16 ps at SS.
- pass, each negative case failing as it must: scan shift on both final
  netlists, chain trace, four-state simulation of both levels, netlist rate
  (268 cycles a round, fold latency 9), scan-input proof, mutant
  equivalence, the checks' own cases.
- figures: 0 failed; SLVT 1.78% at the top (657 of 36,867 cells), IR sum
  VDD 2.185% and VSS 2.252%.

What would close the two misses, not tried for want of time in the session:
a stronger buffer (BUFx4 or larger) where a group holds more than a few
registers, and hold margin on the ``in_data`` paths into the ingress slots
that survives a route from the guides, both as a new run of the closing ECO
(about two hours). An incremental route of a few nets on this top failed in passes 9 and 10
and in both of this pass's incremental runs.

Pictures and excerpts: the final layout as drawn by
flow/fri_engine/layout_images.tcl on the build's ``final.odb`` is
runs/img/fri_engine_pass15_layout.png (scaled to 800 pixels wide), and the
worst paths of the build's sign-off run are in
runs/excerpts/fri_engine-pass15.txt (flow/common/path_excerpts.py on the
build's ``signoff`` folder, commit ``42d4d01``).

.. figure:: img/fri_engine_pass15_layout.png

   fri_engine pass 15's final layout, cells and signal wires without the
   supply straps, drawn as pass 14's.
