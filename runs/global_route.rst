Global routing
==============

The current netlist (59,338 cells, core side 1678.08 um) was the first to
be taken past the clock tree. Its global route did not converge, and a second
floorplan and layer setting routed with no overflow.

Cause
-----

With the macro column flush against the east edge of the core and the
global-route layer adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5, the router was still removing overflow after 36 minutes, and had
twice taken the trunk rule off clock nets to make room::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_core/u_corr/_11157__leaf4
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_core/u_corr/_11152_

Its report after 25 rounds held 1,235 overflowing tiles, mostly horizontal
ones west of the column and over its lowest macro, and some with a capacity
of 0 inside the east pads::

  srcs: net:clknet_5_27_0_u_core\/clk_run_regs
  comment: capacity:0 usage:1 overflow:1
  bbox = (2253.6000, 1951.2000) - (2260.8000, 1958.4000) on Layer -

The column's channels could only be left westwards, so every net of a
channel turned at its west mouth, and the heavy derating of Metal2 and
Metal3 left about 20 tracks for each 7.2 um tile there.

Fix
---

The column now stands two halos off the east edge (less on a core under
1,621 um, where the north edge has no room), so a channel can also be left
eastwards, and ``flow/route.tcl`` derates Metal2 to Metal5 by 0.50, 0.30, 0.10
and 0.10. The run was stopped and repeated from synthesis, on RTL that had meanwhile
shrunk to 57,805 cells.

======================  ===========  ===========
Figure                  Before       After
======================  ===========  ===========
Cells                   59,338       57,805
Core side (um)          1678.08      1672.32
Overflowing tiles       1,235        0
Global route time       over 36 min  2 min
Metal2 usage            n/a          37.8%
Metal3 usage            n/a          39.3%
Wire length (um)        n/a          7,519,140
======================  ===========  ===========

Timing after global route
-------------------------

``make report STAGE=5_1_grt`` with placement parasitics, after the flow's
repair. The slow corner misses setup in the CIC of channel 2, whose comb and
output sums hold about 10 ns of adder logic in one stage::

  slow func     wns -4.52   tns -218.07   worst hold +0.15
  fast func     wns  0.00                 worst hold -0.08
  fast shift    wns  0.00                 worst hold -1.02
  fast capture  wns  0.00                 worst hold -1.02
  slow capture  wns -6.11   tns -388.05   worst hold -1.88

The test modes miss hold where data crosses from the clk domain into the ring
and TDM domains (``u_ring/resp_q`` to ``u_ring/shift_q``). In functional mode
these paths cross between unrelated clocks and carry no hold check, so the
flow never repairs them. In test mode both ends run on clk, and the ring
branch, which takes clk through its clock mux, arrives 1.4 ns after the
always-on branch. The slow capture setup miss was ``ring_dout`` and the DAC
pins at 10 pF against a strobe a fifth of the period before the edge. The
tester masks outputs during the at-speed capture pulse, so the capture
constraints now keep only the outputs' hold.

Detailed route
--------------

A full run of ``make final`` on the 57,805-cell netlist (core side
1672.32 um) reached detailed routing with the same settings. Global routing
again ended with no overflow (27.6% of the derated resources), and the
repair that follows it left, with placement parasitics::

  slow func     wns -3.17   tns -192.70   worst hold +0.10
  fast func     wns  0.00                 worst hold -0.11

The global-route step took 43 minutes, most of it in that repair. Detailed
routing (8 threads) was stopped in its tenth round, 2 hours 7 minutes in;
its first four rounds took 15 to 19 minutes each. The markers after each
round lie almost all on Metal2, in the channels between the memories near
the core's centre (x 750 to 1,100 um)::

  iteration   markers   Metal2 spacing   Metal2 short
  0           53,225
  1           21,425
  2           20,123    7,335            7,649
  4            1,408
  8              512      248              190
  9              456

Not run
-------

No extraction was made, so all figures rest on placement parasitics.
Detailed routing had not finished, so there is no GDS, no hand-off view and
no sign-off run yet.

The antenna repair and the last round (run sign7, trials g8 and g9)
-------------------------------------------------------------------

