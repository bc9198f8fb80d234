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
