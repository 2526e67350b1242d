fri_engine passes 3 and 4: ports through the channel mouths, routing to GDS
=========================================================================

This record covers the top from the floorplan to the final GDS on the
signed-off lane (fri_lane pass 5). Every stage used 8 threads. Slack is in
ps, setup at SS and hold at FF; figures marked *est.* come from the flow's
placement or global-route estimate.

* Pass 3 ran the scripts of commit ``6c8b415`` from an empty build folder in a
  clean checkout, and was stopped in detailed routing.
* Pass 3b added the reach buffers of commit ``168e0c9`` and was stopped in
  detailed routing.
* Pass 4 is the scripts of commit ``17928bd``, built by ``make signoff`` from an
  empty build folder (the lane included); the stages up to placement are those
  of commit ``dd56545``, whose global route was also run and stopped.

What pass 2 showed
------------------

After pass 2's global route the worst endpoints were lane scan inputs
(-321 ps) and the challenge data (-141 ps). Both paths started at ports on the
north edge, over a north lane, and reached the spine only across 128 um of
lane where no buffer can stand. The port drove the whole crossing (51 to 53
fF, 217 to 261 ps at the port), and the buffers after it were strung along
the spine's edge. The pass-2 record put the scan case down to the lanes' 50%
scan budget; the path shows that the lane's own setup at ``scan_in`` is 66 ps
after its clock pin, well inside that budget, and that the top's wire takes
the time. The lane was not changed.

Changes in pass 3
-----------------

* Pins (``pins.tcl``). Each lane's four chains leave on its own side of the
  die through the mouth of its column's channel: the west gap, the first
  channel, the third channel and the east gap. The top's chains leave through
  the mouth nearest their strip, and ``chal_valid``, ``chal_ready`` and chains
  40 to 42 through the centre channel beside the clocks, with ``clk_core``
  still at its exact middle. The challenge data flank the centre channel on M5
  and M7 at half the pitch (within 22 um of it), and the AXI4-Lite ports follow
  east of them (within 57 um).
* Global routing is a stage of its own, saved as ``grt.odb``, and M2 and M3
  get adjustments of 0.5 and 0.4: in pass 2, M2 carried 480 of 1,467 mm of
  wire and most of the router's 22,777 markers after its first pass.
* The ECO stage reads the func SDC again on extracted parasitics before it
  repairs (``eco_sdc.tcl``), so that the port budgets count from the register
  that is nearest the mean on the routed layout.

Pass 3
------

After placement repair the worst endpoint had +5.6 ps *est.* (an egress output
register). After the tree's repair, setup read -16.9 ps *est.* (31 endpoints,
the worst the hash stage's second clock gate, whose enable comes from
``rst_fabric_n``); hold repair added 7,352 buffers. Global route: no overflow;
usage of M2 to M7 35.8%, 17.3%, 23.2%, 13.2%, 19.9% and 4.2%; 1,525 mm of wire;
296 setup endpoints before repair and 44 after it, the worst at -213.0 ps
*est.* from ``in_data[202]`` to its ingress register. The router's first pass
left 18,375 markers (pass 2: 22,777) and its second 2,716.

Pass 3b: reach buffers
----------------------

``clock_reach.tcl`` hung registers farther than 40 um from their leaf buffer
on buffers of their own (65 registers on 27 buffers). The tree:

::

    [INFO FLW-0990] 763 clk_core leaves from 410.6 to 608.4 ps (SS), target 460.2
    [INFO FLW-0992] 45 clock gates, 45 buffers ahead of them
    [INFO FLW-0991] 8 leaves delayed by 8 buffers, now from 453.3 to 591.7 ps (SS)
    [INFO FLW-0984] lanes' registers at 547.4 ps (SS): 318.7 at the pins and 228.8 inside
    [INFO FLW-0985] clk_core registers at 554.4 ps (SS) after 5 delay buffers, against 547.4

On the placement estimate the top's clk_core registers arrived between 541.6
and 679.9 ps at SS (median 555.8). The eighteen latest, from 584 ps on, were
crossbar ``rx_valid`` and ``rx_kind`` and sequencer status registers; without
the reach buffers the latest read 667 ps, so the buffers did not bring them
in. In clk_fabric the hash stage's two valid registers arrived at 400 and
454 ps against 315 to 344 for the rest.

Global route took 55 minutes on that machine. With global-route parasitics
573 endpoints missed setup and repair left 221, the worst at -209.8 ps from
``in_data[309]`` to its ingress register. Repair after global routing had put
two buffers on the port's net where it crosses the south lane; legalization
moved one to the spine's edge 9 um off the straight line and the other 76 um
west, and the wire went there and back: 335 ps at the port (60 fF) and 131 ps
in the first buffer, 550 ps in all from the port to the register. The budget
also counted from a register whose clock arrived at 635 ps, 92 ps after the
capturing register's: the clock tree stage chose it on its placement
estimate.

Changes in pass 4
-----------------

* Global routing keeps the signal port nets out of repair
  (``pre_global_route.tcl``: ``setDoNotTouch`` on them), so that no buffer is
  put on a port's net where it crosses a lane. A global route of commit
  ``dd56545`` (which equals pass 4 up to the tree) inserted 105 buffers in 94
  nets for slew where pass 3b had inserted 452, found 548 setup endpoints and
  left -45.9 ps *est.* after repair (worst an ingress ``slot_data``
  register). It was stopped in detailed routing when the tree below was
  changed.
* The tree (``clock_late.tcl``). The late registers were the few ungated
  ones of the spine: most of its registers sit behind clock gates, so the
  ungated ones lie scattered along the lanes' edges, and the tree builder
  reached them over long buffered wires after a level-1 node. The clock path
  of ``u_xbar.rx_valid[0]`` at SS, placement estimate:

  ::

      clkbuf_1_0_1_clk_core_regs   (363.8 140.9)  out 470.6 ps
      wire23127                    (290.8 148.0)  out 523.6 ps
      max_length23126              (229.8 147.7)  out 601.1 ps
      clkbuf_reach_16              ( 93.7 136.1)  out 674.3 ps

  Each register of an ungated tree more than 30 ps after the 90th percentile
  of that clock's leaf means now hangs, with its leaf's others within 40 um, on
  a buffer of its own fed from a nearby pin of the same ungated tree that
  arrives early enough; clk_core's balancing then delays it like any early
  leaf, and clk_fabric's get their delay buffers in the same script.
