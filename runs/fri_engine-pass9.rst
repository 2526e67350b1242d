fri_engine pass 9: the clean build
==================================

Pass 9 is ``make signoff`` on a clean checkout with an empty build folder,
on a machine that held no build of earlier sessions: both levels from
synthesis to GDS, each level's ``signoff run --record``, then the project's
own checks. It ran at commit ``3fa3bcf`` from 00:29 UTC. A first start at
``f7423fc`` (00:17) was stopped after eleven minutes, inside the lane's
flow, to take in the clock reach of 35 um (``0e0a8e3``, trial 9C below) and
a change to the design review; the build folder was emptied before the
second start. The whole ``make`` ran under ``taskset`` on the machine's 15
cores: the lane's flow on 8 threads, the lane's sign-off on 4 beside the
top's flow, the top's flow on 12 and its sign-off on 12. Slack is in ps.

What changed against pass 8, all in the top's flow:

* ``scan_en`` gets a planned tree after global placement
  (``scan_en_tree.tcl``, trial 8c), in place of the chains that repair
  built;
* before the tree, every internal net of more than 48 loads is split into
  groups of at most 24 nearby loads, each behind a BUFx6f
  (``fanout_split.tcl``, trial 9A): pass 8's 135 slew pins stood on one such
  net;
* registers farther than 35 um from their leaf buffer get one of their own
  (40 um up to pass 8; trial 9C), for pass 8's clock slew at TT;
* the ECO's setup repair aims at 20 ps (0 in pass 8), and its session sets
  the flow's dont-use list for sizing and slew repair, with the HB delay
  cells freed for its hold repair alone.

Timeline
--------

=====================================  =========  ============================================
Stage                                  Ended      Result
=====================================  =========  ============================================
fri_lane synthesis to views            01:03      the lane's flow ran beside trial 9C's
                                                  global route for its first 10 minutes
fri_lane sign-off (beside the top)     01:17      SIGNOFF PASS, 27 passed; pass-5 figures
                                                  again (runs/signoff.csv unchanged)
fri_engine synthesis to floorplan      01:05
fri_engine global placement            01:13      scan_en tree 494 / 31 / 2 buffers
fri_engine placement                   01:17
fri_engine clock tree                  01:23      +6.4 / +10.1 *est.*, 614 hold buffers
fri_engine global route                01:32      -26.5 *est.* (TNS -2,096.7), no overflow
                                                  after 4 extra iterations, 1,435.8 mm
fri_engine detailed route and fill     02:52      0 markers after 5 passes, 1,353.3 mm,
                                                  76 minutes
fri_engine ECO stage                   04:45      exit +10.9 / +0.2 (its extraction); route
                                                  left 1,943 router markers after 3 attempts
fri_engine final stage                 04:50
fri_engine sign-off                    05:33      SIGNOFF FAIL: 28 passed; electrical
=====================================  =========  ============================================

The stages up to global route gave trial 9C's figures to the digit (9C ran
the same scripts on 6 threads). Detailed routing took 76 minutes, against
59 in pass 8: its first pass left 15,798 markers and the next 2,395, 1,993, 62
and 0.

The ECO stage
-------------

Its log (``5_4_eco.log``), up to the route::

    [INFO FLW-0930] ECO entry: setup 6.4 ps, hold -79.5 ps, targets 20 and 5 ps
    [INFO FLW-0973] 3 delay buffers taken out of late clock branches
    [INFO FLW-1056] 0 delay buffers put ahead of the lanes' clock feeds
    [INFO FLW-1043] repair parasitics: 3 removed buffers' nets joined and 0 lane feeds moved in the SPEF; setup 6.4 ps, hold -52.7 ps
    [INFO FLW-0964] eco_electrical round 1: 0 output, 0 input, 1 clock, 113 internal nets over a limit; 0 output buffers sized up
    [INFO FLW-0965] eco_electrical: repair_design on scan_en's 536 nets, 32618 other nets kept out
    [INFO RSZ-0038] Inserted 59 buffers in 29 nets.
    [INFO FLW-0966] eco_electrical after repair: 0 output, 0 input, 1 clock, 112 internal nets over 288 ps or a capacitance limit
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 96 hold buffers.
    [INFO FLW-1042] the SDC's hold uncertainty again, worst hold 5.0 ps
    [INFO FLW-0952] 268 via stacks added on the spine's outer rails
    [WARNING FLW-1048] eco_top: route attempt 1 stopped at u_chal.g_entry\[0\].stored\[15\]$_DFF_P_/SE without an access point; 4 signal nets of that cell routed again
    [WARNING FLW-1048] eco_top: route attempt 2 stopped at u_xbar.g_lane\[6\].data\[123\]$_DFF_P_/SE without an access point; 4 signal nets of that cell routed again