Run sign7 (commit 0db7d49, ``make signoff``) ended its global-route stage at
-1.545 ns, against -0.042 ns in run sign6. Its views' readback (OpenSTA on
the final netlist, SPEF and constraints) read -1.351 ns in func and capture
at the slow corner, at ``u_corr_sine``'s data input ``A_DIN[10]``: a
``sg13g2_nor2_1`` drove 0.387 pF with a 4.9 ns slew (4.15 ns of delay) to a
buffer 321 um away, a net that placement and the tree had left the same
length as in run sign6. Trials g8 and g9 ran the global-route stage alone on
run sign7's tree database (4_cts.odb, the same inputs as run sign7 up to the
tree), four threads. All figures are on the guides at the slow corner
(setup WNS / TNS, then hold WNS, in ns):

=================================  ========================  ========================  ========================
Step                               sign7 (0db7d49)           g8: hold setup margin     g9: g8, five rounds,
                                                             0.3 ns                    bound 150 x 40 um, round
                                                                                       after antennas
=================================  ========================  ========================  ========================
Before repair                      -6.921 / -444.0, -0.781   same                      same
Round 1, after legalization/route  -2.793 / -71.7, -0.039    -3.860 / -123.8, -0.018   -3.297 / -86.2, -0.465
Round 2, after legalization/route  -0.797 / -2.5, +0.096     -1.457 / -4.7, +0.091     -0.706 / -2.1, +0.086
Round 3, after legalization/route  -0.683 / -1.5, +0.100     -0.545 / -2.4, +0.100     -0.383 / -1.0, +0.100
Round 4, after legalization/route  not run                   not run                   -0.109 / -0.3, +0.100
Round 5, after legalization/route  not run                   not run                   -0.097 / -0.2, +0.100
After the antenna repair           -1.545 / -3.0, +0.099     -0.826 / -3.6, +0.100     -1.436 / -3.4, -0.055
Round 6 and antennas again         not run                   not run                   -0.067 / -0.2, +0.100
=================================  ========================  ========================  ========================

Two causes show. The antenna repair (diodes, jumpers and their reroute,
with its own legalization of up to 500 sites and 100 rows) takes back
0.9 to 1.3 ns, and nothing after it repaired that; and the third round ends
far from zero because each reroute gives some nets new detours (sign7 round
3 moved four cells, one by 310 um, with no bound). The flow of commit
e94937b is trial g9's: up to five rounds, a second legalization bound of
150 x 40 um before none, hold buffers that keep 0.3 ns of setup slack, and
one more round and antenna repair after the first antenna repair while
setup is missed. Run sign7g routes trial g9's database; its figures are in
the sign-off record.

Legalization in the repair rounds
---------------------------------

