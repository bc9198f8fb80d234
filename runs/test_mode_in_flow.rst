Test pins in the flow's constraints
===================================

In shift and capture mode the ring and TDM registers take clk through their
clock muxes, and the paths that cross into them from clk registers
(``u_ring/resp_q`` to ``u_ring/shift_q``) missed hold by about 1 ns at the
fast corner after the clock tree (see the global-route record). In functional
mode those paths cross between unrelated clocks and carry no hold check, so
the flow's repair never saw them.

Trial
-----

One run left ``test_mode`` free in the flow as well as ``scan_en``, so that
the clk-to-clk versions of those paths would be timed and repaired. The run
was stopped after the clock tree, because it made functional timing worse.
Both runs used the same netlist of 57,805 cells, but the left column was read
after global route and the right one after the clock tree, so the table
shows the trend only.

==================  ==================  ==================
Figure              test_mode held low  test_mode free
==================  ==================  ==================
Slow func WNS (ns)  -4.52               -5.68
Slow func TNS (ns)  -218.1              -7447.3
Slow func hold      +0.15               -2.43
Fast shift hold     -1.02               -1.09
==================  ==================  ==================

With both clocks on the ring and TDM registers, the repair could no longer
add hold delay on ``ring_din`` into ``u_ring/shift_q[0]`` (-2.43 ns at the
slow corner in functional mode) without breaking a clk-to-clk setup path
through the same pin, and the test-mode hold misses stayed.

Decision
--------

The flow holds ``test_mode`` low and leaves only ``scan_en`` free. The
test-mode hold misses on the crossings stay open. They need a hold repair
against the capture constraints, or the clk input of the two clock muxes
taken from the trunk ahead of the always-on delay, so that the muxed
branches are no later than the always-on one.

Ring and TDM inputs in the test-mode repair
-------------------------------------------

Run sign6 missed capture setup by 1.335 ns at sign-off, from ``ring_sel``
through two delay cells of the functional hold repair (2.0 ns at the slow
corner) and chains of drive-1 fanout buffers to 55 of the ring's leaf clock
gates. The test-mode repair on the guides (``ldg_test_mode_setup``) had left
the ring and TDM inputs out, because the functional constraints time them
against ``ring_clk`` and ``tdm_bclk``, which reach no register with
``test_mode`` high.

The repair now takes their functional input delays off, times them against
``clk`` at 40% of its period as the capture constraints do, and sets the
functional delays again after it. Trial g7 ran the global-route stage of
commit 59ebd51 on run sign6's tree database:

=========================================  ===========  ==============
Figure on the guides (slow corner)         sign6        trial g7
=========================================  ===========  ==============
Test-mode setup slack, end of round 1      not timed    -0.000 ns
Functional setup after round 3's reroute   -0.042 ns    -0.046 ns
Functional hold after round 3's repair     +0.100 ns    -0.738 ns
=========================================  ===========  ==============

The second test-mode repair of each round, after the hold repair, removed
the two delay cells behind ``ring_sel`` in round 3 ("Removed 2 buffers"),
and functional hold then missed. Since commit 0db7d49 that repair keeps every
delay cell (dont_touch, no buffer removal), and hold and test-mode setup
alternate twice more before the round's reroute. Run sign7 is the first
whole run with it; its figures are in the sign-off record.
