Clock trunk width at the pins
=============================

The clock trunk is the three nets from the ``p2c`` pin of the clk pad,
through ``clkbuf_0_clk_core`` and ``clkbuf_1_0__f_clk_core``, to the CLK pin
of the root gate ``u_core/u_clkrst/u_cg_run.u_cell``. The clock-tree stage
gives them the ``clock_trunk`` rule (twice the minimum width and spacing),
and the specification asks for clock trunks at twice minimum width or more.
On run sign7g's routed database ``signoff/check_trunk_width.tcl`` read 7 of
101 trunk wire segments at minimum width, all of them where the trunk meets
a pin.

1. Cause
--------

The detailed router tapers every net of a non-default rule to the layer's
default width within three tracks of each cell pin, so that the access via
and the first wire to the pin are drawn at minimum width. The trunk's own
wires keep the rule, and each pin is reached by a stub of 0.2 um. The seven
segments of run sign7g are listed below, in the order of the step's report.

===  ==========================  =======  ==================================  ===========
No.  Net                         Layer    Pin reached                         Length (um)
===  ==========================  =======  ==================================  ===========
1    clk_core                    Metal3   ``u_pad_clk/p2c``                   2.33
2    clknet_0_clk_core           Metal2   ``clkbuf_1_1__f_clk_core/A``        1.04
3    clknet_0_clk_core           Metal2   ``clkbuf_0_clk_core/X``             1.55
4    clknet_1_0__leaf_clk_core   Metal2   ``clkbuf_1_0__f_clk_core/X``        1.04
5    clknet_1_0__leaf_clk_core   Metal2   ``u_mux_tdm.u_cell/A1`` (mux2_1)    0.92
6    clknet_1_0__leaf_clk_core   Metal2   ``u_mux_tdm.u_cell/A1`` (mux2_1)    1.16
7    clknet_1_0__leaf_clk_core   Metal2   ``u_cg_run.u_cell/CLK`` (slgcp_1)   1.04
===  ==========================  =======  ==================================  ===========

No stub is held back by the shape of its pin. Each one runs from a Via1 on
the cell's Metal1 pin (or from the edge of the pad's Metal3 pin) to the
trunk, so its width on Metal2 or Metal3 is free of the pin. The pins
themselves are narrower than 0.4 um and stay so, since they belong to the
cells: Metal1 fingers of 0.26 um with a 0.16 um bar on the buf_16 outputs,
0.33 um on the buf_16 input, 0.30 um on the mux2_1 input, 0.305 um on the
slgcp_1 clock pin, and 0.29 um on Metal2 and Metal3 at the pad. The access
vias (0.20 and 0.21 um of Metal2 enclosure) and the router's minimum-area
patches at stacked vias (0.2 by 0.57 um, for example at
``clkbuf_1_0__f_clk_core/A``) are not wire segments. They stay as the
router drew them and are not counted by the trunk script.

2. Router controls
------------------

The installed OpenROAD (26Q2) has no control over the tapering. The options
of ``detailed_route`` and ``pin_access`` choose the via-in-pin layers, the
via access layer, the number of access points and the routing layers, and
``set_nets_to_route`` limits the nets. None of them sets the width of an
access wire. ``create_ndr -via`` names the vias that the rule's nets prefer,
which changes the via but not the wire. The tapering is a switch compiled
into the router (taper box of three pitches round each pin). OpenROAD added a
per-net command, ``set_routing_disable_auto_taper``, in July 2026 ("drt:
allow NDR auto-taper to be disabled per net"). The installed release does
not have it, and its authors report failed pin access in digital blocks with
the tapering off, so it was not pursued.

3. Widening step
----------------

``flow/trunk_width.tcl`` runs on ``5_2_route.odb`` after the last ECO round
(or straight after the detailed route with ``ECO=0``) and before the
fillers. Each trunk segment drawn at the layer's default width is given the
rule's width of 0.4 um on its own centre line and with its own ends, so the
shape grows by 0.1 um on each long side and nowhere else. The wider shape is
first measured against every shape of another net on its layer within 2 um:
cell pins and obstructions, routed wires, vias and patches, the supply grid
with its vias, top-level pins and blockages. The spacing is the technology
LEF's table (0.21 um, or 0.24 um beside a shape of 0.39 um or more over a
parallel run of more than 1 um). A stub that would come too close keeps the
router's width and is reported with the nearest shape. The router's own
check (``drt::check_drc``) then runs on a 10 um window round each widened
stub, and a stub with a marker within 0.3 um of it is put back as the router
left it. The router keeps one copy of the database per session, so the step
is a session of its own rather than the end of ``flow/eco.tcl``, where the
check would read the router's copy from before the widening.

