Top global route: logic strip, west guide and seed tables
=========================================================

Run demod-7 took the top through placement, scan stitching and the clock tree
on the four-tap partition (1,147.68 x 797.58 um), with the floorplan of the
earlier runs: a logic strip of 60.48 um, one seed table at each end of the
west region, and the west guide holding every cell in the fan-in of the west
units' registers. The global router stopped with congestion:

.. code-block:: text

   Total          1078910        557507           51.67%            18 / 16 / 64080
   [WARNING GRT-1285] 1093 nets must cross the edge of the area from (1310.4, 43.2) to (2016.0, 907.2) um,
   but at these settings the router counts 638 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The partitions block Metal1 to Metal5 and TopMetal1 runs north to south, so
every east-west wire of the band must pass through the strip, over the SRAMs
on Metal5, or through the margins above and below. Of the overflow, 38,059
tracks were horizontal in the strip, highest near the west region and falling
off to the east. Three causes were found.

* The west guide took in the merge of the sites' history and register read
  data (the gating behind each SRAM's output and the OR of the four sites),
  because it feeds the engine's registers. The four sites' 48 history bits and
  16 read bits then ran separately to the west end. The guide now holds only
  those cells of the fan-in that a west-unit register also drives, so that
  logic fed from the band alone is placed along the band and only the merged
  buses reach the engine. The guide shrank from 12,623 to 12,481 cells.
* The upper seed table closed the west region off from the strip, so the
  engine's buses squeezed through the two gaps beside it (vertical overflow at
  x = 0 to 250 um, y = 700 to 850 um). Both seed tables now stand at the south
  of the west region, pins facing north, 60.48 um apart.
* The strip had too few horizontal tracks for the band's buses and the sites'
  wiring. It is now 120.96 um high, which makes the die 5,253.60 x 1,111.32 um
  (4.73:1). A strip of 90.72 um was tried with the other fixes and left 4,947
  tracks of overflow.

Placement is also routability-driven now, and global routing keeps less
capacity in reserve (Metal2 0.4, Metal3 0.1, the rest 0.05, against 0.65, 0.5
and 0.15). Each step was judged by a trial global route on the clock-tree
database:

==========================================  ====================  ===============
Change                                      Strip (um)            Overflow
==========================================  ====================  ===============
demod-7 as run                              60.48                 64,080
strip and reserve                           90.72                 24,466
taller strip, smaller reserve               120.96                3,042
seed tables stacked at the south            120.96                1,785
band-fed merge logic outside the guide      120.96                85
band-fed merge logic outside the guide      90.72                 4,947
demod-8, with diodes and repairs            120.96                152
==========================================  ====================  ===============

The overflow of demod-8 counts tracks over the reduced capacity, and the
router reports free tracks on every edge of it (GRT-9010). The tightest area
is where the engine's buses leave the west region for the strip, at 120% of
what detailed routing can fill:

.. code-block:: text

   [INFO GRT-9010] 147 gcell edges exceed the adjusted capacity by 152 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (561.6, 820.8) (590.4, 849.6) um: 120% of what detailed routing can fill

Detailed routing then closed from 3,234 violations to none. The reserve
overflow was not brought to zero: more congestion rounds left 89 tracks, so
the rest is set by the corner where the west region meets the strip.
