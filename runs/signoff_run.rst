First whole sign-off runs
=========================

Run sign1
---------

Run sign1 is ``make signoff FLOW_THREADS=12`` in a clean clone of main at
19ac2fc (the frozen RTL of c4b1289), with ``HOME`` set to an empty folder.
It went from the RTL to its verdict in 2 h 18 min. The table below gives the
time of each stage.

=========================  ========  ======================================
Stage                      Minutes   Result
=========================  ========  ======================================
synthesis                  1.5       58,888 cells with scan
floorplan and placement    3.5
clock tree                 6         slow func WNS -0.53 ns (placement RC)
global route               3.5       no overflow in 7 extra rounds
detailed route             17        no marker after the 4th round
antenna repair             11        3 rounds, 99 diodes, last reroute clean
fill, final report, GDS    7
views and supply points    2.5
sign-off run               86        SIGNOFF FAIL
own scripts                over 10
=========================  ========  ======================================

The verdict line reads::

  SIGNOFF FAIL ldg_chip (not signed off): 21 passed; failed: rtl, routing, drc,
  slack, clocks, electrical, sdc, record; open: mutants; not applicable:
  frozen, rebuilt, levels, faults

Lock, design, size, placement, structure, antenna, equiv, grid, crossings,
bench, coverage, parasitics, corners, constrained, exceptions, macros, lvs,
power, ir, gatesim and goals passed. LVS passed all 28 items. Static drop
passed at the six supply points of each rail. The failed checks gave the
following figures.

===========  ==============================================================
Check        Figure
===========  ==============================================================
slack        slow func setup -4.23 ns at the MBIST compare register of the
             tone state memory, 525 endpoints, TNS -374 ns; recovery
             -0.54 ns; hold -0.31 ns at the tone state memory's data inputs;
             capture setup -4.59 ns from ring_sel into the ring clock gates
electrical   344 pins over slew, 218 over capacitance, 56 over fanout at
             the slow corner
clocks       1,137 of 8,514 clk pins over 150 ps of slew at the typical
             corner, worst 514 ps
drc          global Metal2 density 27.6% (minimum 35%), 22 density windows
             under 25% on Metal2 to Metal5
routing      the 48 signal ports are bond pads on TopMetal2, above the
             Metal5 limit
sdc          the scan and capture input delays (0.4 x 8.138 = 3.2552 ns)
             read as above the 3.255 ns given in the configuration
rtl          590 of 8,465 register next states and 243 macro inputs not
             proved against the RTL; 57 RTL registers have no partner
record       no row in runs/signoff.csv, since the run had no --record
mutants      25 of 30 caught (85% asked), open in signoff/pending
===========  ==============================================================

The worst path of each mode and corner, read from the run's setup and hold
reports, is given in the table below (slacks in ns). Hold fails in every mode
at the data inputs of the tone state memory, from the tone engine's sum
registers.

========  =======  =======================================  ======  ===========
Mode      Corner   Worst setup endpoint                     Setup   Worst hold
========  =======  =======================================  ======  ===========
func      slow     MBIST group_tone_state_q[9]              -4.229  -0.306
func      typical  MBIST group_tone_state_q[9]              +0.807  -0.245
func      fast     MBIST group_tone_state_q[9]              +3.651  -0.192
shift     slow     stat_fault (status pin)                  +0.307  -0.306
shift     typical  stat_fault                               +3.332  -0.245
shift     fast     stat_fault                               +4.899  -0.192
capture   slow     ring clock gate _2684__leaf8, enable     -4.590  -0.306
capture   typical  ring clock gate _2684__leaf8_near1       -0.511  -0.245
capture   fast     ring clock gate _2684__leaf8_near1       +1.668  -0.192
bist      slow     MBIST group_tone_state_q[9]              -4.229  -0.306
bist      typical  MBIST group_tone_state_q[9]              +0.807  -0.245
bist      fast     MBIST group_tone_state_q[9]              +3.651  -0.192
========  =======  =======================================  ======  ===========

The project's own scripts then gave the figures below.

==========================  ================================================
Script                      Result
==========================  ================================================
floorplan and scan          pass, 164 checks
clock tree, slow            fail: insertion 3.348 ns, skew 0.993 ns
clock tree, fast            pass: insertion 1.420 ns, skew 0.373 ns
clock trunk width           fail: 8 of 36 segments at minimum width
supply electromigration     pass: 57.5% of the DC limit at 1.25 x power
TopMetal2 spacing           pass: no wide lines closer than 5 um
==========================  ================================================

Causes and fixes
----------------

Placement parasitics underestimate the routed chip. The MBIST compare path
of the tone state memory read -0.53 ns after the clock tree and -4.23 ns
extracted. Its o21ai_1 net was estimated at 60 fF and extracted at 225 fF,
and the compare logic took the raw macro outputs across 900 um of wire. The
RTL now compares the wrappers' read registers a cycle later (3feb641), and a
repair round on the routed database follows detailed routing
(``flow/eco.tcl``, f0655e3).

With six flops to each leaf gate the clk pins' typical slew exceeded 150 ps
at 1,137 pins. Three flops to each gate brought that to 17 pins at the tree,
and the slow skew at the tree from 0.695 to 0.536 ns (7b6ab47,
runs/clock_tree.rst).

The flow's metal fill keeps 1 um from routes. Fill squares of 1 um at 0.5 um
from metal among the core's routes, and 0.5 um spacing outside the core,
raise the global Metal2 density of the sign1 GDS from 27.56% to 29.74%, still
short of 35% (ee9ebad).