In runs sign8, sign9 and sign10 the legalization after each round's repair
on the guides failed within both of its bounds and then moved cells up to
452 um without one (runs/signoff_run.rst, "Run sign9"). The first round of
run sign8 was reproduced from its tree-stage database with the flow's own
global route and repair (80,952 cells locked, 1,192 added, 244 resized, 412
moves over 60 um, farthest 260.5 um, -3.534 ns after the incremental route,
against sign8's logged 416, 260.5 um and -3.520 ns), and the database was
saved ahead of the legalization.

Legalized alone, 309 free cells failed the bound of 60 by 20 um (5 rows)
and 79 failed 150 by 40 um (10 rows). They fall into three groups:

- 267 of the 1,436 free cells stood inside macro halos, at a median 31.7 um
  from the nearest row, since the rows are cut at the 40 um halos. They made
  111 of the 309 failures.
- West of the memory column (x = 800 to 1,160 um, y = 1,450 to 1,700 um) the
  rows were 90% full at the tree stage, and the repair put 321 free cells
  there, 212 of them hold delay cells (``sg13g2_dlygate4sd3_1``) and 33
  ``sg13g2_buf_8``.
- The 40 um strip between the column's halo and the core's east edge held 95
  free cells, 80 of them hold delay cells, and made 52 of the 79 failures at
  the wider bound.

Of the 412 long moves, 316 were delay cells and 51 ``sg13g2_buf_8``.

The moves are not where the repair is lost. On placement parasitics setup
went from -0.316 ns before legalization to -0.506 ns after it, and the
incremental route then took it to -3.534 ns at ``u_corr``'s
``curvature_sum``, in the congested grid of the session. The same reroute
from the saved database, in an empty grid, read -0.188 ns.

Two legalizations, and the round without its hold repair on the guides,
were tried in full sessions, one each. Variant A moves the cells left in
halos to the nearest row and then frees the locked cells within 20, 40 and
80 um of each failure in turn; variant B moves the halo cells and frees the
locked cells within 10 um of each new cell.

=======================================  =========  ===========  ===========  ==========
Round 1                                  Over 60um  Farthest     Setup WNS    Setup TNS
=======================================  =========  ===========  ===========  ==========
Flow (60 x 20, 150 x 40, then no bound)  412        260.5 um     -3.534 ns    -92.3 ns
Variant A                                226        197.8 um     -3.855 ns    -147.3 ns
Variant B                                242        184.8 um     -6.260 ns    -55.0 ns
Flow, no hold repair on the guides       74         185.2 um     -3.762 ns    -61.7 ns
=======================================  =========  ===========  ===========  ==========

The round without its hold repair (``LDG_GRT_HOLD=0``) added 460 cells
instead of 1,192 and left hold at -0.781 ns, and its setup after the reroute
was no better, so the delay cells are not the cause of the loss either. Its
worst endpoint was ``u_tone_sine``'s ``A_ADDR[4]`` at -3.76 ns, behind the
repair buffer ``wire13187`` (``sg13g2_buf_8``) that the repair had put at
(1,528.32, 1,443.96) um, over the memory column, and that legalization moved
185 um north into the strip between ``u_tone_sine`` and ``u_corr_sine``. In
the first session the farthest move was also a repair buffer on
``u_tone_sine``'s pins (``wire13390``, 260.5 um).

Variants A and B shortened the moves, but 163 of variant A's long moves were old logic
cells pushed out of the east strip, and both lost more setup after the
reroute and took 2.5 to 3 times as long, so neither was taken. The cause
to work on is the repair's buffers on the nets to the column's memory pins,
which the repair places over the memories, where there is no row, and which
legalization then moves to the nearest strip. The nets on the
``curvature_sum`` path that the reroute lengthens were not read. Only round 1
was run.

Detours in the reroute
----------------------

A second reproduction of run sign8's first round (2 threads; -3.268 ns and
-77.9 ns after the reroute, against sign8's -3.520 and -83.3 ns) dumped the
global-route length of every net before the repair, before legalization and
after the reroute, with the arrivals at every pin. Only the 2,473 nets with a
moved, resized or added cell were routed again, and every other net kept its
route. Of those, 168 grew by more than 200 um, adding 110 mm of route while
their half-perimeters grew by 13 mm.

The table below gives the nets on the 20 worst paths after the reroute
(lengths in um).

=========================  =======  ========  =======  ==========================================
Net                        Before   Before    After    Why it was routed again
                           repair   reroute   reroute
=========================  =======  ========  =======  ==========================================
``dout_corr_sine[6]``      742      742       3,650    a resized scan flop on it moved 25 um
``u_tone_sine/net13698``   new      194       2,023    new ``wire13187`` moved 185 um over
                                                       ``u_tone_sine``
``u_tone_sine/net13186``   new      338       3,262    the same move
=========================  =======  ========  =======  ==========================================

``dout_corr_sine[6]`` alone gives 19 of the 20 worst paths and 84% of the
failing total (-65.2 of -77.9 ns): its pins run along the column's west
side, and its first route passed the 80 um gap between ``u_coef`` and the
column, while the reroute in the full grid went round (half-perimeter 604 to
629 um). About 95% of the delay added on the 20 worst paths sits on nets
whose route grew while their half-perimeter did not; the moves themselves
add almost nothing. Over all rerouted nets, 63 added more than 0.2 ns by a
detour, 43 of them with no cell moved more than 60 um, and 75 by cells that
moved 100 to 260 um. Four cells were legalized across a memory.

The hold at the guides, which brings the round's 725 to 923 delay cells,
comes mainly from one clock net. ``clknet_7_111__leaf_u_core/clk_run`` feeds
the leaf buffers of the four upper memories (``u_tone_sine``,
``u_corr_sine``, ``u_tone_state``, ``u_tone_param``) across the column and is
routed over 3,751 um against a half-perimeter of 901 to 1,116 um in runs
sign8, sign9 and sign10 alike, so c562946 does not change it (it leaves cells
that drive a memory where they are). On the guides its stage takes 1.56 ns at
the slow corner against about 0.23 ns for a normal stage. 403 of the 459
hold violations before the repair are inputs of those memories (97% of the
hold total, capture clock a median 0.80 ns after launch, at most 1.80 ns),
and 381 of the 726 new delay cells serve them.

The changes that follow from this, each to be judged at global route, are:

1. Reroute detours: after the incremental route, route again first the nets
   that grew by more than twice and 300 um while their half-perimeter did
   not, or keep a resized cell in place where its new master fits. The
   measure is the count and added length of such nets after round 1 (168,
   110 mm) and the slack after the reroute within 0.3 ns of that after the
   repair.
2. No cell legalized across a memory: a repair buffer left in a halo goes to
   a row on the side of its net's pins (``wire13187`` went 185 um north
   although a row lay 26 um south). The measure is the moves across a macro
   (4, want none).
