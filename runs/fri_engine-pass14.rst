fri_engine pass 14: the register file's core reset and shift with scan_en free
==============================================================================

Pass 14 rebuilds both levels from an empty build folder after two changes
to what pass 13 had signed off. The register file now clears ERROR when it
first sees the core domain in reset, and a request that the core's reset
answers with SLVERR records nothing (commit ``4c72eef``). The shift SDCs of
both levels leave ``scan_en`` free, and the top's shift clocks are one scan
clock in phase on every port, with ``clk_axi`` and ``clk_fabric`` generated
from ``clk_core`` at their own ports (commit ``d1a175d``). With ``scan_en``
held at 1, as in pass 13, OpenSTA passes no rising edge through a clock
gate, so shift mode had timed only the ungated registers.

The stages ran in a working tree of their own, first at commit ``4e8fdc2``
with the changed files copied in, each stage's inputs equal in content to
those of the commits named below (the build redoes a stage on content, not
dates). The lane's flow ran on 8 threads, the top's on 12, and the lane's
sign-off on 4. Slack is in ps.

Timeline
--------

The first session began at 21:43 UTC on 2026-12-29; the stop at its end
ended the ECO's route. The second began at 04:00 on 2026-12-30 and ran the
ECO stage again from the routed database (the stages before it were kept on
content) in the same working tree, checked out clean at ``a49812b`` and then
at ``a727039``, whose stage inputs equal those named here.

=====================================  =========  ============================================
Stage                                  Ended      Result
=====================================  =========  ============================================
fri_lane synthesis to views            22:15      the lane's inputs are those of pass 13
fri_engine synthesis and floorplan     23:31      started 23:29, kept by the later attempts
fri_engine global placement (first     23:39      stopped: FLW-1019, no single pop gate
attempt)                                          behind ``out_ready``
fri_lane sign-off, shift SDC of        00:02      SIGNOFF PASS, 27 passed; figures as pass 13
``d1a175d``                                       but 22,116 endpoints timed (18,718)
fri_engine global placement (second    00:15      stopped: a Tcl scope error in the new relay
attempt)                                          code (``cone_bit`` not global)
fri_engine global placement (third     00:59      out_ready tree with 31 relay clones
attempt, ``003180c``)
fri_engine placement                   01:02
fri_engine clock tree                  01:07      setup +4.30, hold +10.02 *est.*
fri_engine global route                01:22      no overflow; setup -118.5 at entry, -43.2
                                                  *est.* at exit (TNS -5,552.5, 469 endpoints)
fri_engine detailed route and fill     02:45      0 markers after 7 passes (15,960, 2,595,
                                                  2,141, 79, 2, 2, 0)
fri_engine ECO stage, repairs          02:52      entry -60.6 setup, -84.4 hold; after its
                                                  setup and hold repair +13.7 and +5.0
fri_engine ECO stage, route (first     --         first pass at 70% at 03:14 (12,315
session)                                          markers); ended by the stop
fri_engine ECO stage, second session   06:01      same entry and repairs; route 1 h 47 min,
                                                  no marker; exit -8.4 setup, -30.2 hold
fri_engine final stage                 06:02      GDS merged, no orphan cell
``make signoff`` (first attempt)       06:02      stopped after the final stage: the lane's
                                                  sign-off make failed on the kit's stamp
``make signoff`` (``a727039``)         07:10      top SIGNOFF FAIL (slack, clocks); own
                                                  checks: flat timing fails, the rest pass
=====================================  =========  ============================================

The out_ready tree
------------------

``flow/fri_engine/ready_tree.tcl`` plans the buffer tree from ``out_ready``
to the 512 egress output registers' load selects, and it looked for one pop
gate whose fan-out reaches every load select. Synthesis of the netlist with
the new register file mapped the egress logic differently: a probe on the
placed database found ``out_ready`` through a NOR2 and an inverter, whose
output reaches 106 load selects directly (AND3 gates) and the other 406
through one AND2, which merges pop with another term and is shared by those
registers. The tree now accepts such a relay gate and clones it at each leaf
that serves its load selects (commit ``003180c``). In the first attempt
global placement stopped with::

    [ERROR FLW-1019] expected one pop gate behind out_ready, found 0

and in the third it built the tree::

    [INFO FLW-1024] out_ready tree: 51 buffers removed, 41 placed, 31 relay clones at the leaves, 7 control pins on a buffer off the root, 9 nets dont_touch

Global route
------------

.. figure:: img/fri_engine_pass14_congestion.png

   The spine's congestion from pass 14's global-route guides, drawn by
   ``flow/fri_engine/congestion_map.py`` in tiles of 2 um: white empty,
   yellow half, red full of the M2 to M7 tracks. The peak is 99%, along the
   spine's south edge behind the ingress columns, as in pass 10 (98%).

