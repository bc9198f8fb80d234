Delay target for ABC
====================

After the first clock tree on the current netlist, the worst setup paths lay
inside single stages, such as the CIC's output sum of channel 2::

  u_core/g_channel[2].u_cic/phase_hot[1]/CLK      3.64
  u_core/g_channel[2].u_cic/out_sample[25]/D     14.37   slack -3.74

Ten of those 10.7 ns are a chain of ``nand2`` cells: ABC had mapped the
adder as a ripple carry.

Cause
-----

ABC maps against the typical library, which is about 1.5 times faster than
the slow corner (``sg13g2_nand2_1``: 0.199 against 0.130 ns at the same
load). The flow passed the clock period of 8,138 ps as ABC's target, but the
stock area script never hands that target to ``map``, so ABC worked for area
alone.

Fix
---

``flow/synth.tcl`` now runs the same area script with ``map -D`` set from
``ABC_CLOCK_PERIOD_IN_PS``, and ``flow/config.mk`` sets that to 3,900 ps:
the 5.9 ns of logic that a stage may hold at the slow corner, scaled to the
typical library. Both runs used the same RTL and flow otherwise, and the
figures come from ``make report`` at the slow corner in functional mode.

===================  ===========  ============
Figure               Area script  With target
===================  ===========  ============
Cells                59,351       59,139
Cell area (um2)      858,057      856,881
WNS after place      -6.46        -4.97
WNS after the tree   -3.74        -2.29
TNS after the tree   -135.2       -92.3
Worst hold           -0.58        -0.04
===================  ===========  ============

The worst paths after the tree are still the CIC's output sums (-1.9 ns) and
the clock skew between the always-on and the gated branch (2.0 ns). Nothing
was routed, and the fast corner was not compared.
