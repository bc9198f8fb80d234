Supply electromigration, run sign7
==================================

The core supplies VDD and VSS of run sign7 (commit 0db7d49) are judged from the project's own solve of the supply network (signoff/solve_em.py). It solves again the resistor network of sign-off's static supply analysis, with resistances taken from the routed database's supply shapes, cell pin nodes moved onto their rails, sinks from sign-off's power of every instance and sources at sign-off's pad boxes. Every current is scaled by 1.25, to 1.25 times the workload's power. A wire segment is judged per micron of the supply shape that holds it and a via array per cut, against the technology LEF's DCCURRENTDENSITY. The specification's bar is 60% of that limit.

1. Results
----------

The table below gives the worst share of the DC limit on each net.

===  =========  =======  ======  ======  =============  =====================================
Net  Worst (%)  Bar (%)  Result  Layer   Width or cuts  Where (um)
===  =========  =======  ======  ======  =============  =====================================
VDD       64.9       60  missed  Metal1           0.44  (1584.49, 1217.16)-(1584.53, 1217.83)
VSS       38.6       60  met     Metal1           0.44  (652.085, 1364.58)-(652.27, 1364.58)
===  =========  =======  ======  ======  =============  =====================================

The table below splits each net by layer. Densities are at 1.25 times power, and the width is that of the supply shape holding the worst segment.

===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
Net  Layer      Density  LEF limit  Unit    Width or cuts  Share (%)  Bar (%)  Result  Where (um)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
VDD  Metal1      0.6490          1  mA/um            0.44       64.9       60  missed  (1584.49, 1217.16)-(1584.53, 1217.83)
VDD  Via1        0.0246        0.4  mA/cut             10        6.1       60  met     (1584.56, 1217.16)
VDD  Metal2      0.0469          2  mA/um            0.29        2.3       60  met     (2089.12, 1905.12)-(2091.59, 1905.12)
VDD  Via2        0.0246        0.4  mA/cut             10        6.1       60  met     (1584.56, 1217.16)
VDD  Metal3      0.0087          2  mA/um             0.2        0.4       60  met     (2089.12, 1905.12)-(2091.38, 1905.12)
VDD  Via3        0.0246        0.4  mA/cut             10        6.1       60  met     (1584.56, 1217.16)
VDD  Metal4      0.0236          2  mA/um            0.29        1.2       60  met     (353.405, 385.56)-(355.865, 385.56)
VDD  Via4        0.0246        0.4  mA/cut             10        6.1       60  met     (1584.56, 1217.16)
VDD  Metal5      0.0679          2  mA/um               2        3.4       60  met     (972.455, 2064.72)-(979.76, 2064.72)
VDD  TopVia1     0.0615        1.4  mA/cut              4        4.4       60  met     (1584.56, 1217.16)
VDD  TopMetal1   1.2623         15  mA/um              10        8.4       60  met     (355.66, 1013.04)-(355.66, 1020.6)
VDD  TopVia2     0.3534         10  mA/cut             25        3.5       60  met     (2091.38, 357.28)
VDD  TopMetal2   1.3955         16  mA/um              10        8.7       60  met     (2065.66, 357.28)-(2075.66, 357.28)
VSS  Metal1      0.3864          1  mA/um            0.44       38.6       60  met     (652.085, 1364.58)-(652.27, 1364.58)
VSS  Via1        0.0161        0.4  mA/cut             10        4.0       60  met     (1559.36, 1213.38)
VSS  Metal2      0.0545          2  mA/um            0.29        2.7       60  met     (2074.12, 1576.26)-(2076.59, 1576.26)
VSS  Via2        0.0161        0.4  mA/cut             10        4.0       60  met     (1559.36, 1213.38)
VSS  Metal3      0.0113          2  mA/um             0.2        0.6       60  met     (370.66, 585.9)-(372.915, 585.9)
VSS  Via3        0.0161        0.4  mA/cut             10        4.0       60  met     (1559.36, 1213.38)
VSS  Metal4      0.0261          2  mA/um            0.29        1.3       60  met     (368.405, 585.9)-(370.865, 585.9)
VSS  Via4        0.0161        0.4  mA/cut             10        4.0       60  met     (1559.36, 1213.38)
VSS  Metal5      0.0495          2  mA/um               2        2.5       60  met     (1908.15, 1567.22)-(1912.16, 1567.22)
VSS  TopVia1     0.0403        1.4  mA/cut              4        2.9       60  met     (1559.36, 1213.38)
VSS  TopMetal1   1.0584         15  mA/um              10        7.1       60  met     (2076.38, 1568.7)-(2076.38, 1576.26)
VSS  TopVia2     0.2365         10  mA/cut             15        2.4       60  met     (2076.38, 1560.98)
VSS  TopMetal2   0.8219         16  mA/um              10        5.1       60  met     (372.62, 372.28)-(380.66, 372.28)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================

