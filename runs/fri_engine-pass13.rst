fri_engine pass 13: the clean build with the post-route swaps
==============================================================

Pass 13 is ``make signoff`` on a clean checkout with an empty build folder:
both levels from synthesis to GDS, each level's ``signoff run --record``,
then the project's own checks. It was started at 04:13 UTC on 2026-12-29
from a checkout of commit ``6e1b469`` in a working tree of its own with its
own empty build folder, and every stage read that commit's files (the
checkout was not moved). The lane's flow ran on 8 threads, the lane's
sign-off on 4 beside the top's flow, the top's flow on 12 and the top's
sign-off on 11 beside the own checks; no affinity was set. Slack is in ps.

What changed against pass 12: the top's ECO ends with a stage of
threshold swaps on its own exit extraction (``flow/fri_engine/eco_post_swaps.tcl``,
commit ``8329df0``, with the unit fix of the same commit), applied to the
routed database by ``flow/common/eco_swaps.tcl``. Each driver of a pin over
the slew limit goes from L to SL; then, while the worst setup slack is under
5 ps, the first L cell on the worst path whose swap raises the endpoint's
slack goes to SL (at most 200 swaps). A threshold swap keeps the cell's
footprint and pins, so the routed wires stay as they are. The stages before
the ECO are those of pass 12.

Timeline
--------

