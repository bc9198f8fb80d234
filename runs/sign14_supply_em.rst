Supply electromigration, run sign14
===================================

The core supplies VDD and VSS of run sign14 (commit 66fd603) are judged from the project's own solve of the supply network (signoff/solve_em.py). It solves again the resistor network of sign-off's static supply analysis, with resistances taken from the routed database's supply shapes, cell pin nodes moved onto their rails, sinks from sign-off's power of every instance and sources at sign-off's pad boxes. Every current is scaled by 1.25, to 1.25 times the workload's power. A wire segment is judged per micron of the supply shape that holds it and a via array per cut, against the technology LEF's DCCURRENTDENSITY. The specification's bar is 60% of that limit.

1. Results
----------

The table below gives the worst share of the DC limit on each net.

===  =========  =======  ======  ======  =============  ====================================
Net  Worst (%)  Bar (%)  Result  Layer   Width or cuts  Where (um)
===  =========  =======  ======  ======  =============  ====================================
VDD       19.9       60  met     Metal1           0.44  (614.3, 892.08)-(614.56, 892.08)
VSS       19.8       60  met     Metal1           0.44  (651.945, 1409.94)-(652.69, 1409.94)
===  =========  =======  ======  ======  =============  ====================================

The table below splits each net by layer. Densities are at 1.25 times power, and the width is that of the supply shape holding the worst segment.

===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
Net  Layer      Density  LEF limit  Unit    Width or cuts  Share (%)  Bar (%)  Result  Where (um)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
VDD  Metal1      0.1995          1  mA/um            0.44       19.9       60  met     (614.3, 892.08)-(614.56, 892.08)
VDD  Via1        0.0128        0.4  mA/cut              5        3.2       60  met     (1244.36, 1224.72)
VDD  Metal2      0.0388          2  mA/um            0.29        1.9       60  met     (2089.12, 619.92)-(2091.59, 619.92)
VDD  Via2        0.0128        0.4  mA/cut              5        3.2       60  met     (1244.36, 1224.72)
VDD  Metal3      0.0072          2  mA/um             0.2        0.4       60  met     (2089.12, 619.92)-(2091.38, 619.92)
VDD  Via3        0.0128        0.4  mA/cut              5        3.2       60  met     (1244.36, 1224.72)
VDD  Metal4      0.0242          2  mA/um            0.29        1.2       60  met     (353.405, 393.12)-(355.865, 393.12)
VDD  Via4        0.0128        0.4  mA/cut              5        3.2       60  met     (1244.36, 1224.72)
VDD  Metal5      0.0565          2  mA/um               2        2.8       60  met     (938.735, 2064.72)-(941.96, 2064.72)
VDD  TopVia1     0.0727        1.4  mA/cut              2        5.2       60  met     (1017.56, 2064.72)
VDD  TopMetal1   1.2395         15  mA/um              10        8.3       60  met     (355.66, 1013.04)-(355.66, 1020.6)
VDD  TopVia2     0.3527         10  mA/cut              5        3.5       60  met     (2050.76, 357.28)
VDD  TopMetal2   1.4082         16  mA/um              10        8.8       60  met     (2050.76, 357.28)-(2065.66, 357.28)
VSS  Metal1      0.1979          1  mA/um            0.44       19.8       60  met     (651.945, 1409.94)-(652.69, 1409.94)
VSS  Via1        0.0131        0.4  mA/cut              5        3.3       60  met     (1181.36, 1220.94)
VSS  Metal2      0.0558          2  mA/um            0.29        2.8       60  met     (2074.12, 1568.7)-(2076.59, 1568.7)
VSS  Via2        0.0131        0.4  mA/cut              5        3.3       60  met     (1181.36, 1220.94)
VSS  Metal3      0.0105          2  mA/um             0.2        0.5       60  met     (370.66, 585.9)-(372.915, 585.9)
VSS  Via3        0.0131        0.4  mA/cut              5        3.3       60  met     (1181.36, 1220.94)
VSS  Metal4      0.0247          2  mA/um            2.81        1.2       60  met     (1975.6, 1521.61)-(1975.6, 1527.22)
VSS  Via4        0.0131        0.4  mA/cut              5        3.3       60  met     (1181.36, 1220.94)
VSS  Metal5      0.0385          2  mA/um               2        1.9       60  met     (1505.92, 2049.14)-(1508.96, 2049.14)
VSS  TopVia1     0.0379        1.4  mA/cut              2        2.7       60  met     (1987.76, 1567.22)
VSS  TopMetal1   1.0420         15  mA/um              10        6.9       60  met     (2076.38, 1568.7)-(2076.38, 1576.26)
VSS  TopVia2     0.2308         10  mA/cut             15        2.3       60  met     (2076.38, 1560.98)
VSS  TopMetal2   0.8026         16  mA/um              10        5.0       60  met     (372.62, 372.28)-(380.66, 372.28)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================

