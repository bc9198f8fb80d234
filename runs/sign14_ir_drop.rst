Static IR drop, run sign14
==========================

Run sign14 (commit 66fd603) was analysed by sign-off's ir check, a static solution of each core rail at the slow_1p08V_125C corner in func mode with the power of the workload run. Static drop is linear in current, so the figures at 1.25 times the workload's power are the analysed drops scaled by 1.25. The limit is the specification's 2.0% of the 1.08 V supply at that power (1.6% at the workload's own power).

1. Results
----------

The table below gives the worst drop of each rail, read at the supply pins of the cells and macros, and where it occurs (um).

====  =========  =====  ==============  =====  =========  ======  ================================================
Rail  Drop (mV)    (%)  At 1.25 x (mV)    (%)  Limit (%)  Result  Worst location
====  =========  =====  ==============  =====  =========  ======  ================================================
VDD        4.02  0.372            5.02  0.465        2.0  met     ``ldg_clk_far_102`` (1688.6, 997.5)
VSS        4.51  0.418            5.64  0.522        2.0  met     ``clkbuf_4_11_0_u_core/clk_run`` (1695.1, 585.5)
====  =========  =====  ==============  =====  =========  ======  ================================================

The picture below maps the worst drop in each 10.2 um square of the die, VDD on the left and VSS on the right. White is no drop and dark red is 5.64 mV at 1.25 times power (4.51 mV as analysed). Grey squares hold no supply pin.

.. image:: sign14_ir_drop.png
   :width: 100%

2. Workload
-----------

The power comes from the bench's workload run (all channels at full scale with adaptation running), counted over the window that the run reports as ``workload_from_ns`` to ``workload_to_ns``, 2582.7 to 4166.7 us (1584.0 us). It is 94.52 mW in all, of which 14.37 mW is in the pads. The power check reports the lines below.

- 94.52 mW on the run test=workload, mode func, corner slow_1p08V_125C
- activity annotated at 100 % (at least 95), of 267608 pins
- activity comes from a run without cell delays, so glitch power is left out
- activity is counted from 2.58267e+06 to 4.16667e+06 ns of the run's 4.17147e+06

3. Not covered
--------------

The analysis is static. Dynamic drop, the package and bond wires, and the pads' own supplies were not analysed. The ir check notes the following.

- the pads' own current is left out
- not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
- static, with ideal supplies: VSS at the 6 points of power.sources; VDD at the 6 points of power.sources

This report was written by signoff/report_ir.py from /var/cache/ldg/t29/main/build/signoff/ldg_chip.
