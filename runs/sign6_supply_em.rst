Supply electromigration, run sign6
==================================

Run sign6 (commit d6de714) was read from the currents of sign-off's static supply analysis, which solves each core rail at the workload's power. Every current is scaled by 1.25, to 1.25 times that power. A wire segment is judged per micron of the supply shape that holds it and a via array per cut, against the technology LEF's DCCURRENTDENSITY. The specification's bar is 60% of that limit.

1. Results
----------

The table below gives the worst share of the DC limit on each net.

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

The worst VDD segment is a Metal1 line 0.27 um wide. The process specification limits lines of that width to 0.36 mA, and this segment carries 48.4% of that. The LEF's 1 mA/um is the stricter rule there, and it is the one judged.

The worst VSS segment is a Metal1 line 0.26 um wide. The process specification limits lines of that width to 0.36 mA, and this segment carries 36.4% of that. The LEF's 1 mA/um is the stricter rule there, and it is the one judged.

2. Rating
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

A density under 51% of the LEF limit covers the rating for every value in the table.

3. Not covered
--------------

Only the core supplies that sign-off analysed are judged. Currents inside pads and macros, signal nets, AC (RMS and peak) limits and Joule heating were not analysed.

This report was written by signoff/report_em.py from build/signoff/ldg_chip/ir and build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.odb.
