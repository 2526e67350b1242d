fri_engine pass 7: the ECO's view of what it changes, and the lanes' clock
==========================================================================

Pass 6's trial sign-off failed hold at FF from the lanes into the egress
slots (-27.0 ps on 220 endpoints) after an ECO whose hold repair had ended
at +5.0 ps, and VDD drop of 30.9% at a buffer on the spine's south edge.
Pass 7 finds the causes of both, and of the scan_en tree's slew, on pass 6's
own databases, and changes the ECO stage alone. It continues trial 6b's
build folder (scripts of commit ``fa86c69`` through global route) with
detailed routing at those scripts and the ECO and final stages of this
record's commits. Every stage used 8 threads, on the signed-off lane with the
views of pass 6. Slack is in ps, setup at SS and hold at FF.

Causes, read on pass 6's databases
----------------------------------

The probes ran on pass 6's ECO entry database (its routed, filled layout
with the SPEF that the ECO read) and on its final layout, in sessions of
their own; none of them wrote a database.

* **Hold into the egress slots.** The worst sign-off path, from
  ``g_lane[5].u_lane/tx_data[47]`` into ``u_egress.g_entry[6].g_slot[1]``,
  read -35.6 ps at FF on the ECO's entry. Its capture branch ran through
  ``clkbuf_delay_38``, a BUFx2 at the end of a long wire from the leaf buffer,
  ahead of the slot's clock gate. The ECO took that buffer out; the routed
  SPEF still held the leaf net without the gate's pin, so the gate counted no
  wire: 15.8 ps after the leaf buffer in the repair's view, 62.4 ps once
  routed. The repair saw the hop met, and ended at +5.0 ps. A placement
  estimate of the changed net gave 14.4 ps, no better. The same holds for
  every net the repair itself makes or changes (EST-0027: wire loads), which
  is why the ``scan_en`` tree met the slew limit in the repair's view and
  missed it on 6,041 enables at SS.
* **The lanes' clock against the top's.** On the final layout the lanes'
  clock pins arrived at 277 to 295 ps (SS, late) and the top's clk_core
  registers at a mean of 581 ps, so with the lane's own 228.8 ps (240 ps
  derated) the lanes' registers stood 46 to 64 ps before the top's mean. The
  tree stage had balanced them at 546.7 ps on the placement estimate; routed,
  the trunk came out faster and the top's branches slower. The early launch
  is most of the FF hold miss from the lanes and of the flat core skew
  (125.8 ps at SS, earliest register in lane 3).
* **VDD drop.** The whole rail at y 128.79 um near x 643 um read 0.4837 V.
  The spine's two outer VDD rails (y 128.79 and 234.63 um) had 29 via shapes
  against 537 on the rails two rows in: the step that copies via stacks onto
  the spine's outer rails looked at the block's outer rows, which since the
  strips got rows are the strips'.
* **Lane input slew.** A top buffer drove ``g_lane[4].u_lane/rx_addr[8]``
  through 74 fF at 714 ps (SS). The lane's views give their inputs no slew
  limit and scalar check arcs, so neither level's sign-off reads it.

Changes
-------

All in the ECO stage (commits ``8f1e6af`` and ``c1f8b94``), apart from the
lane's views (``bc4ab49``), which pass 7 was not placed with:

* ``spef_bypass.py`` rewrites the routed SPEF for what the ECO changed before
  its repair. For each delay buffer taken out, it joins the buffer's output
  network onto its input net's at one node, so that the loads keep the wire
  they had; for each new delay buffer ahead of a lane's clock feed, it moves
  the feed's pin in its input net onto the new buffer (a repin). The ECO then
  gives every net a placement estimate and reads the rewritten SPEF over it
  for each corner, so that the resizer estimates each net that it changes
  itself. On pass 6's entry database the slot's capture read 362.7 ps at FF
  with two buffers taken out, against 299.8 ps on the bare SPEF. Tested in
  ``make test-spef-bypass`` (in CI), which fails on a buffer or pin that the
  file does not hold.
* ``eco_clock.tcl`` also takes out the tree builder's own ``delaybuf_*``
  ahead of late branches, under the rule it had (every register below more
  than 25 ps after the mean).
