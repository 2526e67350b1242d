fri_engine pass 12: the clean build, ECO rules of spacing alone
================================================================

Pass 12 is ``make signoff`` on a clean checkout with an empty build folder:
both levels from synthesis to GDS, each level's ``signoff run --record``,
then the project's own checks. It was started at 20:19 UTC on 2026-12-28
from a checkout of commit ``8140506`` in a working tree of its own with its
own empty build folder. While the lane's flow ran, that checkout was moved
to ``be15245`` (20:43) and then to ``a764c6d`` (21:44), both before the
top's detailed route had ended; the two commits change only the top's ECO
scripts (``flow/fri_engine/eco_top.tcl`` and
``flow/fri_engine/eco_electrical.tcl``), which no stage before the ECO
reads. Each stage hashes its inputs when it starts, so every stage of this
run read ``a764c6d``'s files. The lane's flow ran on 8 threads, the lane's
sign-off on 4 beside the top's flow, the top's flow on 12 and the top's
sign-off on 11 beside the own checks; no affinity was set. Slack is in ps.

What changed against pass 11, all in the top's ECO, each from pass 11's
sign-off on its final layout (record *fri_engine pass 11*):

- No width rule. Pass 11 gave 35 wires over the slew limit double width
  and spacing; the router's RECTONLY check and the kit's DRC deck (width
  not an even multiple of the least, no bend, a via as wide as its metal)
  rejected it at their via stacks. Those nets, 37 in this pass, now take
  three times the least spacing on M2 to M7 at the default width.
- Long wires down the channels (100 um or more of M3, 140 um or more in
  all; 74 on pass 11's routed database) take double spacing: the three port
  wires over the slew limit in pass 11's sign-off were nets that the ECO
  had not touched, whose coupling rose when the ECO's route put other port
  wires beside them (``port_cross_net_952``: 15.9 fF before, 33.8 fF after,
  28.8 of it coupling).
- A register or gate over the limit with no larger size gets a BUFx24
  beside it (``u_egress.read_select[1]``, an SDFHx4).
- The hold repair takes the registers behind nets under a spacing rule
  with 20 ps more hold uncertainty (pass 11's hold miss, -12.8 ps at FF,
  lay behind such a net).

Before the clean build reached the ECO, the ECO's steps up to its route
were run on pass 11's routed database on 4 threads with both commits'
scripts: no error; 37 nets under triple spacing, 74 under double; 1,194
registers with the raised hold uncertainty, whose repair ended at +3.1 ps
in that view and +5.2 ps with the SDC's; 3,727 nets to route again (pass
11: 1,638).

Timeline
--------

=====================================  =========  ============================================
Stage                                  Ended      Result
=====================================  =========  ============================================
fri_lane synthesis to views            20:52      as passes 10 and 11
fri_lane sign-off (beside the top)     about      SIGNOFF PASS, 27 passed; runs/signoff.csv's
                                       21:10      lane rows unchanged by ``--record``
