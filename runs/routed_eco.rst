Repair on the routed database
=============================

Run sign5 met setup at every repair round on the guides, and lost it again
in the rounds' legalization and reroutes: its final database read -1.646 ns
of functional setup and -2.993 ns of capture setup at sign-off, with 23 slew
and 5 capacitance misses, and its own clock-tree script read 3.622 ns of
insertion and 1.360 ns of skew (runs/signoff_run.rst, section "Run sign5").
The repair round on the routed database (``flow/eco.tcl``) was extended to
meet those on the extraction, and tried on run sign5's routed database
(``5_2_route.odb``, before the fillers) in trial directories outside the
repository, with the project's flow scripts of the commit named in each
trial.

How a trial runs
----------------

Each trial is the flow's own ECO stage: one OpenROAD session extracts the
routed database with the kit's OpenRCX rules and writes SPEF for the slow
and fast corners (capacitance scaled by 1.12 and 0.88, as sign-off does);
a second session loads the functional constraints and the shift and capture
modes at both corners (six scenes), reads the SPEF, repairs, legalizes only
new and resized cells (all others locked), clears the wires of changed nets,
routes them globally and in detail, repairs antennas, writes the database,
and extracts it once more for the figures below. On run sign5's database the
first session's extraction gave the same worst capture slack as sign-off
(-2.993 ns) and the same clock arrivals at the latest and earliest clk pins
(3.622 and 2.262 ns) as ``signoff/check_clock_tree.tcl`` on sign-off's own
SPEF.

Trials on run sign5
-------------------

=====================================  ====================  ====================
Figure                                 Trial 1               Trial 2
=====================================  ====================  ====================
Flow scripts                           986894d without the   986894d with the
                                       clock edits           clock edits
Design-rule repair                     20 buffers, 4 sizes   17 buffers, 4 sizes
Setup repair (sizes, pin swaps)        26, 5                 43, 6
Hold buffers                           4                     21
Worst setup / hold, ECO estimate       +0.053 / +0.051 ns    +0.033 / +0.050 ns
Cells added, moved or resized          46                    185
Nets routed again                      90                    353
Legalization moves over 20 um          22 (171.7 um most)    74 (289.5 um most)
Detailed route, then antennas          0 markers, then the   0 markers; antennas
                                       antenna reroute       clean after two
                                       stopped (DRT-0352)    rounds
Worst setup / hold, extracted          not reached           -2.752 / -0.918 ns
Clock insertion / skew, slow, own      not reached           4.611 / 1.980 ns
script on the ECO's extraction
=====================================  ====================  ====================

Trial 1 stopped in the antenna round: after ``repair_antennas`` the detailed
router refused the guides as congested (DRT-0352), because the changed nets
had been routed globally with ``-allow_congestion``. The antenna repair now
allows congestion as well, and trial 2 ran through.

Trial 2 shows why the ECO's own estimate may not be trusted for new nets.
Its worst extracted setup path (-2.752 ns, ``u_corr/run`` to
``u_corr_sine/read_q``) runs through ``fanout14370``, a drive-1 buffer that
the design-rule repair put on eight loads spread over 1.1 mm: 0.58 pF and
2.76 ns once routed. Its latest clock pin (``u_ring/cmd_q[9]`` at 4.611 ns)
sits behind two more drive-1 buffers (``fanout14381``, ``fanout14380``) that
the design-rule repair put into the always-on clock branch below
``clkbuf_4_4__f_ldg_clk_aon`` to answer its fanout; together 1.34 ns. The
hold misses (-0.918 ns) are the ring registers behind that branch.

The design-rule repair is therefore off by default (``ECO_DRV=1`` brings it
back), and setup is repaired by sizing and pin swaps only (no buffering,
cloning or buffer removal).

Trial 3 (f9f56a0 with ``ECO_CLOCK=1``: clock edits, sizing-only setup, no
design-rule repair) ran through on run sign5's database:

=====================================  ==============================
Figure                                 Trial 3
=====================================  ==============================
Clock edits, ECO estimate              2.237-3.586 to 2.472-3.095 ns
Setup repair (sizes, pin swaps)        46, 6
Hold buffers                           39
Worst setup / hold, ECO estimate       +0.035 / +0.051 ns
Cells added, moved or resized          184
Nets routed again                      357
Legalization moves over 20 um          80 (289.5 um most)
Detailed route, then antennas          0 markers, antennas clean
Worst setup / hold, extracted          -1.485 / -0.111 ns
Clock insertion / skew, slow, own      3.732 / 1.181 ns
script on the ECO's extraction
=====================================  ==============================

The clock edits narrowed the skew on the extraction from 1.360 to 1.181 ns,
far less than their estimate (0.623 ns), and moved the latest pin later
(3.732 ns at ``u_ring/cmd_q[22]``, 3.622 ns before). Legalization had taken
added clock cells up to 208 um from the centres of their sinks
(``ldg_clk_eco_8``, ``ldg_clk_eco_94``), and a tree buffer sized up to
``sg13g2_buf_16`` (``u_core/wire3628``) 289.5 um, because every unchanged
cell was locked and the rows beside a resized cell had no room. The worst
setup path (-1.485 ns, at ``u_tone_sine``'s A_ADDR[5]) and the capture paths
from ring_sel to the ring's leaf gates (-1.18 ns) were met on the estimate.
The clock edits stay off by default: both routed trials of them (2 and 3) did
not hold once routed, and an edit of the tree needs the routed figures of
its own new nets, that is, a second extraction inside the round.

Since then, unchanged cells within 10 um along the row or one row above or
below a new or resized cell are left free in legalization, so that a resized
cell finds room beside its old place; their nets are routed again with the
changed ones.

Clock edits
-----------

``flow/eco_clock.tcl`` edits the tree on the extraction in three steps: a
clock net whose sinks lie more than 300 um from the driver, one of them with
more than 0.3 ns of slew, gets a buffer at the centre of each far group; the
balancing cells (``ldg_clk_*``) and tree buffers are resized one at a time,
each kept only if the spread of the clk arrivals narrows; and sinks more than
0.58 ns before the latest move behind delay cells. In a session with only the
functional constraints and the slow corner on run sign5's final database and
sign-off's SPEF (no routing of the changes, new nets taken as lumped loads)
the steps gave:

=========================================  ================================
Step                                       clk arrivals, slow (spread)
=========================================  ================================
Before                                     2.262 to 3.622 ns (1.360)
10 nets split, 14 buffers                  2.262 to 3.272 ns (1.010)
9 balancing cells and tree buffers sized   2.347 to 3.079 ns (0.732)
30 delay cells ahead of 75 early sinks     2.496 to 3.079 ns (0.583)
=========================================  ================================

These are estimates; only the extraction after routing counts.

Trial on run sign6
------------------

Trial 4 ran inside a copy of run sign6 (``make final`` with ``ECO=1`` at
f9f56a0 plus the freeing of neighbours, on sign6's routed database, whose
own extraction read -1.335 ns of capture setup, the same as sign-off, and
+0.006 ns of hold):

=====================================  ==============================
Figure                                 Trial 4
=====================================  ==============================
Setup repair (sizes, pin swaps)        7, 1
Hold repair                            748 endpoints under the 0.05 ns
                                       margin; about 750 buffers (the
                                       resizer reported 4, the area grew
                                       by 0.6%)
Worst setup / hold, ECO estimate       +0.051 / +0.150 ns
Cells locked / freed for room          72,639 / 9,479
Cells added, moved or resized          3,419
Nets routed again                      6,842 (5,321 cleared)
Legalization moves over 20 um          342 (89.9 um most)
Detailed route, then antennas          26,288 markers in the first
                                       pass, 0 after 56 min; antennas
                                       clean after two rounds
Worst setup / hold, extracted          -11.566 / -1.808 ns
=====================================  ==============================

The extraction put clk at the capture registers of the worst hold paths
about 2.3 ns late (hold required at 4.83 ns at ``u_run_ctrl``'s
run_window_log2[0]), so the clock nets themselves had changed: the freed
neighbours included registers and tree cells, whose clock nets were cleared
and routed again. The run was stopped before its sign-off. The round now
keeps every cell on a clock net locked, and repairs hold with a margin of its
own of 0.01 ns (``ECO_HOLD_MARGIN``), since the flow's 0.05 ns had the hold
repair buffer 748 endpoints that already met hold. The round is off by
default (``ECO=0``) until a trial's extraction keeps its estimate.

Trial 5 ran the round of 12062b6 (sizing-only setup, hold margin 0.01 ns,
cells on clock nets locked, neighbours within 10 um free) on a copy of run
sign6's routed database, in a trial directory with the same settings as the
flow's ECO stage (6 threads):

=====================================  ==============================
Figure                                 Trial 5
=====================================  ==============================
Worst setup / hold before, extracted   -1.335 / +0.006 ns (TNS -35.3)
Setup repair (sizes, pin swaps)        7, 1
Hold buffers                           1
Worst setup / hold, ECO estimate       +0.051 / +0.017 ns
Cells locked / freed for room          82,014 / 104
Cells added, moved or resized          22
Nets routed again                      44 (28 cleared)
Legalization moves over 20 um          2 (30.8 um most)
Detailed route, then antennas          0 markers, no antenna
                                       violation
Worst setup / hold, extracted          -0.063 / +0.015 ns (TNS -0.233)
Time                                   28 minutes
=====================================  ==============================

The extraction kept the estimate within 0.114 ns: the capture paths from
ring_sel to the ring's leaf gates went from -1.335 to -0.063 ns, and hold
held. This is the first trial whose extraction followed its estimate.

Trial 5's database was then taken through the rest of the flow in a copy of
run sign6 (``make final``: fillers, final report, seal ring and fill), and
``signoff run signoff/ldg_chip.toml --only slack,clocks,electrical,routing``
read it:

=====================================  ==================  ==================
Figure (sign-off)                      Trial 5             Run sign6
=====================================  ==================  ==================
Routing (opens, rules)                 3 nets open, 4      passes
                                       Min_Area markers
Capture setup, slow                    -0.063 ns / 4       -1.335 ns / 55
Func and bist hold, fast               -0.027 ns / 1       +0.006 ns
Design rules on nets                   none over           none over
Clock pins over 150 ps, typical        22 (808 ps)         22 (806 ps)
Port skew in capture, slow / typical   0.643 / 0.500 ns    0.565 ns / passes
=====================================  ==================  ==================

Sign-off's routing check failed on the same database: 3 of 81,478 signal
nets open, the three clock-trunk nets (``clk_core``, ``clknet_0_clk_core``,
``clknet_1_0__leaf_clk_core``: for example ``clkbuf_1_0__f_clk_core/A`` on
Metal1 at (686.690, 1226.815) does not reach ``clkbuf_0_clk_core/X``), with 4
Metal3 minimum-area markers on them. The round changed no cell on a clock
net and cleared none of their wires, but its detailed route runs over the
whole database and rewrote the double-width trunk wires without joining
them; the router's own check reported no marker. With the trunk open,
sign-off's clk arrivals are about 0.24 ns earlier everywhere (the clock-tree
script read 3.299 ns insertion and 1.210 ns skew, against 3.539 and 1.226 ns
on run sign6), so none of trial 5's sign-off figures stand. They are kept
for the record: capture setup -0.063 ns (the same as the round's
extraction), one functional hold miss on ring_sel to the leaf gate
``_2782__leaf16`` (-0.027 ns, where the round's extraction read +0.015 ns at
worst), and a capture port skew of 0.643 ns.