3. The upper memories' clock: their leaf buffers fed from the open end of
   their channel or by a net that crosses no memory. The measure is that
   net's guide length against its half-perimeter, the hold violations before
   the round's repair (459) and the delay cells that it adds (725). The run
   without the hold repair shows that this alone does not make the rounds
   converge.

None of these was tried. Rounds after the first, the congestion map of the
gap beside ``u_coef`` and the hold of runs sign9 and sign10 by endpoint were
not read.

Timing-driven global route
--------------------------

The router ran blind to slack: the flow passed neither
``-critical_nets_percentage`` (the router's default is 0%) nor
``-resistance_aware``. Trial t20 took run sign8's tree database (the same
copy as the reproductions above) through the first global route and three
repair rounds of flow/grt_repair.tcl, at 3 threads each, with the options
given to the first route and to each round's reroute alike (``global_route``
clears ``-resistance_aware`` on any call that leaves it out, while the
percentage stays set). Slack is the worst of the functional and test-mode
setup on the guides, slow corner, in ns; TNS is functional.

=========================  ========  ==========  ==========  ==========  ========  ==========
Options                    First     Round 1     Round 1     Round 2     Round 3   Round 1
                           route     after       after       after       after     cells
                                     repair      reroute     reroute     reroute   added
                                                 (TNS)
=========================  ========  ==========  ==========  ==========  ========  ==========
none (the flow until now)  -6.921    +0.002      -2.381      -1.675      -0.139    1,192
                                                 (-55.2)
critical 10%               -6.921    +0.002      -4.071      -0.400      -0.230    1,192
                                                 (-98.4)
critical 30%               -8.138    +0.002      -5.178      -0.223      -0.144    1,155
                                                 (-13.7)
critical 10%, resistance   -5.269    +0.004      -1.876      -0.447      -0.053    868
aware                                            (-7.3)
resistance aware alone     -5.269    n/r         -1.961      -0.991      -1.794    n/r
=========================  ========  ==========  ==========  ==========  ========  ==========

(n/r: not read from that log.)

With resistance awareness the first route had 7,260,480 um of wire against
7,362,676 um (usage of Metal2 and Metal3 37.5% against 38.6%; no overflow in
either), the first reroute lost 1.9 ns where the flow's lost 2.4 ns, with a
seventh of the failing total, and the repair added a quarter fewer cells. The
percentage alone changed nothing in the first route and made the reroutes
worse. Resistance awareness with the critical 10% became the flow's setting
(``LDG_GRT_TIMING ?= 1`` in flow/config.mk; 0 gives the flow as before).

Two weaknesses were read in the same logs: the variant with resistance
awareness kept a hold miss of -0.213 ns on the guides through all three
rounds (the others ended at +0.100 or -0.018 ns; hold is repaired again on the
routed database), and all variants converged on sign8's tree, whereas run
sign10, on the tree of c562946, lost 7.1 and 4.1 ns in its first two
reroutes, so the gain on the tree that the flow now builds is shown only by
a whole run. Resistance awareness alone lost more in the reroutes than with
the critical 10% and did not converge in three rounds.