The scan and capture input budgets now give 3.2552 ns. With that
configuration, ``signoff run --only sdc`` on sign1's database passed all 44
items (613 s). ``make signoff`` now records the run's figures.

Routed ECO trial
----------------

``flow/eco.tcl`` was tried on the routed database of run sign1 (8 threads,
outside the flow). Read from the router's own wires, detailed routing stopped
with DRT-1010 (non-orthogonal wires) on pad nets and then on core nets, so
the round now clears every signal wire and routes afresh on the updated
guides. The table below gives the slow func figures, extracted with the
flow's rules and scaled as sign-off scales them.

=========================  ===========  ===========  ====================
Figure                     Before       Repaired,    Routed again
                                        estimated
=========================  ===========  ===========  ====================
Setup WNS                  -4.229 ns    -3.636 ns    -5.141 ns
Setup TNS                  -397.7 ns    -3.9 ns      -315.8 ns
Hold, fast corner          not read     +0.050 ns    -0.170 ns
Capture setup WNS          -3.961 ns    -3.636 ns    -5.141 ns
=========================  ===========  ===========  ====================

Sizing at extracted parasitics closed most endpoints, but the fresh route
gave most of them back: the lane accumulators read -2.0 ns and the ring's
issue register -2.1 ns after it. The round therefore does not yet converge,
and its result stands as measured in run sign2.

Run sign2
---------

Run sign2 is ``make signoff FLOW_THREADS=8`` in a clean clone of f0655e3,
which adds the BIST compare change, three flops to each leaf gate and the
routed ECO to run sign1's flow. The ECO stopped twice, first on GRT-0232 in
its incremental global route and then, with overflow allowed, on DRT-0352
after its first antenna repair, so the round was made opt-in (b58ecea) and
the run went on from detailed routing, ECO 12 threads aside. The clone took
the later commits up to 947ca77 before its fill and sign-off stages, whose
inputs (fill, sign-off configuration, pending list) they alone changed. Its
verdict reads::

  SIGNOFF OPEN ldg_chip (not signed off): 22 passed; open: mutants, rtl,
  routing, drc, slack, clocks, electrical; not applicable: frozen, rebuilt,
  levels, faults, record

Every check that failed is in signoff/pending. The sdc check now passes
(44 of 44), and ``--record`` wrote the run's 18 figures to runs/signoff.csv.
The table below compares the two runs.

=================================  ==================  ==================
Figure                             sign1               sign2
=================================  ==================  ==================
Synthesized cells (sign-off)       62,837              63,324
Cell area                          1.202 mm2           1.263 mm2
Slow func setup WNS / TNS          -4.23 / -374 ns     -5.37 / -678 ns
Endpoints short, slow func         525                 734
Recovery, slow func                -0.54 ns            -0.70 ns
Hold, fast / slow                  -0.19 / -0.31 ns    -0.127 / -0.050 ns
Capture setup, slow                -4.59 ns            -5.37 ns
clk pins over 150 ps, typical      1,137 (514 ps)      27 (347 ps)
Pins over slew, slow corner        344                 438
Pins over capacitance, slow        218                 206
Pins over fanout                   56                  51
Global Metal2 density              27.6%               29.7%
Density windows under 25%          22                  8
Static drop VDD / VSS              0.37% / 0.38%       0.46% / 0.42%
Power, workload                    84.9 mW             96.0 mW
LVS                                28 of 28            28 of 28
Registers not proved against RTL   590                 931
Mutants caught                     25 of 30            25 of 30
=================================  ==================  ==================

Of the project's own scripts, the floorplan check (164 checks) and
TopMetal2 spacing passed. The clock tree script failed at the slow corner
(insertion 3.215 ns, skew 1.110 ns from u_core/run_copy[0] at 2.105 ns to a
lane register at 3.215 ns) and passed at the fast one (1.496 ns, 0.527 ns).
Trunk width failed at 5 of 45 segments, and supply current density read
67.1% of the DC limit on a VSS Metal1 rail (limit 60%). The idle power,
four-state reset and scan shift scripts had not finished when this record
was written; in run sign1 all three passed.

The worst path of each mode and corner is given in the table below.

========  =======  =======================================  ======  ===========
Mode      Corner   Worst setup endpoint                     Setup   Worst hold
========  =======  =======================================  ======  ===========
func      slow     clear_copy[6] from run_ctrl state_hot    -5.375  -0.050
func      typical  clear_copy[1]                            +0.386  -0.080
func      fast     clear_copy[3]                            +3.365  -0.127
shift     slow     ring overload_prev_q[2], recovery        -0.236  -0.050
shift     typical  ring overload_prev_q[2], recovery        +3.240  -0.080
shift     fast     stat_fault                               +5.058  -0.127
capture   slow     clear_copy[6]                            -5.375  -0.050
capture   typical  ring clock gate _2684_, enable           -0.230  -0.080
capture   fast     ring clock gate _2684_, enable           +1.828  -0.127
bist      slow     clear_copy[6]                            -5.375  -0.050
bist      typical  clear_copy[1]                            +0.386  -0.080
bist      fast     clear_copy[3]                            +3.365  -0.127
========  =======  =======================================  ======  ===========

The MBIST compare path is gone, and the leaf gates now hold the clock-pin
slew at all but 27 pins. Setup got worse. The clear copies, which the run
control drives across the die to each unit, read -5.37 ns extracted, while
the same paths met at the tree on placement parasitics, so the estimate of
long nets is the cause rather than their logic. Hold now fails by at most
0.127 ns at the sine memories' data inputs. The registers that the RTL check
could not pair rose to 931, most of them behind the run-control counters
(cyc_corr, cyc_tone) and the clear copies, which synthesis merged or
renamed.

