Umangite-FRI specification
==========================

Umangite-FRI folds binary-field FRI codewords. A tile of 4,096 codeword
elements is loaded from the DMA fabric into eight lanes, folded by one round for
each sumcheck challenge, and its live elements are sent back out. Each lane folds
one pair of 128-bit elements per cycle at 1.1 GHz, so a round of a full tile
takes 256 cycles plus the pipeline fill. The engine (``fri_engine``) is eight
copies of one hardened lane (``fri_lane``) around a top level that holds the
exchange crossbar, the round sequencer, the challenge buffer and the register
file. It is built in ASAP7 for the new SRAM release, in which every 128-bit bank
is two ``fakeram_256x64`` macros. What is seen at the ports and registers is
given in *Umangite-FRI interface*, and the lane's ports and cycle timing in
*fri_lane*.

Arithmetic
----------

Tower field
~~~~~~~~~~~

Elements are 128-bit words of the binary tower field. T0 is GF(2), and each
level doubles the width::

    T(k+1) = T(k)[X(k)] / (X(k)^2 + X(k-1) X(k) + 1)      with X(-1) = 1

so T7 has 128 bits. An element of T(k+1) is a pair (a0, a1) of T(k) elements
standing for a0 + a1 X(k), with a0 in the low half of the word. Unrolled, bit
``i`` of a word is the coefficient of the product of those X(k) whose ``k`` is a
set bit of ``i``. Bit 0 is 1, bit 1 is X(0), bit 2 is X(1), bit 3 is X(0) X(1)
and bit 64 is X(6). Addition is XOR.

Two small products are handy when a model is brought up. X(0) X(0) = X(0) + 1,
so 0x2 times 0x2 is 0x3, and X(1) X(1) = X(0) X(1) + 1, so 0x4 times 0x4 is 0x9.

Multiplier
~~~~~~~~~~

For a = (a0, a1) and b = (b0, b1) in T(k+1) we form three half-width products
and combine them::

    m0 = a0 b0        m2 = a1 b1        m1 = (a0 + a1)(b0 + b1)

    low  = m0 + m2
    high = m1 + m0 + m2 + m2 X(k-1)

The last term is a multiply by the generator of T(k), which is linear. For
x = (x0, x1) in T(k) it gives (x1, x0 + x1 X(k-2)), and the inner multiply
recurses down to X(-1) = 1, so the whole step is a fixed XOR network. At the
lowest level X(-1) = 1 and the two m2 terms cancel. Using three products at all
seven levels needs 3^7 = 2,187 one-bit products instead of the 16,384 of a
schoolbook multiply, and everything else is XOR trees. ``gf128_mul`` is
pipelined in three stages.

Fold
~~~~

A pair (lo, hi) of round ``r`` with challenge ``c`` and twiddle ``t`` folds to::

    folded = lo + (c + t)(lo + hi)

As a quick check, c + t = 0 gives lo and c + t = 1 gives hi.

Twiddles
~~~~~~~~

The twiddle of a pair is the image of its domain point under the round's
subspace polynomial. That map is linear over GF(2), so for each codeword round
software gives every lane an offset and one image for each bit of the pair index
``j``. The twiddle of pair ``j`` is the offset XOR the images of the set bits of
``j``. The index images are the same in every lane and can be written to all
lanes at once, while the offset carries the lane's own bits of the domain point
and differs from lane to lane.

The lane visits pairs in Gray order, j = i xor (i >> 1) for i = 0, 1, 2 and so
on. Consecutive Gray codes differ in bit ctz(i), so each twiddle is the previous
one XOR a single image. That is one basis read and one 128-bit XOR per pair.

The images live in the lane's basis memory at 16 words per codeword round, in
the layout given under ``BASIS_CMD`` in *Umangite-FRI interface*, section
*Registers*. Word 16r is the offset for round ``r`` and word 16r + 1 + i the image of
index bit ``i``. Twelve rounds use 192 of the 256 words. Round 2, for example,
has 64 pairs and six index bits, so it reads words 32 to 38. Writing ``w32`` for
word 32 and so on, its first pairs are:

===  ===  ===========  =======================
i    j    word read    twiddle
===  ===  ===========  =======================
0    0    32           w32
1    1    33           w32 + w33
2    3    34           w32 + w33 + w34
3    2    33           w32 + w34
4    6    35           w32 + w34 + w35
===  ===  ===========  =======================

A straddling round has one pair per lane group and uses the offset word alone.

Data organisation
-----------------

A tile holds LANES chunks of 512 elements, and lane ``l`` holds chunk ``l``.
LANES is the design's sizing parameter. It is planned at 8 and may be set from 6
to 8 once the first synthesis has been counted, with throughput scaling with it.
Every figure in this document assumes 8. An element keeps its 9-bit position
``p`` within its lane for a whole pass, so its index in the tile's codeword is
512 l + p.

Banks and words
~~~~~~~~~~~~~~~

Each lane has two buffers, A and B, of two banks each. Position ``p`` lies in
bank parity(p), the XOR of its nine bits, at word p[7:0]. Two positions with the
same low eight bits differ in bit 8 and so have different parities, which makes
(bank, word) unique. A round reads its pairs from one buffer and writes the
folded elements to the other, so a read and a write never meet on one macro.

Rounds and stride
~~~~~~~~~~~~~~~~~

Round ``r`` folds the pairs (p, p + 2^r) with ``p`` a multiple of 2^(r+1), and
writes the folded element at position ``p`` of the other buffer. The stride
therefore doubles every round, and after round ``r`` the live elements sit at
the multiples of 2^(r+1). The two elements of a pair differ in bit ``r`` alone,
so they lie in different banks and are read in the same cycle. Round 2, for
example, pairs position 24 (bank 0, word 24) with position 28 (bank 1, word 28).

A round starts only after the previous round's last folded write has been
presented, so a read never meets an element that is still in the pipeline.

Straddling rounds
~~~~~~~~~~~~~~~~~

After round 8 each lane holds one live element, at position 0. Rounds 9, 10 and
11 fold codeword bits 9, 10 and 11, which are the lane bits, so they pair lanes:

=====  ===========  ===========
Round  Lower lane   Partner
=====  ===========  ===========
9      0, 2, 4, 6   1, 3, 5, 7
10     0, 4         2, 6
11     0            4
=====  ===========  ===========

The lower lane's element is ``lo`` and the partner's is ``hi``. The partner's
element travels over the exchange crossbar, the folded element stays in the
lower lane, and the other lanes idle. Round 9 + k needs groups of 2^(k+1) lanes.
Were LANES set below 8, round 9 + k would be allowed only where 2^(k+1) divides
LANES (round 9 alone with 6 lanes, none with 7), and a job asking for more would
be refused with code 3.

Ingress and egress order
~~~~~~~~~~~~~~~~~~~~~~~~

The DMA sends a tile lane-interleaved. Stream element ``q`` goes to lane
q mod LANES at position q div LANES, and a 512-bit beat carries four elements,
so beat ``b`` slot ``s`` belongs to lane 4 (b mod 2) + s at position b div 2.
Stream element ``q`` is thus element 512 (q mod 8) + (q div 8) of the tile's
codeword, and the first beats are:

====  ==============  ==============  ==============  ==============
Beat  Slot 0          Slot 1          Slot 2          Slot 3
====  ==============  ==============  ==============  ==============
0     lane 0, p = 0   lane 1, p = 0   lane 2, p = 0   lane 3, p = 0
1     lane 4, p = 0   lane 5, p = 0   lane 6, p = 0   lane 7, p = 0
2     lane 0, p = 1   lane 1, p = 1   lane 2, p = 1   lane 3, p = 1
====  ==============  ==============  ==============  ==============

Slot ``s`` thus always belongs to lane ``s`` or lane s + 4, the two lanes of
column ``s``, which is what lets each column have its own ingress and egress
slot on the floorplan. With fewer lanes that no longer holds, so a change of
LANES reopens the floorplan and its review.

Egress sends the live elements in the same order. After ``k`` straddling rounds
only every 2^k-th lane holds an element, and egress element ``q`` comes from lane
(q mod (LANES >> k)) << k, so the tile's single beat carries four, two or one
element. The beat layouts are in *Umangite-FRI interface*, section *Egress*.