Setup on the routed database's extraction was +6.4 ps at the ECO's entry,
against -72.6 ps in pass 8 and -26.5 ps on this pass's global-route
estimate; the setup repair found 4 endpoints under its 20 ps target and
swapped the threshold of 3 cells. The hold repair put in 96 buffers (pass
8: 184), with the HB delay cells free to it and the flow's dont-use list
over the rest. The ECO's route met DRT-1231 twice, each time at the scan
enable of a register, and each retry started from the previous attempt's
wiring: the first attempt stopped at 10% of its first pass with 102
markers, the second at 60% with 1,660, and the third ended its first pass
with 4,691 markers and went on. Its passes left 2,720, 2,708, 1,971 and
then 1,943 markers, and the 1,943 stayed through the remaining passes, each
of which took under a second, to the router's last::

    [INFO DRT-0199]   Number of violations = 1943.
    [INFO DRT-0198] Complete detail routing.
    [INFO FLW-0933] ECO exit: setup 10.9 ps, hold 0.2 ps

The ECO stage ended at 04:45 UTC without an error, so ``make`` went on to
the final stage with those markers in the router's report. By that report
(``5_4_eco_drc.rpt``), 564 involve VDD or VSS, 255 lie on one signal net
and 1,124 between two signal nets; shorts lead on M2 (382), M4 (171) and M3
(159).
They lie along the whole spine, not at the two cells that stopped the
first attempts. The ECO's own extraction after that route read +10.9 ps of
setup and +0.2 ps of hold.

Pass 8's ECO route, with the same retry, had ended on its first attempt.
The retry destroys the wires of the named cell's nets and calls the router
again on the database as the failed attempt left it; here that state grew
from 102 markers to 4,691 over three attempts.

The final stage and the top's sign-off ran after it. Sign-off's routing
check (opens, shorts, routing rules) and its DRC deck found no marker on
the final layout, and sign-off counted 0 router violations in its figures;
the 1,943 markers are the router's own report of its last pass, which was
not traced further.

Sign-off
--------

``signoff run signoff/fri_engine.toml --record`` (from 04:50 UTC):
**SIGNOFF FAIL**, 28 checks passed; failed: electrical.

========================================  =======================================================
Item                                      Figure (pass 8 in brackets)
========================================  =======================================================
Setup at SS (func)                        +10.9 ps, ``u_seq.partner_level[0]`` to
                                          ``u_xbar.g_lane[2].data[117]`` (-10.5)
Output setup at SS (func)                 +17.8 ps, ``scan_out[8]`` (-16.8 at ``scan_out[40]``)
Setup at TT / FF                          +132.5 / +179.4 ps (+107.8 / +154.3)
Hold at SS / TT / FF                      +0.2 / +4.2 / +1.4 ps (+1.7 / +5.4 / +1.1)
Clock slew at TT                          39.0 ps at ``u_seq.lane_done_q[7]``, no pin over 60
                                          (68.4, 2 pins over)
Port skew, clk_core / clk_fabric at SS    42.9 / 33.7 ps (at most 45.5 / 50) (37.8 / 37.7)
Slew at SS / TT / FF                      71 / 15 / 11 pins over 320 ps; worst 396.2 ps at SS
                                          (143 / 121 / 129; 492.5)
Capacitance                               no pin over
IR drop, VDD / VSS                        1.822% / 1.854% (the same)
DRC, LVS, routing                         no marker, LVS pass, 0 opens and shorts
Power on the workload                     459.8 mW (459.9)
Cell area                                 6,144.1 um2 (6,122.4)
Die area                                  264,148 um2, within its goal
========================================  =======================================================

At SS the sign-off's slew report has the count and the worst pin and
figure that the probe session read on the routed database before the ECO
(below): 72 lines for 71 pins, worst 396.2 ps at the same clock-gate
enable; the ECO repairs ``scan_en``'s tree alone. The two lists were not
compared pin by pin. The shift mode's slew items give the same counts and
worst pins as func. ``--record``
wrote the top's 18 figures of this run into runs/signoff.csv in place of
pass 8's; the lane's 17 are unchanged.

Own checks
----------