Run sign11 (6e727db, 8 threads) took run sign10's tree database, whose
inputs are the same as 6e727db's, through the global-route stage with these
settings. Setup slack after each round's reroute, worst of functional and
test mode (each round's repair reached 0.000 to +0.004 ns before it):

=====  ==============  ===============  ========================
Round  sign10 (before  sign11 (timing-  sign11: cells over 60 um,
       6e727db)        driven)          farthest move
=====  ==============  ===============  ========================
1      -7.102          -1.722           130, 443 um
2      -4.068          -0.926           15, 330 um
3      not finished    -0.725           5, 110 um
4                      -0.083           0, 42 um
5                      +0.004           0, 15 um
=====  ==============  ===============  ========================

After the antenna repair sign11 stood at +0.004 ns setup and +0.096 ns hold
on the guides, with no fallback route needed; the stage took 46 minutes
(sign9's had stopped after 2 h 11 min). Round 1's bounded legalization
failed (DPL-0036) and the unbounded one moved a cell 443 um, as before.

Long nets of drive-1 gates buffered on the guides (trial t24, not taken)
-----------------------------------------------------------------------

The routed ECO of run sign12 showed that drive-1 logic gates far from their
loads make the slack move by tenths of a nanosecond with each reroute
(runs/signoff_run.rst, "Run sign12"). Trial t24 ran the global-route stage
of run sign11's tree database again (2a4aef7, 8 threads) with
``LDG_GRT_LONG_NET=250``: ahead of each round's design-rule repair, every
net of a drive-1 logic gate that spans more than 250 um (half perimeter of
its pins) gets a sg13g2_buf_4 beside the gate. Setup after each round's
reroute, worst of functional and test mode:

==========================  =================  =================
Step                        sign11             t24
==========================  =================  =================
Round 1 (buffered nets)     -1.722 (TNS -8.9)  -0.371 (TNS -2.0), 581 nets
Round 2                     -0.926 (-11.4)     -0.184 (-0.76), 7 nets
Round 3                     -0.725             -0.002
Round 4                     -0.083             +0.003
Round 5                     +0.004             (not needed)
After the antenna repair    +0.004             -0.341 (TNS -0.61)
Round 6 and antenna repair  (not needed)       -0.276 (TNS -0.54)
==========================  =================  =================

The buffers took the first reroutes' losses to a fifth, and the rounds met
one round earlier, with hold at +0.100 ns throughout. The antenna repair
then cost 0.34 ns and round 6 (its legalization moved a cell 186.8 um)
got back only 0.07 ns, so the stage ended 0.28 ns short of run sign11's,
within the 5% bar but not met. The stage took 42 minutes. The setting stays
off (``LDG_GRT_LONG_NET ?= 0``) until a whole run has used it.

A fresh global route of trial t24's stage result (its 5_1_grt.odb, the
stage's own layer adjustments and layer RC, the same router options as the
stage's first route, functional-mode constraints, slow and fast corners,
OpenROAD with 4 threads) reads a worst setup slack of -0.070 ns (TNS
-0.070 ns) on two endpoints: u_ring ``resp_data_q[14]`` at -0.066 ns and
lane 1 ``acc_sum[33]`` at -0.003 ns. The stage's own -0.276 ns is read on
the routes of its last incremental reroute; on a route made afresh the same
placement reads 0.21 ns better. Which nets the incremental routes lengthened
was not read. Run sign13 therefore takes trial t24's stage
result on to detailed routing, the routed ECO and sign-off
(runs/signoff_run.rst).

Registers kept at their size
----------------------------

Run sign13's 15 clock-pin slew misses came from registers that the stage's
setup repair sized up and its unbounded legalization then moved away from
their leaf gates (runs/signoff_run.rst, "Run sign14"). With
``LDG_GRT_KEEP_REGISTERS=1`` the stage takes every register cell that the
flow does not already keep out (sg13g2_sdfrbpq, sdfrbp, dfrbpq, dfrbp,
dlhq, dlhr, dllr and sdfbbp sizes, 26 Liberty cells over the two corners)
out of the resizer's choice until its end, so that no register changes
size or leaves its place there. The trials below all start from trial t24's
tree-stage database (run sign11's tree) with ``LDG_GRT_LONG_NET=250``, in
copies of run sign11's clone brought to d56cfbe with the change; the
figures are the stage's worst setup slack (ns) on the guides after each
round's incremental reroute.

- Trial t30, first form: the registers marked untouchable instead
  (``set_dont_touch``). The stage stopped in round 1 with RSZ-3003: the
  long-net step's buffer after a scan lock-up latch (``ldg_scan_lockup_q_1``)
  is refused behind an untouchable driver. Hence the Liberty-cell form.
- Trial t30, Liberty-cell form (8 threads): round 1 -0.190 ns (trial t24:
  -0.371 ns), round 4 -1.554 ns, where its four resized fanout buffers in
  u_corr and u_ring found no room within 150 x 40 um and the unbounded
  legalization moved them up to 188.5 um. Stopped in round 5 to try the
  next form.
- Trial t31, the same with the unchanged cells within 10 um of the new and
  resized cells freed when the first bounded legalization fails, as in the
  routed ECO (runs/grt_free_neighbours.diff, 8 threads). Round 1 freed 9,137
  cells and still left 147 cells without room (wire and long-net buffers
  placed over the memories, hold buffers in u_ring); the rounds read
  -0.863, -3.069, -0.207, -0.249 and -0.208 ns, the antenna repair -2.103,
  round 6 and the second antenna repair -0.855 ns (TNS -0.855). Freeing
  the neighbours did not keep the unbounded legalization away and moved
  more nets, so it was not kept.

- Trial t32, the Liberty-cell form alone (d186e4e's flow/grt_repair.tcl,
  6 threads): the rounds read -0.188 (TNS -1.600), -0.258, -0.148, -0.679
  and -5.485 ns, the last after its legalization moved one cell 175.6 um
  (the bounded legalization failed in every round); the antenna repair
  left -5.485 ns, and round 6 with the second antenna repair -0.144 ns
  (TNS -0.516), against trial t24's -0.276 ns (TNS -0.54) without the
  change. Hold stayed at +0.100 ns. The stage took 52 minutes.

The stage's result still swings by whole nanoseconds from round to round
whenever the unbounded legalization moves a cell 150 um or more; keeping
the registers removes the far registers but not that.

flow/leaf_span.tcl on each stage result:

===================  ==========================  ===============
Database             Leaf-gate nets with a        Farthest
                     register over 100 um         register
===================  ==========================  ===============
t24 ``4_1_cts``      0 of 3,341                  83.7 um
t24 ``5_1_grt``      8 of 3,341                  466.6 um
t31 ``5_1_grt``      0 of 3,341                  83.7 um
t32 ``5_1_grt``      0 of 3,341                  83.7 um
===================  ==========================  ===============

Trial t31's stage result went on through detailed routing (8 threads, 60
minutes; setup -1.081 ns, hold +0.009 ns on the routed ECO's extraction).
Its router result (``5_2_route_drt.odb``), extracted at nominal RC with the
flow's rules (flow/extract_nominal.tcl) and timed at the typical corner in
the functional constraints (flow/clock_pin_slew.tcl, which reads 15 pins
over and 435.6 ps on run sign14's routed database, as sign-off reads its
final one), has no register clock pin over the 150 ps clock-pin slew limit:
the worst of 8,680 is 135.3 ps (u_corr ``c2[17]``). Sign-off's
clocks check has not read it; the routed ECO keeps every cell on a clock net
locked, so its rounds do not move these registers.

The routed ECO then ran on that router result (d56cfbe's flow/eco.tcl,
``ECO_SETUP_MARGIN=0.03``, 8 threads). Its round 1 sized u_ring's
``cmd_q[74]`` up to sg13g2_sdfrbpq_2, and the round's legalization, which
frees resized cells, moved that register 105.5 um (and two hold delay cells
132 to 134 um); the round's extraction read setup -1.987 ns and hold
+0.035 ns. Since then the routed ECO keeps registers at their size too
(``ECO_KEEP_REGISTERS=1``, flow/eco.tcl, with the register list shared with
the global-route stage in flow/setup.tcl); no ECO round has run with it
yet. Its register list was read back in an OpenROAD session that loads the
ECO's libraries, modes and corners on trial t24's tree database (26
Liberty cells).