The global route's timing repair ended at -43.2 ps *est.* (TNS -5,552.5,
469 endpoints), its worst endpoint ``u_egress.g_out[0].stored[23]``. Pass
9's global route, the last one recorded, read -26.5 ps *est.* (TNS
-2,096.7). A probe on this route's database with placement parasitics
(``estimate_parasitics -placement``) read that endpoint at +10.4 ps, its
path through the new stage::

     8   28.6   28.5   59.6 1323.1 v out_ready_tap_0/Y (BUFx16f_ASAP7_75t_SL)
     1    1.2    9.6   28.7 1351.8 v out_ready_leaf_0_0/Y (BUFx12f_ASAP7_75t_SL)
    32   28.2   43.5   40.1 1391.9 v out_ready_leaf_0_0_relay0/Y (AND2x6_ASAP7_75t_SL)
     1    0.6   26.2   14.5 1406.4 ^ _31976_/Y (NOR2x1_ASAP7_75t_SL)
     1    0.8   14.6   17.3 1423.7 ^ _31977_/Y (AO21x1_ASAP7_75t_SL)

The leaf buffer that drives only a clone costs 28.7 ps there; leaving it
out, so that the tap drives the clones, was not tried, since the tap nets
are dont_touch and a free cell on them stopped earlier repairs (ODB-0372).

The ECO stage
-------------

The ECO read the routed extraction at setup -60.6 ps and hold -84.4 ps
(``5_4_eco.log``), against +6.4 and -79.5 ps in pass 13. The worst setup
endpoints were in the crossbar's lane 0 and ``scan_out[40]``, not the egress
outputs, and its setup repair (sizing and swaps, 14 cells resized, 1 cloned,
4 pin swaps) took them to +13.7 ps::

    [INFO FLW-0930] ECO entry: setup -60.6 ps, hold -84.4 ps, targets 20 and 5 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -60.633 |    -5506.6 |     -284.5 |    197 | u_xbar.g_lane\[0\].data\[115\]$_DFF_P_/D
        final |       0 |      14 |        0 |      1 |     4 |    +0.0% |   13.662 |    -5380.9 |        0.0 |     12 | u_egress.g_out\[0\].stored\[92\]$_DFFE_PP_/D
    [INFO FLW-1042] the SDC's hold uncertainty again, worst hold 5.0 ps

Its route from the guides ended with no marker after 1 h 47 min on 12
threads, and the exit extraction read setup -8.4 ps and hold -30.2 ps. The
post-route swap stage took setup to +12.4 ps with three swaps to SL
(``u_regs.basis_request``, ``_18596_``, ``place22606``) and left hold as it
was::

    [INFO FLW-0933] ECO exit: setup -8.4 ps, hold -30.2 ps
    [INFO FLW-1096] post-route swaps: 3 cells to SL; setup 12.43 ps, hold -30.24 ps
    [WARNING FLW-1097] post-route swaps: hold -30.24 ps after the swaps

The make target's first attempt stopped once the final stage had ended. The
lane's sign-off make, started beside the top's flow, hashed the kit's stamp
at the moment the top's make did; one moved away the other's scratch file
(``mv: cannot stat 'build/kit/asap7.hash.new'``), the lane's make failed,
and the recipe's ``wait`` stopped the target before the top's sign-off.
Commit ``a727039`` gives each writer its own scratch file and records each
background make's exit code; ``make signoff`` at that commit then redid only
what had not run.

Sign-off
--------