Jobs, rounds and challenges
---------------------------

Software describes a job in ``JOB_CFG``: the first codeword round ``FIRST``, the
round count ``R`` from 1 to 4, the tile count, and whether each tile is loaded
from ingress or left resident by the previous job. Every tile of a job is folded
by the same ``R`` challenges and with the same twiddles, so the tiles of one job
are codewords on one domain. A codeword that fits one tile is folded in passes
of up to four rounds, the last of which reaches the straddling rounds. A
4,096-element codeword takes three jobs, for example: ``FIRST`` = 0 and R = 4
loaded from ingress, then ``FIRST`` = 4 and ``FIRST`` = 8 with R = 4 on the
resident tile. The three jobs send out 64 beats, 4 beats and one beat with a
single element.

Challenges come from the transcript hash engine into a four-entry buffer. Entry
``i`` takes the ``i``-th challenge modulo 4, and the buffer's read pointer is
called ``base``. Round ``k`` of a job uses entry (base + k) mod 4, and the end
of the job releases its ``R`` entries, which moves ``base`` on by ``R``. Tying
entries to ``base`` rather than to the round number keeps consecutive jobs
apart. A job with R = 3 uses entries 0 to 2, and a following job with R = 2 uses
entries 3 and 0. Only the first tile of a job can wait for a challenge, because
later tiles reuse the same entries.

A job with no tiles, with ``R`` outside 1 to 4, with more straddling rounds than
the lanes allow, or with a resident tile that is not there, is refused with an
error code and releases nothing. A job aborted by a reset releases nothing either.
The codes are listed in *Umangite-FRI interface*, section *Registers*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Unit
     - Level
     - Function
   * - ``gf128_mul``
     - lane
     - three-stage Karatsuba tower multiplier
   * - ``fold_datapath``
     - lane
     - pair sum, twiddle plus challenge, multiply, add low element
   * - ``twiddle_gen``
     - lane
     - Gray-order twiddle accumulator fed by the basis macros
   * - ``pair_sched``
     - lane
     - positions, banks and words for each round, pair order
   * - ``codeword_buf``
     - lane
     - two buffers of two banks, each bank two ``sram_256x64``
   * - ``basis_mem``
     - lane
     - 256 x 128 basis images, 16 words per codeword round
   * - ``lane_ctrl``
     - lane
     - command decode, rx and tx registers, status
   * - ``exchange_xbar``
     - top
     - 8 x 8 by 128-bit crossbar with one register stage
   * - ``ingress``, ``egress``
     - top
     - beat to lane distribution and gather
   * - ``round_seq``
     - top
     - job and round sequencing, challenge use
   * - ``chal_fifo``
     - top
     - four-entry asynchronous buffer, fabric to core
   * - ``axil_regs``
     - top
     - AXI4-Lite register file on ``clk_axi``
   * - ``hash_pipe``
     - top
     - 512-bit pass-through with two fabric flop stages
   * - ``sram_256x64``, ``clk_gate``, ``sync_2ff``, ``reset_pipe``
     - both
     - wrappers for the macro, the clock gate, synchronizers and reset distribution

``gf128_mul`` applies the three-product step of `Multiplier`_ at all seven
levels. Its three register stages split the XOR trees so that each stage fits the
slow-corner budget of `Timing budgets`_.

``fold_datapath`` forms lo + hi and t + c, registers them as multiplier operands,
and adds ``lo``, carried alongside the multiplier, to the product.

``twiddle_gen`` holds the running twiddle. It loads the offset word at the first
pair of a round and XORs in one index image per pair after that.

``pair_sched`` counts the Gray sequence of a round and turns it into the read
words of both banks and the write word, and it sets the lane's role (lower lane,
partner or idle) in a straddling round. It also addresses egress reads.

``codeword_buf`` holds buffers A and B and the pointer ``cur`` to the buffer with
the live elements. It steers the reads to ``cur`` and the folded writes to the
other buffer, and flips ``cur`` when a fold command finishes.

``basis_mem`` holds the basis images. Because its two macros are read in almost
every cycle of a round, an image written over AXI4-Lite is held in a register
and written in the first cycle with no twiddle read.

