fri_engine pass 6: the strips' legalization and M7 over the lanes
==================================================================

Pass 5 reached the tree stage with good estimates, but its global route did
not converge. Pass 6 finds two causes, one in legalization and one in the
global router's view of M7 over the lanes, and fixes both. It also rebuilds
the lane's timing views, whose output arcs were late, and cuts setup from the
scan inputs in the functional mode. Every stage used 8 threads, on the
signed-off lane (fri_lane pass 5) with rebuilt views. Slack is in ps, setup at
SS and hold at FF; *est.* marks the flow's placement or global-route
estimate.

* Trial 6a ran the scripts of commit ``eb7b15b`` with the lane's old views,
  in a build folder of its own. Its global route was run a second time, from
  its tree-stage database, with the scripts of commit ``b3a61d1``.
* Pass 6 ran the scripts of commit ``b3a61d1`` from synthesis, with the
  rebuilt views.
* Trial 6b ran the scripts of commit ``fa86c69`` through global route, in a
  build folder of its own, while pass 6 was in detailed routing.

Cells in the strips
-------------------

Global placement leaves some spine cells over the south lanes, pulled south
by the port buffers at the pins. In pass 5 the strips' keep-outs were lifted
before the first legalization, which then put those cells in the strips'
rows, the nearest legal places: 118 cells in trial 5f, inverters of output
paths and the repair buffers on their nets. Each such net ran from the spine
over the lane to the strip and back.

The port buffers and the spine-edge buffers are now legalized first, with
every other cell held where global placement left it (2,741 cells moved, by
0.9 um at most). The rest is then legalized with the keep-outs up, which
sends the cells over the lanes to the spine, and the keep-outs are lifted for
the later stages. A count of cells in the strips other than port buffers and
taps is logged after placement and after the tree::

    [INFO FLW-0956] after global placement: 0 cells in the edge strips besides port buffers and taps
    [INFO FLW-0956] after the clock tree: 0 cells in the edge strips besides port buffers and taps

Placement took about 11 minutes from global placement to the placed design,
against about 25 in pass 4.

That count was wrong. It took a cell as a port's buffer when any of its nets
had a port, and the supply nets have ports, so it could not find a cell.
Counted over signal nets, and over every row outside the spine, pass 6 had
257 such cells after global placement and 480 after global route. The
legalizer had put them in the gaps at the west and east ends, a few rows wide
beside the lanes, the nearest rows to where global placement had left them
over a lane or in a strip. They were inverters of output paths and the
repair buffers on their nets, which ran from the spine down the gap and back.
One ingress path of slot 0 went from its spine-edge buffer at x = 61 um down
the west gap to y = 8 um and back up to the spine.

Trial 6b moves every cell outside the spine straight to the spine's edge on
its side before the second legalization (638 cells)::

    [INFO FLW-0957] 638 cells outside the spine moved to its edge
    [INFO FLW-0956] after global placement: 40 cells outside the spine besides port buffers and taps

After its tree, 45 cells stand within 10 um of the spine's edge, most beyond
its east end beside the ingress registers of slot 3, and 41 are input
buffers in the strips that the tree stage's hold repair has put behind a
hold buffer at their port.

M7 over the lanes
-----------------

Trial 6a's global route converged after 17 extra iterations, but setup read
-697.4 ps in the repair that followed, which was stopped. The congestion report of its fifth and tenth iterations
listed 418 nets with overflow, all of them the crossing nets between a port
buffer and its spine-edge buffer, in tiles of zero capacity over the lanes.
The M7 straps lie 10.8 um apart and did not cover those columns, and the
lane's abstract obstructs M1 to M6 only.

On a copy of trial 6a's tree-stage database with every other signal net
removed, three of these nets were routed alone:

=============================================  ==========================
Routing layers                                 Route of the three nets
=============================================  ==========================
M2 to M7 (the flow's)                          M2 and M3, through the channels, up to 81 um aside
M2 to M7, no grid                              the same
M2 to M7, lanes removed                        straight, on M2 and M3
M2 to M8                                       straight over the lane on M7
M2 to M8, M8 at no capacity                    straight over the lane on M7
=============================================  ==========================

The router takes M7 over a lane as blocked when M7 is the top routing layer:
the lane obstructs M6 below it and no layer above it is in range. Every wire
that must cross a lane was routed round it. The same detours gave pass 4b its
port nets up the channels and their slew misses. The global router now has
M8 in range at no capacity (``routing_layers.tcl``), so no signal wire is put
on M8, and the detailed router and the ECO's route are set back to M2 to M7
before they run.

Trial 6a's global route again, from its tree stage with the old views::

    [INFO GRT-0102] Start extra iteration 5/30
    M7             2903977        262487            9.04%             0 /  0 /  0
    Total         14417980       2482461           17.22%             0 /  0 /  0

Its worst paths after the global route's repair were outputs (-70.2 ps *est.*,
``out_data[11]``), launched by the egress output registers on a gated branch
that arrived about 96 ps after the top's mean, and an ingress register of slot
0 (-62.0 ps *est.*) 250 ps of wire along the spine from its spine-edge buffer.

