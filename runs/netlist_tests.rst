Test on the final netlist
=========================

The scan chains and the memory BIST were simulated on the final netlist of
run sign4c (commit 3bcabfd) with that commit's scripts. Both scripts run in
``make signoff`` (``check-scan``, ``check-mbist``), and their bad inputs in
``make check-netlist-fails``. Run sign2 (commit f0655e3) gave the same
verdicts on its own netlist.

Scan
----

``signoff/scan_shift.sh`` shifts a pattern through every chain of the final
netlist in test mode and compares what leaves each chain with what entered.
The chain lengths come from the placement log::

  signoff/scan_shift.sh 6_final.v 2167 2167 2167 2164 build/checks/scan_shift

The table below gives the result.

=============  ==========  ===============  ==========
Chain          Length      Bits compared    Mismatches
=============  ==========  ===============  ==========
0              2,167       97               0
1              2,167       97               0
2              2,167       97               0
3              2,164       100              0
=============  ==========  ===============  ==========

The run took 4 min 18 s. ``signoff/scan_break.py`` ties the scan input of
one register of the run control (``bist_end``) to 0 in a copy of the
netlist, and the same script on that copy reads 43 mismatches of 97 bits on
chain 1 and fails (``FAIL  scan shift: 1 of 4 chains lost or altered the
pattern``).

Memory BIST
-----------

``signoff/mbist_netlist.sh`` builds the final netlist with Verilator and runs
the bench's ``mbist`` test: a March C- pass over all ten memories, then a
stuck bit planted in each memory model in turn, which the BIST must name in
BIST_RESULT and a ring readback must find at its word, then another clean
pass::

  signoff/mbist_netlist.sh 6_final.v build/checks/mbist

Build and run took 35 min 50 s together for 1.40 ms of simulated time.
The table below lists the planted faults, each of which was
named and found.

=================  ======  =====  ==========
Memory             Word    Bit    Stuck at
=================  ======  =====  ==========
u_tone_sine        151     5      1
u_corr_sine        186     56     0
u_tone_param       9       37     0
u_tone_state       0       10     1
u_hist0            252     3      1
u_hist1            36      23     1
u_hist2            73      27     1
u_hist3            221     22     0
u_coef             121     21     0
u_corr_acc         118     17     1
=================  ======  =====  ==========

With ``+stuck=6,33,5,1`` a fault that the run does not expect is planted in
``u_hist2``; the first clean pass then reads BIST_RESULT 0x040 instead of 0
(ring response 80040000000000000040 against 80040000000000000000) and the
script fails. The chip reports the failing memory, not the address:
the address is found by reading the memory back over the ring in IDLE.

Not run
-------

The memory models of these simulations are the bench's own, written from
the kit's functional model with a stuck-bit hook; that they match the kit's
model rests on reading, not on a proof. The four-state reset and idle-power
scripts still use the kit's models.