The solve itself is checked as the table below shows. The Kirchhoff residual is the largest current left over at any node, and the drops are at 1 x power, beside the worst drop that sign-off's analysis reports.

===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
Net  Segments  Nodes after reduction  Iterations  Kirchhoff residual (A)  Sources (mA)  Sinks (mA)  Worst drop (mV)  Sign-off drop (mV)
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
VDD    603297                  23358         877                 7.6e-15        74.302      74.302             5.92                5.24
VSS    615995                  25788         876                 1.0e-14        74.302      74.302             5.52                4.68
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================

2. Sign-off's per-resistor currents
-----------------------------------

Sign-off's static analysis writes a current for every resistor of its network. Read with the segment matching, shapes and limits of signoff/check_em.py, they give the figures below. The own solve stands in for them, for the reasons given after the tables.

===  ========  ======================  =========  ======  =========================================
Net  Segments  Cuts in pads or macros  Worst (%)  Result  Where
===  ========  ======================  =========  ======  =========================================
VDD    603297                       0       65.2  missed  Metal1 0.27 um wide at (434.05, 385.56)
VSS    615995                       0       51.5  met     Metal1 0.26 um wide at (630.295, 450.115)
===  ========  ======================  =========  ======  =========================================

The table below splits each net by layer. Densities are at 1.25 times power.

===  =========  =======  =========  ======  =========  ======  ==================================
Net  Layer      Density  LEF limit  Unit    Share (%)  Result  Where (um)
===  =========  =======  =========  ======  =========  ======  ==================================
VDD  Metal1      0.6523          1  mA/um        65.2  missed  0.27 um wide at (434.05, 385.56)
VDD  Via1        0.0298        0.4  mA/cut        7.5  met     10 cuts at (1584.56, 1217.16)
VDD  Metal2      0.0555          2  mA/um         2.8  met     0.29 um wide at (353.405, 385.56)
VDD  Via2        0.0298        0.4  mA/cut        7.5  met     10 cuts at (1584.56, 1217.16)
VDD  Metal3      0.0497          2  mA/um         2.5  met     18 um wide at (2145, 1646)
VDD  Via3        0.0298        0.4  mA/cut        7.5  met     10 cuts at (1584.56, 1217.16)
VDD  Metal4      0.0684          2  mA/um         3.4  met     2.81 um wide at (1028.65, 2031.84)
VDD  Via4        0.0298        0.4  mA/cut        7.5  met     10 cuts at (1584.56, 1217.16)
VDD  Metal5      0.1420          2  mA/um         7.1  met     2 um wide at (1981.21, 2059.14)
VDD  TopVia1     0.0987        1.4  mA/cut        7.1  met     4 cuts at (1030.16, 2064.72)
VDD  TopMetal1   1.2249         15  mA/um         8.2  met     10 um wide at (355.66, 1013.04)
VDD  TopVia2     0.3405         10  mA/cut        3.4  met     25 cuts at (2091.38, 357.28)
VDD  TopMetal2   1.3188         16  mA/um         8.2  met     10 um wide at (2035.66, 357.28)
VSS  Metal1      0.5149          1  mA/um        51.5  met     0.26 um wide at (630.295, 450.115)
VSS  Via1        0.0141        0.4  mA/cut        3.5  met     10 cuts at (1559.36, 1213.38)
VSS  Metal2      0.0484          2  mA/um         2.4  met     0.29 um wide at (370.865, 1334.34)
VSS  Via2        0.0141        0.4  mA/cut        3.5  met     10 cuts at (1559.36, 1213.38)
VSS  Metal3      0.0707          2  mA/um         3.5  met     18 um wide at (2165, 1366)
VSS  Via3        0.0141        0.4  mA/cut        3.5  met     10 cuts at (1559.36, 1213.38)
VSS  Metal4      0.0707          2  mA/um         3.5  met     15.8 um wide at (2143.9, 1366)
VSS  Via4        0.0141        0.4  mA/cut        3.5  met     10 cuts at (1559.36, 1213.38)
VSS  Metal5      0.0710          2  mA/um         3.5  met     2 um wide at (2132, 309)
VSS  TopVia1     0.0581        1.4  mA/cut        4.2  met     4 cuts at (1962.56, 1567.22)
VSS  TopMetal1   1.0196         15  mA/um         6.8  met     10 um wide at (2076.38, 1568.7)
VSS  TopVia2     0.2271         10  mA/cut        2.3  met     15 cuts at (2076.38, 1560.98)
VSS  TopMetal2   0.7870         16  mA/um         4.9  met     10 um wide at (372.62, 372.28)
===  =========  =======  =========  ======  =========  ======  ==================================