Lane views and the scan inputs
------------------------------

A study of pass 4b's flat hold miss into ``g_entry[3].g_slot[3]`` found that
the lane's Liberty views were written after a timing report had computed the
outputs' arrivals with the views SDC's 10 fF load, and that the model writer
added its own load delay to them. Every output arc was 13 ps late at FF and
27 ps at SS. The views are now written before any report and were rebuilt;
only the output arcs changed. The tree stage's hold repair now sees the
exchange hops as they are: 788 hold buffers against 573 in trial 6a.

The functional SDC now cuts setup from the ``scan_in`` ports, with a
structural proof on the final netlists (``check-scan-func``), since those
paths carry no data while ``scan_en`` is 0 (review item R25).

Results
-------

======================================  ================  ====================  ====================
Stage                                   Trial 6a          Pass 6                Trial 6b
======================================  ================  ====================  ====================
Tree stage, setup *est.*                -66.2             -51.2                 +6.4
Tree stage, hold *est.*                 +10.0             +10.0                 +9.7
Hold buffers at the tree stage          573               788                   596
Global route, extra iterations          17 (5 again)      5                     4
Global route, overflow                  0                 0                     0
After global route's repair *est.*      -697.4 (-84.8)    -58.0, 2 endpoints    +5.7, none failing
======================================  ================  ====================  ====================

Trial 6a's first figure is from its repair, stopped; the one in
parentheses is from its second global route. Trial 6b's global route ended
with M7 9.0% used and 16.5% of all tracks against pass 6's 17.2%, and its
repair took the worst endpoint from -70.2 ps to +5.7 ps *est.* Pass 6 went on
to detailed routing before trial 6b had been run; the next pass starts from
trial 6b's scripts.

Pass 6's congestion map after global route peaks at 98% of the M2 to M7
tracks in 2 um tiles, at the spine's south edge behind the ingress columns
(``runs/img/fri_engine_pass6_congestion.png``).

Detailed route, ECO and final
-----------------------------

Pass 6 was routed from its global route. The detailed router ended with no
marker after six passes (16,521, 2,790, 2,356, 123, 8, 0) in about two hours
at 8 threads, with 1,407.7 mm of wire and none on M8 or M9.

On its own extraction the routed top read -77.1 ps setup at SS and -84.5 ps
hold at FF. The ECO stage took 43 delay buffers out of late clock branches
(clk_core's mean moved from 581.5 to 576.0 ps at SS, with 204 registers still
more than 40 ps after it), buffered 184 nets for slew and fanout, resized 70
cells for setup and added 449 hold buffers. Its route ended with no marker,
and it left on its own extraction::

    [INFO FLW-0933] ECO exit: setup -55.3 ps, hold -27.0 ps

Sign-off of the pass-6 layout
-----------------------------

``signoff run`` ran on the pass-6 layout, with a copy of the configuration
whose files point at pass 6's build folder and without ``--record``; it is a
trial and its figures are not in runs/signoff.csv. Its timing failures:

.. code-block:: text

    fail setup/func/SS: -0.040058 ns, in_data[38] to u_ingress.g_slot[0].slot_data[38]; 3 of 16967 endpoints
    fail output_setup/func/SS: -0.022379 ns, u_egress.g_out[3].stored[124] to out_data[508]; 9 of 1133
    fail hold/func/TT: -0.002655 ns, g_lane[5].u_lane/tx_data[47] to u_egress.g_entry[6].g_slot[1].stored[47]; 4
    fail hold/func/FF: -0.027009 ns, the same path; 220 of 17002 endpoints
    fail setup/shift/SS: -3.2509 ns, scan_en to u_egress.g_out[1].stored[53]/SE; 2258 of 24910 endpoints
    fail slew/func/SS: 6041 pins over; worst u_xbar.rx_addr[4]/SE 0.4383 ns (at most 0.32)
    fail slew/func/TT: 35 pins over; worst _18790_/A 0.4013 ns