On the pass-9 layouts, as ``make signoff`` ran them (05:34 to 06:19 UTC);
``make signoff`` then exited with an error, for the top's sign-off and the
flat check:

=======================================  =========================================================
Check                                    Result
=======================================  =========================================================
Scan shift, both levels, and their       pass; the broken copies fail
broken copies
Chain trace through the top's database   pass (43 chains as listed); the broken chain file fails
Four-state simulation after reset        pass on both levels; the broken copies fail
Rate on the final netlists               268 cycles a round, fold latency 9; a limit of 267 fails
Scan-input proof (``check-scan-func``)   pass, and its planted faults fail
Mutant equivalence (SymbiYosys)          proof passes, the two negative tasks fail
Figures                                  utilization 54.1% (lane), channels 9.996 um, SLVT 0.44% /
                                         1.71%, IR sum VDD 2.185%, VSS 2.252%
Checks' own tests                        all pass
Flat timing, func and shift mode         **fails at FF**: hold -3.75 ps from
                                         ``u_xbar.g_lane[5].data[63]`` into
                                         ``g_lane[5].u_lane/control.rx_data_q[63]`` (the exchange
                                         into a lane); core skew 82.73 ps at SS, 72.26 ps at FF;
                                         setup +10.95 ps and hold +0.25 ps at SS, as sign-off
=======================================  =========================================================

