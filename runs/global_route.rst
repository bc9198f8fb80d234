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