``lane_ctrl`` registers every input at the lane's edge, decodes commands, holds
the round's challenge, and drives the tx register and the status pulses.

``exchange_xbar`` sits at the spine's centre. In a straddling round it passes
each partner's tx word to its lower lane through one register, which makes the
hop exactly two cycles from tx register to rx register.

``ingress`` writes the four slots of a beat through the column registers to the
lanes' rx ports. ``egress`` issues lane reads against the free entries of each
column's skid buffer and gathers the elements into beats, so backpressure never
stalls a read already issued.

``round_seq`` checks and starts jobs, starts each round when its challenge and
its source buffer are ready, sends the challenge to the lanes between fold
commands, releases the challenges at the end of a job, and aborts a job on a
core or fabric reset.

``chal_fifo`` is written on ``clk_fabric`` and read on ``clk_core``, with Gray
pointers crossing through ``sync_2ff``. Either side's reset clears both pointers.

``axil_regs`` holds the registers on ``clk_axi`` and passes ``START`` and
``BASIS_CMD`` to the core domain as level requests, answering once the core
acknowledges.

``hash_pipe`` carries the hash engine's 512-bit bus across the block in two
``clk_fabric`` stages. It has no ready.

The wrappers are the only places where the kit's special cells appear.
``sram_256x64`` holds one ``fakeram_256x64``, ``clk_gate`` one ``ICGx1`` cell,
``sync_2ff`` a two-flop synchronizer, and ``reset_pipe`` the register stages that
carry a registered reset to its domain.

Lane pipeline
-------------

The lane's contract is in *fri_lane*, section *Pipeline and timing*. In the
table below C is the cycle in which a fold command is at the lane's port, and
cycle 0 the one in which a pair's read address is at the macros:

=======  =========================================================  ===============================================
Cycle    Work                                                       What limits it
=======  =========================================================  ===============================================
C        ``cmd_valid`` at the lane's port                           top wiring to the lane
C+1      command registered, scheduler loads its first address
0        read address at the four source macros and the two basis
         macros
1        ``lo``, ``hi`` and the basis word registered next to the   macro clock-to-output, then the pin channel
         macros, twiddle accumulated
2        lo + hi and t + c registered as multiplier operands        two 128-bit XORs
3 to 5   multiplier stages                                          the Karatsuba XOR trees
6        product + lo registered
7        write address and data at the two destination macros       macro setup
=======  =========================================================  ===============================================

Cycle 0 of the first pair is C+2, and pairs follow one per cycle. A pair's read
and its write are 7 cycles apart in a lane. The specification's limit is 9 cycles
from read address to folded write, and the split banks cannot buy the multiplier
another stage, because the two spare cycles are spent on the exchange in a
straddling round.

In a straddling round the partner reads its element at C+2 and the lower lane two
cycles later, at C+4. The partner's element is in its tx register at C+4, in the
exchange register at C+5 and in the lower lane's rx register at C+6, which is
the lower lane's cycle 2, alongside its own ``lo``. The lower lane writes at
C+11. That is 7 cycles after its own read and 9 after the partner's read, which
is the limit. Both reads still follow the previous round's last write, because
the round starts only after it.

The round length follows from this. If a round may start in cycle S, the top
has its commands at the lanes' ports by S+3 and the first pair is read at S+5.
The 256th pair is read at S+260 and written at S+267, so a round of a full tile
takes 268 cycles counted from its start to its last write inclusive. That is the
goal for the workload run's round time.

Memories
--------

Each lane has ten ``fakeram_256x64`` macros of 256 words of 64 bits, each
16.72 x 42 um with all its signal pins on the left edge on M4:

=======  ==========================================================================
Macros   Use
=======  ==========================================================================
4        buffer A, banks 0 and 1, each a lo (bits 63:0) and a hi (bits 127:64) macro
4        buffer B, the same
2        basis images, lo and hi
=======  ==========================================================================

The two macros of a bank, and the two basis macros, are read or written at the
same address in the same cycle. The top has no macros, so the engine has 80. The
release withdrew the 256 x 128 shape, and the kit set-up script builds a
run-time copy of the platform without it, so any reference to it fails at link.

