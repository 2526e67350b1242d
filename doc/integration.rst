Umangite-FRI integration notes
==============================

``fri_engine`` is a hard block of 726.84 x 363.42 um in ASAP7 with eight
``fri_lane`` partitions inside. It runs on three clocks with one synchronous
reset each, and its ports and registers are given in *Umangite-FRI interface*.
These notes give what the chip around it must provide and what it may assume.
The files handed over are listed in *Umangite-FRI hand-off*.

The port strips, pins, power grid and figures described below are those of
run fri_engine pass 16, a clean ``make signoff`` at commit ``5051b5a`` that
gave SIGNOFF PASS at both levels, and the hand-off was collected from that
build.

Clocks
------

==============  ========  =======================================================
Port            Period    Source
==============  ========  =======================================================
``clk_core``    909 ps    the accelerator's core clock
``clk_axi``     1,818 ps  ``clk_core`` divided by 2 in the accelerator's clock
                          unit, rising edges aligned with those of ``clk_core``
``clk_fabric``  1,000 ps  the fabric clock, asynchronous to both
==============  ========  =======================================================

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous, with 25 ps
of port skew added to their setup and hold uncertainty. The chip must keep the
rising edges at the two ports within 25 ps of each other, either way round, at
every corner of the sign-off: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). A larger skew is not covered by the block's sign-off. ``clk_fabric`` meets the
other clocks only in the challenge buffer's synchronizers and needs no
alignment.

Resets
------

The resets are synchronous and active low, so a domain's clock must run while
its reset is held. Each reset must stay low for at least its minimum length:

==================  ========================  ========
Reset               Minimum                   In time
==================  ========================  ========
``rst_core_n``      16 ``clk_core`` cycles    14.5 ns
``rst_axi_n``       8 ``clk_axi`` cycles      14.5 ns
``rst_fabric_n``    8 ``clk_fabric`` cycles   8 ns
==================  ========================  ========

At power-up all three are held low together, with the clocks running, for at
least 14.5 ns, which covers every minimum. They may then be released in any
order. The challenge buffer opens (``chal_ready`` high) only when both the core
and the fabric domain are out of reset, and a ``START`` before that is refused
with code 6, so software waits for ``STATUS.CHAL_RESET`` to read 0 before its
first job.

Each reset may also be asserted alone, in any cycle. What each does alone is in
*Umangite-FRI interface*, section *Resets*. For the system this means:

* After ``rst_core_n`` the running job is gone, along with the resident tile and
  any egress beats not yet taken. Software repeats any ``BASIS_CMD`` that was
  answered with ``SLVERR`` and runs the job again from ingress. Basis images
  answered with ``OKAY`` stay in the basis memories, since no reset clears the
  macros.
* After ``rst_fabric_n`` the running job ends with code 7, and the pass-through
  carries no beat presented during the reset. Beats presented from the first
  cycle after the reset on are carried.
* After ``rst_axi_n`` the registers and ``irq`` are cleared and a waiting
  response is dropped, but a running job goes on. Software sets ``IRQ_EN`` and
  ``JOB_CFG`` again and reads ``STATUS`` to find out whether a job is still
  running.

A core or a fabric reset empties the challenge buffer on both sides, and the job
that it aborts releases nothing. The transcript hash engine must then push
again, in their original order, every challenge that it had pushed and that no
completed job has released. The block cannot ask for the resend itself, so the
chip's reset controller or software must start it. An AXI reset alone leaves the
buffer untouched.

Port budgets
------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 10 fF. The chip gets the outside share of each cycle below, counted
from the mean clock arrival at the block's port registers, which the Liberty
views include. The minimum outside delay is 0 at every port. The block meets
hold on inputs that change at that clock edge, and the chip must meet hold on
outputs that may change at it.