The round stays off by default. Before it can be used, the trunk nets must
keep their wires through its detailed route (for example held as special
nets while the changed nets are routed), and sign-off's open-net check must
pass on its result.

Trial on run sign7g
-------------------

Trial 6 ran the round of 80136e9 with ``ECO=1
ECO_HOLD_MARGIN=0.03`` (sizing-only setup with 0.03 ns of margin, hold with
0.03 ns) on run sign7g's routed database, in a copy of that run's build
folder, followed by the rest of ``make final``. After its own routing and
antenna rounds, the round now clears the three ``clock_trunk`` nets and
routes them once more on their guides. Sign-off then read the finished
database with ``--only parasitics,electrical,corners,slack,clocks,routing``
(``--out`` of its own).

=====================================  ==================  ==================
Figure (slow setup, fast hold)         Run sign7g          Trial 6
=====================================  ==================  ==================
Round's extraction, before             -0.247 / -0.005 ns
Round's estimate after the repair      +0.011 / +0.032 ns
Round's extraction after routing       -0.243 / +0.005 ns
Sign-off setup, func/capture/bist      -0.247 ns (4)       -0.243 ns (4)
Sign-off hold                          -0.005 ns (1)       +0.005 ns
Electrical                             clean               clean
Routing (sign-off, open nets)          5 of 5              5 of 5
Clock pins over 150 ps, typical        13 (741 ps)         13 (741 ps)
Clock insertion / skew, slow           3.811 / 1.489 ns    3.809 / 1.489 ns
Trunk segments below 2x width          7 of 101            9 of 95
=====================================  ==================  ==================