The same run failed two more checks::

    fail port_skew/func/SS/clk_core: 0.049872 ns (at most 0.04545), u_ingress.g_slot[2].slot_data[13]/CLK at 0.591, mean 0.5411; 78 of 1095 port registers over
    fail drop/VDD: 30.907 % (at most 2), 216 mV at port_cross_524 (644.463, 128.79)

VSS's drop passed. The VDD figure stands at one spine-edge buffer in the row
next to the south lanes, which points to a stretch of that row's VDD rail
without a via to the grid, rather than to the grid's strength; it was not
analysed further. The run ended in SIGNOFF FAIL with 23 checks passed, DRC
(3,908 s), LVS, routing, equivalence, RTL, gate simulation, bench, coverage,
mutants, power, grid, placement, macros, sdc, exceptions, constrained and the
die-area goal among them. Beside the failures above, levels failed because
the lane's recorded sign-off predates the pass-through's change in
``rtl/hash_pipe.sv`` (review item R18), so the lane's sign-off must run again,
and record failed because the trial has no row in runs/signoff.csv. The
crossing check of this run failed as described below; with the changes that
followed it, a run of the crossing, slack, electrical, sdc, exceptions,
constrained and clocks checks on the same layout passed crossings and no
longer found the shift-mode setup misses from ``scan_en``.

Against pass 4b, setup at SS went from -85.6 ps on 178 endpoints to -40.1 ps
on 3, the outputs from -31.9 to -22.4 ps, and the slew misses at TT from 518
pins to 35. The worst pins at TT and FF are the output-path inverters that
pass 6 left in the end gaps (``_18790_``, ``_18779_``), which trial 6b moves
into the spine.

New misses came with the changes:

* Hold at FF from the lanes' exchange outputs into the egress slots (-27.0
  ps, 220 endpoints). The rebuilt lane views show these hops as they are,
  where the old views hid 11 to 13 ps of them.
* ``scan_en``. With ``scan_en`` free in the shift SDC, its tree missed setup
  in the shift mode by up to 3.25 ns at SS and its SE pins missed the slew
  limit at SS (6,041 pins at 0.438 ns). The ECO's slew repair of the tree did
  not hold at SS. The same run's crossing check read 2,992 functional
  crossings between the clock ports in the shift mode, and one synchronizer
  that can glitch, because it took ``scan_en`` as 0 there. The shift SDC holds
  ``scan_en`` at 1 again since this run; the tree itself needs a planned
  build like ``out_ready``'s.
* The crossing check took the ``scan_in`` ports as asynchronous in the
  functional mode once setup from them was cut (32 crossings into the lanes'
  scan inputs). The configuration now lists them as a static crossing, with
  ``check-scan-func`` as its proof; the command prints such an entry as not
  verified.

Flat timing and checks on the pass-6 layout
-------------------------------------------

``make check-flat-timing`` on pass 6's and the lane's final layouts failed 14
items: core skew across the hierarchy 125.8 ps at SS and 101.9 ps at FF
(limit 100; latest register ``u_egress.g_entry[0].g_slot[3]`` at 597.1 ps,
earliest a lane register at 471.3 ps), setup -40.06 ps at SS on ``in_data[38]``
(equal to sign-off's), hold -35.76 ps at FF from ``g_lane[5]`` into
``u_egress.g_entry[6].g_slot[1]`` (sign-off, through the views: -27.0 ps), and
in the shift mode the ``scan_en`` tree's -3,250.9 ps. ``make check-scan-func``
passed (43 ports, 277 repeaters on ``scan_en``'s side) and the chain trace
passed on all 43 chains.

Pictures
--------

* ``runs/img/fri_engine_pass6_layout.png``: the final layout, with M7 wires
  straight over the lanes from the strips to the spine.
* ``runs/img/fri_engine_pass6_spine_centre.png``: the spine's centre, the
  exchange register and crossbar.
* ``runs/img/fri_engine_pass6_south_strip.png``: a south edge strip with its
  port buffers.

What is open after pass 6
-------------------------

* The next pass starts from trial 6b's scripts, met at global route.
* Hold from the lanes into the egress slots at FF, and the core skew across
  the hierarchy: the egress slot 3 branches arrive latest, and the ECO's
  removal of delay buffers left 204 registers more than 40 ps after the mean.
* ``scan_en``'s tree at SS.
* Setup into ingress slot 0 (-40.1 ps). In pass 6 these paths ran from the
  spine-edge buffer down the west gap and back, which trial 6b removes.
* Port skew of clk_core at SS (49.9 ps against 45.5, 78 port registers,
  the worst in ingress slot 2).
* VDD drop of 30.9% at a spine-edge buffer in the row beside the south lanes.