=================================  ================  =======  ========
Ports                              Clock             Outside  In time
=================================  ================  =======  ========
``in_*``, ``out_*``                ``clk_core``      40%      363.6 ps
``sts_*``, ``rst_core_n``          ``clk_core``      50%      454.5 ps
``chal_*``                         ``clk_fabric``    50%      500 ps
``hash_in_*``, ``hash_out_*``      ``clk_fabric``    45%      450 ps
``rst_fabric_n``                   ``clk_fabric``    50%      500 ps
``s_axi_*``, ``irq``               ``clk_axi``       45%      818.1 ps
``rst_axi_n``                      ``clk_axi``       50%      909 ps
``scan_*``, chains 0 to 39         ``clk_core``      50%      454.5 ps
``scan_*``, chains 40 and 41       ``clk_fabric``    50%      500 ps
``scan_*``, chain 42               ``clk_axi``       50%      909 ps
every port in shift mode           scan clock        50%      5,000 ps
=================================  ================  =======  ========

Pins
----

``flow/fri_engine/pins.tcl`` places every pin on the die's edge. Coordinates
are from the south-west corner, and the abstract gives each pin's exact shape.
Lane ``s`` and lane ``s + 4`` form column ``s``, which spans
x = 8.2 + 180.09 s to 178.3 + 180.09 s. The channels between the columns open
at x = 183.3, 363.4 and 543.5, and the gaps beside the outer lanes at x = 4.1
(west) and 722.7 (east).

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Pins
     - Layers
     - Place
   * - south
     - ``in_data`` and ``out_data`` of element slot ``s``, bits alternating
     - M7
     - under column ``s``
   * - south
     - ``in_valid``, ``in_ready``, ``out_valid``, ``out_ready``, ``sts_*``
     - M7
     - centre channel, x = 358.4 to 368.4
   * - south
     - chains 16 to 31 (lanes 4 to 7)
     - M7
     - the west gap, the first and third channels and the east gap
   * - north
     - clocks, resets, ``scan_en``, ``chal_valid``, ``chal_ready``, chains 35,
       36, 40, 41 and 42
     - M7
     - centre channel, ``clk_core`` at x = 363.42
   * - north
     - ``chal_data[63:0]`` west of the centre group, ``chal_data[127:64]``,
       ``s_axi_*`` and ``irq`` east of it
     - M5, M7
     - x = 336 to 426
   * - north
     - chains 0 to 15 (lanes 0 to 3), 32 to 34 and 37 to 39
     - M7
     - the same four openings as in the south
   * - west
     - ``hash_in_valid``, ``hash_in_data``
     - M4, M6
     - y = 129.7 to 233.7
   * - east
     - ``hash_out_valid``, ``hash_out_data``
     - M4, M6
     - y = 129.7 to 233.7

The south and north edges hold a strip of rows between the pins and the lanes,
1.08 to 7.02 um from the edge. Every port of those edges that has a buffer gets
it in the strip right behind its pin, so the wire from the pin to the buffer
stays short. The clocks have no port buffer, and the lanes' own scan ports run
straight to the lanes.

Power
-----

The supplies are ``VDD`` and ``VSS``, presented on the block's M9 straps. The
block's drop analysis assumes one bump per rail every 50 um in both directions,
the VSS array offset from the VDD array by 25 um in x and y, which gives 105
VDD and 98 VSS bumps. Each bump feeds its rail at four points across a 16 um pad
on every M9 strap of that rail under it. ``flow/fri_engine/bumps.py`` derives
these points from the final layout into ``signoff/fri_engine.power.toml``. The
figures hold for that bump pattern only, so a package with other bumps must be
analysed again.

The specification's static drop limit of 2.5% per rail is used up inside the
block, because the drops of the two levels add. The top gets 2.0%, from the
bumps to the lanes' M6 pins, and a lane 0.5%, from those pins to its rails
(``signoff/fri_engine.limits.toml`` and ``signoff/fri_lane.limits.toml``). The
block therefore assumes the nominal voltage at the bumps, and any drop in the
package and bumps is the chip's own and comes on top. The 80 SRAM macros count
2.0 mW each, and the logic's power comes from the workload run.

Layers
------

