Runs
====

Every run of the flow that decided something, failed ones included. Slack is
in ps, setup at SS and hold at FF. Figures marked *est.* come from the flow's
placement or global-route estimate, the others from sign-off's extraction.
Paths through the macros rest on their typical-only view and are estimates
in every row. For trials 5d to 5f, WNS, TNS and hold are those after the
tree stage's repair, and a global route that was stopped is marked so under
overflow. For trials 6a and 6b, hold is that after the tree stage; global
route repairs setup alone. Pass-6's sign-off is a trial run on a copy of the
configuration pointed at its build folder, not recorded; its hold is at FF
and its DRC column gives the router's markers only. Pass 7 continues trial
6b's build folder; its ECO row gives the repair's own view on the rewritten
SPEF, before a route that stopped with DRT-1231 (marked so under DRC).
Trial 7b ran on 8 threads. For trials 9A to 9C, hold is that after the
tree stage; 9B was stopped in global route. Pass 9's ECO row is the
ECO's exit on its own extraction, after a route whose router reported
1,943 markers (its detailed route before the ECO had none); its sign-off
row is the clean build's, where sign-off found no routing or DRC marker. Pass 10's ECO row gives the ECO's entry on the routed extraction; its
route had not ended at landing, and 371 rtr+ is the router's count after
its 22nd pass, still falling. Pass 10's lane row is its sign-off, which
gave pass 5's figures again. Pass 11's ECO row gives the ECO's exit on
its own extraction (hold the worst over its corners) and, under
DRC, the router's 63 Rect Only markers at the end of a route that starts
from the guides with every signal wire destroyed; its lane's
release row is ``signoff run --release`` on the same lane layout. Pass
11's sign-off row is ``signoff run`` on the build's final layout, run in
the next session with an output folder of its own and without
``--record``, since the build's own sign-off was stopped with the session
that ran it; its DRC count is the router's 63 markers and 72 of the deck's. Pass 13's ECO row is the post-route swap stage's view on the ECO's exit
extraction, after a route with no marker. Pass 14's lane row is its
sign-off with shift mode timed with ``scan_en`` free (hold +6.75 ps in shift
at FF, the row's +6.8); its top row gives the global route's repair exit,
whose hold was not reported there, and its ECO row the ECO's own view after
its repairs on the routed extraction, before its route; its ECO exit row is
the post-route swap stage's view on the exit extraction of the ECO stage's
second run, after a route with no marker; its sign-off row is ``make
signoff`` at ``a727039``, SIGNOFF FAIL on hold (five input paths, worst at
FF) and port skew, whose TNS counts setup only. Pass 15's fix row is the closing ECO's exit
on its own extraction, after a route from the guides with no marker; its
sign-off row is ``make signoff`` at ``42d4d01``, SIGNOFF FAIL on hold (one
input path at FF) and clock slew (64.9 ps at TT). Pass 16 rebuilt both
levels at ``5051b5a``; its lane row is its sign-off, its top and ECO exit
rows gave pass 14's figures again, its fix row is the closing ECO's exit on
its own extraction, after a route from the guides with no marker, and its
sign-off row is ``make signoff`` at ``5051b5a``, SIGNOFF PASS at both
levels. Pass 8 is the clean build, ``make signoff``
from an empty build folder, its top on 12 threads; its TNS adds sign-off's
setup misses at SS, outputs included. Area is the standard-cell area without fill, taps and macros.
The DRC count adds the router's markers to the deck's markers in rules that
stock blocks do not break.

=============================  ==============  ==============  ============  =============  ========  =========  =============
Run                            Stage reached   WNS             TNS           Hold           Overflow  DRC        Area (um2)
=============================  ==============  ==============  ============  =============  ========  =========  =============
fri_lane placement             detailed place  +41 *est.*      0             -14 *est.*     --        --         3,561
fri_lane cts-1 (stock tree)    clock tree      +5.1 *est.*     0             -90.3 *est.*   --        --         --
fri_lane cts-2 (macros moved)  clock tree      +2.2 *est.*     0             -15.2 *est.*   --        --         --
fri_lane route-1               detailed route  --              --            --             0         16 router  --
fri_lane pass-1                sign-off        +13.2           0             -1.9           0         20,260     3,908
fri_lane pass-2                sign-off        +4.8            0             -11.5          0         0          3,867
fri_lane eco-1 (clock slew)    ECO route       --              --            --             --        504,576    --
fri_engine placement           global route    +5.0 *est.*     0             +10.7 *est.*   0         --         --
fri_lane pass-4 (ECO reroute)  ECO route       -1.0 *est.*     --            +7.9 *est.*    0         crashed    --
fri_lane pass-4 (ECO swap)     sign-off        +2.8            0             +6.9           0         11,546     3,907
fri_lane pass-5                sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine trial (old RTL)     clock tree      -127 *est.*     -392          +8.6 *est.*    --        --         --
fri_engine pass-1              clock tree      -58 *est.*      -3,503        +9.6 *est.*    --        --         --
fri_engine pass-2              global route    -321 *est.*     -13,386       -12.7 *est.*   0         --         --
fri_engine pass-3              detailed route  -213.0 *est.*   --            -36.7 *est.*   0         2,716 it1  --
fri_engine pass-3b (reach)     detailed route  -209.8 *est.*   --            --             0         stopped    --
fri_engine pass-4a (GRT)       detailed route  -45.9 *est.*    --            --             0         stopped    --
fri_engine pass-4 route        detailed route  -136.2          --            -43.1          0         0 router   --
fri_engine pass-4 ECO repair   ECO repair      -86.1           --            +5.0           --        --         --
fri_engine pass-4 final        sign-off        -86.1           -6,445        -2.1           0         0          6,283
fri_engine pass-4b ECO try 1   ECO route       -344.9          --            -0.7           --        0 router   --
fri_engine pass-4b             sign-off        -85.6           -6,232        +0.5           0         0          6,469
fri_engine trial 5a (strips)   placement       -1,146 *est.*   -3,722,774    --             --        --         --
fri_engine trial 5b            clock tree      --              --            --             --        --         --
fri_engine trial 5c            global route    -81.9 *est.*    -8,658        +10.0 *est.*   0         --         --
fri_engine trial 5d            global route    +5.0 *est.*     0             +10.0 *est.*   stopped   --         --
fri_engine trial 5e            global route    +0.7 *est.*     0             +10.0 *est.*   stopped   --         --
fri_engine trial 5f            global route    -62.0 *est.*    -121          +9.9 *est.*    stopped   --         --
fri_engine trial 5g            placement       --              --            --             --        --         --
fri_engine trial 6a            global route    -84.8 *est.*    -277          +10.0 *est.*   0         --         --
fri_engine pass-6              sign-off        -40.1           -107          -27.0          0         0 router   --
fri_engine trial 6b            global route    +5.7 *est.*     0             +9.7 *est.*    0         --         --
fri_engine pass-7 (route)      detailed route  --              --            --             0         0 router   --
fri_engine pass-7 (ECO)        ECO repair      +2.7 *est.*     --            +5.0 *est.*    --        DRT-1231   --
fri_engine trial 7b            global route    +5.3 *est.*     0             +10.0 *est.*   0         --         --
fri_engine pass-8 (clean)      sign-off        -16.8           -38.1         +1.1           0         0          6,122
fri_engine trial 9A (split)    global route    -3.0 *est.*     -15           +10.0 *est.*   0         --         --
fri_engine trial 9B (diam.)    clock tree      -51.0 *est.*    --            +10.0 *est.*   stopped   --         --
fri_engine trial 9C (reach)    global route    -26.5 *est.*    -2,097        +10.1 *est.*   0         --         --
fri_engine pass-9 (ECO)        ECO route       +10.9           --            +0.2           0         1,943 rtr  --
fri_engine pass-9 (clean)      sign-off        +10.9           0             +1.4           0         0          6,144
fri_lane pass-10 (clean)       sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine pass-10 (route)     detailed route  --              --            --             0         0 router   --
fri_engine pass-10 (ECO)       ECO route       +6.4 entry      --            -79.5 entry    --        371 rtr+   --
fri_lane pass-11 (clean)       sign-off        +9.3            0             +6.8           0         0          3,904
fri_lane pass-11 (release)     --release       +9.3            0             +6.8           0         0          3,904
fri_engine pass-11 (route)     detailed route  --              --            --             0         0 router   --
fri_engine pass-11 (ECO)       ECO route       +4.7            --            -13.3          --        63 rtr     --
fri_engine pass-11 (sign-off)  sign-off        +4.7            0             -12.8          0         135        6,156
fri_lane pass-12 (clean)       sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine pass-12 (ECO)       ECO route       -1.9            --            +1.6           --        0 rtr      --
fri_engine pass-12 (clean)     sign-off        -1.9            -1.9          +3.3           0         0          6,263
fri_lane pass-13 (clean)       sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine pass-13 (ECO)       ECO swaps       +11.5           --            +1.6           --        0 rtr      --
fri_engine pass-13 (clean)     sign-off        +11.5           0             +3.3           0         0          6,263
fri_lane pass-14               sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine pass-14             global route    -43.2 *est.*    -5,552.5      --             0         --         --
fri_engine pass-14 (ECO)       ECO repair      +13.7           --            +5.0           --        --         --
fri_engine pass-14 (ECO exit)  ECO swaps       +12.4           --            -30.2          --        0 rtr      --
fri_engine pass-14 (sign-off)  sign-off        +10.2           0             -30.7          0         0          6,251
fri_engine pass-15 (fix)       closing ECO     +9.2            --            -5.6           --        0 rtr      --
fri_engine pass-15 (sign-off)  sign-off        +9.2            0             -6.2           0         0          6,261
fri_lane pass-16               sign-off        +9.3            0             +6.8           0         0          3,904
fri_engine pass-16             global route    -43.2 *est.*    -5,552.5      --             0         --         --
fri_engine pass-16 (ECO exit)  ECO swaps       +12.4           --            -30.2          --        0 rtr      --
fri_engine pass-16 (fix)       closing ECO     +1.7            --            +9.5           --        0 rtr      --
fri_engine pass-16 (sign-off)  sign-off        +1.7            0             +9.9           0         0          6,388
=============================  ==============  ==============  ============  =============  ========  =========  =============

The causes and fixes behind the lane's runs are in the run records *fri_lane
first pass: clock tree to sign-off* and *fri_lane pass 5: drop, hold and clock
slew closed*, the top's in *fri_engine placement with
the routed lane's views* and *fri_engine pass 2: clock tree with the lanes,
global route*, *fri_engine passes 3 and 4: ports through the channel mouths,
routing to GDS* (pass 4b included), *fri_engine pass 5: port strips, scan
order and the ready tree*, *fri_engine pass 6: the strips' legalization and
M7 over the lanes*, *fri_engine pass 7: the ECO's view of what it changes,
and the lanes' clock*, *fri_engine pass 8: the clean build*, *fri_engine pass 9: the clean build* (trials 9A to 9C included),
*fri_engine pass 10: the clean build* (not ended at landing),
*fri_engine pass 11: the clean build, ECO routed from the guides*,
*fri_engine pass 12: the clean build, ECO rules of spacing alone*,
*fri_engine pass 13: the clean build with the post-route swaps*,
*fri_engine pass 14: the register file's core reset and shift with scan_en
free*, *fri_engine pass 15: the closing ECO*, *fri_engine pass 16: the
closing ECO with sized clock buffers*, and the cell counts in *First synthesis and the
lane count*.