The solve itself is checked as the table below shows. The Kirchhoff residual is the largest current left over at any node, and the drops are at 1 x power, beside the worst drop that sign-off's analysis reports.

===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
Net  Segments  Nodes after reduction  Iterations  Kirchhoff residual (A)  Sources (mA)  Sinks (mA)  Worst drop (mV)  Sign-off drop (mV)
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
VDD    635567                  34542         925                 8.1e-15        74.207      74.207             4.44                4.02
VSS    648995                  37150         936                 7.7e-15        74.207      74.207             5.45                4.51
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================

2. Sign-off's per-resistor currents
-----------------------------------

Sign-off's static analysis writes a current for every resistor of its network. Read with the segment matching, shapes and limits of signoff/check_em.py, they give the figures below. The own solve stands in for them, for the reasons given after the tables.

===  ========  ======================  =========  ======  ========================================
Net  Segments  Cuts in pads or macros  Worst (%)  Result  Where
===  ========  ======================  =========  ======  ========================================
VDD    635567                       0       71.8  missed  Metal1 0.26 um wide at (450.43, 384.885)
VSS    648995                       0       60.6  missed  Metal1 0.25 um wide at (907.965, 517.86)
===  ========  ======================  =========  ======  ========================================

The table below splits each net by layer. Densities are at 1.25 times power.

===  =========  =======  =========  ======  =========  ======  ==================================
Net  Layer      Density  LEF limit  Unit    Share (%)  Result  Where (um)
===  =========  =======  =========  ======  =========  ======  ==================================
VDD  Metal1      0.7183          1  mA/um        71.8  missed  0.26 um wide at (450.43, 384.885)
VDD  Via1        0.0118        0.4  mA/cut        3.0  met     5 cuts at (1168.76, 1224.72)
VDD  Metal2      0.0576          2  mA/um         2.9  met     0.29 um wide at (353.405, 385.56)
VDD  Via2        0.0118        0.4  mA/cut        3.0  met     5 cuts at (1168.76, 1224.72)
VDD  Metal3      0.0481          2  mA/um         2.4  met     18 um wide at (2145, 1646)
VDD  Via3        0.0118        0.4  mA/cut        3.0  met     5 cuts at (1168.76, 1224.72)
VDD  Metal4      0.0606          2  mA/um         3.0  met     2.81 um wide at (1017.41, 2031.84)
VDD  Via4        0.0118        0.4  mA/cut        3.0  met     5 cuts at (1168.76, 1224.72)
VDD  Metal5      0.0604          2  mA/um         3.0  met     2 um wide at (1947.49, 2059.14)
VDD  TopVia1     0.1191        1.4  mA/cut        8.5  met     2 cuts at (1017.56, 2064.72)
VDD  TopMetal1   1.1989         15  mA/um         8.0  met     10 um wide at (355.66, 1013.04)
VDD  TopVia2     0.3396         10  mA/cut        3.4  met     5 cuts at (2050.76, 357.28)
VDD  TopMetal2   1.3275         16  mA/um         8.3  met     10 um wide at (2050.76, 357.28)
VSS  Metal1      0.6065          1  mA/um        60.6  missed  0.25 um wide at (907.965, 517.86)
VSS  Via1        0.0101        0.4  mA/cut        2.5  met     5 cuts at (1181.36, 1213.38)
VSS  Metal2      0.0484          2  mA/um         2.4  met     0.29 um wide at (370.865, 1334.34)
VSS  Via2        0.0101        0.4  mA/cut        2.5  met     5 cuts at (1181.36, 1213.38)
VSS  Metal3      0.0694          2  mA/um         3.5  met     18 um wide at (2165, 1366)
VSS  Via3        0.0101        0.4  mA/cut        2.5  met     5 cuts at (1181.36, 1213.38)
VSS  Metal4      0.0723          2  mA/um         3.6  met     2.81 um wide at (1975.6, 1521.61)
VSS  Via4        0.0101        0.4  mA/cut        2.5  met     5 cuts at (1181.36, 1213.38)
VSS  Metal5      0.0695          2  mA/um         3.5  met     2 um wide at (2132, 309)
VSS  TopVia1     0.0647        1.4  mA/cut        4.6  met     2 cuts at (677.36, 763.04)
VSS  TopMetal1   1.0065         15  mA/um         6.7  met     10 um wide at (2076.38, 1568.7)
VSS  TopVia2     0.2203         10  mA/cut        2.2  met     15 cuts at (2076.38, 1560.98)
VSS  TopMetal2   0.7670         16  mA/um         4.8  met     10 um wide at (372.62, 372.28)
===  =========  =======  =========  ======  =========  ======  ==================================

