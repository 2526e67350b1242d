Umangite-FRI interface
======================

This document gives everything that can be seen at the ports and registers of
``fri_engine``. A testbench can be written from it alone. The arithmetic and the
data organisation are in the *Umangite-FRI specification*, sections
*Arithmetic* and *Data organisation*, and are summarised here only where a port
needs them.

In normal operation software writes the basis images, pushes challenges through
the transcript hash engine, programs a job and starts it. For each tile the engine
takes 1,024 ingress beats, folds the tile by the job's rounds and sends the live
elements out on egress. Every figure below assumes LANES = 8.

Clocks
------

==============  ========  ===============================================
Clock           Period    Relation
==============  ========  ===============================================
``clk_core``    909 ps    lanes, exchange, ingress, egress, sequencer
``clk_axi``     1,818 ps  ``clk_core`` divided by 2, rising edges aligned
``clk_fabric``  1,000 ps  asynchronous to both
==============  ========  ===============================================

Every rising edge of ``clk_axi`` coincides with a rising edge of ``clk_core``.
In shift mode every clock port carries the 100 MHz scan clock and ``scan_en`` is 1.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every output comes
from a register. Elements are 128-bit tower-field words, and element slot ``s``
of a 512-bit bus is bits ``128*s+127 : 128*s``.

========================  ====  ===========  ========================================================
Port                      Dir   Clock        Function
========================  ====  ===========  ========================================================
``clk_core``              in                 core clock
``clk_axi``               in                 register clock, ``clk_core`` / 2
``clk_fabric``            in                 fabric clock
``rst_core_n``            in    clk_core     synchronous reset of the core domain
``rst_axi_n``             in    clk_axi      synchronous reset of the register domain
``rst_fabric_n``          in    clk_fabric   synchronous reset of the fabric domain
``in_valid``              in    clk_core     ingress beat valid
``in_ready``              out   clk_core     ingress beat accepted when both are high
``in_data[511:0]``        in    clk_core     four elements
``out_valid``             out   clk_core     egress beat valid
``out_ready``             in    clk_core     egress beat taken when both are high
``out_data[511:0]``       out   clk_core     up to four elements, unused slots zero
``chal_valid``            in    clk_fabric   challenge valid
``chal_ready``            out   clk_fabric   challenge accepted when both are high
``chal_data[127:0]``      in    clk_fabric   challenge element
``s_axi_awvalid``         in    clk_axi      AXI4-Lite write address
``s_axi_awready``         out   clk_axi
``s_axi_awaddr[11:0]``    in    clk_axi
``s_axi_wvalid``          in    clk_axi      AXI4-Lite write data
``s_axi_wready``          out   clk_axi
``s_axi_wdata[31:0]``     in    clk_axi
``s_axi_wstrb[3:0]``      in    clk_axi
``s_axi_bvalid``          out   clk_axi      AXI4-Lite write response
``s_axi_bready``          in    clk_axi
``s_axi_bresp[1:0]``      out   clk_axi
``s_axi_arvalid``         in    clk_axi      AXI4-Lite read address
``s_axi_arready``         out   clk_axi
``s_axi_araddr[11:0]``    in    clk_axi
``s_axi_rvalid``          out   clk_axi      AXI4-Lite read data
``s_axi_rready``          in    clk_axi
``s_axi_rdata[31:0]``     out   clk_axi
``s_axi_rresp[1:0]``      out   clk_axi
``irq``                   out   clk_axi      interrupt, level
``hash_in_valid``         in    clk_fabric   pass-through beat valid
``hash_in_data[511:0]``   in    clk_fabric
``hash_out_valid``        out   clk_fabric   pass-through beat, two cycles after it entered
``hash_out_data[511:0]``  out   clk_fabric
``sts_busy``              out   clk_core     a job is running
``sts_round_start``       out   clk_core     a round was started (one-cycle pulse)
``sts_round[3:0]``        out   clk_core     codeword round of the last round started
``sts_read[7:0]``         out   clk_core     lane ``l`` presented a fold read address
``sts_write[7:0]``        out   clk_core     lane ``l`` presented a folded write
``scan_en``               in    all          scan shift enable, 0 in functional mode
``scan_in[42:0]``         in    all          scan chain inputs
``scan_out[42:0]``        out   all          scan chain outputs
========================  ====  ===========  ========================================================

AXI4-Lite carries no ``AWPROT`` or ``ARPROT``, because the register file grants
the same access to every master. In functional mode ``scan_en`` and
``scan_in`` are held at 0.