=====================================  =========  ============================================
Stage                                  Ended      Result
=====================================  =========  ============================================
fri_lane synthesis to views            04:46      as passes 10 to 12
fri_lane sign-off (beside the top)     before     SIGNOFF PASS, 27 passed; pass 5's figures
                                       08:21      (runs/signoff.csv's lane rows unchanged)
fri_engine synthesis to placement      05:02
fri_engine clock tree                  05:08
fri_engine global route                05:17      pass 12's (stages unchanged)
fri_engine detailed route and fill     06:38      0 markers after 5 passes (15,798, 2,395,
                                                  1,993, 62, 0: pass 12's)
fri_engine ECO stage                   08:12      pass 12's to the route's last marker; exit
                                                  setup -1.9, hold +1.6; then 3 swaps: setup
                                                  +11.51, hold +1.63 (its extraction)
fri_engine final stage                 08:21
fri_engine sign-off and own checks     09:02      SIGNOFF PASS, 29 passed; own checks and
                                                  figures check pass; ``make signoff`` exit 0
=====================================  =========  ============================================

The ECO stage
-------------

Up to the end of its route the ECO repeated pass 12 to the digit (its log,
``5_4_eco.log``): entry +6.4 ps setup, -79.5 ps hold; the route from the
guides 19,691, 2,751, 2,318, 180, 1 and 0 markers; exit setup -1.9 ps,
hold +1.6 ps. The swap stage then read::

    [INFO FLW-1090] post-route swaps: entry setup -1.93 ps, hold 1.63 ps
    [INFO FLW-1091] post-route swaps: hold26674/Y over the slew limit, driver hold26674 to HB4xp67_ASAP7_75t_SL
    [INFO FLW-1092] post-route swaps: 2 pins over the slew limit before, 0 after
    [INFO FLW-1094] post-route swaps: place22587 to BUFx3_ASAP7_75t_SL, u_egress.g_out[3].stored[123]$_DFFE_PP_/D -1.93 -> 11.51 ps
    [INFO FLW-1094] post-route swaps: place22554 to BUFx2_ASAP7_75t_SL, u_egress.g_out[3].stored[116]$_DFFE_PP_/D 1.85 -> 25.54 ps
    [INFO FLW-1096] post-route swaps: 3 cells to SL; setup 11.51 ps, hold 1.63 ps

the same three swaps as the stage's run on pass 12's database in a session
of our own (where hold read 1.69 ps).

Sign-off
--------

The build's own ``signoff run signoff/fri_engine.toml --record`` (its log,
``signoff_make.log``)::

    SIGNOFF PASS fri_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +11.51 ps at SS (``u_egress.read_select[2]`` to
  ``u_egress.g_out[3].stored[123]``, pass 12's miss), outputs +38.8 ps;
  TT +136.6 ps (outputs +126.5), FF +183.6 ps (outputs +176.8). Hold +6.2
  ps at SS, +6.9 at TT, +3.3 at FF (``in_data[264]`` into
  ``u_ingress.g_slot[2].slot_data[8]``). Shift mode: setup +646.5 ps at
  SS, hold as in func.
- electrical: no pin over a limit at any corner; worst slew 308.3 ps at SS
  (``_22215_/A1``, limit 320), worst capacitance 18.0 fF at ``hold26674/Y``
  (limit 23.04).
- clocks: clock slew 39.2 ps at TT (limit 60); port skew on clk_core 44.9
  ps at SS (limit 45.45), clk_fabric 33.3 ps (50), clk_axi 12.5 ps (90.9).
- ir: VDD 1.822%, VSS 1.854% (limit 2.0 each); power 459.9 mW on the
  workload at TT, 437.2 mW of it in the 80 macros.
- routing and drc: no marker (drc took 38 min of the run); lvs, equiv,
  gatesim, bench (15 of 15), coverage, mutants and the rest pass.
- Figures: 36,829 cells placed at the top, 6,262.6 um2 of cell area
  without the lanes, 1,353,325 um of wire, 197,197 instances over both
  levels.

``--record`` wrote fri_engine's rows of runs/signoff.csv (setup, hold,
cell area, power and wire length moved from pass 9's); the lane's rows were
unchanged. The swap stage moved setup by exactly what it predicted on its
own extraction (+11.51 ps), and left hold and the other checks as in pass
12.

Own checks
----------

All ran after the sign-off runs in the same ``make signoff`` and passed,
each negative case failing as it must:

- scan shift on both final netlists (``SCAN PASS``), chain trace against
  the chain file (``TRACE PASS``), four-state netlist simulation of both
  levels (``NETSIM PASS``), scan-input proof (``scan_func``), mutant
  equivalence (SymbiYosys, proved in 538 s).
- netlist rate: 268 cycles a round and fold latency 9 on the final
  netlists, the same as on RTL (limits 268 and 9); the run with a limit of
  267 fails as it must.
- flat timing, both netlists with every lane's parasitics: setup +11.51 ps
  at SS (sign-off's path), hold +6.21 ps at SS and +2.70 ps at FF (from
  ``u_xbar.g_lane[5].data[83]`` into lane 5's ``control.rx_data_q[83]``),
  core skew 86.77 ps at SS and 72.67 ps at FF over 33,155 clk_core
  registers (limit 100); shift mode passes at both corners.
- figures: lane utilization 54.1%, channels 9.996 um, SLVT 0.44% (lane) and
  1.66% (top, 611 of 36,829 cells, three more than pass 12's), IR sum VDD
  2.185% and VSS 2.252% (limit 2.5%).

Pictures and excerpts: the final layout as drawn by
flow/fri_engine/layout_images.tcl on the build's ``final.odb`` is
runs/img/fri_engine_pass13_layout.png (scaled to 800 pixels wide), and the
worst paths of the build's sign-off run are in
runs/excerpts/fri_engine-pass13.txt (flow/common/path_excerpts.py on the
build's ``signoff`` folder).

.. figure:: img/fri_engine_pass13_layout.png

   fri_engine pass 13's final layout, cells and signal wires without the
   supply straps: the top's port wires on M7 over the south lanes and two
   north lanes, the spine's cells between the rows. It differs from pass
   12's only in three cells' threshold.

What stays weak
---------------

- The margins are thin: hold +3.3 ps at FF in sign-off and +2.70 ps flat,
  port skew on clk_core 0.6 ps under its limit at SS, setup +11.5 ps at SS.
- The hold repair still puts HB delay cells in the middle of long wires and
  on setup-tight paths (the final database holds 2,289 cells named
  ``hold*``, 1,673 of them HB delay cells, as pass 12's); the swap stage mends what
  sign-off would see, not the cause.
- Setup through the macros rests on their typical-only view (10% derate),
  as in every run.
