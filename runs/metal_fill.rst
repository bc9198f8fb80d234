Metal fill with the kit's filler
================================

Run sign2 missed the kit's density rules on Metal2 alone. Its GDS read a
global Metal2 density of 29.66% against the 35% minimum (M2.j), and seven
800 um windows of Metal2 and one of Metal3 were under 25% coverage (M2Fil.h,
M3Fil.h). Every window was in the core, the worst at 19.08%. The fill was
then the project's own, squares at 0.5 um from metal beside the flow's fill.

The trials below start from the merged GDS of run sign2 (6_1_merged.gds,
before seal ring and fill) and the kit's seal ring for a 2,454 um die. Each
output was judged by the kit's density deck, run by KLayout from the kit's
installation with the options that sign-off gives it (one thread for the
first trial, two for the fill as built).

Kit's filler alone
------------------

The kit's filler script was run from the kit with ``-rd no_activ``, in place
of both the project's fill and the flow's fill. Its Activ and GatPoly step
was not tried on this die. Device fill stayed the project's grid.
The filler placed 93,562 Metal2 shapes in about 4 minutes, and the result
was worse than run sign2::

  M2.j     ratio_percent : 28.644
  M2Fil.h  (1200.000,400.000) - (2000.000,1200.000)  ratio_percent : 15.273
  M4Fil.h  (1200.000,400.000) - (2000.000,1200.000)  ratio_percent : 15.383
  M5Fil.h  (1200.000,400.000) - (2000.000,1200.000)  ratio_percent : 17.316

In all, 13 Metal2, 5 Metal3, 5 Metal4 and 8 Metal5 windows were under 25%.
In batch mode the filler takes its fixed distances: squares of 3.5 to 4 um,
then 1 um squares on one grid with 1.5 um between them (2.0 um from Metal3 to
Metal5). The free gaps among the core's routes are narrow, and a grid of 2.5 um
pitch seldom lines up with them. In the worst window the free
Metal2 area that could take a 1 um square was 33% of the window, and the
filler covered 1.6%. It cannot serve the routed core alone.

Fill as built
-------------

``flow/finish_gds.py`` now keeps the flow's own fill, runs the kit's filler
for Metal1 to TopMetal2 over the whole area inside the seal ring, and then
places its own gap fill on Metal2 to Metal5. The gap fill uses 1 x 4 um bars
along the routing direction and then 1 um squares, 0.45 um from metal and
from other fill, with the pattern aligned to each gap. Temporary no-fill
marks keep the kit's filler off Metal1 to Metal4 of the ten memories, and
the gap fill stays off every macro and pad cell. The marks are removed
before the GDS is written. The kit's pad cells take the kit's fill. A trial
with them closed read 33.40% of Metal2 over the die by a direct area count.

The table below compares run sign2 with the present fill on the same
merged GDS. Figures are the density deck's.

==========  ============  ==============  ==================
Layer       Limits (%)    Run sign2 (%)   Present fill (%)
==========  ============  ==============  ==================
Activ       35 to 55      39.34           39.34
GatPoly     15 or more    17.24           17.24
Metal1      35 to 60      43.65           46.62
Metal2      35 to 60      29.66           38.65
Metal3      35 to 60      47.90           47.64
Metal4      35 to 60      50.70           50.55
Metal5      35 to 60      50.28           51.07
TopMetal1   25 to 70      45.97           46.90
TopMetal2   25 to 70      44.80           46.16
==========  ============  ==============  ==================

With the present fill the deck reports no item, so every 800 um window of
every layer is between its limits. The step took 6 min 41 s and 3.5 GB
(about 4 minutes of it in the kit's filler), and the deck 9 min 48 s with two
threads and 1.5 GB.

``make finish-gds`` on the same inputs took 7 min 6 s and wrote a layout
equal to the trial's in every cell and shape (KLayout's layout comparison),
so the step repeats.

On the same output no fill shape touches drawn metal on any of the seven
layers, so every fill shape floats, and no fill lies inside a memory on
Metal1 to Metal4. No Metal2 or Metal3 fill is closer than 0.42 um to drawn
metal, and no top-metal fill closer than 3 um. The project's TopMetal2
spacing script passes on it.

Not checked
-----------

The full DRC and LVS of sign-off were not run on the new GDS. They come with
the next ``make signoff``. The fill spacing of Metal1, Metal4 and Metal5 was
left to the kit's filler and to that DRC run. The trials used run sign2's
merged GDS, not a new flow run.
