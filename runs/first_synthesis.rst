First synthesis and placement
=============================

The RTL was synthesized by ``make synth`` (Yosys with ``read_slang``, unit
hierarchy kept, ABC area script, inferred ``sg13g2_slgcp_1`` clock gates)
and taken through global placement, scan stitching, repair and legalization
by ``make place``. The cell count sets the core, which the specification
fixes at 52% starting utilization.

Cell counts
-----------

The first complete netlist held 95,326 cells (1.290 mm2), four shapers of
7,440 cells each among them. At 52% that needs a core side of 1,909 um,
beyond the planned 1,600 to 1,800 um. After the shaper's order was set to 5
the netlist held 87,073 cells (1.201 mm2, a side of 1,863 um). With one
time-shared shaper for the four channels and shared multipliers in the tone
engine and correlator, it holds 59,351 cells. The table below, written by
``flow/unit_cells.py`` from the synthesis statistics, counts that netlist by
unit. Buffers that ABC adds and the floorplan removes are left out, as are
pads and macros.

=================  ======  =======  =======  ==========
Unit               Copies  Cells    Flops    Area (um2)
=================  ======  =======  =======  ==========
ldg_hb_lane             4    17030      968      197998
ldg_corr                1    12748     1798      184994
ldg_tone                1     7284      783       95563
ldg_shaper              1     6377      892       90447
ldg_cic                 4     6268     1740      124667
ldg_lms                 1     3401      575       52715
ldg_core                1     1977        2       15743
ldg_ring                1     1908      575       41279
ldg_mbist               1      722      106       11368
ldg_hb_seq              1      462       49        6016
ldg_run_ctrl            1      358       69        5730
ldg_sram_256x32         5      200      165        8491
ldg_tdm_rx              1      148       93        5070
ldg_sram_64x64          2      144      130        6523
ldg_sram_256x64         2      144      130        6523
ldg_dac_out             2       84       26        1698
ldg_sram_256x48         1       56       49        2482
ldg_clkrst              1       40       14         927
total                        59351     8164      858235
=================  ======  =======  =======  ==========

Outline
-------

With 0.8581 mm2 of cells and 0.6056 mm2 of macros, the floorplan script set
the core to 1678.08 x 1678.32 um and the die to 2,442 um, a starting
utilization of 51.97%. The floorplan check passed all 164 of its checks on
the placed chip: halos of 40 um, pins facing their channels, the east DAC
pads below the macro column, the grid on Metal5, TopMetal1 and TopMetal2, and
four scan chains of 2,041 flops with two lockup latches (TDM and ring domains
to clk), none ending on a synchronizer's first stage. The same scripts were
legal at a side of 1,909.44 um with the 87,073-cell netlist, where the check
failed only on the side and on the utilization (49.46%).

Timing after placement
----------------------

``make report STAGE=3_place`` at the slow corner in functional mode, ideal
clocks, placement parasitics, before any timing repair::

  wns max -6.46
  tns max -6514.42
  worst slack min -0.36

  u_core/u_hist1/u_macro/A_REN        7.71   14.17   -6.46
  u_core/u_hist1/read_q/D             7.40   13.79   -6.40
  u_core/u_tone_state/u_macro/A_WEN   7.15   13.17   -6.01
  u_core/u_corr_sine/u_macro/A_REN    7.66   13.29   -5.64

The worst paths start at a control register and reach every memory's
enables through the arbiters in ``ldg_core``: from the BIST phase
(``u_mbist/phase_q``) through the halt and select logic to ``A_REN`` of
``u_hist1``, and from the run-control state to ``u_tone_state``. Each
control net fans out to hundreds of pins, and ``repair_design`` builds that
fanout from chains of ``sg13g2_buf_1`` under the fanout limit of 8, which
take 6 to 7 ns of the 14 ns arrival. Timing repair after the clock tree
upsizes those chains (see the clock-tree record). Registering the halt,
select and run enables next to each memory and unit would shorten them
for good.

Not run
-------

No routing, no extraction, no fast corner and no test mode were timed in
these runs.
