First full run of make signoff
==============================

Run full1 is ``make signoff FLOW_THREADS=12`` in a clean clone, with an empty
build folder. It started at commit d9e212c, the RTL of 4cae50a (57,805 cells
at the floorplan, core 1,672.32 x 1,674.54 um, die 2,439 um). The flow
commits that followed were taken into the clone as each stage needed them:
the global-route settings of 6ccd92b, 49dcb71 and f16f33f, and the finishing
step of 242a367 without its change to the clock-tree script, whose stage had
already run. The RTL, the constraints and every earlier stage stayed as at
d9e212c. The RTL pipelining and the new clock tree (runs/rtl_timing.rst,
runs/clock_tree.rst) came later and are not in this run.

Stages
------

The table gives each stage of the run and its wall time on 12 threads.

=====================  ===========  ==========================================
Stage                  Time         Result
=====================  ===========  ==========================================
Synthesis              19 min       57,805 cells, 8,168 scan flops
Floorplan, placement   3 min        four chains of 2,042 flops, 0.00% apart
Clock tree and repair  4 min        setup WNS -0.83 ns, TNS -11.0 ns; 898
                                    hold buffers (placement parasitics)
Global route           14 min       no overflow after 50 rounds, 7.63 m
Detailed route         2 h 12 min   no marker after 21 rounds, 6.15 m of wire
=====================  ===========  ==========================================

Global route
------------

Global routing needed three tries. With Metal2 to Metal5 derated by 0.65,
0.50, 0.15 and 0.15, it still overflowed 1,761 gcells after 25 rounds, all
horizontal, beside the column of memories at x = 1,188 um. With Metal3 back at
0.30 it overflowed vertically between the coefficient memory and that column
(x = 800 to 1,200 um, y = 1,400 to 1,600 um) and did not converge in 30
rounds (2,165, 234, then 478 gcells). The settings now in
``flow/route.tcl`` (0.55, 0.30, 0.10, 0.10, with 50 rounds) reached no
overflow: 462 gcells after 5 rounds, 59 after 10, 7 after 20.

With global-route parasitics (``make report STAGE=5_1_grt``), slow func
gives WNS -4.26 ns, TNS -184.8 ns and a worst hold slack of +0.07 ns. The worst
endpoints are the CIC output and comb registers of channel 2, whose adders
the pipelining of ab0cba4 splits::

  u_core/g_channel[2].u_cic/out_sample[25]/D   required 10.74   arrival 15.00   -4.26
  u_core/g_channel[2].u_cic/ring_high[21]/D    required 10.85   arrival 15.00   -4.15
  u_core/g_channel[2].u_cic/comb_high[13]/D    required 11.05   arrival 14.97   -3.92

The timing repair that follows global routing moved cells by up to 225 um,
and the incremental reroute after it was still working on the same region
after 50 minutes. The flow now skips that repair, so this run goes from the
repair after the clock tree straight to detailed routing.

Detailed route
--------------

The markers after each round fell faster than in the earlier, stopped run
(runs/global_route.rst), which had 53,225 after the first round::

  round      0        1        2       3      4     7     10    13    17    21
  markers    44,640   15,187   14,563  2,479  579   157   63    10    4     0

The wire lies on Metal2 (1.12 m), Metal3 (2.12 m), Metal4 (1.29 m) and
Metal5 (1.62 m), with 604,229 vias. Antenna repair then found 48 violations
and inserted 93 diodes, and the router's next pass again ended with no marker.
A second check found 5 violations and inserted 6 diodes, and the third pass
was running when this record was written.

Not reached
-----------

This record was written while the run was in the router's third pass, after
the second round of antenna diodes. The fill, the GDS with the seal ring, the hand-off views, the
sign-off run (``signoff run signoff/ldg_chip.toml``) and the project's own
scripts under ``signoff/`` had not run, so no check of sign-off has a verdict
from this run, and no figure of extracted timing, power, drop, DRC or LVS
exists yet.
