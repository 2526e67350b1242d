fri_engine pass 8: the clean build
==================================

Pass 8 is ``make signoff`` on a clean checkout with an empty build folder:
both levels from synthesis to GDS, each level's ``signoff run --record``,
then the project's own checks. It started at 17:17 UTC at commit
``dd042bc``; ``signoff/pending`` was emptied at commit ``529476f`` before
either sign-off run read it, and no later commit of the run's time changed
a file that a stage reads. The whole ``make`` ran under ``taskset`` on the
machine's 15 cores: the lane's flow on 8 threads (``NUM_CORES``), the
lane's sign-off on 4 beside the top's flow, the top's flow on 12
(``ENGINE_CORES``, the new default) and its sign-off on 12. Slack is in ps.

Timeline
--------

=====================================  =========  ============================================
Stage                                  Started    Result
=====================================  =========  ============================================
fri_lane synthesis to views            17:17      views at 17:40
fri_lane sign-off (beside the top)     17:40      SIGNOFF PASS at 17:51, pass-5 figures again
fri_engine synthesis to placement      17:40      placement ended 17:50
fri_engine clock tree                  17:50      +5.4 / +10.0 *est.*, 703 hold buffers
fri_engine global route                17:54      +5.3 *est.*, no overflow after 5 extra iterations
fri_engine detailed route              17:59      no marker after 5 passes, 1,348.4 mm, 59 min
fri_engine ECO stage                   18:59      exit -13.8 / +1.1 (its extraction); route clean
fri_engine final stage                 19:52      GDS at 20:00
fri_engine sign-off                    20:00      SIGNOFF FAIL: 26 passed; slack, clocks, electrical
project's own checks                   20:31      see below
=====================================  =========  ============================================

The stages up to global route gave trial 7b's figures to the digit (same
scripts and views; trial 7b ran on 8 threads, pass 8 on 12). Detailed route
took 59 minutes on 12 threads, against 2 h 3 min on 8 in pass 7.

The ECO stage
-------------

Its log (``5_4_eco.log``)::

    [INFO FLW-0930] ECO entry: setup -72.6 ps, hold -90.5 ps, targets 0 and 5 ps
    [INFO FLW-0973] 5 delay buffers taken out of late clock branches
    [INFO FLW-1056] 2 delay buffers put ahead of the lanes' clock feeds
    [INFO FLW-1043] repair parasitics: 5 removed buffers' nets joined and 2 lane feeds moved in the SPEF; setup -72.6 ps, hold -61.5 ps
    [INFO FLW-0964] eco_electrical round 1: 0 output, 0 input, 1 clock, 114 internal nets over a limit; 0 output buffers sized up
    [INFO RSZ-0038] Inserted 610 buffers in 182 nets.
    [INFO RSZ-0032] Inserted 184 hold buffers.
    [INFO FLW-0952] 268 via stacks added on the spine's outer rails
    [INFO FLW-0933] ECO exit: setup -13.8 ps, hold 1.1 ps

The lanes' registers stood at 526 to 551 ps against the top's mean of 567.2
ps (SS, late) before the lane-feed delay, 536 to 551 after it. Setup repair
by sizing ended at +0.3 ps in the ECO's own view; the ECO's extraction after
its route read -13.8 ps. The route ended without a marker
and without DRT-1231, so the retry did not fire.

Sign-off
--------

``signoff run signoff/fri_engine.toml --record``: **SIGNOFF FAIL**, 26
checks passed (drc, lvs, routing, ir, equiv, gatesim, bench, mutants, power,
goals among them); failed: slack, clocks, electrical.

