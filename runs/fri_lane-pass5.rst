fri_lane pass 5: drop, hold and clock slew closed
==================================================

Pass 2 ended with four items open: hold at FF on the input ports, clock slew
on four basis registers, and the drop on both rails. This pass changed the
grid, the outline, the input window and the clock tree, and ran the lane from
synthesis to a sign-off run. Every stage used 8 threads, and the sign-off run
4. Slack is in ps, setup at SS and hold at FF.

Drop
----

The routed lane of pass 2 read 1.34% on VSS and 0.90% on VDD, against the
lane's 0.5% share. The solver's voltages put the worst points in three places:
the bottom rail, the top rail of the channel between the east bank macros, and
the rail ends next to the macros. The bottom rail had no via to M5 at all
between x = 49 and 120 um::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (54.3000 um, 0.2710 um) for VSS

pdngen removed them for their spacing to the M5 port pins along the south
edge, and the rail fed the cells above the pins over 70 um of 18 nm wire. The
rails between the bank macros end up to 5 um past the nearest M5 strap pair at
a 5.4 um pitch.

The core now starts two rows above the die's south edge (die 170.1 x 119.61
um, core 118.8 um tall as before), and M5 straps come every 2.7 um.

Input hold and the port window
------------------------------

The lane kept 20% of the cycle at its inputs, and no delay met hold at FF and
setup at SS together on 115 input paths (-11.5 ps at FF). It now keeps 30%,
and the top's share of the input paths falls from 80% to 70%. After the tree's
repair the flow's estimate read +12.3 ps setup and +11.5 ps hold, against
-83.6 and -52.4 before it.

Clock slew
----------

Four registers of the basis clock gate's branch stood 80 um from their leaf
buffer, at 64.6 ps of slew at TT. A clock net's registers farther than 40 um
from its driver now get a buffer of their own at their centre. The first
version drove it from the leaf's output. That closed the slew, but put
``basis.image_word_q[2]`` 55.6 ps after the mean arrival at SS, past the
45.45 ps that a port register may stand off. The buffer now hangs on the
leaf's own input and takes the leaf's place in the tree.

ECO stage
---------

In pass 4 the ECO found -1.0 ps of setup and swapped one hold buffer to SLVT.
Rerouting its two nets crashed the router (segmentation fault after
``checkConnectivity break, net rx_data[9]``). The ECO then kept swapped cells
routed, but wrote its database after the extraction, which drops the router's
patches, and the sign-off run found 9,276 V1 enclosure markers, 1,700 corner
spacing markers and two open nets. A swap now goes onto the database as it
was written before the extraction, in a session of its own. In this pass the
ECO found nothing to fix::

    [INFO FLW-0930] ECO entry: setup 7.0 ps, hold 6.8 ps, targets 0 and 5 ps
    [INFO FLW-0931] nothing to fix, the routed database passes unchanged

Results
-------

Detailed routing ended with no marker, and the sign-off run passed every
check. Its only failures were the four pending rows of pass 2, whose items
now pass, so the rows were removed.

=========================  ================  ================
Figure                     pass 2            pass 5
=========================  ================  ================
Setup at SS                +4.8              +9.3
Hold at FF                 -11.5             +6.8
Clock skew                 29.5              45.5
Clock slew at TT           64.6              24.6
Port register offset       under 45.45       25.0
Drop, worst rail           1.34%             0.40% (2.78 mV)
Power                      54.5 mW           54.7 mW
Utilization                54.4%             54.6%
Wire length                222,493 um        223,623 um
Router and deck markers    0                 0
=========================  ================  ================

The project's own checks on the final netlist::

    make lane-scan            SCAN PASS (4 chains), 72 s
    make lane-scan-broken     SCAN FAIL chain 1 on the cut copy, as it must
    make lane-netsim          NETSIM PASS fri_lane, 7 s
    make lane-netsim-broken   NETSIM FAIL fri_lane: 512 unknown or unexpected control values, as it must

Unchecked: the flat timing of the lanes inside the top, which needs the top's
final netlist.
