Eight-tap layout
================

Runs carrier-14 and demod-26 are the first layouts of release 3.0, the
design at ``EQ_TAPS = 8`` on the 150 MHz grade with the clock gating of
release 2.1. They decided the partition's core size, the new LEF and pin
references and the floorplan check's outline targets, and showed that the
top's floorplan, trunk and timing carry over to the longer die unchanged.
The release run rebuilt both from a clean checkout, and its layouts are
byte for byte these.

Synthesis
---------

The partition synthesizes to 39,572 cells and 555,487 um2 at 8 taps, against
33,103 cells and 449,865 um2 in release 2.1. The estimate took 39,800 cells
and a growth of 1.253 from run carrier-5, an eight-tap synthesis of an early
RTL. The sub-filter bank takes all of the growth:

======================  ==============  ==============  =============
Unit                    2.1 cells       3.0 cells       3.0 registers
======================  ==============  ==============  =============
``u_subfilter_bank``    5,608           12,167          1,896
``u_ose_ifft``          1,626           1,694           182
every other unit        25,869          25,711          2,358
partition               33,103          39,572          4,436
top's own               17,430          19,554          4,721
``u_engine``            8,794           10,460          2,099
``u_register_bridge``   1,056           1,515           73
======================  ==============  ==============  =============

The top's own logic grows by 2,124 cells, almost all in the engine's tap
rings (768 to 1,536 bits) and the bridge's tap readback. The specification's
size section now gives both levels by unit from this run.

Core size
---------

Release 2.1 placed 514,352 um2 from 450,009 um2 synthesized, a growth of
1.143, on a core fixed at 2,371 sites by 207 rows. At 8 taps that core would
have placed at about 72%. The new core takes 1.15 times the synthesized
area over 0.58 at 2.1's aspect of about 1.45, which gives 2,630 sites by 231
rows (1,262.40 x 873.18 um) and a partition of 1,272.00 x 888.30 um. The
plan expected about 1,281 x 888 um.

.. code-block:: text

   floorplan: synthesized cells 555649 um2, core 1262.40 x 873.18 um (231 rows of 2630 sites)
   utilization placed: cells 639101 um2, core less macros 1102302 um2, 58.0%
   utilization final: cells 657887 um2, core less macros 1102302 um2, 59.7%

The top's floorplan takes the partition's size by query. It came to a die
of 5,750.88 x 1,202.04 um (4.78:1) with channels of 29.76 um, the west
region, band, strip and channel at their old sizes, and each history pair
72 um inside its partition's edges. Both floorplan checks passed on these
placements (17 of 17 and 27 of 27) once their outline targets moved to
the new outlines. ``scripts/lef_shapes --write`` then wrote the LEF shape
and pin references, tests/cases/lef_release_3.0, from this abstract and
this placed top. ``make lef-case`` and ``make pins-case`` still catch a
moved pin against them.

Timing through the flow
-----------------------

Slow-corner setup and fast-corner hold in ns, functional mode, from the
flow's own timing at each stage:

==============================  ================  ================
Stage                           carrier-14        demod-26
==============================  ================  ================
placed, setup                   +0.295            0.000 (repaired)
clock tree repaired             +0.626 / +0.051   +0.514 / +0.100
global route repaired           +0.612 / +0.062   +0.480 / +0.099
routed, before the ECO          +0.572 / +0.048   +0.317 / +0.013
after the ECO                   unchanged         +0.343 / +0.085
==============================  ================  ================

The partition met its margins when routed, so its ECO stage changed
nothing. The top's ECO added 323 cells for hold and routed 781 nets again.
Global routing left no overflow at either level. Counted against the reduced
capacity, 1 track at the partition and 212 at the top were over, all on
edges with free tracks, against 6 and 49 in release 2.1.

Clock trunk and insertion
-------------------------

The trunk keeps its 600 um repeater spacing. Its split lies halfway between
the west site (364 um) and site 3 (4,600 um), at 2,482 um, against 2,245 um
at 4 taps, with four repeaters to the split and four on each branch as
before. ``make clock-figures`` on the first sign-off extraction of these
layouts gave, at the slow corner:

==========================================  ==========  ==========  =====
Figure                                      2.1         demod-26    Limit
==========================================  ==========  ==========  =====
insertion, pin to sink                      3.894       4.443       5.1
skew within a partition                     0.069       0.117       0.6
skew across, clk_smp / clk_sym / clk_adp    0.362 /     0.471 /     0.8
                                            0.372 /     0.508 /
                                            0.557       0.582
clk_smp to clk_sym / clk_adp at crossings   0.222 /     0.260 /     0.8
                                            0.432       0.537
==========================================  ==========  ==========  =====

Most of the 0.55 ns of extra insertion is the partition's own tree, which
grew with its 4,448 flops from 1.24 to 1.65 ns behind ``clk_smp`` and from
1.24 to 1.75 ns behind ``clk_sym``. The far site's branch is about 430 um
longer. The 3.0 ns trunk share is still met, and the whole tree keeps
0.66 ns under its limit.

Trial sign-off
--------------

Both levels ran sign-off's layout checks on these layouts before the cases
were regenerated (``--only`` without the bench groups, --out build/trial).
The partition passed 21 groups, DRC included, with setup +0.634 ns and hold
+0.041 ns. Its ``ir`` group failed only because its workload run read the
cases of 4 taps, with ``ID`` 0x5D02. Run again on the regenerated cases,
gatesim, power and ir passed, with 35.102 mW a partition on the workload
(25.112 mW in 2.1). The top passed every group up to and including its
timing groups. Its LVS stops on the partition, which it accepts only from a
whole partition sign-off that the trial did not run; the release run signs
off the partition first.
