Umangite-FRI design review
==========================

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards.
Only faults that could be shown with a failing case were kept. Each was then fixed
in the *Umangite-FRI specification*, or kept with a reason. R14 to R37 came up
later and were reviewed the same way, and any later change to the architecture
is added here too.

Severity is high for wrong results, a hang or a missed limit in normal use,
medium for a fault that needs a particular sequence or a gap in sign-off, and
low for a goal that was looser than the design. Bench runs are runs of the
top-level testbench, selected with ``+test=`` (for example
``+test=fabric_reset``). Runs marked *to be run* have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Round 9 right after round 8. The partner read its element two cycles
       early and got the value from before round 8's write. Starting a cycle
       later put the partner's read and its own write on one macro in the same
       cycle.
     - high
     - A round starts only after the previous round's last write. In a
       straddling round the partner reads first and the lower lane two cycles
       later, so the write comes 9 cycles after the partner's read.
     - ``passes`` (12 rounds in three passes, every challenge present early),
       and the fold latency figure of ``workload``
   * - R2
     - Job A with R = 3 took entries 0 to 2. Job B's first challenge landed in
       entry 3, but B's round 0 read entry 0 and folded with the wrong
       challenge.
     - medium
     - Round k of a job uses entry (base + k) mod 4, and the job's end moves
       ``base`` on by R.
     - ``jobs`` (R = 3, 4, 1, 2 back to back, distinct challenges pushed as soon
       as ``chal_ready`` allows)
   * - R3
     - After round 9 the live elements are in lanes 0, 2, 4 and 6, but egress in
       ingress order sent lanes 0 to 3. Two stale elements went out and two
       folded ones never did.
     - medium
     - After k straddling rounds egress element q comes from lane
       (q mod (LANES >> k)) << k. *Umangite-FRI interface*, section *Egress*,
       gives each final beat's layout.
     - ``passes`` (R = 2 over rounds 8 and 9, R = 1 over round 10, every beat
       checked)
   * - R4
     - A core reset with four challenges held aborted the job without releasing
       them, and every later job ran one job behind. A fabric reset zeroed the
       write pointer while the core still read, and overwrote a held challenge.
     - high
     - Each reset is synchronized into the other side and either one clears both
       pointers. ``chal_ready`` stays low, and the sequencer sees the buffer
       empty, until both sides are out of reset. The hash engine resends after a
       core reset.
     - ``core_reset``, ``fabric_reset``, ``reset_lengths``
   * - R5
     - A job with no tiles and R = 4 on an empty buffer ended at once and
       released four entries that had never arrived, so the next job started on
       stale ones.
     - medium
     - A job with no tiles, R outside 1 to 4, too many straddling rounds or a
       missing resident tile is refused with an error code and releases
       nothing.
     - ``illegal``
   * - R6
     - With a registered reset through one pipeline stage, pass-through beats in
       the first two cycles after the fabric reset were cleared, and with no
       ready the sender could not know.
     - medium
     - The first stage's valid takes ``rst_fabric_n`` straight from the port. A
       beat in the first cycle after the reset is carried, and none during it.
     - ``fabric_reset``, and the four-state reset simulation of the final
       netlists (``make lane-netsim engine-netsim``)
   * - R7
     - 1,028 ingress and egress pins against about 625 pin tracks in three 10 um
       channel mouths, and about 2,140 wires at the spine's centre against about
       1,850 tracks in a 77 um spine.
     - high
     - Each column has its own ingress and egress slot on the south edge, wired
       on M7 over the south lane to column registers in the spine. The spine
       keeps a quarter of its tracks spare, and lanes of 170 x 118 um give a
       111 um spine.
     - global route of the top, no overflow on any layer (runs fri_engine
       placement and pass-2), and the floorplan check of pins per edge and
       column (``make check-floorplan-engine``)
   * - R8
     - With one feed point per bump every 50 um, the macros alone gave about
       1.7% of drop against a top share of 1.75%.
     - high
     - Each bump is fed as points across its pad on the M9 strap under it, the
       M8 and M9 straps over the lanes are sized for the macros' load, and the
       limit is split 2.0% at the top and 0.5% in a lane.
     - IR check of the top with the bump sources and the workload's power,
       and of the lane: pass 13's sign-off runs, top VDD 1.822% and VSS
       1.854% (limit 2.0), lane 0.363% and 0.397% (limit 0.5), their sum
       2.185% and 2.252% (``make check-figures``, limit 2.5)
   * - R9
     - Spine registers one buffer off a tap saw about 40 ps of insertion, the
       lanes' registers 150 to 300 ps. Skew was 110 to 260 ps, and hold into a
       lane's rx register missed by about 140 ps at the fast corner.
     - medium
     - The spine's core registers hang on branches delayed by the lane's
       insertion delay, read for each corner from the lane's timing views.
     - flat timing at the slow and fast corners with every lane's parasitics,
       reporting the clock arrival spread and the exchange hold
       (``make check-flat-timing``)
   * - R10
     - Cell ceilings of 52,000 per lane and 34,000 at the top, allowed 1.5 times
       over, let a lane of 78,000 cells pass. That would hide a multiplier
       mapped without Karatsuba.
     - medium
     - No change. Synthesis settings alone move the count by about half, so the
       ceilings stay at twice the estimates. The Karatsuba structure is held by
       the RTL, and the first synthesis's counts are compared with 26,000 and
       17,000 before LANES is set.
     - cell counts of the first synthesis in the run record *First
       synthesis and the lane count*
   * - R11
     - A round goal of 272 cycles let seven stall cycles per round pass.
     - low
     - The goal is 268 cycles, which is 256 pairs plus the fill, as derived in
       *Umangite-FRI specification*, section *Lane pipeline*.
     - round cycle figure of ``workload``
   * - R12
     - ``out_ready`` reaches the lanes' reads two or three cycles after the pin,
       and the reads already issued cannot stall. One cycle of ``out_ready``
       low in an R = 1 job lost about 16 elements.
     - medium
     - Each column's egress slot has a skid buffer as deep as the round trip
       from ``out_ready`` to the lanes' reads, and reads are issued only against
       its free entries.
     - ``backpressure`` (random ``out_ready``, single-cycle drops included)
   * - R13
     - Basis images for rounds 4 to 7 written while round 0 runs. Round 0 reads
       the basis macros for every pair, so the write either replaced a twiddle
       read, spoiling the rest of the round, or was lost.
     - medium
     - The lane holds the image in a register and writes it in a cycle without
       a twiddle read, by the round's end at the latest. The write response
       follows that write.
     - ``axi_traffic`` (basis writes in the middle of each round, response
       timing checked)
   * - R14
     - A fabric reset alone during a job cleared the challenge buffer while the
       job went on. Its later rounds folded with a mix of old and newly pushed
       challenges, and no error was raised.
     - high
     - The synchronized fabric reset aborts the job with code 7 without
       releasing entries. ``START`` is refused with code 6 while either side of
       the buffer is in reset.
     - ``fabric_reset``, ``reset_lengths``
   * - R15
     - A core reset alone could leave an AXI write of ``BASIS_CMD`` without a
       response. An AXI reset alone could let an old completion from the core
       answer a new write.
     - high
     - The register file answers a waiting request with ``SLVERR`` while the
       core domain is in reset. Requests are level handshakes that an AXI reset
       withdraws, and the core drops the acknowledge of a withdrawn request.
     - ``core_reset``, ``axi_reset``, ``reset_lengths``
   * - R16
     - Hold between ``clk_core`` and ``clk_axi`` was signed off with the two
       clock ports ideally aligned, though they come from outside the block.
     - medium
     - The skew between the two ports is specified at 25 ps at most at each
       corner for integration, and added to the setup and hold uncertainty
       between the two clocks in the constraints.
     - timing of the top at the slow and fast corners, and flat timing (to be
       run)
   * - R17
     - After the top's clock tree, ``in_valid``, ``out_ready`` and
       ``chal_valid`` reached clock-gate enables late in the cycle. A gate's
       enable is checked against the gate's own clock, about 150 ps ahead of
       the registers, and the port budget counts from the registers' mean
       arrival, so these paths missed setup by up to 370 ps at SS.
     - high
     - Every clock gate behind a port follows registers alone: the ingress
       slots follow ``in_ready``, the egress output stage follows its head
       entry being full with the pop selecting the data, and a challenge entry
       follows ``chal_ready`` and the write pointer.
     - top timing after the clock tree (run fri_engine pass-2), and the bench
       runs ``backpressure``, ``jobs`` and ``workload``

   * - R18
     - In the top's sign-off on its final layout (run fri_engine pass-4b),
       ``rst_fabric_n``, ANDed with ``stage_valid``, reached the enables of the
       pass-through's second-stage clock gates and missed setup by 54.0 ps at
       SS. The first stage's gates took the ``hash_in_valid`` port itself as
       their enable, so they had the same fault.
     - high
     - No clock-gate enable comes from a port through logic alone. The first
       stage's data flops are not gated. They load every cycle, and only
       ``stage_valid`` qualifies them. The second stage's gates take
       ``stage_valid``. The output valid has no reset of its own, so a beat in
       the first stage when the reset asserts still leaves with its data, and
       ``hash_out_data`` never changes while ``hash_out_valid`` is low.
     - unit test ``hash_pipe_tb`` (a beat on either side of every reset),
       ``fabric_reset``, and pass 8's sign-off (setup into the hash stage met
       at SS)
   * - R19
     - On the top's final layout of run fri_engine pass-4b, the column ports'
       pins stood 8.1 um in front of the lanes with no row between. The
       input's driver outside the block drove the whole way over the lane to
       the first buffer in the spine: 306 input buffers missed the slew limit
       at SS (up to 1.031 ns), 29 ingress registers missed setup by up to
       85.6 ps, and six outputs by up to 31.9 ps.
     - high
     - The core reaches to 1.08 um from the die's edge, so the strips in front
       of the lanes hold 22 rows. They are kept out of global placement, and
       every edge port's buffer is then moved to its pin (1,371 buffers), where
       repair sizes it for the wire over the lane. A second buffer stands at
       the spine's edge across the lane, and the net between the two is kept
       from repair. The challenge and AXI4-Lite ports on the north edge get
       the same.
     - the top's placement and tree stage in run fri_engine pass-5 (see its
       run record), and pass 8's sign-off
   * - R20
     - The same sign-off counted 187 repeaters over the slew limit on wires
       taken to cross a lane. Reading the routes showed that no net of the top
       crosses a lane, since every lane pin faces the spine. The 187 sat on
       port nets of ``in_data``, ``chal_data`` and the AXI4-Lite inputs, which
       ran along the edge and up a channel for 120 um behind the port's own
       driver.
     - medium
     - Covered by R19: the port's buffer stands at its pin and drives straight
       over the lane on M7. The 143 other slew pins sat on long nets inside
       the spine, which placement-stage repair buffers in the spine's rows.
     - pass 8's sign-off: 143 slew pins at SS, 135 on one net inside the
       spine and 8 at the ends of port wires over lanes (R33)
   * - R21
     - ``out_ready`` reached the 512 output registers' load selects through a
       tree of 81 buffers that repair built, five to eight levels deep, with a
       BUFx4 at the end of a 97 um wire: -67.6 ps at SS on 131 endpoints.
     - high
     - The tree is planned and built by script after global placement: the
       port buffer in the south strip, the pop gates, one root, repeaters
       along the spine and a tap per slot with leaves of 16 bits. Its nets are
       kept from repair. Registering ``out_ready`` was ruled out, since a beat
       is taken in the cycle that ``out_ready`` is high and the next beat must
       be chosen in that cycle.
     - the top's timing after placement and the tree in run fri_engine
       pass-5, the bench run ``backpressure``
   * - R22
     - The top's scan chains were stitched at global placement without regard
       for the clock tree. Consecutive flops hung on different branches, and
       the tree stage's hold repair added 7,348 buffers at FF, 6,991 of them on
       scan hops, in a spine whose routing peaked at 97%. ``scan_en`` was held
       by case analysis in the flow, so its 7,904 loads were never buffered
       before the ECO stage.
     - medium
     - The chains are stitched again after the tree, flops grouped by the
       tree's branch two levels above their leaf, within each clock domain
       (469 hold buffers on the pass-4 placement, 548 in pass 5's tree
       stage against 7,348 in pass 4's). The flow's SDC leaves
       ``scan_en`` free, so its tree is built at placement, and the shift
       mode's SDC times it.
     - the tree stage of run fri_engine pass-5, the chain trace on the final
       database and its broken copy, the scan flush of the final netlist
   * - R23
     - The top's static drop reached 2.09% (VDD) and 2.12% (VSS) at points
       inside lanes 2 and 4, against the top's 2.0%. A model of the grid above
       M5 put 40% of it on the lanes' own M6 pins between the top's M7 straps,
       which stood 10.8 um apart, and a quarter on M8.
     - high
     - M8 and M9 take their 2.0 um maximum width; the model gives 1.91% and
       1.93%. Halving the M7 pitch to 5.4 um as well gave 1.63% and 1.47% in
       the model, but global route then overflowed in the straps' columns
       over the lanes, where a wire cannot turn off M7, and did not converge
       in two passes; the pitch stays at 10.8 um. The south and north pins
       are placed again after the grid, clear of the M7 straps.
     - pass 8's sign-off: VDD 1.822%, VSS 1.854%; IR sum 2.185% / 2.251%
   * - R24
     - Flat timing of the pass-4b layout found hold at FF of -16.6 ps from
       lane outputs into ``g_entry[3].g_slot[3]`` of the egress, which hung on
       the latest gated branch of the top's tree, and -12.2 ps at SS from
       ``scan_in[34]``. Timing through the lanes' views did not see either.
     - medium
     - Two causes outside the tree. The lane's views were written after a
       timing report had computed the outputs' arrivals with the views SDC's
       10 fF load, and the model writer added its own load delay to them, so
       every output arc was 13 ps late at FF (27 ps at SS) and the top's hold
       repair saw these hops 11.4 ps better than they are. The views are now
       written before any report. The flat check took the port budgets'
       reference clock arrival over all registers, the lanes' included, where
       sign-off takes the top's own, which moved ``scan_in[34]``'s hold by
       14.8 ps. The rest of the FF gap, about 8.6 ps, lies in the view format,
       which keeps one arrival per output arc.
     - ``make check-flat-timing`` on pass 8: exchange-output hold +7.08 ps at
       FF, core skew 80.1 ps at SS and 64.8 ps at FF
   * - R25
     - Sign-off's functional mode timed setup from the ``scan_in`` ports into
       the lanes' scan inputs (-37.8 ps at SS on pass 4b). In that mode
       ``scan_en`` is 0, so these paths carry no data, but OpenSTA times the
       scan flops' SI setup checks whatever SE holds.
     - medium
     - The functional SDC cuts setup from the ``scan_in`` ports. Hold and the
       port budget stay. The exception rests on a structural proof on the
       final netlists of both levels: from each ``scan_in`` port, through
       buffers, inverters and the lane boundary, every load is a flop input
       that the flop's Liberty next state ignores while its scan enable is 0,
       and that enable is ``scan_en`` with an even number of inversions.
     - ``make check-scan-func`` (43 ports, 43 SI endpoints on pass 4b) and
       ``make check-scan-func-broken`` (nine planted faults, each caught)
   * - R26
     - Every top wire that crosses a lane was routed round it through the
       channels. With M7 as the top routing layer, the global router takes M7
       over a lane as blocked, because the lane obstructs M6 below it and no
       layer above it is in range. In trial 6a, 418 port nets overflowed before
       global route converged, and setup read -697 ps after it. The same
       detours gave pass 4b its port nets up the channels (R20).
     - high
     - The global router gets M8 in range at no capacity, so that M7 over the
       lanes is open and no signal wire is put above M7; the detailed router
       and the ECO's route stop at M7. Alone on trial 6a's tree-stage database,
       three crossing nets ran through the channels with M2 to M7 and
       straight over the lane on M7 with M8 in range. Pass 6's global route
       converged after five extra iterations with M7 8.9% used.
     - global route of trial 6a (again) and pass 6, and pass 8's sign-off
       routing check (no open, short or rule violation)
   * - R27
     - Global placement leaves some spine cells over the lanes and in the
       strips, pulled toward the port buffers at the pins. The legalizer took
       them to the nearest rows: the strips' rows in trial 5f (118 cells), and
       the gaps at the west and east ends once the strips were closed (480
       cells after pass 6's global route). Their nets ran from the spine over
       a lane or down a gap and back.
     - medium
     - The port buffers and the spine-edge buffers are legalized first, with
       every other cell held. Every other cell outside the spine is then moved
       straight to the spine's edge and legalized with the strips' keep-outs
       up. A count after placement and the tree lists the cells outside the
       spine that are not port buffers: 86 after trial 6b's tree, 45 of them
       within 10 um of the spine and 41 input buffers behind a hold buffer at
       their port.
     - the placement and tree stages of trial 6b, whose tree stage read +6.4
       ps setup *est.* against pass 6's -51.2 ps
   * - R28
     - The top's ECO repaired hold on parasitics that did not describe the
       nets it had changed. It takes delay buffers out of late clock branches
       before its repair; the routed SPEF then held the buffer's input net
       without the new loads, which counted no wire, and every net that the
       repair itself made or changed had no estimate at all (EST-0027). On pass
       6 the clock gate of ``u_egress.g_entry[6].g_slot[1]`` came 15.8 ps
       after its leaf buffer in the repair's view and 62.4 ps once routed:
       the repair ended at +5.0 ps of hold, sign-off read -27.0 ps at FF on
       220 endpoints, and the ``scan_en`` tree met the slew limit in the
       repair's view alone (6,041 enables over it at SS).
     - high
     - ``spef_bypass.py`` joins each removed buffer's output network onto its
       input net's at one node, so that the loads keep their routed wire. The
       ECO gives every net a placement estimate and reads the rewritten SPEF
       over it, so that the resizer estimates each net that it changes. On
       pass 6's ECO entry the gate's capture read 362.7 ps at FF with two
       buffers taken out, against 299.8 ps on the bare SPEF and 371.2 ps with
       both in place. A placement estimate of the changed net alone was no
       better than the bare SPEF (14.4 ps from leaf buffer to gate).
     - ``make test-spef-bypass``; pass 8's sign-off (the clean build): hold
       +1.1 ps at FF, no ``scan_en`` enable over the slew limit
   * - R29
     - A lane's Liberty view keeps only the late arrival of each clocked
       output, so at FF the top sees the lanes' exchange outputs about 8 to 10
       ps later than the flat netlist does (R24), and the flat check read pass
       6's hold miss into the egress slots 8.8 ps worse than sign-off.
     - medium
     - The ECO's hold repair gives the registers that a lane's output reaches
       through logic (4,132 on pass 6) 10 ps more hold uncertainty than the
       SDC's, and hands them back to the SDC's after it. Sign-off and the
       flat check keep the SDC's.
     - pass 8: sign-off hold +1.1 ps at FF; ``make check-flat-timing`` hold
       +1.06 ps at FF, +7.08 ps from the lanes' outputs into the egress slots
   * - R30
     - Pass 6's trial sign-off read 30.9% of VDD drop at a buffer on the
       spine's south edge. Since the strips got rows, the block's outermost
       rows are the strips', and the ECO step that gives the spine's outer
       rails their vias (since pass 4b) looked only there: the spine's two outer VDD rails had
       29 via shapes against 537 on the rails two rows in.
     - high
     - ``rail_ends.tcl`` takes the outer rails of every band of full-width
       rows (the south strip, the spine and the north strip). On pass 6's
       final database it copies 134 via stacks onto each of the two rails.
     - pass 8's sign-off: VDD 1.822%, VSS 1.854% (268 stacks added)
   * - R31
     - The lane's views give its inputs no slew limit and scalar check arcs.
       On pass 6 a top buffer drove ``g_lane[4].u_lane/rx_addr[8]`` through
       74 fF at 714 ps at SS: the lane's arcs assume views.sdc's BUFx4 driver,
       and neither level's sign-off looks at that pin's slew.
     - medium
     - The views give every input pin the project's 320 ps slew limit, so
       that the top's placement repair buffers such nets and sign-off's
       electrical check reads them.
     - trial 7b's global route (no lane input over 320 ps on a placement
       estimate, against 151 in pass 7's); pass 8's sign-off, whose 143 slew
       pins hold no lane input
   * - R32
     - Shift mode with ``scan_en`` timed as an input. The placement stage's
       repair built ``scan_en``'s tree as chains of fanout buffers: on pass 8
       it is 804 buffers up to 68 levels deep over 7,899 enables, and the far
       enables see ``scan_en`` about 5.4 ns after the port, where the shift
       constraints leave 5 ns inside the block. Sign-off holds ``scan_en`` at
       1 in shift mode and does not time the tree.
     - medium
     - A planned tree after global placement (``scan_en_tree.tcl``): the
       enables split by recursive bisection into groups of 16, each behind a
       buffer at its centre, in three levels (494 BUFx4f, 31 BUFx12f, 2
       BUFx16f behind the spine-edge buffer). The ECO mends its slew only.
     - ``make check-flat-timing``, shift mode: -468.06 ps at SS on pass 8;
       trial 8c at placement: 538 ps from the port to the last enable, 8
       buffers deep (pass 8: 1,009 ps, 29 levels); trial 9's placement built
       the same three levels; ``make check-flat-timing`` on pass 9's layouts,
       shift mode: setup from ``scan_en`` +3,921.3 ps at SS
   * - R33
     - The ECO's repair judges the nets it changes on placement estimates over
       the routed SPEF, and left internal nets over the slew limit by a rule
       made for wires over lanes. On pass 8 it met setup at +0.3 ps in its
       own view; its extraction after the route read -13.8 ps and sign-off
       -16.8 ps (``scan_out[40]``) and -10.5 ps. One net of 135 AO22 loads
       behind a BUFx10 slewed 492 ps at its far loads, on the wire's
       resistance.
     - medium
     - The repair aims 20 ps above zero. Before the tree, every internal
       net of more than 48 loads is split by recursive bisection into groups
       of at most 24 nearby loads, each behind a BUFx6f at its centre
       (``fanout_split.tcl``): a few strong buffers side by side, where
       trial 8a's ``repair_design`` had made the select net a chain of five
       weak buffers and lost 76.5 ps of setup. The ECO's session applies the
       flow's dont-use list to its sizing and slew repair, and frees only the
       HB delay cells for its hold repair.
     - trial 8a on pass 8's routed database (its record); trial 9 through
       global route (59 nets split with 198 buffers, the select net into 6
       groups; no overflow, -3.0 ps *est.*); pass 9's routed database, read
       in a probe session before the ECO: no split net over the limit, 72
       report lines over it on 38 other nets; pass 9's sign-off: setup +10.9 ps at
       SS and +17.8 ps at the outputs, 71 slew pins at SS with the probe's
       worst pin and figure
   * - R34
     - A planned tree's trunk on the thinnest layers. In trial 9C's and pass
       9's global route the ``out_ready`` tree's wire from ``out_ready_root``
       to ``out_ready_west_1`` runs 66 um of its 82 um on M2 (37.2 ps of
       wire at SS on the estimate), where trial 9A routed it on M5 and M6
       (14.7 ps); the egress registers behind it read -26.5 ps of setup, TNS
       -2,096.7 ps, after global route. Nothing assigns the planned trees'
       trunks (``out_ready``, ``scan_en``) a layer range.
     - medium
     - None yet. A layer range for those nets at global route, or a
       non-default rule, would keep them off M2 and M3.
     - the two global routes' guides (run record *fri_engine pass 9*)
   * - R35
     - Port wires that do not cross a lane on M7. On pass 9's routed
       database, 17 of the 38 nets over the slew limit at SS were port wires
       between the edge strips and the spine, each with a global-route guide
       of 121 to 133 um on M3 in a channel between two lanes (16) or in the
       gap at the west end (1), with M2 jogs at both ends
       (``port_cross_net_32``: 20 um of M2 in the north strip, 127 um of M3
       in the channel at x 360 um, 20 um of M2 at the spine's edge), up to
       359.7 ps at their far end, 16 of them behind BUFx12f drivers; one lane output,
       ``tx_data[859]``, reached its load at 366.2 ps. The channels are
       placement blockages, so no repeater can stand on them, and R20's
       premise, that each such wire runs straight over the lane on M7, does
       not hold for these nets: global route put them in the channels with
       M7 9.1% used and no 2 um column of M7 over a lane more than 30% used
       by its guides. Routed alone on the tree stage's database with the
       flow's layer settings (every other net set aside), five of them
       (``port_cross_net_6``, ``19``, ``32``, ``428``, ``665``) ran straight
       over the lane on M7, 128 um each. In the full global route of pass 10
       (the same as pass 9's to the wirelength), 373 nets, nearly all of
       them ``port_cross_net_*``, have a guide of 60 um or more on M2 to M6
       along a channel or an end gap. With the capacity of M2 to M6 in the
       channels and gaps taken down to 5% (a trial on the tree stage's
       database), global route did not converge: 78 overflows left, M7
       9.7% used (9.1% before), wirelength 1,495,523 um against 1,435,806.
       So the channels are not a preference the router can simply be
       steered from; the descent from M7 to the buffers at the spine's
       edge, where the spine is most congested, is the likely limit and has
       not been shown.
     - high
     - In the ECO, the drivers of nets over the slew limit take the next
       larger size in rounds (107, 55, 6 and 4 drivers on pass 9's
       database); a BUFx24 in place of a BUFx12f gains only 7 to 10 ps on
       these wires, so those that stay over and whose drivers were resized
       get double width and spacing on M2 to M7, and a lane output over the
       limit gets a BUFx12f at the lane's pin. repair_design on those nets
       alone was tried first and left all 40 over. Routing these nets over
       the lanes on M7 at global route, for example alone and ahead of the
       rest, would remove the cause and is not done.
     - pass 9's routed database in probe sessions and the ECO's own view
       (its record, and the ECO commits); pass 13's sign-off, no pin over
       the slew limit at any corner (the ECO's spacing rules since pass 12,
       R38)
   * - R36
     - Pass 9's flat timing missed hold at FF by 3.75 ps from
       ``u_xbar.g_lane[5].data[63]`` into lane 5's ``control.rx_data_q[63]``;
       sign-off, through the lane's view, read the top's worst hold at FF as
       +1.4 ps. The ECO gave extra hold margin to the registers that the
       lanes' outputs reach (R29), not to the paths into the lanes' inputs.
     - medium
     - The ECO's hold repair takes the lanes' clock pins, on which the
       views' input checks hang, with 8 ps more hold uncertainty than the
       SDC's: on pass 9's database the worst hold into the 1,328 lane
       inputs went from +7.5 to -0.5 ps in the repair's view, and the
       repair put in 105 hold buffers against pass 9's 96.
     - ``make check-flat-timing`` on pass 11's layouts (+1.60 ps into the
       lanes at FF) and pass 13's (+2.70 ps at FF, into lane 5's
       ``control.rx_data_q[83]``)
   * - R37
     - The flat check's reference register without a clock. A stand-in for
       sta that holds the chosen clk_core register's clock pin at 0 before
       its arrival is read gave an arrival of 0.00 ps; the check passed the
       reference line and counted the port budgets from 0 ps.
     - medium
     - The flat script fails a reference with no clock or with an arrival
       of 0 ps or less, and the Python side names the first Error line of a
       failed sta run in its summary.
     - the case ``flat_reference_held`` of ``make test-checks`` (the
       stand-in on the final netlists at FF in func mode), seen failing on
       pass 9's netlists before the fix and caught after it
   * - R38
     - The ECO's incremental route. In passes 9 and 10 the ECO's detailed
       route, which kept the wires of every net that the ECO had not
       changed, stopped with DRT-1231 at ``u_chal.g_entry[0].stored[15]``'s
       scan enable 2.5 minutes into its first pass, although pin access had
       found a point on every pin; the retry from the failed attempt's state
       ended at 1,943 markers in pass 9 and was still at 371 after three
       hours in pass 10.
     - high
     - The ECO destroys every signal net's wires ahead of its route, which
       then starts from the guides alone. In pass 11 this route passed the
       pin without an error and ended after 47 passes (2 h 52 min) with 63
       markers, all *Rect Only* (60 on M5, 3 on M4) and all on the 35 nets
       with double width and spacing (R35): the wide rule breaks the
       technology's RECTONLY rule on M2 to M7 where its wires meet shapes of
       the default width. The full route also moved hold from the repair's
       +5 ps target to -13.3 ps in the ECO's exit extraction. Sign-off on
       pass 11's final layout then failed routing (the 63 markers), drc (72
       markers of the deck's width and bend rules at the wide nets' via
       stacks), slack (hold -12.8 ps at FF behind a wide net) and
       electrical (slew on 4 pins at SS). The ECO's rules are now spacing
       alone (commit ``a764c6d``). In pass 12 the ECO's route with them
       ended with no marker after 5 passes and sign-off's routing and drc
       passed; sign-off failed setup by 1.93 ps and slew on two pins behind
       hold cells, which a post-route swap stage (``8329df0``) addresses.
       In pass 13, the first clean build with that stage, three threshold
       swaps took setup to +11.5 ps and the two slew pins under the limit,
       and both levels ended in SIGNOFF PASS.
     - run records *fri_engine pass 11*, *fri_engine pass 12* and
       *fri_engine pass 13*
