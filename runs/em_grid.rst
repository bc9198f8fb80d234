Rail electromigration and the TopMetal1 pitch, run sign7
========================================================

The core grid of run sign7 (commit 0db7d49) feeds every Metal1 follow-pin rail through a via stack under each TopMetal1 strap of its net. The straps were 4 um wide at 50.4 um per net, so a rail had a stack every 50.4 um and carried the current of its cells up to 25 um or more to the nearest one. The project's own solve of sign-off's supply network (signoff/solve_em.py) read VDD at 64.9% of the technology LEF's DC limit at 1.25 times the workload's power, over the specification's 60%, and VSS at 38.6%. This record gives the cause and the grid change that follows from it.

1. Cause
--------

The solve's worst VDD segment is reported as a 0.67 um Metal1 piece::

  VDD  Metal1        64.9%   0.44 um wide, (1584.49, 1217.16)-(1584.53, 1217.83)
  VDD  Via1           6.1%   10 cuts, (1584.56, 1217.16)

The coordinates are those of sign-off's network, which joins the stack's Via1 array to a Metal1 node on the supply stub of ``u_core/u_corr_sine/wire8896``, 0.67 um above the rail's centre line. The solve moves that node onto the rail, so the piece is the 0.035 um of rail between x = 1584.49 and 1584.525 um, next to the centre of the stack at (1584.56, 1217.16). In the routed database the Metal1 that carries it is the VDD follow-pin rail itself, 0.44 um wide (y = 1216.94 to 1217.38 um). The stack's Via1 array (10 cuts over 3.9 um) and the supply pins of the cells on the rail cover the same 0.44 um band and add no width. The cells' 0.26 um stubs run across the rail and carry only their own cell's current. Judging the piece at 0.44 um is therefore right.

The figure is not an artefact of how the piece is modelled. The table below gives the rail current at 1 x power and its direction along the span, from the same solve. The rail exceeds 60% over the 6 um west of the stack centre, and at the west edge of the Via1 array (x = 1582.57 um), where the real current leaves the cuts, it still stands at 64.1%. Lumping the array into one node moves the peak by 2 um and adds 0.8 points, no more.

==============  ==============  ==================
x (um)          Current (mA)    Share at 1.25 x
==============  ==============  ==================
1534.6          0.192 east      54.4%
1578.7          0.212 west      60.2%
1582.6          0.226 west      64.1%
1584.5          0.229 west      64.9%
1584.6          0.032 west      9.0%
1635.5          0.080 east      22.8%
==============  ==============  ==================

The rail at y = 1217.16 um is shared by the cell rows above and below it. Between the stacks at x = 1534.16 and 1584.56 um its cells draw 0.420 mA at 1 x power, while the next span to the east draws 0.017 mA. The table below gives the cells that make up the piece's current, with their power from sign-off's instance power table and the part of the piece's 0.229 mA that each causes (from a second solve with a unit current across the piece). Their distance is from the stack centre to the cell's centre.

==================================  =============  ==========  =============  =========
Instance                            Master         Power (uW)  Distance (um)  Part (mA)
==================================  =============  ==========  =============  =========
``clkbuf_7_110__f_u_core/clk_run``  sg13g2_buf_16  108.5       18.1 west      0.058
``ldg_clk_far_161``                 sg13g2_buf_8   82.3        9.0 west       0.052
``clkbuf_7_96__f_u_core/clk_run``   sg13g2_buf_16  55.7        7.5 west       0.036
``ldg_clk_far_160``                 sg13g2_buf_8   76.7        28.6 west      0.033
``clkbuf_7_97__f_u_core/clk_run``   sg13g2_buf_16  55.1        19.5 west      0.029
``clkbuf_4_13_0_u_core/clk_run``    sg13g2_buf_16  50.1        37.8 west      0.017
``clkbuf_leaf_394_u_core/clk_run``  sg13g2_buf_16  17.7        30.1 west      0.007
all other cells                                                               0.001
==================================  =============  ==========  =============  =========

Seven clock buffers, five of them buf_16 tree buffers and two far-sink buffers of fanout 1, stand within 45 um along one rail and draw 0.446 mW there. The memory-wire buffers beside the stack (``u_core/u_corr_sine/wire8896``, ``u_core/u_tone_state/wire8044``, ``ldg_memory_buf_53``) add almost nothing. The current splits between the stacks as the table below shows.