========================================  =======================================================
Item                                      Figure
========================================  =======================================================
Setup at SS (func)                        -10.5 ps, 3 endpoints, ``u_egress.read_select[2]`` to ``g_out[3].stored[6]``
Output setup at SS (func)                 -16.8 ps, ``scan_out[40]``, 1 endpoint
Setup at TT / FF                          +107.8 / +154.3 ps
Hold at SS / TT / FF                      +1.7 / +5.4 / +1.1 ps
Clock slew at TT                          68.4 ps (at most 60) at ``u_seq.sts_read[7]``, 2 of 7,838 pins over
Port skew, clk_core / clk_fabric at SS    37.8 / 37.7 ps (at most 45.5 / 50)
Slew at SS / TT / FF                      143 / 121 / 129 pins over 320 ps; worst 492.5 ps at SS
Capacitance                               no pin over
IR drop, VDD / VSS                        1.822% / 1.854% (at most 2.0%)
DRC, LVS, routing                         no marker, LVS pass, 0 opens and shorts
Power on the workload                     459.9 mW (437.2 mW of it in the macros)
Die area                                  264,148 um2, within its goal
========================================  =======================================================

Against pass 6's trial sign-off, the last one with a whole layout: hold at
FF from -27.0 ps on 220 endpoints to +1.1 ps, clk_core's port skew at SS
from 49.9 to 37.8 ps, VDD drop from 30.9% to 1.822%, setup at SS from
-40.1 ps on 3 endpoints to -10.5 ps on 3, outputs from -22.4 to -16.8 ps,
slew at SS from 6,041 pins to 143, hold at TT from -2.7 ps to +5.4 ps.

Causes of what failed, read on the final layout:

* **Slew, 135 of the 143 pins.** One net, ``net21695``, from the placement
  stage's buffer ``place21697`` (BUFx10, SLVT) to 135 AO22 A2 pins in a
  patch of 20 x 15 um: 84 fF, 31 of it wire. Read in sign-off's
  extraction, the driver's output slews 53 ps and the far loads 492 ps, so
  the wire's resistance makes the slew and a larger driver would not mend
  it. The ECO repairs only ``scan_en``'s tree and leaves internal nets, by
  a rule made for nets that crossed lanes (pass 4's trial).
* **Slew, the other 8 pins.** The inputs of ``port_cross_*`` buffers at the
  spine's edge and of three output buffers in the strips, at the ends of
  the wires that cross a lane (up to 403.5 ps at SS): their drivers are
  sized for the wire at placement, and the ECO does not size them again.
* **Clock slew at TT.** ``u_seq.sts_read[7]`` hangs on
  ``clkbuf_leaf_5_clk_core_regs`` 39.5 um away (Manhattan, between the
  cells' origins), and ``sts_write[7]`` on the same leaf 35 um away; the
  tree stage gives a register a buffer of its own only beyond 40 um. The
  second pin over the limit was not named by the check and was not looked
  up.
* **Setup at SS.** ``u_egress.read_select[2]`` launches through a late
  leaf (``clkbuf_delay_60``, a BUFx2 of 90.9 ps on its branch) into an
  output slot whose branch is 49 ps earlier; the ECO's sizing met it in its
  own view (+0.3 ps), 10.5 ps short of sign-off's extraction.
* **Output setup at SS.** ``scan_out[40]``'s port buffer is a BUFx2 with
  167 ps into the port's 10 fF; the ECO met every endpoint in its own view
  and aimed at 0.

Both levels' records
--------------------

``--record`` wrote the lane's 17 figures to ``runs/signoff.csv`` unchanged
(the lane gave pass 5's figures again) and the top's 18 figures of this run
in place of pass 4b's.

Own checks
----------

On the pass-8 layouts, as ``make signoff`` ran them:

=======================================  =========================================================
Check                                    Result
=======================================  =========================================================
Scan shift, both levels, and their       pass; the broken copies fail
broken copies
Chain trace through the top's database   pass (43 chains as listed); the broken chain file fails
Four-state simulation after reset        pass on both levels; the broken copies fail
Rate on the final netlists               268 cycles a round, fold latency 9; a limit of 267 fails
Scan-input proof (``check-scan-func``)   pass, and its eight planted faults fail
Mutant equivalence (SymbiYosys)          proof passes, the two negative tasks fail
Figures                                  utilization 54.1% (lane), channels 9.996 um, SLVT 0.44% /
                                         1.04%, IR sum VDD 2.185%, VSS 2.251%
Checks' own tests                        all pass
Flat timing, func mode                   setup -10.49 ps (clk_core) and -16.84 ps (clk_fabric,
                                         ``scan_out[40]``) at SS, as sign-off; hold +1.72 ps at SS,
                                         +1.06 ps at FF; core skew 80.12 ps at SS, 64.84 ps at FF
Flat timing, shift mode                  did not run in ``make signoff``: the check stopped on a
                                         Tcl error. Run again with the mended check: setup
                                         -468.06 ps at SS from ``scan_en`` to an egress slot's SE
                                         pin; FF passes; hold +1.72 ps at SS, +2.29 ps at FF
=======================================  =========================================================

The flat check's shift mode stopped at its reference step with "domain
error: argument not in valid range": it read the arrival of the register
that sign-off's SDC helper took as clk_core's reference while ``scan_en``
was still held at 1, which leaves a register behind a clock gate without a
clock edge, and took the mean of two infinite arrivals. The check now frees
``scan_en`` first, as it does to time shift mode, and stops with a message
naming the register where an arrival is still missing. Run again on the same
layouts (``make check-flat-timing`` into a folder of its own), shift mode
read its references and found ``scan_en`` 468 ps late at SS. Sign-off holds
``scan_en`` at 1 in its shift mode and does not time it. Traced through the
final database, the ``scan_en`` tree is 804 buffers deep up to 68 levels
over 7,899 enables: the placement stage's repair built it as chains of
fanout buffers, and the ECO's repair of its slew kept that shape. At about
80 ps a level, its far enables see ``scan_en`` some 5.4 ns after the port,
where the shift constraints leave 5 ns inside the block.

Pictures and paths
------------------

``make engine-images`` drew the final layout, the spine's centre and the
south strip; the congestion map comes from the global route's guides. The
worst path of each timing report (setup at SS and TT, hold at FF and SS) is
in ``runs/excerpts/fri_engine-pass8.txt``, written by ``make
engine-excerpts`` from the sign-off run's reports.

.. figure:: img/fri_engine_pass8_layout.png

   The final layout of pass 8.

.. figure:: img/fri_engine_pass8_spine_centre.png

   The spine's centre: the exchange register and crossbar.

.. figure:: img/fri_engine_pass8_south_strip.png

   A south edge strip with its port buffers, in front of a lane.

.. figure:: img/fri_engine_pass8_congestion.png

   Congestion after global route, in tiles of 2 um across the die's width:
   white empty, yellow half, red full of the M2 to M7 tracks; the peak is
   96%, behind the ingress columns.

Trials on pass 8's databases
----------------------------

Each ran in a build folder of its own, from a copy of pass 8's database at
the stage it changes, with the top's flow on 12 threads.

**Trial 8a, the ECO's slew and setup.** From pass 8's routed database, the
ECO stage with three changes: the buffers that drive a wire over a lane, or
a net of at most four loads, sized up when their net is over the slew
limit; the other internal nets over it inside the spine repaired with
``scan_en``'s tree; and a setup target of 20 ps in place of 0. The first
run stopped in ``repair_design`` with EST-0104 (inconsistent parasitics)
after the sizing, since ``replace_cell`` had left the resizer's estimates
out of step with the SPEF read over them; the parasitics are now set up
again after any swap, and the second run went through::

    [INFO FLW-0964] eco_electrical round 1: 0 output, 0 input, 1 clock, 114 internal nets over a limit; 0 output buffers and 81 wire drivers sized up
    [INFO FLW-0964] eco_electrical round 2: 0 output, 0 input, 1 clock, 86 internal nets over a limit; 0 output buffers and 53 wire drivers sized up
    [INFO FLW-0964] eco_electrical round 3: 0 output, 0 input, 1 clock, 76 internal nets over a limit; 0 output buffers and 2 wire drivers sized up
    [INFO FLW-1059] eco_electrical: 14 internal nets inside the spine or a strip to repair, 47 over a lane left to their drivers
    [INFO RSZ-0038] Inserted 661 buffers in 195 nets.
    [INFO FLW-0933] ECO exit: setup -76.5 ps, hold -5.6 ps

Its repair met setup at +21.7 ps in its own view; its extraction after the
route read -76.5 ps, at ``u_xbar.g_lane[0].data[61]``. The repair had
turned the crossbar's select net of 135 loads (``net21695`` in pass 8) into
a chain of five buffers behind the BUFx10, three of them HB2xp67 and
HB3xp67, which the flow's dont-use list bars and the ECO's session does not
(its ``repair_design`` picks them for fanout); the path lost 240 ps there.
Hold read -5.6 ps from ``in_data`` into ``u_ingress.g_slot[2]``, not
traced. A sign-off run of slack, electrical, clocks and ir on the trial's
final layout (not recorded) read slew over the limit on 16 pins at SS
(143 in pass 8, worst 365.4 ps at an output buffer's input), setup -76.5
ps at SS on 141 endpoints, hold -8.2 ps at FF on one, and the same clock
slew at TT as pass 8 (68.7 ps). Both changes were
taken out again; the setup target of 20 ps
stays. The select net's slew and the wire ends stay open: the net wants a
few strong buffers side by side rather than a chain, and the ECO's session should apply
the flow's dont-use list.

**Trial 8d, the ECO with the dont-use list.** From pass 8's routed database
again, the ECO stage as committed after trial 8a (setup target 20 ps) and
with the flow's dont-use list set in its session. The setup repair ended
at +20.3 ps in its own view; the hold repair, without the HB cells, put in
1,412 hold buffers where pass 8's put in 184. Its route stopped in its
third pass with DRT-1231 at ``u_egress.g_entry[3].g_slot[1].stored[48]/D``,
and the retry started a second route, which had not ended when this record
was written. The dont-use change is not in the committed scripts.

**Trial 8b, clock reach 30 um.** The tree stage's ``clock_reach.tcl`` gives
a register farther than 40 um from its leaf buffer a buffer of its own; the
trial took 30 um, from pass 8's placement. It put 72 registers on 32
buffers (40 um: 53 on 25). The hold repair after the tree then started at
-129.9 ps and stopped at -76.4 ps with RSZ-0064 after 37 buffers, where pass
8's ended at +10.0 ps after 703. Read on the trial's tree database with a
placement estimate, ``u_seq.first[1]``'s clock arrived at 699 ps at FF and
its launching register's at 374 ps: a register moved onto a buffer of its
own came out far later than its leaf. Global route needed more than 18
extra iterations, and the trial was stopped there. The reach stays at 40 um,
and the clock slew at TT stays open.

**Trial 8c, scan_en's tree.** ``scan_en_tree.tcl``, after global placement,
takes the buffers behind scan_en's spine-edge buffer out and groups the
7,899 enables by recursive bisection, 16 a buffer, in three levels::

    [INFO FLW-1063] scan_en tree level 1: 494 BUFx4f_ASAP7_75t_L for 7899 loads
    [INFO FLW-1063] scan_en tree level 2: 31 BUFx12f_ASAP7_75t_L for 494 loads
    [INFO FLW-1063] scan_en tree level 3: 2 BUFx16f_ASAP7_75t_L for 31 loads
    [INFO FLW-1064] scan_en tree: 180 buffers removed, 527 placed on 3 levels for 7899 enables, 2 on net1265

On the placed database (placement estimate, SS), the path from the port to
the last enable is 8 buffers deep and takes 538 ps, against 29 levels and
1,009 ps on pass 8's placed database. The ECO's repair, which made 68
levels of pass 8's chains, now meets a tree whose nets have 16 loads at
most. The trial went on through the tree stage and global route:

==========================================  =====================  ======================
Stage, estimates                            pass 8                 trial 8c
==========================================  =====================  ======================
scan_en, port to last enable (placement)    1,009 ps, 29 levels    538 ps, 8 levels
Setup / hold after the tree stage           +5.4 / +10.0 ps        +6.0 / +10.0 ps
Hold buffers at the tree stage              703                    592
Setup after global route                    +5.3 ps                -6.2 ps, 91 endpoints
Global route                                no overflow after 5    no overflow after 4
                                            extra iterations       extra iterations,
                                                                   1,437.1 mm
==========================================  =====================  ======================

The 91 endpoints after global route are egress output registers
(``u_egress.g_out[1]``); the trial was not routed further.