The macro's Liberty has only a typical view (0.7 V, 25 C), with 218 ps from clock
to read data and 50 ps of setup and hold on its inputs at any slew or load.
Timing through it carries a 10% derate at every corner, which makes these 240 ps
and 55 ps, and every timing figure that rests on the macro is an estimate. For
the drop analysis each active macro counts 2.0 mW. During a round a lane reads
six macros and writes two in every cycle.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==============  ========  ==================  ======================================================
Clock           Period    Setup uncertainty   Relation
==============  ========  ==================  ======================================================
``clk_core``    909 ps    27.3 ps             lanes, exchange, ingress, egress, sequencer
``clk_axi``     1,818 ps  54.5 ps             ``clk_core`` / 2, generated at its own port, rising
                                              edges aligned
``clk_fabric``  1,000 ps  30 ps               asynchronous to both, challenge write side and
                                              pass-through
==============  ========  ==================  ======================================================

Setup uncertainty is 3% of the period, and hold uncertainty is 8 ps for every
clock, with hold met at the fast corner as well as the slow one. The divider for
``clk_axi`` is in the accelerator's clock unit, so the clock arrives on its own
port and we balance its tree against that of ``clk_core``. The two ports may be
up to 25 ps apart at any corner (*Umangite-FRI integration notes*, section
*Clocks*), so the constraints add 25 ps to the uncertainty of every path between
the two clocks. That gives a setup uncertainty of 52.3 ps into ``clk_core`` and
79.5 ps into ``clk_axi``, and a hold uncertainty of 33 ps both ways.
``clk_fabric`` meets the other clocks only in the challenge buffer, whose Gray
pointers and resets cross through ``sync_2ff``.

Resets
~~~~~~

Resets are synchronous and active low, one per domain (``rst_core_n``,
``rst_axi_n``, ``rst_fabric_n``). Each is registered at its port and
distributed by ``reset_pipe``, takes effect in its own domain within 4 cycles,
and is seen by the other domains within 8 cycles of their own clocks. No port
accepts a transfer while the logic behind it is in reset. What each reset does
alone, and the exact port behaviour around it, is given in *Umangite-FRI
interface*, section *Resets*. The minimum lengths are set so that every other
domain sees a reset before it ends:

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Minimum length
     - Alone it
     - Why the length is enough
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (14.5 ns)
     - aborts the job, clears the challenge buffer, forgets the resident tile
       and answers a waiting request with ``SLVERR``
     - the fabric side sees it within 8 ns, and its cleared write pointer is
       back in the core about 3 cycles (2.7 ns) later, 10.7 ns in all
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles (14.5 ns)
     - clears the registers and ``irq`` and withdraws a waiting request, while
       a running job goes on
     - the core sees it within 8 of its cycles (7.3 ns) and drops its
       acknowledge
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles (8 ns)
     - clears the challenge buffer and the pass-through, and aborts the job
       with code 7
     - the core sees it within 7.3 ns, which leaves 0.7 ns in hand, the
       smallest margin of the three