=========================  =============  ==========================================
Stack (x, um)              Current (mA)   Remark
=========================  =============  ==========================================
1534.16, 50.4 um west      0.155          0.192 mA leaves it eastwards on the rail
1584.56, the worst one     0.197          0.032 mA more reaches the span from the east
1634.96, 50.4 um east      0.129          0.048 mA of it flows west along the rail
=========================  =============  ==========================================

The hot spot is real. It is the rail current of a cluster of clock buffers that the grid lets only two stacks 50.4 um apart feed. Run sign6 read 36.0% at the same stack. Its four level-7 and leaf tree buffers stood in the same places, but ``ldg_clk_far_160``, ``ldg_clk_far_161`` and ``clkbuf_4_13_0_u_core/clk_run`` did not, and the cells on the span drew 256 uW against sign7's 459 uW. The figure therefore moves with the placement of a few buffers, and a fix at one stack would not hold for the next run. Sign-off's worst static drop of run sign7 (``ldg_clk_far_160``) lies in the same span. signoff/solve_em.py needs no change for it.

2. Fix
------

The TopMetal1 straps of the core grid are now 2.2 um wide at 25.2 um per net (VDD and VSS 12.6 um apart), in place of 4 um at 50.4 um. Every rail then has a stack every 25.2 um per net, with 10% more TopMetal1. A 2 um strap would use the same metal, but it holds only one TopVia1 cut across, and the 2 um Metal5 straps over the memories need two (the LEF's Metal5 MINIMUMCUT 2 from 1.4 um wide). On sign7's floorplan pdngen then placed no Metal5 to TopMetal1 via over the memories and left them without a connection (1,000 PDN-0110 warnings before the message limit). At 2.2 um every via is placed, with no warning. The table below compares the grids as pdngen builds them on sign7's floorplan.

========================================  ==================  ==================
Figure                                    4 um at 50.4 um     2.2 um at 25.2 um
========================================  ==================  ==================
TopMetal1 straps, VDD / VSS               33 / 34             66 / 67
Rail stacks, VDD / VSS                    4,377 / 4,735       8,721 / 9,173
Cuts per stack, Via1 to Via4 / TopVia1    10 / 4              5 / 2
Metal5 to TopMetal1 vias over memories    1,224 of 4 cuts     2,424 of 2 cuts
TopMetal1 area share of the core          15.9%               17.5%
========================================  ==================  ==================

3. Judged effect
----------------

No flow was run to sign-off with the new grid. The effect was judged on sign7's own network and power instead. The core TopMetal1 straps and everything joined to them were taken out of the network that signoff/solve_em.py builds from sign-off's analysis, and the straps and via arrays that pdngen builds for the new grid on sign7's floorplan were put in, each stack as its chain of cut resistances from the rail to the strap. The rails, the cells' loads, the memory grid, TopMetal2, the ring and the sources stayed as they were, and the network was solved with solve_em.py's own solver. Put through the same replacement, the old grid gives 64.6% against the solve's 64.9%, since its stacks then join the rail at their centre rather than on the stub. Two strap offsets were judged, so that the cluster stands once between two new stacks and once across one. The table below gives the results at 1.25 times power, with drops at 1 x power. The old grid's figures are the solve's, which the replaced network repeats to within 0.3 points and 0.02 mV.

=====================================  =============  ==============  ==============
Figure                                 Old grid       2.2 um, 20 um   2.2 um, 32.6 um
                                                      offset          offset
=====================================  =============  ==============  ==============
VDD Metal1 worst (%)                   64.9           46.5            47.0
VDD Metal1 segments over 60%           22             0               0
VDD Metal1 segments over 51%           61             0               0
VSS Metal1 worst (%)                   38.6           38.6            28.2
VDD Via1 to Via4 worst (%)             6.1            7.4             7.3
VDD TopVia1 worst (%)                  4.4            5.3             5.2
VDD TopMetal1 worst (%)                8.4            8.3             8.2
VDD / VSS worst drop (mV)              5.92 / 5.52    5.48 / 5.42     5.48 / 5.46
=====================================  =============  ==============  ==============

VDD falls to 46.5% (offset 20 um, as in the patch), 0.164 mA on the rail east of the new stack at x = 1546.76 um. Both offsets stay under 51%, the share that covers the part's rating for every exponent and activation energy in the rating table of run sign7's supply electromigration report. The VSS worst at (652.2, 1364.58) lies beside a stack that both grids keep, so it stays at 38.6% at the patch's offset.

4. Routing cost
---------------

The stacks are where the grid costs routing. Each stack of the old grid covers 3.89 um of Metal2 and Metal4 and 3.98 um of Metal3 and Metal5 (0.29 and 0.20 um high), a new one 1.84 and 1.93 um. Counting the 0.48 um tracks of Metal2 and Metal4 that pass within a spacing and a half wire of a stack column, the old grid's 67 stack columns block 637 vertical tracks at every rail, and the new grid's 133 columns block 665, which is 4% more and 0.8% of the core's 3,514 tracks. On Metal3 the track over each rail, and on Metal5 that track and the two beside it (under the 0.62 um TopVia1 landing), lose 4.6 um to each old stack and 2.55 um to each new one. That is 9.1% of their length with the old grid and 10.1% with the new.

The flow was then run with the new grid from sign7's floorplan (2_3_floorplan_tapcell.odb) through the grid, placement, clock tree and global route, in a checkout of commit 0db7d49 with the patch applied, on 4 threads rather than sign7's 8, and without the flow's repair on the guides. pdngen placed every via with no warning, and pin access left no cell pin without an access point (0 of 261,922). The table below compares its first global route with that of run sign7, capacity being the router's derated resources. Placement and repair differ between the runs, so demand and wire length also move with them, and the capacities show the cost of the grid itself.

===========================  ======================  ======================
Figure                       Run sign7 (old grid)    New grid
===========================  ======================  ======================
Metal2 capacity / usage      377,044 / 38.55%        373,327 / 38.48%
Metal3 capacity / usage      773,187 / 38.65%        771,892 / 38.62%
Metal4 capacity / usage      817,076 / 18.22%        813,958 / 18.51%
Metal5 capacity / usage      1,028,551 / 20.00%      1,010,566 / 20.53%
Total usage                  26.66%                  26.94%
Overflow                     0                       0
Wire length (um)             7,362,676               7,369,596
Routed nets                  80,650                  80,414
===========================  ======================  ======================

The new grid takes 1.0% of Metal2's derated capacity, 0.2% of Metal3's, 0.4% of Metal4's and 1.7% of Metal5's, and global routing still ends without overflow. The project's floorplan check passed on the placed database (164 checks, supply grid layers among them), and the supply feed points that flow/power_sources.tcl finds on the new floorplan are those of signoff/ldg_chip.sources.toml, because the ring is unchanged. Routing sign7's own tree database with the grid rebuilt was tried as well and is not used, because pdngen on that database left VSS without its new straps.

The trial's global route was then taken through the flow's detailed route (do-5_2_route, 4 threads, 1 h 33 min). Its netlist lacks the 2,294 delay cells and the sizing of sign7's repair on the guides, so its wire length is 2.4% shorter (5,865,492 um after the first iteration against 6,007,106 um), and the counts are a comparison of routability, not a sign-off figure. The table below gives the violations after each iteration of both runs' first detailed route.

=========  ==========================  ==========
Iteration  Run sign7 (old grid)        New grid
=========  ==========================  ==========
0          32,408                      28,822
1          10,280                      8,596
2          9,672                       7,999
3          397                         313
4          36                          37
5          7                           15
6          2                           15
7          2                           0
8          0
=========  ==========================  ==========

The new grid routed clean one iteration earlier. The first iteration's Metal2 spacing and short markers, where the stacks would show, were 6,406 and 4,568 against sign7's 7,482 and 5,918. The antenna repair that follows needed two reroutes before no violation and no antenna net was left (antenna nets 4, then 0), where sign7 needed three (5, 2, then 0).

5. Risks
--------

- The stacks block more Metal2 and Metal4 tracks (section 4). Metal2 already carries 38.6% of its derated resources at global route, the most of any layer.
- Each stack has half the cuts. The per-cut densities stay under 8% of the limit, and the stack resistance per micron of rail is unchanged.
- TopMetal1 metal fill, the TM2.bR spacing check and DRC on the new vias were not run. TopMetal2 is unchanged.
- The rail current still depends on how the clock buffers are placed. A denser cluster than sign7's, or one of larger buffers, can exceed the new figure.

6. Run and not run
------------------

signoff/solve_em.py was run again on sign7's inputs and gave its recorded 64.9% (VDD) and 38.6% (VSS). The network replacement of section 3 and the flow of section 4 were run as described there. The trial was not taken past detailed routing. The flow's repair on the guides and its routed ECO, timing, metal fill, DRC, sign-off's ir check and a new solve of its own network by signoff/solve_em.py were not run for it. The figures of section 3 rest on sign7's network with the straps replaced, in which 21 (VDD) and 30 (VSS) of the memories' new Metal5 to TopMetal1 vias found no Metal5 node within 1.5 um and were left out. Pad cells draw no current, and AC limits were not judged, as in the report of run sign7.
