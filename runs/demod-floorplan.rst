History pairs over their partitions
===================================

The first floorplan packed the eight history SRAMs along the north band from
the west end, because a partition pitch of about 1,050 um could not hold a
1,128 um pair. At the pitch of 1,177.44 um that the design came to, pair K
fits over partition K, yet in demod-18 it sat up to about 550 um west of it,
and the band east of the last pair stood empty. The change centres each
carrier's sample and error history over its own partition, 9.6 um in from its
west edge, and keeps the 49 um gaps between pairs free of cells. The sample
pins of carrier K already lay above pair K and stay where they were. The die
and the partitions are unchanged.

Three trials were routed from the same synthesized top and the same
partition views (carrier-8) as demod-18, and judged at global route and on
the extracted routed top before the ECO stage:

- Trial A moved the pairs and also guided the west units over the whole west
  region, band included, to give the freed band to the west logic.
- Trial B moved the pairs and guided each site's cells into the strip over
  its own partition.
- Trial C moved the pairs and left the west guide as before, up to the strip.
  The band over the west region is open to placement but not guided.

Trial B failed at once. Guides are closed regions for global placement, so
the sites' guides shut the band buses and pipelines (about 42,000 um2 of
cells) out of most of the strip. Placement then packed them elsewhere, and
global route ended with 6,066,747 um of wire and 23,611 tracks over capacity.

Trial A spread the engine over a west region 260 um taller. Its wires grew,
repair added 13,454 um2 of buffers against demod-18, and setup slack at the
slow corner fell from +0.325 to +0.257 ns. Trial C keeps the engine as
compact as before and is the one kept.

================================================  ============  ============  ============
Figure, route stage                               demod-18      trial A       trial C
================================================  ============  ============  ============
wire length after global route (um)               3,807,596     4,009,066     3,919,540
tracks over the adjusted capacity, whole top      176           303           362
of these, in the logic strip                      99            285           336
edges with no free track                          0             0             0
detailed route violations                         0             0             0
cell area after repair (um2)                      461,841       475,295       469,659
setup WNS, slow, after repair (ns)                +0.325        +0.257        +0.379
hold WNS, fast, after repair (ns)                 +0.097        +0.100        +0.100
``clk_smp`` to ``clk_sym`` setup, slow (ns)       +0.329        +0.231        +0.313
``clk_smp`` to ``clk_adp`` setup, slow (ns)       +0.738        +0.899        +1.318
worst hold on the extracted routes, fast (ns)     +0.072        +0.041        +0.046
================================================  ============  ============  ============

The slack by clock pair comes from the extracted routed top of each trial, in
the functional mode, before the ECO stage. Tracks over the adjusted capacity
count the congestion report's edges, where global routing holds back 40% of
Metal2 and 5% to 10% of the other layers. Every such edge still has free
tracks.

The strip carries more over its adjusted capacity than before, most of it
horizontal at 750 to 1,750 um, around site 0. In demod-18 the sites and their
pair connections crowded the west half of the strip and the strip over
partition 3 was nearly empty. With each pair over its partition, the band
buses run the whole strip and cross each site's north-south connections on
the way east. Every edge keeps free tracks and detailed routing closes with
no violation, so the overflow costs wire length (2.9% more) but no route.

Trial C gains 0.054 ns of setup slack over the whole top and 0.580 ns on the
engine's crossing from ``clk_smp``, where the sites' sample and error reads
now start beside their SRAMs. ``clk_smp`` to ``clk_sym`` loses 0.016 ns, on
the scan hop into ``u_carrier1``. Hold after repair is unchanged.

Trial C is the floorplan of release 1.0, which adds spare cells to it
(demod-19). Measured by ``make clock-figures`` at the slow corner, the
release's skew across the hierarchy is 0.413 ns for ``clk_smp``, 0.283 ns
for ``clk_sym`` and 0.181 ns for ``clk_adp``, against 0.369, 0.490 and
0.148 ns in demod-18, all within 0.8 ns. Its global route ends with 587
tracks over the adjusted capacity, still none on an edge without free
tracks.

Not checked in the trials themselves: clock skew by the project's own script
(it needs a signed-off layout, so it was measured on the release run only),
the ECO stage and sign-off.