The challenge buffer spans two resets. Each reset is synchronized into the other
side, either one clears both pointers, and ``chal_ready`` stays low, with the
sequencer seeing the buffer empty, until both sides are out of reset. A ``START``
in that time is refused with code 6. After a core or fabric reset the hash engine
resends its challenges. The pass-through has no ready, so its first stage takes
``rst_fabric_n`` straight from the port, and a beat presented in the first cycle
after the reset is carried.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` every clock port
carries the 100 MHz scan clock (10 ns, with 300 ps of setup and 8 ps of hold
uncertainty) and the tester holds ``scan_en`` at 1. The shift SDC describes
this as one clock, with ``clk_axi`` and ``clk_fabric`` defined as copies of
``clk_core`` at their own ports, so the three domains are synchronous in this
mode and the functional paths between them are timed. Both modes are signed
off at the slow and the fast corner.

The shift mode's SDC does not hold ``scan_en`` by case analysis. It times it
as an input with half the shift cycle outside, like the other ports, so that
its buffer tree and the clock gates' test enables are checked, and OpenSTA
passes the clock through every gate. The functional SDC holds it at 0. The
flow reads a third SDC, the functional one with ``scan_en`` free and its paths
left to the shift mode, so that placement builds its tree like any other net.

Floorplan
---------

The block is a 2:1 rectangle, 726 x 363 um, with two rows of four lanes around a
horizontal spine. Coordinates below are from its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Object
     - Place
   * - lanes 0 to 3, R0
     - north row, y = 237 to 355, lane ``l`` from x = 8 + 180 l
   * - lanes 4 to 7, MX
     - south row, y = 8 to 126, lane ``l`` from x = 8 + 180 (l - 4)
   * - channels between lanes
     - x = 178 to 188, 358 to 368 and 538 to 548, 10 um wide
   * - spine
     - y = 126 to 237, 111 um high
   * - exchange register stage
     - spine centre, (363, 181.5)
   * - ``round_seq``, ``chal_fifo``, ``axil_regs``
     - spine centre, beside the exchange stage
   * - registers and egress skid buffer of column ``s``
     - in the spine under column ``s``, centred on x = 93 + 180 s
   * - ``hash_pipe`` stages
     - in the spine at a third and two thirds of the width, x = 242 and 484

Lane ``s`` and lane s + 4 form column ``s``. North lanes are placed R0 and south
lanes MX, so every lane's port edge faces the spine. The channels are within the
specification's limit of 12 um.

Pins
~~~~

=====  =========================================================================
Edge   Pins
=====  =========================================================================
north  ``chal_*``, ``s_axi_*``, ``irq``, clocks and resets, ``sts_*`` and scan
south  ``in_*`` and ``out_*``, in one slot of 257 pins under each column
west   ``hash_in_*``
east   ``hash_out_*``
=====  =========================================================================

Slot ``s`` carries the ingress and egress data of element slot ``s`` (256 pins)
and one of the four handshake pins. Its wires run north on M7 over the south lane
to the column's registers, which feed that column's two lanes. Ingress and egress
therefore never cross the spine, and only their handshakes and the few elements
of straddling rounds reach the centre. The north pins reach the spine on M7 over
the north lanes and the central channel.

Inside a lane
~~~~~~~~~~~~~

In its own R0 frame a lane has its port edge at the bottom, and its ten macros
stand upright in two rows with a logic band between them. The row on the outer
edge holds buffer A's two banks at its ends and the basis macros between them.
The row on the spine edge holds buffer B's two banks at its ends, with the lane's
port region between them and the clock pin at the middle of that edge. The two
macros of a pair face each other, one mirrored, across a pin channel of about
14 um, since each has its pins on one vertical edge. The multiplier sits in the
middle of the band, where its XOR trees reach both rows, just below the basis
macros whose read feeds the twiddle directly.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters at the centre of the north edge and runs down the central
channel to the spine. The tree builder sees only the top's registers and clock
gates, and the lanes get feeds of our own. From a split in the middle of the
spine an H-tree of equal branches runs east and west to the middle of each
half, then to the four columns at x = 93 + 180 s, then 55 um north and south
to the lanes' clock pins, so the eight pins are clocked within a few
picoseconds of each other.

A lane's own tree adds about 230 ps at SS and 140 ps at FF, which the lane's
views give as the mean arrival at its registers. The top's registers are
brought to the same arrival in two steps. First every clock gate, then every
leaf of the tree gets delay buffers ahead of it until its registers reach the
90th percentile of the leaves' mean arrivals, which takes the tree builder's
spread of about 100 ps down to about 50 ps. Then the whole clk_core tree, or the
lanes' feed if it is the later one, is delayed until the top's registers and
the lanes' registers have the same mean arrival at SS. The clk_axi tree is
delayed to the clk_core registers in the same way, since the AXI side and the
core exchange data synchronously. Core skew is held within 100 ps across the
hierarchy, lanes' registers included, and the exchange hop's hold is judged
on flat timing at the fast corner. ``clk_axi`` and ``clk_fabric`` enter on the
north edge beside ``clk_core``.

Sizes and margins
-----------------

These sizes come from estimates. The cell area in particular is a placeholder
of about 3,400 um2 per lane, to be replaced by the first synthesis's figure,
after which the lane outline is fixed for RTL freeze.

Lane area
~~~~~~~~~

Ten macros take 10 x 16.72 x 42 = 7,022 um2. With the cells, 10,422 um2 at the
specification's starting utilization of 52% need 10,422 / 0.52 = 20,042 um2 of
lane. The chosen outline of 170 x 118 um gives 20,060 um2, which is 52.0%. The
macro's Liberty gives its area as 688 um2 rather than the 702 um2 of its
outline, so a report that counts the macros by Liberty area reads about 51%.
The core is 170.1 x 118.8 um (440 rows). The die adds two rows below it, where
the port pins stand on M5 and the bottom rail needs room for its vias, and one
row above it, which gives a lane outline of 170.1 x 119.61 um.

Macro rows
~~~~~~~~~~

A facing pair of macros with its channel is 16.72 + 14 + 16.72 = 47.4 um wide.
The outer row holds three pairs, 142.3 um, which leaves 27.7 um across the 170 um
lane for gaps and edges. The spine-edge row holds two pairs, 94.9 um, which
leaves a port region of 75 um between them. Two 42 um rows leave a band of
118 - 84 = 34 um. Band, port region and outer-row gaps together offer about
10,100 um2 outside the macros and channels, so the cells fill about a third of
it, which leaves room for the hold buffers at the macro inputs.

Each macro has 139 signal pins, so a pin channel carries 278 signals out of its
ends on the vertical layers. A 14 um channel has 389 M3 and 291 M5 tracks, of
which the signals use about 40%.

Block outline
~~~~~~~~~~~~~

The width is four lanes, three channels and two 8 um edge margins, and the
height two lanes, the spine and two margins. For lanes w wide and h high and a
spine S high, the 2:1 outline gives 4w + 46 = 2 (2h + 16 + S). The spine needs
at least 100 um (see `Spine height`_), which with the lane area of 20,042 um2
gives lanes of about 167 x 120 um. We take 170 x 118 um, which keeps the area,
widens the outer macro row's margin and gives the spine a little more. The block
is then 4 x 170 + 3 x 10 + 2 x 8 = 726 um wide and 363 um high, and the spine
gets what the lanes leave, 363 - 2 x 118 - 2 x 8 = 111 um.

Spine height
~~~~~~~~~~~~

The spine's height is set by the horizontal wires that cross its centre, not by
the top's cell area. A cut just west of the exchange stage carries:

==========================================================  ======
Wires                                                       Count
==========================================================  ======
tx words of lanes 0, 1, 4 and 5 to the exchange stage       516
exchanged words back to those lanes                         516
commands and status of those lanes                          80
challenge and basis image broadcast                         about 140
pass-through bus                                            513
column handshakes                                           about 20
total                                                       about 1,800
==========================================================  ======

Horizontal routing in the spine is on M4 (48 nm pitch) and M6 (64 nm pitch),
36.5 tracks per um between them. We count 24 of those per um as usable, since
the spine's own supply grid and the via access take the rest. Keeping a quarter
spare, 1,800 wires need 1,800 / 0.75 = 2,400 tracks, which is 100 um of spine.
The 111 um spine has 2,664 tracks, so 32% stay spare.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) a ``clk_core`` path has
909 - 27 = 882 ps. A scan flop (``SDFHx1_ASAP7_75t_L``, LVT) takes about 73 ps
from clock to output and 24 ps of setup there at 20 ps slews, so roughly 780 ps
are left for logic and wire per stage before skew and the 5% derate. Port
budgets count from the mean clock arrival at the port registers. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF.

=========================  ============  ========  ===========  =======  ========  ====================
Path                       Clock         Period    Uncertainty  Outside  Inside    Distance
=========================  ============  ========  ===========  =======  ========  ====================
register to register       clk_core      909 ps    27 ps                 882 ps
exchange hop, each half    clk_core      909 ps    27 ps                 882 ps    about 350 um
``in_*``, ``out_*``        clk_core      909 ps    27 ps        40%      518 ps    about 130 um
``sts_*``, ``rst_core_n``  clk_core      909 ps    27 ps        50%      427 ps    about 180 um
``chal_*``                 clk_fabric    1,000 ps  30 ps        50%      470 ps    about 180 um
``hash_*`` ports           clk_fabric    1,000 ps  30 ps        45%      520 ps    about 242 um
pass-through, middle       clk_fabric    1,000 ps  30 ps                 970 ps    about 242 um
``s_axi_*``, ``irq``       clk_axi       1,818 ps  55 ps        45%      945 ps    about 180 um
scan ports, ``shift``      scan clock    10 ns     300 ps       50%      4,700 ps
=========================  ============  ========  ===========  =======  ========  ====================

The inside budget is the period less the outside share and the uncertainty. The
distances run from the pins to the first register. The ingress and egress pins
are 126 um from the spine, the north pins about 180 um from its centre, and the
pass-through's stages split the 726 um width into three segments of 242 um. The
other two resets have 50% of their own clocks.

The exchange hop runs from a lane's tx register to the register at the spine's
centre and on to another lane's rx register, one cycle each half. From the
middle of lane 0's spine edge (x = 93) to the centre (x = 363) is 270 um, with
56 um down to the middle of the spine and about 20 um inside the lane, so a half
is about 350 um. At the platform's M6 values (11.9 ohm and 0.176 fF per um) that
is 4.2 kohm and 62 fF, an RC of 0.26 ns, which a couple of repeaters bring well
inside the 780 ps. Setup is not the hop's problem. Its hold at the fast corner
is, because of the lanes' insertion delay, which is why the spine registers sit
on delayed branches.

The macro read in cycle 1 has 882 - 240 - 24 = 618 ps for the pin channel and
the wire to the register, and the write in cycle 7 needs the macro's 55 ps of
setup. Both rest on the macro's typical view and are estimates.

Routing and power
-----------------

Lanes route on M1 to M6 and the top on M1 to M7, so the top crosses a lane only
on M7. M7 is vertical in ASAP7, which suits the north and south pins. Every
east-west top wire stays in the spine on M4 and M6. M8 and M9 carry power.

A lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. Its
M5 straps also pick up the macros' supply pins, which are M4 stripes across each
macro. The top adds an M8 and M9 mesh from the bumps down to the lanes' M6 pins,
and its own M5 and M6 grid in the spine. The supplies are ``VDD`` and ``VSS``.
For the drop analysis each rail is fed at the package's bumps, one about every
50 um, each as points across its pad on the M9 strap under it and never over all
the straps at once.

The specification's static drop limit of 2.5% per rail is split between the two
levels, because their drops add along the path from bump to cell. The top gets 2.0%
(14 mV of the typical corner's 0.7 V), from the bumps through the mesh to the
lanes' pins, and a lane gets 0.5% (3.5 mV), from its M6 pins to its rails. The
top carries the whole engine's current over hundreds of microns, while a lane's
path is a few microns of straps and vias, hence the larger share.

The macros set the load. A lane's ten macros draw 10 x 2.0 = 20 mW, about
1 W/mm2 over its 20,060 um2, and the engine's 80 draw 160 mW, or 229 mA per rail
at 0.7 V. About eight bumps per rail lie over each lane, so each carries about
3.6 mA of macro current there, and the M8 and M9 straps over the lanes are
sized for that. The logic's share comes from the workload run's activity.

Scan
----

Every flop is a scan flop. Every chain stays within one clock domain, so no
lockup latches are needed. The clock gates in ``clk_gate`` have their SE input
tied to ``scan_en``, so gated registers shift. The 43
chains are numbered as in *Umangite-FRI interface*, section *Scan*:

========  ==============  ===================================================
Chains    Domain          Contents
========  ==============  ===================================================
0 to 31   ``clk_core``    the lanes, four each, on each lane's own scan ports
32 to 39  ``clk_core``    the top's core registers
40, 41    ``clk_fabric``  pass-through (2 x 513 flops) and the challenge
                          buffer's 4 x 128 entries and pointers
42        ``clk_axi``     the register file
========  ==============  ===================================================

No chain holds more than about 1,000 flops, so a load takes at most about 10 us
at 100 MHz. The fabric domain's roughly 1,560 flops make two chains of about 780
for that reason. A chain never ends on a synchronizer's first stage, so that
flop keeps its second stage as its only load.