Nothing of the routed ECO reached this run. Closing timing needs the
placement and tree stages to see the routed wire load (a calibrated wire
RC, or repair of long nets at global route) before another ECO round.

Runs sign3 and sign3b
---------------------

Run sign3 is ``make signoff FLOW_THREADS=10 RUN=sign3`` in a clean clone of
3ea1e97: the RTL with registers at every receiver of the cross-die controls
and a local reset release in each unit, the wire RC fitted to run sign2's
extraction, hold repaired after the tree with 0.15 ns of margin, and design
rules and setup repaired on the global-route parasitics. The table below
gives its figures up to global route, all at the slow corner on estimated
parasitics.

==========================================  ================
Figure                                      Run sign3
==========================================  ================
Setup endpoints short after the tree        1,223
Setup after the tree's repair               +0.002 ns
Hold after the tree's repair (func)         +0.150 ns
Clock insertion and skew at the tree        3.220 / 0.564 ns
Setup on the guides, before repair          -5.125 ns
Setup TNS on the guides, before repair      -245.0 ns
Setup after repair on the guides            +0.001 ns
Hold on the guides                          -0.463 ns
Overflow, first route / fresh route         0 / 78
Fresh route after repair                    28 min 48 s
==========================================  ================

The bounded legalization after the repair failed again (DPL-0036), and the
unbounded one moved a cell by 323 um. The fresh route then needed two rounds
of 50 congestion iterations, took the non-default rule off a ring clock net
and ended with 78 overflows and 6% more wire than the first route. The
antenna repair that follows reroutes incrementally, and after 45 minutes on
3,333 nets it had not ended, so run sign3 was stopped in global route.

Run sign3b continues from run sign3's tree with the repair on the guides
left out (``LDG_GRT_REPAIR=0``, a clean clone of c54ddff, whose layout
inputs equal 3ea1e97's and whose bench carries the stuck-bit memory models).
Its global route had no overflow and
took 2 min 11 s, and detailed routing ended with 0 violations after 29,016
in the first pass; the antenna rounds after it found 43, 5, 2, 3 and 1
violations.

Run sign3b reached its final database, seal ring and fill at 18:40; its
sign-off run could not end before this record was written. Its figures below
come from the project's own extraction of that database with the flow's RCX
rules and sign-off's capacitance scale (1.12 slow, 0.88 fast), timed in
OpenSTA with the project's constraints, and from the project's scripts;
they are not sign-off's.

==========================================  ==================  ==================
Figure                                      Run sign3b          Run sign2
==========================================  ==================  ==================
Slow func setup WNS / TNS                   -3.70 / -120 ns     -5.37 / -678 ns
Slow func recovery                          -0.15 ns            -0.70 ns
Hold, fast / slow (func)                    -0.549 / -0.337 ns  -0.127 / -0.050 ns
Slow capture setup                          -5.60 ns            -5.37 ns
Clock insertion / skew, slow                3.617 / 1.136 ns    3.215 / 1.110 ns
Clock insertion / skew, fast                1.824 / 0.784 ns    1.496 / 0.527 ns
Trunk segments below twice minimum width    10 of 96            5 of 45
Signal wire above Metal5                    0 of 1,127,820      (not measured)
==========================================  ==================  ==================

The worst func path now starts in the ring (cmd_q[72] to cstate_q[0]) and
loses 7.1 ns on two nets of 226 and 245 fF driven by an o21ai_1 and a
nand3b_1, which the placement estimate did not see in full and which only
the repair on global-route parasitics would have buffered; the run-control
clear paths of sign2 are gone. Capture mode fails on the reset: in test mode
rst_n reaches every unit's reset pins through the reset stages' bypass, and
its max-delay bound misses by 5.60 ns over an unrepaired buffer chain. Hold
misses at the sine and state memories' data inputs, which run sign3's guides
had predicted (-0.463 ns), and the routed tree is 0.4 to 0.6 ns later than
its estimate on the memory wrappers' branches (latest u_tone_sine's
bist_dout registers at 3.617 ns slow), so the tree's balance must be judged
on global-route parasitics too.

