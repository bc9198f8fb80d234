Supply electromigration, run sign6
==================================

The core supplies VDD and VSS of run sign6 (commit d6de714) are judged from the project's own solve of the supply network (signoff/solve_em.py). It solves again the resistor network of sign-off's static supply analysis, with resistances taken from the routed database's supply shapes, cell pin nodes moved onto their rails, sinks from sign-off's power of every instance and sources at sign-off's pad boxes. Every current is scaled by 1.25, to 1.25 times the workload's power. A wire segment is judged per micron of the supply shape that holds it and a via array per cut, against the technology LEF's DCCURRENTDENSITY. The specification's bar is 60% of that limit.

1. Results
----------

The table below gives the worst share of the DC limit on each net.

===  =========  =======  ======  ======  =============  =====================================
Net  Worst (%)  Bar (%)  Result  Layer   Width or cuts  Where (um)
===  =========  =======  ======  ======  =============  =====================================
VDD       36.0       60  met     Metal1           0.44  (1583.97, 1217.16)-(1584.49, 1217.16)
VSS       34.0       60  met     Metal1           0.44  (652.085, 1364.58)-(652.27, 1364.58)
===  =========  =======  ======  ======  =============  =====================================

The table below splits each net by layer. Densities are at 1.25 times power, and the width is that of the supply shape holding the worst segment.

===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
Net  Layer      Density  LEF limit  Unit    Width or cuts  Share (%)  Bar (%)  Result  Where (um)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================
VDD  Metal1      0.3603          1  mA/um            0.44       36.0       60  met     (1583.97, 1217.16)-(1584.49, 1217.16)
VDD  Via1        0.0151        0.4  mA/cut             10        3.8       60  met     (1584.56, 1217.16)
VDD  Metal2      0.0459          2  mA/um            0.29        2.3       60  met     (2089.12, 778.68)-(2091.59, 778.68)
VDD  Via2        0.0151        0.4  mA/cut             10        3.8       60  met     (1584.56, 1217.16)
VDD  Metal3      0.0085          2  mA/um             0.2        0.4       60  met     (2089.12, 778.68)-(2091.38, 778.68)
VDD  Via3        0.0151        0.4  mA/cut             10        3.8       60  met     (1584.56, 1217.16)
VDD  Metal4      0.0232          2  mA/um            0.29        1.2       60  met     (353.405, 385.56)-(355.865, 385.56)
VDD  Via4        0.0151        0.4  mA/cut             10        3.8       60  met     (1584.56, 1217.16)
VDD  Metal5      0.0656          2  mA/um               2        3.3       60  met     (972.455, 2064.72)-(979.76, 2064.72)
VDD  TopVia1     0.0535        1.4  mA/cut              4        3.8       60  met     (1030.16, 2064.72)
VDD  TopMetal1   1.2279         15  mA/um              10        8.2       60  met     (355.66, 1013.04)-(355.66, 1020.6)
VDD  TopVia2     0.3474         10  mA/cut             25        3.5       60  met     (2091.38, 357.28)
VDD  TopMetal2   1.3751         16  mA/um              10        8.6       60  met     (2045.66, 357.28)-(2055.66, 357.28)
VSS  Metal1      0.3397          1  mA/um            0.44       34.0       60  met     (652.085, 1364.58)-(652.27, 1364.58)
VSS  Via1        0.0168        0.4  mA/cut             10        4.2       60  met     (1206.56, 1220.94)
VSS  Metal2      0.0529          2  mA/um            0.29        2.6       60  met     (2074.12, 1576.26)-(2076.59, 1576.26)
VSS  Via2        0.0168        0.4  mA/cut             10        4.2       60  met     (1206.56, 1220.94)
VSS  Metal3      0.0112          2  mA/um             0.2        0.6       60  met     (370.66, 585.9)-(372.915, 585.9)
VSS  Via3        0.0168        0.4  mA/cut             10        4.2       60  met     (1206.56, 1220.94)
VSS  Metal4      0.0257          2  mA/um            0.29        1.3       60  met     (368.405, 585.9)-(370.865, 585.9)
VSS  Via4        0.0168        0.4  mA/cut             10        4.2       60  met     (1206.56, 1220.94)
VSS  Metal5      0.0481          2  mA/um               2        2.4       60  met     (1908.15, 1567.22)-(1912.16, 1567.22)
VSS  TopVia1     0.0420        1.4  mA/cut              4        3.0       60  met     (1206.56, 1220.94)
VSS  TopMetal1   1.0293         15  mA/um              10        6.9       60  met     (2076.38, 1568.7)-(2076.38, 1576.26)
VSS  TopVia2     0.2291         10  mA/cut             15        2.3       60  met     (2076.38, 1560.98)
VSS  TopMetal2   0.8113         16  mA/um              10        5.1       60  met     (372.62, 372.28)-(380.66, 372.28)
===  =========  =======  =========  ======  =============  =========  =======  ======  =====================================