The build's own ``signoff run signoff/fri_engine.toml --record``::

    SIGNOFF FAIL fri_engine (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- slack: hold misses at five endpoints, all input-port paths from
  ``in_data`` into the ingress slot registers, the same in both modes:
  -30.7 ps at FF (5 endpoints), -25.9 ps at TT (4), -17.2 ps at SS (3),
  worst ``in_data[393]`` to ``u_ingress.g_slot[3].slot_data[9]``. Setup
  passes: +13.8 ps at SS inside (``u_regs.basis_request`` to
  ``u_xbar.g_lane[0].data[115]``), outputs +10.2 ps (``sts_write[7]``); TT
  +129.6 ps (outputs +80.9), FF +178.7 ps (outputs +125.0). Shift mode,
  with ``scan_en`` free, times 24,903 endpoints (17,003 in func): setup
  +653.7 ps at SS, hold as in func.
- clocks: port skew on clk_core over its limit of 45.45 ps at every corner:
  52.5 ps at SS (4 of 1,095 port registers over, earliest
  ``u_seq.sts_read[2]`` at 466.5 ps against a mean of 519.0), 48.4 ps at TT
  (3), 47.6 ps at FF (11). clk_fabric 37.0 ps (limit 50), clk_axi 13.3 ps
  (90.9). Clock slew 55.2 ps at TT (limit 60).
- electrical: no pin over a limit at any corner; worst slew 317.4 ps at SS
  (``place21427/A``, limit 320).
- ir: VDD 1.823%, VSS 1.854% (limit 2.0 each); power 459.9 mW on the
  workload at TT.
- routing, drc, lvs, equiv, gatesim, bench (17 of 17), coverage (100%
  lines, 99.3% branches), mutants (30 of 30, 19 of 20 control) and the rest
  pass.
- Figures: 36,766 cells placed at the top, 6,251.2 um2 of cell area
  without the lanes, 1,361,462 um of wire.

``--record`` wrote fri_engine's rows of runs/signoff.csv in the build's
working tree; they were not committed, since this run is not signed off,
and the committed rows stay those of pass 13.

Own checks
----------

In the same ``make signoff``:

- flat timing fails: core skew 106.30 ps at SS over 33,155 clk_core
  registers (limit 100; earliest ``u_xbar.rx_addr[61]`` at 466.52 ps,
  latest ``u_egress.g_entry[6].g_slot[3].stored[40]`` at 572.82 ps), 94.66
  ps at FF; hold -17.22 ps at SS and -30.70 ps at FF on sign-off's path;
  hold from the crossbar into lane 2 (``u_xbar.g_lane[2].data[44]`` to
  ``control.rx_data_q[44]``) -0.67 ps at FF. Setup +10.21 ps at SS. Shift
  mode gives the same figures.
- pass, each negative case failing as it must: scan shift on both final
  netlists (``SCAN PASS``), chain trace (``TRACE PASS``), four-state
  simulation of both levels (``NETSIM PASS``), netlist rate (268 cycles a
  round, fold latency 9; the limit of 267 fails), scan-input proof, mutant
  equivalence (SymbiYosys, proved), the checks' own cases.
- figures: lane utilization 54.1%, channels 9.996 um, SLVT 0.44% (lane) and
  1.79% (top, 657 of 36,766 cells), IR sum VDD 2.185% and VSS 2.252% (limit
  2.5%).

Where the misses come from
--------------------------

A probe (OpenROAD on the final database with its SPEF and the ECO's SDC)
read the hold path at FF: the input's launch reference is the register
nearest the clock's mean arrival, at 306.6 ps, and the capture register's
clock arrives at 401.5 ps through the ingress slot 3 tree, whose last
buffer (``clkbuf_4_7_0_u_ingress.g_slot[3].slot_clock``, 13 sinks) takes
49.5 ps. The data path holds three buffers and no hold cell; its setup slack
at SS is +322.9 ps. The same probe on the routed database before the ECO,
with the route stage's extraction, put that register's clock within 6 ps of
the final one (608.5 and 603.2 ps at SS, late), and the early port
registers (``u_seq.sts_read[2]``, ``u_seq.sts_write[1]``, on
``clkbuf_leaf_5_clk_core_regs``) within 1 ps, so the late and early clocks
that these misses rest on were there before the ECO. Of the seven registers
probed only ``u_ingress.g_slot[2].slot_data[111]``'s clock moved much, 64 ps
earlier (611.5 to 547.3 ps at SS), which helps its hold. The ECO stage repaired hold in its own view, with its scripts' extra
uncertainties where the lanes' outputs and the spaced wires reach, and read
+5.0 ps with the SDC's uncertainty before its route; why its view and the
exit extraction differ by 35 ps on these five paths was not traced. The ECO stage does not repair port skew.

What would close them, not tried for want of time in the session: delay
cells on the five ingress paths (setup margin above 300 ps), a buffer ahead
of ``clkbuf_leaf_5_clk_core_regs`` to bring its 18 registers about 15 ps
later (the early status registers' outputs have more than 190 ps of setup;
the leaf's other registers were not read), and the flat skew's late end
at egress entry 6 slot 3, each as a scripted ECO on the routed database.
The top's incremental route stopped with DRT-1231 in passes 9 and 10, so
such an ECO needs either that route to work for a few nets or the ECO's full
route from the guides (1 h 47 min here).

Pictures and excerpts: the final layout as drawn by
flow/fri_engine/layout_images.tcl on the build's ``final.odb`` is
runs/img/fri_engine_pass14_layout.png (scaled to 800 pixels wide), and the
worst paths of the build's sign-off run are in
runs/excerpts/fri_engine-pass14.txt (flow/common/path_excerpts.py on the
build's ``signoff`` folder, commit ``a727039``).

.. figure:: img/fri_engine_pass14_layout.png

   fri_engine pass 14's final layout, cells and signal wires without the
   supply straps, drawn as pass 13's.
