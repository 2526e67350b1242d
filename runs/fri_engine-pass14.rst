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

The session began at 21:43 UTC on 2026-12-29.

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
fri_engine ECO stage, route            --         first pass at 70% at 03:14 (12,315
                                                  markers); not ended at landing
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

Its route from the guides, the exit extraction, the post-route swaps, the
final stage, the top's sign-off and the project's own checks on the final
layouts had not ended when this record was written, so pass 14 has no
sign-off verdict for fri_engine here. Its build folder holds every stage up
to the ECO's route. The
early sign-off run on the synthesized top (``make ci-early-engine``) passed
its constraint checks with the new shift SDC; the crossings and timing of
shift mode at the top need the routed layout.