* ``eco_lanes.tcl`` puts BUFx12f delay buffers ahead of each buffer that
  feeds only lanes' clock pins, until the lanes' registers (pin arrival plus
  the lane's 228.8 ps, derated) stand at most 20 ps before the top's mean at
  SS, four at most. On pass 6's entry database: 11 buffers, the lanes'
  registers from 518-535 to 543-555 ps against 576.4 ps, the egress hop from
  -35.6 to -15.4 ps before any hold repair, and the lanes' outputs' worst
  setup into the top +50.2 ps.
* The hold repair gives the 4,132 registers that a lane's output reaches
  through logic 10 ps more hold uncertainty than the SDC's (R29).
* ``rail_ends.tcl`` takes the outer rails of every band of full-width rows.
* The lane's views give each input pin a 320 ps slew limit (R31). Pass 7
  was placed with the views before that change; its trial sign-off read the
  new views, which differ only in those limits.

Trial 7b: the new views through global route
--------------------------------------------

Trial 7b ran the scripts of commit ``bc4ab49`` from synthesis through global
route with the views that carry the input slew limit, in a build folder of
its own, on 8 threads: every stage's log says so (ORD-0030), where this
record first said 7. Read
with a placement estimate on each global-route database, the lanes' inputs
over 320 ps were 151 in pass 7 (old views; worst 866.7 ps at
``g_lane[3].u_lane/cmd_pos[3]``) and none in trial 7b (worst 232.1 ps):
the placement stage now buffers those nets. Trial 7b read +5.4 / +10.0 ps
*est.* after its tree and +5.3 ps *est.* after global route, with no
overflow after five extra iterations, against trial 6b's +6.4 / +9.7 and
+5.7 ps.

Results
-------

Detailed route of trial 6b's global route: no marker after 7 passes, 1,350.5
mm of wire, 2 h 3 min.

The ECO stage's first run, on the scripts of commit ``c1f8b94``, logged::

    [INFO FLW-0930] ECO entry: setup -34.2 ps, hold -74.2 ps, targets 0 and 5 ps
    [INFO FLW-0973] 21 delay buffers taken out of late clock branches
    [INFO FLW-1056] 12 delay buffers put ahead of the lanes' clock feeds
    [INFO FLW-1043] repair parasitics: 21 removed buffers' nets joined and 8 lane feeds moved in the SPEF; setup -25.7 ps, hold -58.2 ps
    [INFO FLW-1041] hold uncertainty 18.0 ps at the 4132 registers that the lanes' outputs reach, worst hold now -58.2 ps
    [INFO RSZ-0032] Inserted 353 hold buffers.
    [INFO FLW-1042] the SDC's hold uncertainty again, worst hold 5.0 ps
    [INFO FLW-0952] 268 via stacks added on the spine's outer rails

The lanes' registers moved from 514-534 ps to 541-556 ps against the top's
mean of 573.5 ps (SS, late). The ``scan_en`` tree's repair, now on
estimates, sized 409 cells and put in 602 buffers; 210 other nets stayed
over the ECO's 288 ps slew target, as the stage leaves them. Setup repair
by sizing ended at +2.7 ps in the ECO's view. The stage's detailed route
then stopped in its third pass, after 70 minutes, with DRT-1231 (no access
point) on ``u_egress.g_entry[2].g_slot[3].stored[18]/D``, a pin of a net that
the ECO had not touched. The ECO now routes again with that cell's signal
nets unrouted (commit ``2be9942``), and the stage was run again from its
start. It repeated the first run to the same point, as the same inputs on
the same thread count do, stopped at the same pin, and the retry took over::

    [ERROR DRT-1231] Pin u_egress.g_entry\[2\].g_slot\[3\].stored\[18\]$_DFF_P_/D does not have access point
    [WARNING FLW-1048] eco_top: route attempt 1 stopped at u_egress.g_entry\[2\].g_slot\[3\].stored\[18\]$_DFF_P_/D without an access point; 3 signal nets of that cell routed again
    [INFO DRT-0195] Start 0th optimization iteration.

The second route starts from the beginning, another 70 minutes or so, and
had not ended when this record was written: pass 7 has no final layout, no
sign-off and no flat-timing figure. Whether the retried route ends clean is
not known yet.

What pass 7 shows, then, is in the ECO's own view: with the rewritten SPEF
the repair sees the egress hops and the ``scan_en`` tree as the route will
make them, the lanes' registers stand within 20 to 33 ps of the top's mean,
and the spine's outer rails get their vias. The next run of the whole flow,
from an empty build folder with the new views, is the one that shows them
at sign-off.

.. figure:: img/fri_engine_pass7_congestion.png

   The spine's congestion from pass 7's global route guides (trial 6b's),
   drawn by ``congestion_map.py`` in tiles of 2 um: white empty, yellow
   half, red full of the M2 to M7 tracks. The peak is 97%, at the spine's
   south edge behind the ingress columns.