The round sized or moved 27 cells and routed 70 nets (wires of 44 cleared);
the trunk's second route took one pass of the router from 73 markers to none.
Sign-off's routing check passes, so the trunk nets are joined, and sign-off
read the round's own extraction to the picosecond. Setup did not close: the
repair brought ``u_ring``'s ``resp_data_q[10]`` from -0.25 to +0.01 ns on the
estimate, but the reroute of its changed nets took ``resp_data_q[3]`` from
+0.06 to -0.24 ns. The round is still off by default.

Not done
--------

Only trials 5 and 6 were read by sign-off (``--only`` on their finished
databases); the other trials were judged on the round's own extraction and
the project's clock script. No trial has been part of a whole
``make signoff``.

Rounds in run sign8
-------------------

From b2f54f0 the rounds are on by default (``ECO=1``, hold margin 0.03 ns)
and repeat, each from the last one's database, until the round's own
extraction meets setup and hold or three have run. Each round writes its
verdict to ``eco_status`` beside its reports, and the Makefile stops the flow
when a round leaves none. Run sign8 was the first whole run with them. The
table below gives each round's figures (worst of func, shift and capture at
both corners).

=====================================  ===========  ===========  ===========
Figure                                 Round 1      Round 2      Round 3
=====================================  ===========  ===========  ===========
Extraction before the round, setup     -0.343 ns    -0.076 ns    -0.047 ns
Extraction before the round, hold      +0.036 ns    +0.036 ns    +0.036 ns
Cells resized (up) / pins swapped      3 / 6        2 / 4        0 / 2
Estimate after the repair, setup       +0.016 ns    +0.035 ns    +0.035 ns
Nets routed again                      25           13           4
Round time                             23 min       28 min       27 min
Extraction after routing, setup        -0.076 ns    -0.047 ns    +0.005 ns
Verdict                                missed       missed       met
=====================================  ===========  ===========  ===========

The misses were ``u_ring``'s ``resp_data_q[28]`` and ``resp_data_q[3]``,
the ring's read-back paths from ``cmd_q`` that the repair on the guides had
left at -0.188 ns. The hold repair found nothing under the 0.03 ns margin in
any round. Each round's estimate is about 0.05 to 0.09 ns better than the
extraction of its routed result, because the nets of resized cells are
estimated from placement until they are routed again. Most of each round's
time is the detailed router's passes over the whole die and the trunk's
second route, so a round that changes only a few nets costs as much as the
first one.