The solve itself is checked as the table below shows. The Kirchhoff residual is the largest current left over at any node, and the drops are at 1 x power, beside the worst drop that sign-off's analysis reports.

===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
Net  Segments  Nodes after reduction  Iterations  Kirchhoff residual (A)  Sources (mA)  Sinks (mA)  Worst drop (mV)  Sign-off drop (mV)
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================
VDD    603924                  23358         879                 7.0e-15        72.437      72.437             4.78                4.25
VSS    617842                  25795         877                 8.0e-15        72.437      72.437             5.46                4.68
===  ========  =====================  ==========  ======================  ============  ==========  ===============  ==================

2. Sign-off's per-resistor currents
-----------------------------------

Sign-off's static analysis writes a current for every resistor of its network. Read with the segment matching, shapes and limits of signoff/check_em.py, they give the figures below. The own solve stands in for them, for the reasons given after the tables.

===  ========  ======================  =========  ======  =========================================
Net  Segments  Cuts in pads or macros  Worst (%)  Result  Where
===  ========  ======================  =========  ======  =========================================
VDD    603924                       0       64.5  missed  Metal1 0.27 um wide at (434.05, 385.56)
VSS    617842                       0       50.4  met     Metal1 0.26 um wide at (630.295, 450.115)
===  ========  ======================  =========  ======  =========================================

The table below splits each net by layer. Densities are at 1.25 times power.

===  =========  =======  =========  ======  =========  ======  ==================================
Net  Layer      Density  LEF limit  Unit    Share (%)  Result  Where (um)
===  =========  =======  =========  ======  =========  ======  ==================================
VDD  Metal1      0.6454          1  mA/um        64.5  missed  0.27 um wide at (434.05, 385.56)
VDD  Via1        0.0153        0.4  mA/cut        3.8  met     10 cuts at (1584.56, 1217.16)
VDD  Metal2      0.0547          2  mA/um         2.7  met     0.29 um wide at (353.405, 385.56)
VDD  Via2        0.0153        0.4  mA/cut        3.8  met     10 cuts at (1584.56, 1217.16)
VDD  Metal3      0.0483          2  mA/um         2.4  met     18 um wide at (2145, 1646)
VDD  Via3        0.0153        0.4  mA/cut        3.8  met     10 cuts at (1584.56, 1217.16)
VDD  Metal4      0.0661          2  mA/um         3.3  met     2.81 um wide at (1028.65, 2031.84)
VDD  Via4        0.0153        0.4  mA/cut        3.8  met     10 cuts at (1584.56, 1217.16)
VDD  Metal5      0.1369          2  mA/um         6.8  met     2 um wide at (1981.21, 2059.14)
VDD  TopVia1     0.0954        1.4  mA/cut        6.8  met     4 cuts at (1030.16, 2064.72)
VDD  TopMetal1   1.1929         15  mA/um         8.0  met     10 um wide at (355.66, 1013.04)
VDD  TopVia2     0.3345         10  mA/cut        3.3  met     25 cuts at (2091.38, 357.28)
VDD  TopMetal2   1.3000         16  mA/um         8.1  met     10 um wide at (2035.66, 357.28)
VSS  Metal1      0.5043          1  mA/um        50.4  met     0.26 um wide at (630.295, 450.115)
VSS  Via1        0.0129        0.4  mA/cut        3.2  met     10 cuts at (1206.56, 1220.94)
VSS  Metal2      0.0455          2  mA/um         2.3  met     0.29 um wide at (370.865, 1334.34)
VSS  Via2        0.0129        0.4  mA/cut        3.2  met     10 cuts at (1206.56, 1220.94)
VSS  Metal3      0.0692          2  mA/um         3.5  met     18 um wide at (2165, 1366)
VSS  Via3        0.0129        0.4  mA/cut        3.2  met     10 cuts at (1206.56, 1220.94)
VSS  Metal4      0.0693          2  mA/um         3.5  met     15.8 um wide at (2143.9, 1366)
VSS  Via4        0.0129        0.4  mA/cut        3.2  met     10 cuts at (1206.56, 1220.94)
VSS  Metal5      0.0700          2  mA/um         3.5  met     2 um wide at (2132, 309)
VSS  TopVia1     0.0561        1.4  mA/cut        4.0  met     4 cuts at (1962.56, 1567.22)
VSS  TopMetal1   0.9901         15  mA/um         6.6  met     10 um wide at (2076.38, 1568.7)
VSS  TopVia2     0.2196         10  mA/cut        2.2  met     15 cuts at (2076.38, 1560.98)
VSS  TopMetal2   0.7776         16  mA/um         4.9  met     10 um wide at (372.62, 372.28)
===  =========  =======  =========  ======  =========  ======  ==================================