``signoff run signoff/ldg_chip.toml --only slack,clocks,electrical,routing``
on run sign3b's final database, with its own output folder, confirmed those
figures at 18:50::

  OPEN  slack        56 of 78 items passed
    setup/func/slow: -3.7021 ns, cmd_q[72] to cstate_q[0]; 121 of 21813 endpoints miss, by 119.6 ns in all
    recovery/func/slow: -0.14799 ns, u_tone reset stage to phase_high[8]; 1 of 8636
    hold/func/fast: -0.54854 ns, ring cmd_q[56] to u_tone_sine A_DIN[56]; 360 of 21695
    recovery/capture/slow: -5.5993 ns, rst_n to u_corr partial[18]; 7801 of 8636
  OPEN  clocks       26 of 32 items passed
    slew/func/typ: 343.57 ps at u_ring resp_q[27]; 29 of 8667 pins over
    port_skew/capture/slow: 0.678 ns at u_ring shift_q[3]; 14 of 99 port registers
  OPEN  electrical   1 of 37 items passed
    slow: 407 pins over slew (worst ring gates' inputs, 4.50 ns), 112 over capacitance
    (BIST output registers of the wrappers, 562 fF), 42 over fanout (11)
  PASS  routing      5 of 5 items passed, 631 s

The worst hold path is the ring's table-load data into the sine memory, not
a wrapper register. In shift and capture the 7,801 reset pins fail recovery
from rst_n, which reaches every unit's reset pins through the reset stages'
test-mode bypass over long unbuffered nets. Both, and the two heavy nets of
the worst setup path, are what the repair on global-route parasitics of run
sign3 had taken in hand before its fresh route congested. Closing needs that
repair with a route that converges: the bounded legalization after it fails
(DPL-0036), and the cause of that is the next thing to find.

Runs sign4a, sign4b and sign4c
------------------------------

These runs bring the design-rule repair to the tree stage and the repair on
global-route parasitics back into the flow, with hold repaired on the guides
too and only new and resized cells legalized. Each is ``make signoff`` in a
clean clone of main with ``FLOW_THREADS`` of 7 or 8.

The tree stage now repairs slew, capacitance and fanout before its timing
repair (73e2879). In run sign4b it found 86 slew, 76 fanout and 26
capacitance violations and inserted 165 buffers.

Run sign4b (73e2879 with ``LDG_CHANNEL_BLOCK=0``) kept the placement of run
sign3. Its guides read -4.323 ns setup (TNS -279 ns) and -0.481 ns hold
before the repair, +0.001 and +0.100 ns after it, with 782 new cells. With
every other cell locked, 387 of the 938 new and resized cells found no site
within 60 um across and 20 um up or down, and 23 none within the legalizer's
full reach, all beside the memory column, where the channels between the
pin-to-pin pairs were full (DPL-0036). It was stopped there.

Run sign4a first cut the rows of those channels (73e2879). The tree's leaf
buffers for three memory clock pins then found no site within reach of the
channel (DPL-0036 at the tree stage), so the channels are now kept free for
global placement only (f6b0077) and opened again before the repairs. The
tree's estimate then spread the clock arrivals over 2.531 to 2.980 ns,
against 2.632 to 3.177 ns in run sign3. One round of repair on the guides
(with the fallback of c6c612b) went as follows.

==============================================  ==================
Step of run sign4a on the guides                Setup WNS / TNS
==============================================  ==================
Before repair                                   -7.938 / -455 ns
After design-rule and setup repair              +0.005 / 0 ns
After hold repair (hold +0.101 ns)              -3.548 / -104 ns
After legalization and incremental reroute      -2.928 / -71 ns
==============================================  ==================

The worst path after the reroute runs through a ring net (``_0898_``) from
an a221oi_1 to a nand4_1 348 um below it. Its guides run from x = 1,099 um
west to the core's west edge at x = 360 um, round the coefficient memory,
and back, and load the gate with 0.419 pF. Legalizing and rerouting after a
repair gives other nets such detours, so the repair on the guides now runs
in rounds while setup is missed, three at most (3bcabfd). Run sign4a was
stopped in detailed routing.

Run sign4c is 3bcabfd from run sign4a's tree. The table below gives its
rounds on the guides. No incremental reroute left an overflow, and the
stage took 38.5 minutes.

=====  ==================  ==================  ===========  ============  ==============
Round  Before repair       After repair        New cells    Moved >60 um  After reroute
=====  ==================  ==================  ===========  ============  ==============
1      -7.938 / -455 ns    -3.548 / -104 ns    990          41 (169 um)   -2.928 / -71 ns
2      -2.928 / -71 ns     -0.057 / -0.06 ns   84           19 (179 um)   -0.275 / -1.1 ns
3      -0.275 / -1.1 ns    +0.006 / 0 ns       5            2 (83 um)     -0.196 / -0.2 ns
=====  ==================  ==================  ===========  ============  ==============

After the antenna repair the guides read -0.395 ns setup (TNS -0.44 ns) and
+0.094 ns hold.

Run sign4c continued to its final database without a marker: detailed
routing took 49 minutes on a loaded machine, its antenna rounds left no
violation, and the final database, seal ring and fill were written at 22:51.
Its sign-off run (``make signoff RUN=sign4c FLOW_THREADS=8``) gave the
figures below. ``signoff run --only slack,clocks,electrical,routing`` on the
same database, with its own output folder, had shown the timing figures an
hour earlier.

==========================================  ==================  ==================
Figure (sign-off)                           Run sign4c          Run sign3b
==========================================  ==================  ==================
Slow func setup WNS / endpoints             -0.367 ns / 1       -3.70 ns / 121
Hold, worst of every mode and corner        +0.011 ns (fast)    -0.549 ns (fast)
Recovery in shift and capture, slow         -3.567 ns / 3,150   -5.60 ns / 7,801
Capture setup, slow                         -3.623 ns / 137     (rst_n only)
clk pins over 150 ps slew (typical)         12, worst 1,015 ps  29, worst 344 ps
Port skew in capture                        passes              0.678 ns
Slow pins over slew / cap / fanout          103 / 9 / 3         407 / 112 / 42
Registers not proved against the RTL        232 of 8,708        931 of 8,479 (sign2)
==========================================  ==================  ==================

Lock, design, size, placement, structure, antenna, equiv, grid, crossings,
parasitics, corners, coverage, routing, bench, constrained, exceptions, sdc,
power, lvs (28 of 28), ir and macros passed. The open checks read::

  OPEN  slack        72 of 78 items passed
    setup/func/slow: -0.36705 ns, ring cmd_q[73] to resp_data_q[26]; 1 of 21803 endpoints
    recovery/shift/slow: -3.5668 ns, rst_n to u_tone magnitude[13] RESET_B; 3150 of 8636
    setup/capture/slow: -3.6226 ns, ring_sel to u_ring/_2758__leaf26/GATE; 137 of 21824
  OPEN  clocks       28 of 32 items passed
    slew/func/typ: 1014.7 ps at u_tone_param bist_addr_q[2] CLK; 12 of 8667 pins over
  OPEN  electrical   5 of 37 items passed
    slew/func/slow: 103 pins over; worst u_pad_test_mode/p2c 3.286 ns (1.2), u_hist0 A_BM[15] 2.288 ns
    capacitance/func/slow: 9 pins over; worst ring cmd_q[10] Q 365.9 fF (300)
    fanout: clkbuf_4_15_0 12, clkbuf_4_14_0 10 (8)
  OPEN  drc          3 of 9 items passed
    M2Fil.b 66, M3Fil.b 108, M4Fil.b 74, M5Fil.b 76 (0.42 um), TM1Fil.b 1502 (3.00 um), M2Fil.h 1 window
  OPEN  rtl          5 of 6 items passed
    registers: 232 of 8708 next states differ; 27 RTL registers (u_shaper sum_row, sums) without a partner

The repair on the guides closed hold and all but one functional setup
endpoint, whose route the last reroute changed. What remains of slack lies
in test mode: rst_n reaches every unit's reset pins through the reset
stages' bypass over chains of drive-1 fanout buffers (11.4 ns against the
one-period bound), and ring_sel reaches the ring's leaf clock gates late.
The flow times the functional constraints only, with test_mode held low, so
neither path is ever repaired; a repair in the capture constraints on the
guides is the next step. The slew misses at the test_mode pad and at the
memories' tied bit-mask inputs sit on nets that the flow's constraints hold
constant, and the repair left them unbuffered. The fill now meets the
Metal2 density rule, but the gap fill and the kit's filler leave shapes
closer than the fill spacing rules allow.