In shift mode the flat check now times ``scan_en`` through the planned
tree: setup from ``scan_en`` +3,921.3 ps at SS (clk_axi, into
``u_regs.s_axi_rvalid``'s SE pin) and +4,202.5 ps at FF, where pass 8's
chains missed by 468 ps. The hold miss at FF lies on a path that sign-off
times only through the lane's timing view, where every hold path met
(+1.4 ps at FF at worst, elsewhere); flat, with the lane's own netlist and
parasitics, it reads -3.75 ps. The difference between the view and the flat
path was not traced. The ECO's hold repair gives the top's registers that
the lanes' outputs reach an extra 10 ps of hold uncertainty; the paths into
the lanes' inputs get none.

.. figure:: img/fri_engine_pass9_layout.png

   The final layout of pass 9, drawn by ``flow/fri_engine/layout_images.tcl``
   (the script of ``make engine-images``) from the final database while the
   own checks ran; the spine's centre and the south strip were drawn too
   and are not committed.

The worst path of each timing report (setup at SS and TT, hold at FF and
SS) is in ``runs/excerpts/fri_engine-pass9.txt``, written by
``flow/common/path_excerpts.py`` (the script of ``make engine-excerpts``)
from the sign-off run's reports.

Slew on the routed database, before the ECO
--------------------------------------------

A probe session of our own (not a sign-off run) read the routed and filled
database (``5_3_fillcell.odb``) with the extraction that the ECO starts
from (``5_4_eco_sdc.spef``) and the flow's SDC, ``scan_en`` free, and
listed the pins over 320 ps at SS: 72 report lines on 38 nets (a pin can be
listed twice, as one is in sign-off's report), against pass 8's
143 on the final layout. None of them is on a net that the fanout split
made or split; pass 8's select net is gone from the list.

* 17 are the ends of port wires over a lane: the input of a
  ``port_cross_*`` buffer at the spine's edge, or of an output buffer in a
  strip, behind a BUFx12f, at 324 to 360 ps.
* The rest are internal nets behind weak drivers: placement buffers of
  BUFx2 to BUFx5 (worst 396.2 ps at
  ``u_egress.g_entry[0].g_slot[0].u_gate.icg/ENA`` behind BUFx2
  ``place21340``), register outputs (SDFHx1 QN), OR5x1 and INVx3/x4
  outputs, one AO22x1 of 7 loads, and one lane output
  (``tx_data[859]``, 366.2 ps).

The flow's repair judged all of them on estimates that read under the
limit; the ECO repairs ``scan_en``'s tree alone, and its own view counted
112 internal nets over 288 ps (its limit with a 10% margin) after its
repair.

Trial 9, before the clean build
-------------------------------

On a fresh machine (no build folder of earlier sessions), from commit
``32e049e`` with the changes of ``f7423fc`` copied in: the lane to its
views on 8 threads (27 minutes), the top to placement on 12, then the tree
stage and global route of 9A and 9B side by side on 7 threads each.

* **9A, nets of many loads split before the tree** (``fanout_split.tcl``,
  sourced at the end of ``cts_pre.tcl``): every internal signal net of more
  than 48 loads gets its loads split by recursive bisection into groups of
  at most 24, each behind a BUFx6f at the group's centre::

      [INFO FLW-1068] fanout_split: net21695 from place21697/Y (BUFx10_ASAP7_75t_L), 135 loads in 19.2 x 15.4 um, 6 buffers
      [INFO FLW-1069] fanout_split: 59 nets of more than 48 loads split, 198 BUFx6f_ASAP7_75t_L placed

  ``net21695`` is the select net of pass 8's 135 slew pins, under the same
  name (the placement up to it is the same). The other 58 nets have 49 to
  114 loads, all behind the placement stage's buffers but one (an INVx8 of
  49 loads).
* **9C, 9A with a clock reach of 35 um** (``clock_reach.tcl``; 40 up to
  pass 8, and 30 in trial 8b, which broke hold), run later on 6 threads
  from 9A's placement while the clean build's lane ran.
* **9B, 9A with a sink cluster diameter of 30 um** (``CTS_CLUSTER_DIAMETER``;
  the tree builder's default is 50), for the clock slew at TT: the register
  at fault, ``u_seq.sts_read[7]``, stands 38.4 um from its leaf buffer in
  9A's tree.

========================================  ================  ==================  ==================  ==================
Tree stage and global route, estimates    trial 8c          9A                  9B                  9C
========================================  ================  ==================  ==================  ==================
scan_en tree (buffers on 3 levels)        494 / 31 / 2      494 / 31 / 2        494 / 31 / 2        494 / 31 / 2
clk_core leaves after balancing (SS)      --                468.2 to 527.2 ps   468.2 to 573.1 ps   468.2 to 527.2 ps
Setup / hold after the tree stage         +6.0 / +10.0 ps   +6.0 / +10.0 ps     -51.0 / +10.0 ps    +6.4 / +10.1 ps
Hold buffers at the tree stage            592               592                 634                 614
Registers over 30 / 35 um from leaf       --                20 / 7              30 / 12             13 / 0
Global route, extra iterations            4, no overflow    4, no overflow      stopped             4, no overflow
Global route wire length                  1,437.1 mm        1,435.4 mm          --                  1,435.8 mm
Setup after global route (report)         -6.2 ps           -3.0 ps             --                  -26.5 ps
TNS after global route (report)           --                -15.0 ps            --                  -2,096.7 ps
========================================  ================  ==================  ==================  ==================

9B spread clk_core's leaves over 105 ps after balancing, against 59 ps in
9A, ended the tree stage's setup repair at -51.0 ps, and left more
registers far from their leaf buffer, not fewer (distances between the
cells' pin centres, read from the tree stage's database); it was stopped
in global route.

9C moved every register beyond 35 um onto a buffer of its own without the
hold break of trial 8b. Its global route read 23.5 ps worse than 9A's: the
worst path is the same (``out_ready`` into ``u_egress.g_out[0]``), and the
difference lies on one wire of the ``out_ready`` tree, from
``out_ready_root`` to ``out_ready_west_1``, whose wire delay is 37.2 ps in
9C against 14.7 ps in 9A. Both buffers stand at the same places in the
two global-route databases; the guides put the net on other layers
(below). The tree's many egress endpoints make the TNS. 9C ran on 6
threads and 9A on 7, so the two are not the same computation apart from
the reach. The reference of the port budgets moved by 3.2 ps
only (``u_egress.g_entry[3].g_slot[3]`` registers at 644.6 against 647.7
ps). The reach of 35 um went into the clean build, which was started again
for it; so did 9A's split, with the ECO's dont-use list
(``eco_top_dont_use``), which no trial ran: up to pass 8 the ECO's session chose from every cell.

9A's worst setup path after global route runs from the ``out_ready`` port
into ``u_egress.g_out[0].stored[67]`` (-3.0 ps); its worst hold on the
global route's estimate is -39.5 ps from ``u_regs.basis_data[8]`` (clk_axi)
into ``u_xbar.g_lane[6].data[8]``, which the flow leaves to the ECO's hold
repair.

Read from the two global routes' guides, the net from ``out_ready_root`` to
``out_ready_west_1`` (82 um along the spine) runs on M5 and M6 in 9A and,
for 66 um of it, on M2 in 9C; M2 and M3 are the narrowest of the routing
layers (the wire's delay was not recomputed by hand). Pass 9's global
route, from the same scripts as 9C on 12 threads, read the same figures as
9C to the digit (-26.5 ps, TNS -2,096.7 ps, 1,435.8 mm), and its guides put
the same net on M2.