The step writes ``trunk_width.rpt`` with one entry a stub, and the router's
reports ``trunk_width_drc_N.rpt`` beside it. On run sign7g it reported::

  LDG: 7 trunk segments below the rule's width on 3 nets
  LDG: widened  clknet_1_0__leaf_clk_core    Metal2  (442.460 1426.220)-(443.620 1426.420) -> (442.460 1426.120)-(443.620 1426.520)
           closest: via of tdm_bclk_core at 0.400 um (0.210 um required, rule 0.420 um), router check 0 markers within 5 um
  LDG: 7 of 7 trunk stubs widened to the clock_trunk rule

4. Result on run sign7g
-----------------------

The step ran on copies of run sign7g's ``5_2_route.odb`` and ``6_final.odb``
(the same wires, the second with fillers), through ``make`` on the first.
The table below compares each figure on the same database without and with
the step.

===================================  ========================  ========================
Figure                               Router's database         After the step
===================================  ========================  ========================
Trunk segments below twice minimum   7 of 101, narrowest       0 of 101, narrowest
width (own script)                   1.00x                     2.00x
Router's check, whole die            1 marker                  1 marker (the same)
Netlist written from the database    reference                 identical
Kit's DRC, 20 um window per stub     none within 1 um          none within 1 um
Sign-off routing check               pass, 5 of 5 items        pass, 5 of 5 items, 0 of
                                                               81,946 nets open
Step run time                                                  45 s (2 threads)
===================================  ========================  ========================

The one marker of the router's check is a Metal2 spacing within the net
``u_core/u_corr/_08887_`` at (558.435, 1257.205), far from the trunk, and is
the same without the step. The narrowest clearance to another net after
widening is 0.400 um, at stub 6 to a via of ``tdm_bclk_core``. That is above
the layer's 0.21 um and below the rule's 0.42 um, which the router had not
kept round the stub either. The written DEF carries the stubs as rule-width
wires, and KLayout's reading of it (the flow's stream-out) covers each
widened box in full. Sign-off's routing check read the widened
``6_final.odb`` with ``--only routing``, and its figure without the step is
run sign7g's own (runs/signoff_run.rst, section "Run sign7g").

The kit's deck (``run_drc.py --no_density --no_feol``) ran on a window of 20
um round each stub, cut from run sign7g's merged GDS, once as it is and once
with the widened box added. Each window gives the same markers of each rule
both ways (1,823 in all), every one within 1 um of the window's edge, where
shapes are cut, and none within 1 um of a stub. The same window of stub 3,
with the box stretched to 0.15 um from the Metal2 wire of ``clk_core``, gave
an M2.b marker there, so the windows do show a spacing error at a stub.

5. Result on run sign8
----------------------

Run sign8 (b2f54f0) was made before the step joined the flow, and its own
trunk script read 11 of 93 segments narrow after the routed repair rounds,
each of which routes the trunk again. The step was then run alone (commit
3e597f6, 2 threads) on a copy of run sign8's ``6_final.odb``. The table below
gives the figures on that copy.

===================================  ========================  ========================
Figure                               Run sign8                 After the step
===================================  ========================  ========================
Trunk segments below twice minimum   11 of 93, narrowest       0 of 93, narrowest
width (own script)                   1.00x                     2.00x
Stubs widened                                                  11 of 11
Sign-off routing check               (whole run)               pass, 5 of 5 items
                                                               (``--only routing``)
===================================  ========================  ========================

Sign-off's DRC and LVS were not run on the widened copy.

6. Trial with planted shapes
----------------------------

A copy of the same database was given three extra wires, one of
``u_core/net7839`` on Metal2 0.28 um beside stub 4, and two of other nets on
Metal3 that overlap each other 0.25 um above stub 1. The step kept both
stubs at the router's width and widened the other five::

  LDG: kept     clknet_1_0__leaf_clk_core    Metal2  (679.580 1225.460)-(679.780 1226.500) -> (679.480 1225.460)-(679.880 1226.500)
           too close to wire of u_core/net7839 at 0.180 um (0.240 um required, rule 0.420 um)
  LDG: kept     clk_core                     Metal3  (319.855 1226.720)-(322.180 1226.920) -> (319.855 1226.620)-(322.180 1227.020)
           router check: Short on Metal3
  LDG: 5 of 7 trunk stubs widened to the clock_trunk rule

The trunk script then read 2 of 101 segments narrow on that copy, so the
stubs that were put back are the router's own.

7. Not run
----------

No flow run has included the step yet. Its figures come from copies of run
sign7g's databases, and the next ``make route`` will run it after the ECO
rounds, whose own trunk route (trial 6 of the routed ECO) left 9 of 95
segments narrow. Timing was not extracted again, since the seven stubs add
about 0.1 um on each side over 9 um of wire in all. The kit's DRC ran on
20 um windows of the merged GDS with the widened boxes added, not on a GDS
streamed from the new database, and the whole-die DRC and LVS of sign-off
were not run. The vias and minimum-area patches of the trunk keep the
router's sizes.