The project's scripts after the sign-off run gave slow clock insertion
3.460 ns (limit 3.5) with 1.063 ns of skew, fast 1.721 and 0.715 ns, 9 of
107 trunk segments at minimum width, supply current density of 75.0% (VSS)
and 57.6% (VDD) of the LEF limit, and no TopMetal2 lines too close. The
worst VSS segment carries 156 uA into a dead-end node of a cell's Metal1 pin
finger whose own cell draws 6 nA, while the segment beyond it carries 2 uA,
so the static analysis gathers the current of many cells at that node. The
idle-power, four-state, scan and memory BIST runs on the final netlist were
still running when this record was written.


Run sign5
---------

Run sign5 was made to close the test-mode timing and the electrical misses
of run sign4c. Their causes were first read on run sign4c's own databases in
OpenROAD sessions of their own.

=====================================  ==========================================================
Miss of run sign4c                     Cause found
=====================================  ==========================================================
Recovery -3.567 ns from rst_n          The reset bypass trees of the units were chains of drive-1
                                       fanout buffers, never timed: the flow holds test_mode low.
Capture setup -3.623 ns at the ring's  Two delay cells (sg13g2_dlygate4sd3_1, 2.3 ns) behind the
leaf gates                             ring_sel pad, put there by the hold repair with test_mode
                                       high, which timed ring_sel against ring_clk while the ring
                                       registers ran on clk.
Slew 3.29 ns at the test_mode pad      The net to 35 bypass selects stayed unbuffered, even after
                                       a buf_8 was put at the pad: repair_design leaves a net that
                                       the case analysis holds constant.
Slew 2.29 ns at u_hist0's A_BM         Not tied, as the record of run sign4c said, but driven by
                                       a nand2b_1 of the arbiter 370 um away; the resizer repairs
                                       slew at drivers, whose own limit was met.
Fanout 12 at clkbuf_4_15_0             Four copies of tree buffers, made by the tree stage's
                                       balancing, on a net that already had eight loads.
Clock-pin slew 1,015 ps                Three registers hang on upper tree nets up to 740 um from
                                       their driver; nine more sit up to 0.27 ns behind leaf gates.
=====================================  ==========================================================