The file does not meet Kirchhoff's current law on VDD and VSS. At a Metal1 node only cells draw, so the largest current there can exceed the sum of the others by no more than the current drawn at that node, and over all Metal1 nodes by no more than the net draws. The table below gives these sums, counted where the excess is over 1 nA.

===  ============  ==========  ==================  ===============  ==========
Net  Metal1 nodes  Nodes over  Metal1 excess (mA)  All layers (mA)  Drawn (mA)
===  ============  ==========  ==================  ===============  ==========
VDD        540127      273686              1090.0           1183.0        72.4
VSS        549204      284321              1472.5           1615.2        72.4
===  ============  ==========  ==================  ===============  ==========

The analysis also slices each rail with the pin shapes of the cells on it and chains the pieces through their centres, so rail current zigzags through the pins' stubs. The Metal1 segments then add up to more than the rails that are drawn, as the table below shows.

===  ====================  =======================  =====
Net  Metal1 segments (um)  Drawn Metal1 rails (um)  Ratio
===  ====================  =======================  =====
VDD                359722                   239954   1.50
VSS                330909                   236268   1.40
===  ====================  =======================  =====

The worst VDD segment of sign-off's file runs on Metal1 from (434.05, 385.56) to (434.105, 386.23) and carries 0.139 mA at 1 x power. One end lies on the rail and the other 0.45 um off it. Both ends lie inside the Metal1 pin of ``FILLER_1_112`` (class CORE SPACER), and the widest shape holding them is 0.27 um wide.

The worst VSS segment of sign-off's file runs on Metal1 from (630.295, 450.115) to (630.43, 449.82) and carries 0.105 mA at 1 x power. One end lies on the rail and the other 0.07 um off it. Both ends lie inside the Metal1 pin of ``u_core/g_channel[2].u_cic/g_comb[1].result[0]$_DFFE_PN0P_`` (class CORE), and the widest shape holding them is 0.26 um wide.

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

A density under 51% of the LEF limit covers the rating for every value in the table. The own solve's worst, 36.0%, lies under it.

4. Not covered
--------------

Only the core supplies that sign-off analysed are judged, on the resistor network of its analysis. Pad cells draw no current in the solve, because their power comes mostly from the IO supply. Currents inside pads and macros, signal nets, AC (RMS and peak) limits and Joule heating were not analysed.

This report was written by signoff/report_em.py from the table that signoff/solve_em.py wrote (/var/cache/ldg/h12/checks/em_solve.tsv), whose segment counts agree with sign-off's files in /var/cache/ldg/sign6/build/signoff/ldg_chip/ir, and from /var/cache/ldg/sign6/build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.odb.