The file does not meet Kirchhoff's current law on VDD and VSS. At a Metal1 node only cells draw, so the largest current there can exceed the sum of the others by no more than the current drawn at that node, and over all Metal1 nodes by no more than the net draws. The table below gives these sums, counted where the excess is over 1 nA.

===  ============  ==========  ==================  ===============  ==========
Net  Metal1 nodes  Nodes over  Metal1 excess (mA)  All layers (mA)  Drawn (mA)
===  ============  ==========  ==================  ===============  ==========
VDD        542474      276500              1041.3           1134.5        74.2
VSS        550526      287241              1491.2           1635.0        74.2
===  ============  ==========  ==================  ===============  ==========

The analysis also slices each rail with the pin shapes of the cells on it and chains the pieces through their centres, so rail current zigzags through the pins' stubs. The Metal1 segments then add up to more than the rails that are drawn, as the table below shows.

===  ====================  =======================  =====
Net  Metal1 segments (um)  Drawn Metal1 rails (um)  Ratio
===  ====================  =======================  =====
VDD                359397                   239956   1.50
VSS                330229                   236268   1.40
===  ====================  =======================  =====

The worst VDD segment of sign-off's file runs on Metal1 from (450.43, 384.885) to (450.565, 385.56) and carries 0.149 mA at 1 x power. One end lies on the rail and the other 0.45 um off it. Both ends lie inside the Metal1 pin of ``FILLER_0_140`` (class CORE SPACER), and the widest shape holding them is 0.26 um wide.

The worst VSS segment of sign-off's file runs on Metal1 from (907.965, 517.86) to (908.055, 518.285) and carries 0.121 mA at 1 x power. One end lies on the rail and the other 0.20 um off it. Both ends lie inside the Metal1 pin of ``u_core/g_channel[3].u_cic/fanout6225`` (class CORE), and the widest shape holding them is 0.25 um wide.

3. Rating
---------

The technology LEF states no temperature or lifetime for its DC limits. The kit's SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum Current Densities) gives the same values for 11 years at 105 C.

The part is rated for 15 years of continuous duty at 110 C junction, which is longer and hotter. By Black's equation the share of the LEF limit that gives the same life at the rating depends on the current exponent n and the activation energy Ea, which the kit does not give. The table below gives that share for the usual range of both.

==========  =============  =============
Exponent n  Ea 0.7 eV (%)  Ea 0.9 eV (%)
==========  =============  =============
         1             55             51
         2             74             72
==========  =============  =============

With n = 1 the 60% bar lies above the share for the rating, so meeting the bar alone does not cover the rating.

With n = 2 the 60% bar lies inside the share for the rating, so a net that meets the bar also meets the rating.

A density under 51% of the LEF limit covers the rating for every value in the table. The own solve's worst, 19.9%, lies under it.

4. Not covered
--------------

Only the core supplies that sign-off analysed are judged, on the resistor network of its analysis. Pad cells draw no current in the solve, because their power comes mostly from the IO supply. Currents inside pads and macros, signal nets, AC (RMS and peak) limits and Joule heating were not analysed.

This report was written by signoff/report_em.py from the table that signoff/solve_em.py wrote (/var/cache/ldg/t29/main/build/checks/em_solve.tsv), whose segment counts agree with sign-off's files in /var/cache/ldg/t29/main/build/signoff/ldg_chip/ir, and from /var/cache/ldg/t29/main/build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.odb.
