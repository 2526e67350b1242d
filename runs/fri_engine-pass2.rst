fri_engine pass 2: clock tree with the lanes, global route
==========================================================

This record covers the top from the signed-off lane's views (pass 5) through
its clock tree and global route. Every stage used 8 threads. Slack is in ps,
setup at SS and hold at FF, from the flow's estimates. Pass 1 ran the same
flow on the lane views of pass 4.

Clock tree
----------

The tree builder sees the top's registers and clock gates alone, since the
lanes' clock pins are taken off before it runs. Built on M5's wire figures with
BUFx12f, it left the clk_core registers spread over about 100 ps at SS (412 to
504 ps by the placement estimate), with the clock gates 272 to 386 ps. We
first fed the lanes by chains from a split in the middle of the spine. The
inner lanes then needed eight extra buffers to match the outer ones, and the
first buffer of the trunk, which could not stand in the 10 um channel, was
legalized 130 um from the port. An H-tree of equal branches now feeds the
eight pins within 2 ps of each other at SS.

The spread of the top's registers comes down in two steps. Each clock gate
gets delay ahead of it until its latest leaf reaches the 90th percentile of
all leaves' mean arrivals, and then each early leaf gets delay ahead of its
buffer. Putting the delay after the clock gates instead, as the first version
did, took 1,685 buffers and left the gates' clocks early, which cost their
enables up to 200 ps. The top's clk_core tree is then delayed until its
registers' mean arrival meets the lanes' registers (the lane's views give 230
ps inside the lane at SS), and the clk_axi tree is delayed to the clk_core
registers.

::

    [INFO FLW-0990] 744 clk_core leaves from 429.7 to 546.6 ps (SS), target 532.6
    [INFO FLW-0992] 45 clock gates, 132 buffers ahead of them
    [INFO FLW-0991] 1 leaves delayed by 1 buffers, now from 524.5 to 572.7 ps (SS)
    [INFO FLW-0984] lanes' registers at 549.1 ps (SS): 319.1 at the pins and 230.0 inside
    [INFO FLW-0985] clk_core registers at 557.0 ps (SS) after 2 delay buffers, against 549.1
    [INFO FLW-0985] clk_axi registers at 557.5 ps (SS) after 21 delay buffers, against 549.8

Clock gates behind ports
------------------------

With the tree built, the paths from ``in_valid``, ``out_ready`` and
``chal_valid`` into clock-gate enables missed setup by up to 370 ps. A gate's
enable is checked against the gate's clock, about 150 ps ahead of its
registers, while the port budget counts from the registers' mean arrival. The
RTL now gates those registers from registers alone (design review R17). After
the tree's repair:

====================  ==================  ==================  ===========
Figure                trial               pass 1              pass 2
====================  ==================  ==================  ===========
RTL                   no R17 change       ingress, egress     all three
Lane views            last session's      pass 4              pass 5
Setup after repair    -127                -58                 -13.5
Total negative slack  -392                -3,503              -32
Hold after repair     +8.6                +9.6                +8.5
Hold buffers          8,365               7,471               6,660
====================  ==================  ==================  ===========

In pass 1 the challenge buffer's entry gates (``chal_valid``) were the worst
endpoints. Hold repair needs up to 40% new buffers (RSZ-0060 stopped it at the
default 20% in the first trial), mostly on scan hops between branches of the
tree. The trial ran the clock tree stage alone, on the placed database of the
last session, and pass 1 was stopped in global routing when the lane's views
changed again.

Global route
------------

Global routing had no overflow (16.8% of M2 to M7 used, M7 at 2.2%). With its
parasitics, 1,683 endpoints missed setup, the worst by 328 ps at lane 4's
``scan_in[1]``, and repair left 848 at -321 ps. The lanes keep 50% of the cycle
at their scan ports, and the top's scan ports give 50% outside the block by the
specification, so the top's wire between the two has nothing left in func
mode. Hold repair after global routing added 1,367 buffers in 1,160 passes
with the worst endpoint (a scan input at -12.7 ps) unchanged, and was stopped.
Hold is now repaired on extracted parasitics by the ECO stage only.

.. image:: img/fri_engine_congestion.png

The spine's congestion from the global route's guides, in tiles of 2 um
across the die's width (white empty, yellow half, red full of the M2 to M7
tracks, no tile over). The logic gathers along the south lanes' edge, where
the column pins are, and one tile there reads 99%.

Not yet run at the time of this record: detailed routing, the ECO stage, the
GDS and the sign-off run of the top, and the flat timing across the hierarchy.