fri_engine synthesis to placement      21:07
fri_engine clock tree                  21:13
fri_engine global route                21:21      pass 11's (stages unchanged)
fri_engine detailed route and fill     22:41      0 markers after 5 passes (15,798, 2,395,
                                                  1,993, 62, 0: pass 11's)
fri_engine ECO stage                   00:21      0 router markers after 5 passes; exit setup
                                                  -1.9, hold +1.6 (its extraction)
fri_engine sign-off and own checks     before     SIGNOFF FAIL on slack and electrical;
                                       03:28      ``make signoff`` exit 2
=====================================  =========  ============================================

The ECO stage
-------------

Up to its route the ECO repeated the trial on pass 11's database to the
digit (its log, ``5_4_eco.log``): entry +6.4 ps setup, -79.5 ps hold on
the routed extraction; driver rounds 107, 55, 6 and 4; 37 nets under
triple spacing, a BUFx24 beside ``u_egress.read_select[1]``, three lane
outputs buffered at lane 6's pins; 74 channel wires under double spacing;
1,194 registers behind them taken with 28 ps of hold uncertainty; hold
repaired to +5.2 ps with the SDC's uncertainty; 3,727 nets changed. The
database then holds 2,289 cells named ``hold*`` against the route stage's
614, 1,673 of them HB delay cells (pass 11's ECO: 1,243 and 628); the
repair's own count in the log (``RSZ-0032 Inserted 7 hold buffers``) does
not agree with the database and is not used.

The route from the guides, every signal wire destroyed (34,898 nets)::

    0th pass  19,691 markers  32.8 min   (pass 11: 17,370)
    1st pass   2,751          40.8 min   (pass 11:  2,756)
    2nd pass   2,318
    3rd pass     180
    4th pass       1
    5th pass       0                     1,353,324 um
    [INFO FLW-1078] eco_top: the route ended with no marker
    [INFO FLW-0933] ECO exit: setup -1.9 ps, hold 1.6 ps

The route took about 95 minutes (22:49 to about 00:21), against pass
11's 2 h 52 min that ended on 63 *Rect Only* markers: the spacing rules
cost the router nothing that it could not mend.

A probe session of our own on the ECO's routed database and exit
extraction (the flow's SDC, 2 threads; not sign-off) read:

- setup -1.93 ps at SS on one endpoint, ``u_egress.g_out[3].stored[123]``
  (the next, ``stored[116]``, +1.85 ps);
- hold +1.7 ps at worst (clk_fabric, ``u_hash.g_slot[1].first_data[54]``);
  ``u_ingress.g_slot[2].slot_data[8]``, pass 11's miss, +2.45 ps;
- slew over 320 ps on two pins: ``hold26674/Y`` 346.4 ps and the D pin
  that it drives, ``u_hash.g_slot[0].first_data[32]``, 350.7 ps. The hold
  repair put that HB4xp67 at (168.7, 136.6) um in the middle of a 148 um
  net from ``wire17652`` (BUFx12f at x 95.7 um) to the register at x
  240.5 um, so a delay cell drives 72 um of wire.

Sign-off
--------

The build's own ``signoff run signoff/fri_engine.toml --record`` (its log,
``signoff_make.log``)::

    SIGNOFF FAIL fri_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup -1.93 ps at SS on one endpoint of 16,966,
  ``u_egress.read_select[2]`` to ``u_egress.g_out[3].stored[123]`` (the
  probe's path); outputs +38.8 ps; TT +136.6, FF +183.6 ps. Hold met at
  every corner: +6.2 ps at SS, +6.9 at TT, +3.3 at FF (pass 11's miss into
  ``u_ingress.g_slot[2].slot_data[8]`` is now the FF worst at +3.3 ps).
- electrical: slew over 320 ps on the probe's two pins at SS alone
  (``u_hash.g_slot[0].first_data[32]`` D 350.7 ps, ``hold26674/Y`` 346.4
  ps); TT and FF and capacitance met.
- routing and drc pass (pass 11: 63 router markers and 72 deck markers):
  the spacing rules are legal where the width rule was not.
- clocks pass (clock slew 39.2 ps at TT; port skew on clk_core 44.9 ps at
  SS, limit 45.45), ir pass (VDD 1.822%, VSS 1.854%), power 459.9 mW, and
  the other checks pass.

runs/signoff.csv was not taken from this run, since the top is not signed
off; the working tree's copy that ``--record`` changed was left there.

Of the own checks that ran beside it, the flat timing check failed on the
same setup path (-1.93 ps at SS). The scan shift simulation and the chain
trace passed (``TRACE PASS``, every chain as listed), and both were seen to
fail on their planted faults: the trace's on a chain file with flops 10 and
11 of chain 32 swapped (``FAIL chain 32: flop 10 is
u_egress.g_entry[5].g_slot[0].stored[17]``, the expected failure of the
negative test, which an earlier version of this record misread as a miss of
the real trace). The figures check was not reached, since the make stopped
on the flat timing error.

Pictures and excerpts: the final layout as drawn by
flow/fri_engine/layout_images.tcl on the build's ``final.odb`` is
runs/img/fri_engine_pass12_layout.png (scaled to 800 pixels wide), and the
worst paths of the build's sign-off run are in
runs/excerpts/fri_engine-pass12.txt (flow/common/path_excerpts.py on the
build's ``signoff`` folder), both made in the session after the run.

.. figure:: img/fri_engine_pass12_layout.png

   fri_engine pass 12's final layout, cells and signal wires without the
   supply straps, drawn as pass 11's: the top's port wires on M7 over the
   south lanes and two north lanes, the spine's cells between the rows.

After the run
-------------

A post-route stage of threshold swaps (``flow/fri_engine/eco_post_swaps.tcl``,
commit ``8329df0``, called at the end of the top's ECO) was written from
these two misses and run by hand on this ECO's routed database and exit
extraction: it swapped ``hold26674`` to HB4xp67 SL and ``place22587`` to
BUFx3 SL; the slew pins went from 2 to 0 and setup from -1.93 to +1.85 ps,
hold +1.69 ps, in that session's view. Its setup loop stopped at +1.85 ps
instead of going on to its 5 ps target because it read the slack in the
wrong unit, which the commit fixes. The fixed stage, run in the next
session on the same database and extraction (4 threads), swapped three
cells: ``hold26674`` to HB4xp67 SL (slew pins 2 to 0), ``place22587`` to
BUFx3 SL (``u_egress.g_out[3].stored[123]`` -1.93 to +11.51 ps) and
``place22554`` to BUFx2 SL (``stored[116]`` +1.85 to +25.54 ps), and ended
at setup +11.51 ps and hold +1.69 ps in that session's view. Pass 13 is
the first clean build with the stage.