Ingress
~~~~~~~

A tile is 4,096 elements sent as 1,024 beats. Stream element ``q`` is slot
``q mod 4`` of beat ``q div 4``. It goes to lane ``q mod 8`` at position
``q div 8``, so beat ``b`` slot ``s`` belongs to lane ``4*(b mod 2) + s`` at
position ``b div 2``. ``in_ready`` is high only while the engine loads a tile,
and it falls after the tile's 1,024th beat. A beat is taken in every cycle in
which ``in_valid`` and ``in_ready`` are both high, and ``in_ready`` does not
depend on ``in_valid``.

Egress
~~~~~~

After its rounds a tile's live elements leave in the same order, lane by lane
within a beat. Let ``f`` be the job's last codeword round plus one.

* For ``f`` up to 9, each lane holds ``512 >> f`` live elements, and the tile
  leaves as ``1024 >> f`` beats. Beat ``b`` slot ``s`` holds lane
  ``4*(b mod 2) + s``'s element at position ``(b div 2) << f``.
* For ``f`` = 10, 11 and 12 the tile leaves as one beat. Its slot ``s`` holds
  the element at position 0 of lane ``s << (f - 9)``, for ``s`` below
  ``8 >> (f - 9)``, that is four, two or one element. The other slots are zero.

``out_valid`` stays high until the beat is taken, and ``out_data`` does not
change while it waits. Backpressure never loses or reorders an element.

Status
~~~~~~

The ``sts_`` outputs let a testbench time rounds at the ports. Each shows its
event exactly 2 cycles of ``clk_core`` after the event, so the difference
between two ``sts_`` events is the difference between the events.

* ``sts_round_start`` pulses in the first cycle in which a round may start,
  that is, when its challenge is held in the core's view and its source buffer
  is complete. The sequencer starts the round in that cycle. With its challenge
  held, a round starts 3 cycles after the previous round's last write, and the
  first round of a loaded tile 6 cycles after the cycle in which its last
  ingress beat is taken.
* ``sts_read[l]`` pulses when lane ``l`` presents the read address of a pair,
  or in a straddling round the read of its own element, as the lower lane or the
  partner.
* ``sts_write[l]`` pulses when lane ``l`` presents a folded write.

A lane's fold latency is the number of cycles from its read to the matching
``sts_write``. Within a lane, writes follow reads in order. In a straddling round
the latency counts from the partner's read. The design gives 7 for rounds 0 to 8
and 9 for rounds 9 to 11. The round cycle count of a round is its last
``sts_write`` cycle minus its ``sts_round_start`` cycle, plus one. For round 0 of
a full tile it is at most 268.

Pass-through
~~~~~~~~~~~~

A beat on ``hash_in`` appears on ``hash_out`` exactly two ``clk_fabric`` cycles
later, unchanged. There is no ready. ``hash_out_data`` holds the last beat while
``hash_out_valid`` is low, through a fabric reset too.

Challenges
~~~~~~~~~~

The engine holds up to four challenges in a buffer. ``chal_ready`` is high when
an entry is free and both the core and the fabric domain are out of reset. A
challenge pushed in a cycle with ``chal_ready`` low is not taken. Entries are
filled in order, and entry ``i`` of the buffer takes the ``i``-th challenge
modulo 4. A challenge becomes visible to the core at most 6 ``clk_core`` cycles
after it is taken. The buffer's read pointer is called ``base``. A job's round
``k`` uses entry ``(base + k) mod 4``, and the job's end releases its ``R``
entries, which moves ``base`` on by ``R``. A refused or aborted job releases
nothing.

Registers
---------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. A write applies the bytes whose ``WSTRB`` bit is set. Reads of
write-only bits return 0. Reserved bits read as 0 and ignore writes.

=======  ===============  ======  =================================================
Offset   Name             Access  Function
=======  ===============  ======  =================================================
0x000    ``ID``           RO      ``0x4652_0108``: identity, version 1, 8 lanes
0x004    ``CTRL``         WO      bit 0 ``START`` starts a job from ``JOB_CFG``
0x008    ``STATUS``       RO      engine state, see below
0x00C    ``JOB_CFG``      RW      job settings, see below
0x010    ``IRQ_EN``       RW      bit 0 done, bit 1 error
0x014    ``IRQ_STATUS``   W1C     bit 0 done, bit 1 error
0x018    ``ERROR``        RO      bits 3:0 cause of the last refusal or abort
0x040    ``BASIS_DATA0``  RW      basis image bits 31:0
0x044    ``BASIS_DATA1``  RW      basis image bits 63:32
0x048    ``BASIS_DATA2``  RW      basis image bits 95:64
0x04C    ``BASIS_DATA3``  RW      basis image bits 127:96
0x050    ``BASIS_CMD``    WO      writes ``BASIS_DATA`` into a lane's basis memory
=======  ===============  ======  =================================================

