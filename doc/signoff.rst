Umangite-FRI sign-off
=====================

The engine is signed off by the machine's ``signoff`` command, one run for each
level. ``signoff/fri_lane.toml`` judges the lane on its own, with its port
budgets. ``signoff/fri_engine.toml`` judges the top with the lane as a hardened
macro (its abstract, its Liberty views of each corner and its GDS), and it needs
the lane's own run to have passed first. Both read the specification's limits
from the locked ``*.limits.toml`` files. Only a run that ends in SIGNOFF PASS is
signed off. A run that ends in SIGNOFF OPEN has every failing item listed in
``signoff/pending`` with its figure and reason.

``make signoff`` builds both levels from the checkout to GDS, runs the lane's
sign-off, then the top's, and then the checks below, which cover what the
command does not measure. Every check exits non-zero on an unmet figure, and
also on a missing file, a report line it cannot parse, or a tool that fails.
``make -k`` lets all of them run before make reports the failures.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - What is judged
     - Limit
   * - ``check-flat-timing``
     - setup and hold of the flat design, the exchange hop both ways, and core
       skew over every clk_core register of the top and the lanes, at SS and
       FF in func and shift
     - no negative slack, core skew 100 ps
   * - ``check-figures``
     - lane utilization, channels between lanes, SLVT share of each level, and
       the sum of both levels' IR drop on each rail
     - 70%, 12 um, 35%, 2.5%
   * - ``lane-scan``, ``engine-scan``
     - a pattern flushed through every scan chain of a final netlist in shift
       mode, the lanes' chains included at the top
     - every bit back at ``scan_out``
   * - ``lane-netsim``, ``engine-netsim``
     - a four-state simulation of a final netlist from unknown flip-flops,
       with the resets at their minimum lengths
     - no control output unknown after reset
   * - ``test-checks``, ``lane-scan-broken``, ``engine-scan-broken``,
       ``lane-netsim-broken``, ``engine-netsim-broken``
     - each check run on a doctored input
     - each must fail

Flat timing
~~~~~~~~~~~

The sign-off command times each level by itself, with the lane as its Liberty
view at the top, so core skew across the lanes' registers and the exchange hop
can only be judged flat. ``flow/check/flat_timing.py`` runs
``flow/check/flat_timing.tcl`` in OpenSTA for each corner and mode. A run links
both final netlists, reads the top's SPEF and a copy of the lane's SPEF under
each of the eight instances, reads the mode's top SDC with the trees built, and
propagates the clocks. The fakeram arcs carry the lane's 10% derate. A
register's clk_core arrival is the mean of its early and late arrival, and core
skew is the latest less the earliest over every core flip-flop of the top and
the lanes. The shift SDC leaves ``scan_en`` free, as sign-off reads it,
because OpenSTA passes no rising edge through a clock gate whose test enable is
constant, which would leave most shift paths untimed. A free ``scan_en`` times
the shift paths and the capture paths together at the shift period.

Figures
~~~~~~~

``flow/check/figures.py`` reads both final databases and both sign-off reports.
Lane utilization counts cells and macros over the lane's core, without fill,
tap and decap cells. It started at 52% in the floorplan, and the check fails
above 70%, which leaves the cells room to grow by about half before the outline
has to change. The channels are the gaps between neighbouring lanes of a row.
The SLVT share counts a level's own standard cells. Each level's own share of
the IR drop (2.0% at the top, 0.5% in a lane) is judged by that level's sign-off
run. This check adds the two drops on each rail and holds the sum to 2.5%.
