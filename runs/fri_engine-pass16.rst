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
top's on 12 and the lane's sign-off on 4. Slack is in ps.

A first build of the same commit, begun at 06:33 UTC on 2026-12-31 on
another machine, gave the same figures through global route and the lane's
SIGNOFF PASS; the session ended during its detailed route, and its build
folder was not kept. The timeline below is that of the second build, on
2027-01-01, whose stages all ran in one ``make signoff`` started at 06:29.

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
fri_engine closing ECO, route from the      --     running: 19,977 and 3,002 markers after
guides                                             its first two passes (11:45)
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
input margin was not meant for. Setup in the repair's view fell from +12.4 to +4.2 ps; the paths behind
that fall were not traced.
The 1,345 new or changed cells were legalized with every other cell locked
(at most 4.7 um of displacement), and the route from the guides began at
10:31 with every signal wire destroyed (37,188 nets).

The route
---------

The route from the guides counted 19,977 markers after its first pass
(pass 15: 20,144) and 3,002 after its second (2,940), at 11:45; it was
still running when this record was written, so pass 16 has no finished
top layout, no sign-off of the top and no own checks on it.