All registers reset to 0 except ``ID``.

``JOB_CFG``

======  ============  ======================================================
Bits    Field         Meaning
======  ============  ======================================================
3:0     ``FIRST``     first codeword round, 0 to 11
6:4     ``ROUNDS``    number of rounds ``R``, 1 to 4
8       ``RESIDENT``  1: fold the tile left by the previous job, 0: load from ingress
23:16   ``TILES``     tile count, 1 to 255
======  ============  ======================================================

``STATUS``

======  ===============  ===================================================
Bits    Field            Meaning
======  ===============  ===================================================
0       ``BUSY``         a job is running
1       ``RESIDENT``     a tile is resident
7:4     ``NEXT_ROUND``   codeword round that the resident tile reaches next
10:8    ``CHALLENGES``   challenges held in the core's view, 0 to 4
11      ``CHAL_RESET``   the challenge buffer is held in reset
15:12   ``ROUND``        codeword round of the last round started
======  ===============  ===================================================

``BASIS_CMD``

======  ========  ==========================================================
Bits    Field     Meaning
======  ========  ==========================================================
7:0     ``WORD``  basis word, ``16 * round + index``
10:8    ``LANE``  lane
16      ``ALL``   write every lane, ``LANE`` is ignored
======  ========  ==========================================================

Basis memory word ``16 * r`` holds lane ``l``'s twiddle offset for codeword
round ``r``, and word ``16 * r + 1 + i`` holds the image of pair-index bit ``i``
(``i`` from 0 to 7). Words ``16 * r + 9`` to ``16 * r + 15`` are not read.

``ERROR`` codes, checked in the order 5, 6, 1, 2, 3, 4, the first broken rule giving the code

=====  ===================================================================
Code   Cause
=====  ===================================================================
1      ``TILES`` is 0
2      ``ROUNDS`` is outside 1 to 4
3      ``FIRST + ROUNDS`` is over 12, more straddling rounds than 8 lanes allow
4      ``RESIDENT`` is set and no tile is resident, ``NEXT_ROUND`` differs from ``FIRST``, or ``TILES`` is not 1
5      ``START`` while a job runs
6      ``START`` while the challenge buffer is held in reset
7      the job was aborted by a fabric reset
=====  ===================================================================

Write responses
~~~~~~~~~~~~~~~

The register file takes one write at a time. ``AWREADY`` and ``WREADY`` rise
together, in a cycle in which both ``AWVALID`` and ``WVALID`` are high and no
response is outstanding. A read is taken when no read response is outstanding
and its data follows in the next cycle. Reads and writes are independent. An
address outside the map gives ``SLVERR`` and has no effect. A write to a
read-only register gives ``SLVERR`` and has no effect.

A write of ``CTRL`` with ``START`` set, or of ``BASIS_CMD``, is passed to the
core domain, and its response waits for the core. ``START`` is answered once the
core has either started the job or refused it. ``BASIS_CMD`` is answered once
every addressed lane has written the image into its basis memory. Each answer
is ``OKAY``, or ``SLVERR`` when the core domain is in reset or enters reset
before it answers. The image is taken from ``BASIS_DATA`` when the write is
accepted, so software may change ``BASIS_DATA`` as soon as the response
arrives.

Jobs
----

``START`` samples ``JOB_CFG``. A job is refused, with ``ERROR`` set, the error
interrupt bit set and nothing released, if a rule of the ``ERROR`` table is
broken. Otherwise ``BUSY`` rises and the tiles are processed one after another.
For each tile, unless ``RESIDENT`` is set, the engine takes 1,024 ingress beats.
It then folds the tile by the ``R`` rounds ``FIRST`` to ``FIRST + R - 1`` and
sends the live elements out on egress. A tile's load starts only after the
previous tile's egress has been issued. When the last tile's last egress beat
has been taken, the job's
``R`` challenges are released, ``BUSY`` falls and the done interrupt bit is
set. The last tile then stays resident, with ``NEXT_ROUND`` equal to
``FIRST + R``.