==========  ==================================================================
Layer       Use
==========  ==================================================================
M1 to M6    inside the lanes, their cells, signals and grid
M1, M2      rails of the top's rows
M2 to M7    the top's signals, with M7 alone over the lanes
M5, M6      the top's strap pairs every 5.4 um, in the spine and the edge strips
M7          strap pairs every 5.4 um, 0.544 um wide, which also feed the lanes'
            M6 supply pins
M8          strap pairs every 10.8 um, 2.0 um wide
M9          strap pairs every 12.8 um, 2.0 um wide, the supply pins
==========  ==================================================================

No routing layer is left free over the block. The abstract blocks M1 to M9 over
the whole outline, so the chip routes no signal across it and reaches the
supplies only from above M9, through V9 and the pad layer onto the M9 straps.

Halo
----

Only the pins reach the block's edge, 0.5 um deep. Its rows, rails and straps
stop 1.08 um inside the edge to keep clear of the pins' shapes. The chip keeps
the same 1.08 um around the block free of its own cells, rails and straps, and
enters it only with the wires to the pins. The port budgets assume the chip's
drivers and loads stand at the pins, so its port registers and buffers should be
placed just outside that halo.

Scan
----

The block has 43 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 31 run
through the lanes, four a lane, chains 32 to 39 through the top's core
registers, 40 and 41 on ``clk_fabric`` and 42 on ``clk_axi``. Each chain stays
within one clock domain, and the hand-off's scan table gives every chain's
length.

In functional mode ``scan_en`` is held at 0, and the functional constraints
hold it there by case analysis. In shift mode every clock port carries the
100 MHz scan clock in phase, and ``scan_en`` is 1. The shift constraints time
``scan_en`` as an input against ``clk_core`` with half the shift cycle
outside, rather than holding it, so that its buffer tree and the clock gates'
test enables are checked. The tester must therefore set ``scan_en`` at least a
shift cycle ahead of the first shift edge. Only shift is signed off as a test
mode.

SRAM
----

The block uses one SRAM macro, ``fakeram_256x64``, ten in each lane and 80 in
all, and none at the top. The release withdrew the 256 x 128 shape, which
appears nowhere in the block. The kit set-up script's platform copy leaves it
out, so a stray reference fails at link, and integration uses the same script.
The macro has only a typical Liberty view, so the block's timing through it
carries a 10% derate and its figures there are estimates.

Figures
-------

Every figure below comes from run fri_engine pass 16 (commit ``5051b5a``),
whose sign-off runs ended in SIGNOFF PASS on both levels. Figures through
the macros are estimates, since the macro has only a typical view.

=========================  ==============================================  ============
Figure                     Signed off                                      Run
=========================  ==============================================  ============
Outline                    726.84 x 363.42 um (264,148 um2)                fixed at RTL
                                                                           freeze
Top cell area              6,388.2 um2, the lanes left out                 pass 16
Lane cell area             3,904.0 um2 a lane, with 10 macros              pass 16
Power on the workload      460.0 mW at TT, 437.2 mW in the 80 macros       pass 16
Setup slack at SS          +1.7 ps inside, +13.0 ps at the outputs         pass 16
Setup slack at TT          +128.1 ps inside, +81.3 ps at the outputs       pass 16
Setup slack at FF          +177.6 ps inside, +125.4 ps at the outputs      pass 16
Hold slack, worst          +24.2 ps at SS, +14.8 ps at TT, +9.9 ps at FF   pass 16
Port registers' skew       clk_core 40.0 ps, clk_fabric 37.1 ps,           pass 16
                           clk_axi 12.9 ps at SS
Core skew, flat            95.21 ps at SS, 77.62 ps at FF                  pass 16
Drop, top's share          VDD 1.823%, VSS 1.854%, against 2.0%            pass 16
Drop, top plus lane        VDD 2.185%, VSS 2.252%, against 2.5%            pass 16
Round of a full tile and   268 and 9 cycles, on RTL and on the final       pass 16
fold latency               netlists (``make engine-rate``)
=========================  ==============================================  ============