A session that read the capture constraints as a mode beside the
functional ones repaired the tree stage's database from -5.57 to -1.31 ns,
the rest being the ring_sel path above. In the flow's own sessions the same
commands stopped OpenROAD (signal 11 in ``Sdc::makeClock``), in the tree
stage and on the guides alike, so the flow repairs test-mode setup with
test_mode held high in the functional constraints instead, leaving out the
ring and TDM clocks' port budgets (commit 50937fa). The other changes
(45fab83, 0750ae2): design rules are repaired with test_mode free, memory
inputs whose slew is over 80% of their limit get a buffer at the pin in the
tree stage (147 in this run; the same edit on the guides stopped the
router's incremental update), the repairs keep 20% of the slew and
capacitance limits in hand, the test-mode hold repair leaves out the ring
and TDM inputs, and the balancing copies no buffer onto a full net.

The first round on the guides took the test-mode setup from -4.151 ns
(recovery at u_tone's magnitude[13]) to +0.002 ns with 25 resized cells and
5 buffers, but the round then read -4.43 ns of functional setup, and each
later round chased it (a scan input of u_ring's frame_q[5], then the ring's
shift_q) for over 20 minutes while legalization moved cells up to 478 um. A
session on the run's tree database found the cause in the flow's own
procedure: the test-mode repair set false paths from and to ring_clk and
tdm_bclk and unset them afterwards, and the unset also removed the
functional constraints' clock-crossing bounds, so that clk and ring_clk
paths were timed between unrelated edges 50 ps apart. The table below shows
the worst functional setup of that database after each step.

==============================================  ===================
Step on the tree database (placement estimate)  Worst setup (ns)
==============================================  ===================
As read                                         -0.556
False path set and unset on the input ports     -0.556
False path set and unset on ring_clk            -3.242
==============================================  ===================

The procedure now sets its exceptions on the ports (37241ec), and the run
was taken again from its tree database with that commit's flow scripts.

The table below gives the repair rounds on the guides of the second GRT
attempt, worst functional setup and total negative slack in ns, with the
test-mode setup (test_mode held high) repaired in the first round from
-4.151 ns to +0.002 ns.

=====  ==================  ==================  ===========  ============  ==================
Round  Before repair       After repair        New cells    Moved >60 um  After reroute
=====  ==================  ==================  ===========  ============  ==================
1      -6.771 / -393.5     +0.003 / 0          1,082        353 (208 um)  -3.463 / -28.6
2      -3.463 / -28.6      +0.003 / 0          63           34 (263 um)   -3.254 / -3.4
3      -3.254 / -3.4       +0.003 / 0          9            7 (229 um)    -0.437 / -0.4
=====  ==================  ==================  ===========  ============  ==================

Hold read +0.100 ns after each repair. The antenna repair then inserted 39
diodes and 50 jumpers and rerouted their nets, after which the guides read
-1.888 ns setup (TNS -36.9 ns) and +0.006 ns hold, against -0.395 ns in run
sign4c. Every round's repair closed setup and hold on the guides, and each
legalization undid part of it: the bounded legalization failed in every
round, and the unbounded one moved up to 353 cells by more than 60 um.

Run sign5 (clone commit c1532c3: the flow scripts of 37241ec and the fill of
ff0ff53 on the RTL of 954e8e8, which predates the register-pairing change)
was routed with no marker and no antenna violation left after three antenna
rounds. Its full ``make signoff`` could not end within the session, so only
``signoff run signoff/ldg_chip.toml --only slack,clocks,electrical,routing``
and the clock-tree, trunk and top-layer scripts were run on its final
database. The
table below compares them with run sign4c.

==========================================  ==================  ==================
Figure (sign-off)                           Run sign5           Run sign4c
==========================================  ==================  ==================
Slow func setup WNS / endpoints             -1.646 ns / 39      -0.367 ns / 1
Hold, every mode and corner                 met                 +0.011 ns (fast)
Recovery in shift and capture, slow         met                 -3.567 ns / 3,150
Capture setup, slow                         -2.993 ns / 134     -3.623 ns / 137
Clock pins over 150 ps, typical             21 (1,095 ps)       12 (1,015 ps)
Port skew in capture, slow                  0.587 ns (0.5)      passes
Slow pins over slew / cap / fanout          23 / 5 / 0          103 / 9 / 3
Clock insertion / skew, slow (own script)   3.622 / 1.360 ns    3.460 / 1.063 ns
Clock insertion / skew, fast (own script)   1.813 / 0.824 ns    1.721 / 0.715 ns
Trunk segments below twice minimum width    10 of 125           9 of 107
Signal and clock shapes above Metal5        0 of 1,176,217      0
==========================================  ==================  ==================

The test-mode repair closed the recovery paths from rst_n, and the
design-rule changes removed the unbuffered test_mode net, the memory input
misses and the fanout misses. Functional setup is worse: the worst paths
run from the ring's cmd_q to resp_data_q, which met on the guides after
each round's repair and were lengthened again by the legalization and the
antenna reroute. Capture setup from ring_sel stays open, since the flow's
test-mode repair leaves the ring inputs out: the functional constraints time
ring_sel against ring_clk, which test mode replaces by clk. Not run on
sign5: DRC, LVS, the equivalence, rtl, IR, power and simulation checks, the
EM and netlist scripts, the views and the delivery reports. The clock tree
lost insertion and skew: its latest pin is again a memory clock pin
(u_tone_param's A_CLK at 3.622 ns slow).

Run sign6
---------

Run sign6 is ``make signoff RUN=sign6 FLOW_THREADS=8`` in a clean clone of
d6de714: the register-pairing RTL of 468b80a, the flow of 37241ec and the
fill of ff0ff53. The flow took about two hours to the final database, and
sign-off's own run (``signoff run signoff/ldg_chip.toml --record``) about
1.9 hours.

The repair rounds on the guides:

==================================  ===========  ==========  ==========  ============
Step (global-route parasitics)      Setup WNS    Setup TNS   Hold WNS    Moves > 60um
==================================  ===========  ==========  ==========  ============
Before repair                       -5.954 ns    -356.6 ns   -0.413 ns
Round 1, after repair               -0.141 ns    -0.141 ns   +0.100 ns
Round 1, after legalization/route   -3.540 ns    -80.6 ns    +0.091 ns   253 (256 um)
Round 2, after legalization/route   -0.076 ns    -0.203 ns   +0.100 ns   13 (220 um)
Round 3, after legalization/route   -0.042 ns    -0.100 ns   +0.100 ns   2 (129 um)
After the antenna repair            -0.042 ns    -0.100 ns   +0.100 ns
==================================  ===========  ==========  ==========  ============

Sign-off ended ``SIGNOFF FAIL ldg_chip (not signed off): 24 passed; failed:
rtl, drc, electrical; open: slack, clocks``. The three failures are the
pending rows alone: sign-off reported for each that nothing fails under it,
and the rows have been removed.

==========================================  ==================  ==================
Figure                                      Run sign6           Run sign5
==========================================  ==================  ==================
Slow func / bist setup WNS                  +0.051 ns           -1.646 ns
Slow shift setup WNS                        +0.511 ns           not read
Capture setup, slow                         -1.335 ns / 55      -2.993 ns / 134
Hold, worst (fast)                          +0.006 ns           met
Slow pins over slew / cap / fanout          0 / 0 / 0           23 / 5 / 0
RTL to netlist (rtl)                        every item passes   not run
DRC (drc)                                   every item passes   did not end
Clock pins over 150 ps, typical             22 (806 ps)         21 (1,095 ps)
Port skew in capture, slow                  0.565 ns (0.5)      0.587 ns
Clock insertion / skew, slow (own script)   3.539 / 1.226 ns    3.622 / 1.360 ns
Clock insertion / skew, fast (own script)   1.721 / 0.723 ns    1.813 / 0.824 ns
Trunk segments below twice minimum width    9 of 105            10 of 125
Supply EM at 1.25 x power (own script)      VDD 64.5%, VSS      not run
                                            50.4%
Static drop VSS / VDD (ir)                  0.43% / 0.39%       not run
Mutants, all / control                      27 of 30 / 19 of    not run
                                            20
Coverage, lines / branches                  98.99% / 98.03%     not run
LVS, gatesim, power, equiv, routing         pass                routing passed
==========================================  ==================  ==================

The worst capture paths run from ring_sel through three hold delay cells,
which the functional hold repair puts there against ring_clk, and chains of
drive-1 fanout buffers to the ring's leaf clock gates. The flow's test-mode
setup repair leaves the ring inputs out, because the functional constraints
time them against ring_clk. A repair round on this run's routed database
(runs/routed_eco.rst, trial 5) sized up 7 cells and brought them to -0.063
ns on its own extraction. The latest clock pins are registers of the memory
wrappers on upper tree nets far from their drivers (u_tone_param's
bist_addr_q[3], u_tone_state's bist_addr_q[4]), which also set the clock-pin
slew misses.

The supply EM script was first run in a copy while sign-off was still
writing its analysis: it found VSS alone and passed at 50.4%. With VDD
written it reads 64.5% and fails. The script now takes the nets that must
each have an analysis (``--nets VDD VSS`` in ``make check-em``) and cannot
pass without them; ``make check-scripts-fail`` shows it failing on an
analysis folder without VSS.

Run sign7
---------

Run sign7 is ``make signoff RUN=sign7 FLOW_THREADS=8`` in a clean clone of
59ebd51 with the empty HOME, brought to 0db7d49 (``git pull``) while its
placement stage ran, before the tree stage started; 0db7d49 changed only the
global-route repair and a procedure that the tree stage does not call, so
every stage ran the files of 0db7d49. Against run sign6 it adds the test-mode
timing of the ring and TDM inputs on the guides, the far clock sinks at the
tree (runs/clock_tree.rst, "Far sinks") and the delay cells kept through the
test-mode repair (runs/test_mode_in_flow.rst). The flow took 1 hour 35
minutes to the final database (detailed route 46 minutes), and sign-off's
own run 83 minutes.

The repair rounds on the guides:

==================================  ===========  ==========  ==========  ============
Step (global-route parasitics)      Setup WNS    Setup TNS   Hold WNS    Moves > 60um
==================================  ===========  ==========  ==========  ============
Before repair                       -6.921 ns    -444.0 ns   -0.781 ns
Round 1, after repair               +0.002 ns    0.000 ns    -0.018 ns
Round 1, after legalization/route   -2.793 ns    -71.7 ns    -0.039 ns   401 (261 um)
Round 2, after legalization/route   -0.797 ns    -2.5 ns     +0.096 ns   29 (268 um)
Round 3, after legalization/route   -0.683 ns    -1.5 ns     +0.100 ns   4 (310 um)
After the antenna repair            -1.545 ns    -3.0 ns     +0.099 ns
==================================  ===========  ==========  ==========  ============

Test-mode setup (the ring and TDM inputs against clk) read 0.000 ns after
each round's repair and -0.000 ns after each reroute.

Sign-off ended ``SIGNOFF FAIL ldg_chip (not signed off): 26 passed; failed:
electrical; open: slack, clocks``. The project's scripts ran in a copy of the
clone on the same build folder while sign-off ran, and the own supply solve
of commit e4e695e on its folder afterwards.

==========================================  ==================  ==================
Figure                                      Run sign7           Run sign6
==========================================  ==================  ==================
Slow func / bist / capture setup WNS        -1.351 ns, 6        +0.051 / +0.051 /
                                            endpoints, 2.303    -1.335 ns
                                            ns in all
Slow shift setup WNS                        +0.394 ns           +0.511 ns
Hold, worst (fast)                          +0.017 ns           +0.006 ns
Pins over capacitance / slew (slow)         2 / 2               0 / 0
Clock pins over 150 ps, typical             24 (754 ps)         22 (806 ps)
Port skew in capture, slow / typical        0.836 / 0.637 ns    0.565 / 0.446 ns
Clock insertion / skew, slow (own script)   3.829 / 1.503 ns    3.539 / 1.226 ns
Clock insertion / skew, fast (own script)   1.913 / 0.893 ns    1.721 / 0.723 ns
Trunk segments below twice minimum width    9 of 83             9 of 105
Supply EM, own solve (solve_em.py)          VDD 64.9%, VSS      VDD 36.0%, VSS
                                            38.6%               34.0%
Supply EM, sign-off's file (check_em.py)    VDD 65.2%, VSS      VDD 64.5%, VSS
                                            51.5%               50.4%
Static drop VDD / VSS (ir)                  0.49% / 0.43%       0.39% / 0.43%
Power at the workload (power)               94.7 mW             92.7 mW
Idle power (own script)                     13.7% (5.915 of     12.1%
                                            43.037 mW)
Top layer, TopMetal2, four-state, scan,     pass                pass
memory BIST (own scripts)
DRC, LVS, routing, rtl, gatesim, mutants,   pass                pass (rtl, drc on
coverage, equiv, crossings                                      stale rows)
==========================================  ==================  ==================

What changed:

- Capture setup from ``ring_sel`` is closed: the capture misses are the six
  functional endpoints below, with the same figures as func.
- The functional setup miss is one net. ``u_core/_2801_``, a
  ``sg13g2_nor2_1`` that placement and the tree left 321 um from the buffer
  ``u_corr_sine/wire3496`` as in run sign6, drives 387 fF there (4.92 ns of
  slew against the Liberty's 2.507 ns, 4.15 ns of delay) to
  ``u_corr_sine``'s ``A_DIN[10]``: the guides after the antenna repair had
  read -1.545 ns at the same pin, and nothing repaired it after that repair.
  The same net sets both electrical failures. Trials g8 and g9 and the flow
  change of e94937b are in runs/global_route.rst; run sign7g below routes
  trial g9's database.
- Clock-pin slew is not better. The worst pin is ``u_tone_param``'s
  ``bist_addr_q[4]``, now on ``ldg_clk_far_161``, a ``sg13g2_buf_8`` that the
  far-sink step put beside its driver with a 908 um wire to the register: a
  buffer beside the driver does not keep the slew of a wire that long.
- The latest clock pins are registers on the sink-cluster nets beside the
  memory column (``u_tone_param``'s ``bist_addr_q[5]`` on
  ``clknet_leaf_354``, 3.829 ns, the same leaf as run sign6's latest pin at
  3.539 ns); the capture port skew rose with the ring's registers
  (``shift_q[6]`` at 3.39 ns against a mean of 2.554 ns).
- Supply EM: the own solve reads VDD 64.9% on a 0.67 um Metal1 piece between
  the via stack at (1584.56, 1217.16) and its rail, where run sign6 read 36.0%
  on the rail beside the same stack. Within 25 um of it stand 25 buffers of
  the memory data wires, five tree buffers and two of the new far-sink
  buffers. Whether the piece between stack and rail is judged at the right
  width was not settled; the figure is open.

``check-netlist-fails`` ran in the same copy after the others: a chain
broken at ``u_run_ctrl``'s ``bist_end`` and a stuck bit planted in one memory
each made their script fail, as they should. Not run in this record:
``make signoff``'s own runs of the project scripts, the view comparison and
the reports, which were still running at the time of writing; the figures
above come from the copy, and the reports from a clone of c0e8a09.

Run sign7g (derived: run sign7 to the tree, trial g9's global route)
--------------------------------------------------------------------

Run sign7g is the flow of e94937b from run sign7's tree database. A clean
clone of e94937b was given copies of run sign7's results up to
``4_cts.odb`` and trial g9's global-route database, which ran e94937b's
repair script; ``make final FLOW_THREADS=8`` then ran detailed route, fill
and the GDS. Up to the tree, e94937b differs from 0db7d49 only in a new
setup-margin argument of ``ldg_test_mode_hold``, which the tree stage leaves
at 0.0 ns, the repair's default, so those stages were not run again. Sign-off ran only
``--only parasitics,electrical,corners,slack,clocks,routing`` (``--out`` of
its own), so its verdict is PARTIAL and the other checks were not run on it;
the clock-tree and trunk scripts ran on its extraction.

==========================================  ==================  ==================
Figure                                      Run sign7g          Run sign7
==========================================  ==================  ==================
Guides at the end of global route           -0.067 ns, hold     -1.545 ns, hold
                                            +0.100 ns           +0.099 ns
Slow func / bist / capture setup WNS        -0.247 ns, 4        -1.351 ns, 6
                                            endpoints, 0.379    endpoints, 2.303
                                            ns in all           ns in all
Hold, worst (fast)                          -0.005 ns, 1        +0.017 ns
                                            endpoint
Electrical (slew, capacitance, fanout)      37 of 37 pass       2 nets over
Routing (sign-off)                          5 of 5 pass         5 of 5 pass
Clock pins over 150 ps, typical             13 (741 ps)         24 (754 ps)
Port skew in capture, slow / typical /      0.846 / 0.644 /     0.836 / 0.637 /
fast                                        0.501 ns            met
Clock insertion / skew, slow (own script)   3.811 / 1.489 ns    3.829 / 1.503 ns
Trunk segments below twice minimum width    7 of 101            9 of 83
==========================================  ==================  ==================

The setup misses run from ``u_ring``'s ``cmd_q[68]`` to ``resp_data_q[10]``
(-0.247 ns); the hold miss is ``u_lms``'s ``new_quadrature[47]`` into
``u_corr_acc``'s ``A_DIN[47]`` at the fast corner (-0.005 ns). The repair
after the antenna repair removed the net that set run sign7's miss, and the
electrical check passes; the hold buffers' setup margin of 0.3 ns on the
guides left one memory input 5 ps short of hold once routed. The worst clock
pin is ``u_tone_state``'s ``bist_addr_q[4]`` behind its far-sink buffer, as
in run sign7.