The file does not meet Kirchhoff's current law on VDD and VSS. At a Metal1 node only cells draw, so the largest current there can exceed the sum of the others by no more than the current drawn at that node, and over all Metal1 nodes by no more than the net draws. The table below gives these sums, counted where the excess is over 1 nA.

===  ============  ==========  ==================  ===============  ==========
Net  Metal1 nodes  Nodes over  Metal1 excess (mA)  All layers (mA)  Drawn (mA)
===  ============  ==========  ==================  ===============  ==========
VDD        539497      274117              1110.7           1206.2        74.3
VSS        547376      283982              1500.5           1645.9        74.3
===  ============  ==========  ==================  ===============  ==========

The analysis also slices each rail with the pin shapes of the cells on it and chains the pieces through their centres, so rail current zigzags through the pins' stubs. The Metal1 segments then add up to more than the rails that are drawn, as the table below shows.

===  ====================  =======================  =====
Net  Metal1 segments (um)  Drawn Metal1 rails (um)  Ratio
===  ====================  =======================  =====
VDD                358059                   239954   1.49
VSS                329391                   236268   1.39
===  ====================  =======================  =====

The worst VDD segment of sign-off's file runs on Metal1 from (434.05, 385.56) to (434.105, 386.23) and carries 0.141 mA at 1 x power. One end lies on the rail and the other 0.45 um off it. Both ends lie inside the Metal1 pin of ``FILLER_1_112`` (class CORE SPACER), and the widest shape holding them is 0.27 um wide.

The worst VSS segment of sign-off's file runs on Metal1 from (630.295, 450.115) to (630.43, 449.82) and carries 0.107 mA at 1 x power. One end lies on the rail and the other 0.07 um off it. Both ends lie inside the Metal1 pin of ``u_core/g_channel[2].u_cic/g_comb[1].result[0]$_DFFE_PN0P_`` (class CORE), and the widest shape holding them is 0.26 um wide.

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

A density under 51% of the LEF limit covers the rating for every value in the table. The own solve's worst, 64.9%, lies above it.

4. Not covered
--------------

Only the core supplies that sign-off analysed are judged, on the resistor network of its analysis. Pad cells draw no current in the solve, because their power comes mostly from the IO supply. Currents inside pads and macros, signal nets, AC (RMS and peak) limits and Joule heating were not analysed.

This report was written by signoff/report_em.py from the table that signoff/solve_em.py wrote (/var/cache/ldg/sign7p/checks/em_solve.tsv), whose segment counts agree with sign-off's files in /var/cache/ldg/sign7r/main/build/signoff/ldg_chip/ir, and from /var/cache/ldg/sign7r/main/build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.odb.