A round may start when its challenge entry is held and its source buffer is
complete, that is, after the load's last write or the previous round's last
write. With the challenge held, a round starts 3 cycles after the previous
round's last write, and the first round of a loaded tile 6 cycles after the
cycle in which its last ingress beat is taken. Only the job's first tile can wait for a challenge, because later tiles
reuse the same entries.

Every tile of a job is folded with the same twiddles, from the basis images
held when each round runs, so the tiles of one job are codewords on the same
domain. A codeword larger than a tile is folded one tile per job, with that
tile's offsets written into the basis words between jobs. No reset clears the
basis memories, so an image whose write was answered ``OKAY`` is kept. A basis
word that was never written reads an undefined value.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================  ===============================================================
Case                                       Outcome
=========================================  ===============================================================
``START`` while a job runs                 refused with code 5, the running job is unaffected
``JOB_CFG`` written while a job runs       takes effect at the next ``START``
``BASIS_CMD`` while a round runs           the lane holds the image and writes it in a cycle without a
                                           twiddle read, by the round's end at the latest; the response
                                           follows that write
basis write and round of the same word     order is free: the round reads either the old or the new image
A second write while a response waits      not taken until ``BVALID`` and ``BREADY`` have met
Challenge pushed with the buffer full      not taken, ``chal_ready`` is low
Egress backpressure in mid-tile            beats wait, none is lost or reordered
Ingress beats outside a load               not taken, ``in_ready`` is low
=========================================  ===============================================================

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_EN`` is set. The done bit
is set when a job ends normally. The error bit is set when a job is refused or
aborted.

Resets
------

Each domain has its own synchronous, active-low reset. A reset must be held
low for at least its minimum length, and it may be asserted in any cycle.

================  ====================  ==========================================================
Reset             Minimum length        What it does alone
================  ====================  ==========================================================
``rst_core_n``    16 ``clk_core``       aborts the running job without releasing challenges,
                                        clears the challenge buffer's pointers on both sides,
                                        forgets the resident tile, drops egress beats not yet
                                        taken, answers a waiting ``START`` or ``BASIS_CMD``
                                        with ``SLVERR`` and records nothing, and clears
                                        ``ERROR``
``rst_axi_n``     8 ``clk_axi``         clears the registers and ``irq``, and drops an
                                        outstanding response; a running job goes on, and a basis
                                        write already passed to a lane still completes
``rst_fabric_n``  8 ``clk_fabric``      clears the challenge buffer's pointers on both sides and
                                        the pass-through; a running job is aborted with code 7
                                        and releases nothing
================  ====================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. While the
core domain is in reset ``in_ready``, ``out_valid`` and ``chal_ready`` are low.
While the register domain is in reset ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. While the
fabric domain is in reset ``chal_ready`` and ``hash_out_valid`` are low.
``chal_ready`` rises only after both the core and the fabric domain are out of
reset. While either is in reset, a ``START`` is refused with code 6. A
``START`` written while the core domain is in reset is answered ``SLVERR`` and
refused with code 6.

A reset takes effect inside its domain within 4 cycles of its assertion, and the
other domains see it within 8 cycles of their own clocks. A done or error event
in the first 3 ``clk_axi`` cycles after ``rst_axi_n`` rises may set no bit. An access in the first
cycle after a reset ends is allowed. It is taken once the logic behind the port
has left reset, with one exception: the pass-through's first stage takes
``rst_fabric_n`` straight from its port, so a beat presented in the first cycle
after ``rst_fabric_n`` rises is carried, and none presented during the reset is.
A beat presented in the last cycle before ``rst_fabric_n`` falls is carried as
well and appears two cycles later, while the reset is held. From the next cycle
on, ``hash_out_valid`` is low for the rest of the reset.

A fabric reset aborts a running job as follows. A load in progress stops taking
beats. A round in progress finishes, and no further round starts. Egress beats
already issued are sent, and no further beats are issued. The job then ends with
``BUSY`` low, code 7 and the error interrupt bit, and no tile is resident.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``. Chains 0 to 31
belong to the lanes, four each, lane ``l`` owning chains ``4l`` to ``4l + 3``.
Chains 32 to 39 are the top's core chains, 40 and 41 its fabric chains and 42
its register chain. Each chain stays within one clock domain. In functional mode
``scan_en`` must be 0 and ``scan_out`` is not used.
