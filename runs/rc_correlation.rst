Wire RC correlation
===================

Run sign2 met every setup path at the clock tree on placement parasitics and
then read -5.37 ns on the sign-off extraction of the routed chip. This record
compares the flow's wire estimates with that extraction on the same routed
database, fits the wire and via RC of each layer to the extraction, and
checks the estimates again with the fitted values.

Method
------

``flow/rc_correlation.tcl`` reads run sign2's final database at the slow
corner and reports the 50 worst setup paths of each path group (274 paths)
on the sign-off SPEF of the slow corner, which carries sign-off's 1.12
capacitance scale. Further sessions report the same start and end points on
the flow's placement estimate (``estimate_parasitics -placement``) and on its
global-route estimate (run sign2's ``5_1_grt.odb``), and write each estimate
as a SPEF. ``flow/rc_correlation.py`` reads the routed wire of every net per
layer from the final DEF, fits capacitance and resistance per micron of each
layer, and a resistance per via, to the extracted totals by least squares,
and compares net loads and stage delays along the paths::

  RC_ODB=6_final.odb RC_SOURCE=extracted RC_SPEF=slow_1p08V_125C.spef RC_OUT=out \
    openroad -exit flow/rc_correlation.tcl
  RC_ODB=6_final.odb RC_SOURCE=placement RC_FILE=flow/wire_rc.tcl RC_PATHS=out/paths.txt ... 
  python3 flow/rc_correlation.py --def 6_final.def --extracted-spef slow_1p08V_125C.spef \
    --estimated-spef placement=placement.spef --extracted-paths extracted.rpt \
    --estimated-paths placement=placement.rpt --fit

Fit
---

The fit takes the 29,459 signal nets longer than 20 um; it predicts their
extracted capacitance with a median error of 10.2%. The table below gives
the fitted nominal values beside the platform's.

=======  ===================  ===================  ==============  ============
Layer    Fitted cap (fF/um)   Platform (fF/um)     Fitted (ohm/um)  Platform
=======  ===================  ===================  ==============  ============
Metal2   0.184                0.169                0.437           2.54
Metal3   0.198                0.183                0.440           1.54
Metal4   0.195                0.166                0.435           0.63
Metal5   0.211                0.086                0.440           0.68
Via1-4   (20.1 ohm a via)                                          2.0 ohm
Clock    0.194                0.145                0.438           2.49
=======  ===================  ===================  ==============  ============

The routed signal wire lies 18% on Metal2, 39% on Metal3, 19% on Metal4 and
25% on Metal5, which gives 0.198 fF/um for a wire without a layer. Nets over
300 um are routed 1.02 times their Steiner length at the median and 1.18
times on average; the long tail is the nets that detour round the memories.

Correlation
-----------

``flow/wire_rc.tcl`` holds the fitted values, scaled by 1.12 at the slow and
0.88 at the fast corner as sign-off scales them. Placement and the tree take
the layer mix times the mean detour of 1.18; global route takes each layer's
own value. The table below compares the two estimates with the extraction on
the 50 heaviest nets of the worst paths and on the worst path itself
(u_core/u_run_ctrl/state_hot[4] to u_core/clear_copy[6]).

=======================================  ==========  ==========  ==========
Figure                                   Extracted   Platform    Fitted
=======================================  ==========  ==========  ==========
Placement, median load ratio (50 nets)   1           0.634       0.946
Placement, nets within 10%               50          8           22
Global route, median load ratio          1           0.620       1.031
Global route, nets within 10%            50          6           29
Worst path slack, placement (ns)         -5.375      +0.068      -2.210
Worst path slack, global route (ns)      -5.375      -3.283      -6.484
Clock skew, placement estimate (ns)      1.110       0.838       1.103
=======================================  ==========  ==========  ==========

The placement estimate stays short on the worst path because two of its nets
(a nand4_1 and a nand2_1 output in the run control, 172 and 190 fF
extracted) detour round the memories: the placement estimate puts them at 58
and 80 fF, and global route at 182 and 187 fF. Those nets are seen only from
global route on, so setup and design rules are repaired there as well
(flow/grt_repair.tcl). With the fitted clock wire the placement estimate of
the routed tree reads 1.103 ns of skew against 1.110 ns extracted, so the
tree's own balancing now works on nearly the figure that sign-off measures.
Over all nets longer than 20 um the fitted estimates read high (median 1.28
at placement, 1.31 at global route), because short nets run shorter than
their estimate; for setup the error is on the safe side.

Trial runs t1 and t2
--------------------

Run t1 took the RTL of run sign2 through placement, the tree and global
route with the fitted values, at 6 threads. Timing-driven placement, tried
first, aborted in its first non-virtual round (overflow 0.634) inside the
resizer's slack estimate::

  Assertion '__n < this->size()' failed.
  6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
  10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  12# gpl::TimingBase::executeTimingDriven(bool)

The same abort is an open report against OpenSTA for an SG13G2 block with
SRAMs, so placement stays driven by wire length and routability. With the
fitted values the tree's balancing ended at a clock span of 0.445 ns (sign2:
0.874 ns), and the tree's setup repair ended at -0.684 ns, where the platform
values had let it end at +0.001 ns. The repair on global-route parasitics
then stopped with ``EST-0104 inconsistent parasitics state``, because the
antenna diodes added just before it had left nets that the estimator
refuses; a placement estimate ahead of the global-route estimate clears them.

Run t2 took the RTL with registers at every receiver of the cross-die
controls through global route (8 threads). The table below gives its
figures.

==================================  ================  ================
Figure (slow corner)                Run t2            Run sign2
==================================  ================  ================
Setup endpoints short after tree    1,232             n/a
Setup after the tree's repair       +0.002 ns         +0.001 ns
Setup on the guides, before repair  -3.533 ns         -3.283 ns (a)
Setup TNS on the guides             -179.8 ns         n/a
Design-rule repair on the guides    394 buffers       not run
Setup after repair on the guides    +0.001 ns         not run
Global-route overflow, first route  0                 0
==================================  ================  ================

(a) the platform's values on run sign2's global-route database.

The hold repair on the guides then met 982 endpoints short of its 0.10 ns
margin, worst -0.478 ns at the tone state memory's data inputs, which the
tree stage had met with 0.05 ns to spare. It added about a thousand buffers
beside the memories, the bounded legalization failed (DPL-0036) and the
unbounded one moved a cell by 348 um, and the fresh route still had overflow
after 76 rounds, when the run was stopped. Hold is therefore repaired after
the tree only, with 0.15 ns of margin, which covers the 0.177 ns by which run
sign2's routed hold fell below its tree-stage figure.
