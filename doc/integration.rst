Integration notes
=================

Spikenard-DEMOD sits between the digital front end on its north edge and the
four frame decoders on its south edge. Release 3.0, the eight-tap equalizer,
has an outline of 5,750.88 x 1,202.04 um (4.78:1), and releases 1.0 to 2.1
one of 5,253.60 x 1,111.32 um (4.73:1), each with the four carrier partitions
in a row along the length and the west region at the west end. This guide
tells you how to place it in the payload's receive chip, what it assumes of
its neighbours, and what you receive with it. It covers release 1.1, which
runs ``clk_smp`` at 133 MHz and is the mission's design, releases 2.0 and
2.1, the 150 MHz grade of the same design in the same outlines and with the
same pins, 2.1 with its power recovered by clock gating, release 3.0,
which is 2.1 with eight equalizer taps in larger outlines, release 3.1,
which is 3.0 with an error power register for each carrier, release 3.2,
which is 3.1 with two function faults mended, and release 3.3, which is 3.2
with a third, all in the same outline and with the same pins. Figures are
those of release 1.0, runs carrier-9 and demod-19, and of the project's
checks on them, unless another release or run is named beside them. The
measured figures of releases 2.0 to 3.3 are given in their release records.

Hand-off views
--------------

``make handoff`` collects the views of release 3.3 into build/handoff/ after
``make signoff`` has run, and names the release and its grade in the
MANIFEST. It copies them as those runs left them and rebuilds nothing. It
writes nothing if a level's whole sign-off run does not give SIGNOFF PASS, if
a view is missing or empty, or if a view changed after sign-off read it. The
views are never committed.

================  ===============================================
View              Contents
================  ===============================================
GDS               the top, merged with the partitions and SRAMs,
                  and the partition alone
LEF               the partition's abstract
Liberty           the partition at the slow, typical and fast
                  corners
netlist           Verilog of the top and of the partition
SPEF              each level at the slow, typical and fast
                  corners, from sign-off's extraction
SDC               ``func`` and ``shift`` of both levels
slack table       by clock pair and corner, from flat timing, as
                  CSV and text
MANIFEST          every view with its size, SHA-256 and source,
                  the commit and whether the tree was clean, and
                  each level's sign-off run with its verdict
================  ===============================================

Compare the hashes in the MANIFEST with your copies before you place the
block. Each Liberty view is written in a session of its own corner, from
constraints without a driving cell, so that the fast view keeps the fast
clock-to-output times. A trial hand-off with ``HANDOFF_ALLOW_OPEN=1`` records
an open verdict in the MANIFEST instead of stopping on it. Such a hand-off is
not signed off.

Release 1.1
-----------

Release 1.1 changes two rules in the metal layers alone (the interface guide
and the specification give them): a carrier hunts again at the third missed
pilot field, and ``ID`` reads 0x5D02. Every cell of both levels keeps its
master and place, and the outline, pins, pin order, clock tree and base
layers are those of release 1.0, as sign-off's frozen check shows at both
levels. Take these views again from a 1.1 hand-off:

=========================  =========================================================
Taken again from 1.1       Why
=========================  =========================================================
partition and top GDS      the metal layers of both levels changed
partition Liberty          the partition's timing changed by a few ps
netlists of both levels    six gates of the partition and six of the top are rewired
SPEF of both levels        the rerouted nets
slack table                flat timing of the ECO layouts
=========================  =========================================================

The partition's LEF is unchanged, since the view step of the 1.1 build stops
unless it equals release 1.0's byte for byte. The pins, their layers and
places, the SDC of both levels, the keep-outs and the supply grid are
unchanged too, so your floorplan and constraints of release 1.0 stand.

Release 2.0
-----------

Release 2.0 is release 1.1 built again for ``clk_smp`` at 150 MHz, from RTL
that holds the 1.1 changes. Its function, register map and ``ID`` (0x5D02)
are those of 1.1. Every cell of both levels is synthesized, placed and routed
again, so take these views again from a 2.0 hand-off:

=========================  =========================================================
Taken again from 2.0       Why
=========================  =========================================================
partition and top GDS      both levels were placed and routed again
partition Liberty          the partition's netlist and layout are new, at the slow,
                           typical and fast corners
netlists of both levels    synthesized and repaired for the shorter period
SPEF of both levels        the new wiring, at the three corners
SDC of both levels         the functional clocks, the scan port budgets, the
                           ``rst_n`` bound and the ``clk_cfg`` bounds follow the new
                           periods, and the shift SDC comes with them unchanged
slack table                flat timing of the 2.0 layouts by clock pair and corner
=========================  =========================================================

These stay as in release 1.1:

* The partition's LEF. Its core is fixed at the 2,371 sites by 207 rows of
  1.1, and the view step compares each new LEF's outline, pin and obstruction
  shapes with those of 1.1 and stops on any difference. ``make lef-case``
  shows the comparison failing on a copy with one pin moved.
* The top's outline of 5,253.60 x 1,111.32 um and its pins, their order,
  layers and places. The top's placement step compares its die area and
  its pins with those of 1.1 and stops on any difference, and
  ``make pins-case`` shows the comparison failing with ``cfg_ack`` moved.
  The floorplan check also requires both outlines unchanged.
* The port budgets of 3.4, 6.0 and 25 ns, the keep-outs and the supply grid
  with its IR-drop shares.

Your front end and decoders must run at the new rates, with ``clk_smp`` at
150 MHz and ``llr_clk`` at 75 MHz. The share of each period that the budgets
leave inside the block is smaller (specification, section "Timing budgets"),
and the interface guide gives the port timing at 150 MHz. Power rises with
the clock. The release 2.0 record gives the power and IR drop of its sign-off
run, with the workload's activity at 150 MHz.

Release 2.1
-----------

Release 2.1 is release 2.0 with its dynamic power recovered by clock gating,
for the payload's power budget. Its function, register map, ``ID`` (0x5D02),
cycle latencies, outlines, pins and port budgets are those of 2.0, and every
output port behaves as in 2.0 in every cycle (specification, section "Clock
gating"). Both levels are synthesized, placed and routed again, so take
these views again from a 2.1 hand-off:

=========================  =========================================================
Taken again from 2.1       Why
=========================  =========================================================
partition and top GDS      both levels were placed and routed again
partition Liberty          the partition's netlist, clock tree and insertion delay
                           are new, at the slow, typical and fast corners
netlists of both levels    new clock gates in both levels
SPEF of both levels        the new wiring, at the three corners
slack table                flat timing of the 2.1 layouts by clock pair and corner
=========================  =========================================================

The partition's LEF, the top's outline and pins, the SDC of both levels, the
keep-outs and the supply grid are those of 2.0. The view step and the top's
placement step compare the LEF and the pins with release 1.1's as before.
Power falls by about a sixth (section "Power" below), and the IR drop with
it.

Release 3.0
-----------

Release 3.0 is release 2.1 with the equalizer at ``EQ_TAPS = 8`` (two
sub-filters), for carriers with a longer channel response. Its clocks,
modes, port budgets, clock gating, cycle latencies and register map are
those of 2.1, with two changes that software sees. ``ID`` reads 0x5D12, and
a seed profile holds 8 words (Spikenard-DEMOD interface, section
"Register map"). The coefficient update takes 42 ``clk_adp`` cycles instead of
34, within its limit of 84. The partition is larger, so both outlines and
every pin position change, and you take every view again:

=========================  =========================================================
Taken again from 3.0       Why
=========================  =========================================================
partition LEF and GDS      1,272.00 x 888.30 um, up from 1,147.68 x 797.58 um, with
                           its pins spread over the longer edges
top outline and pins       5,750.88 x 1,202.04 um, up from 5,253.60 x 1,111.32 um.
                           Each carrier's pins stay on their edge over their
                           partition, whose pitch is 1,301.76 um
partition Liberty          the larger netlist, tree and insertion delay
netlists, SPEF, slack      both levels were synthesized, placed and routed again
table
=========================  =========================================================

The pin order, edges and layers, the keep-outs, the channels (29.76 um), the
supply grid's layers, widths and pitch and the SDC of both levels are those
of 2.1. The view step and the top's placement step compare the LEF and the
pins with release 3.0's first layout (tests/cases/lef_release_3.0). Power
rises by a third (section "Power" below), and the insertion delay
by about 0.55 ns (section "Clocks and insertion delay").

Release 3.1
-----------

Release 3.1 is release 3.0 with one new read-only register a carrier,
``ERROR_POWER`` at offset 0xC of each carrier block (address
``0x2C + 0x10 k``). It gives the carrier's mean error power over windows of
256 error words, as a measure of link quality. ``ID`` reads 0x5D13
(Spikenard-DEMOD interface, section "Register map"). These addresses read 0
in release 3.0, so your software tells the two releases apart by ``ID``.
The clocks, modes, port budgets, cycle latencies and every other register
are those of 3.0.

Nothing changes at the boundary. No pin is added, moved or renamed, and the
outline, the partitions, the keep-outs, the supply grid and the SDC of both
levels are those of release 3.0. The monitors were added to release 3.0's
routed top as an ECO in all layers (specification, section "Release 3.1 as
an ECO"). Every start cell kept its place, and the top's sign-off holds its
ports, pins, pin order, outline and placement to 3.0's routed top. Take
these views again from a 3.1 hand-off:

=========================  =========================================================
Taken again from 3.1       Why
=========================  =========================================================
top GDS                    new cells in the logic strip and new wires in every
                           layer, merged with the same partitions and SRAMs
top netlist                the monitors, their read terms, clock and scan enable
                           buffers and repairs, added to 3.0's netlist
top SPEF                   the new and rerouted nets, at the three corners
slack table                flat timing of the ECO top with the partitions
=========================  =========================================================

The partition's views (LEF, GDS, Liberty, netlist and SPEF) stay those of
3.0. The release run builds the partition again from the same files and
signs it off again with ``carrier_taps8``, and the hand-off carries the
views of that run.

Each site's new flops hang on a new branch of its ``clk_sym`` tree, at the
depth of the leaves around them, so the clock figures move a little. Release
3.1 measured these at the slow corner with ``make clock-figures``:

=======================================  =============================  ========
Figure                                   3.1                            3.0
=======================================  =============================  ========
insertion, latest sink                   4.522 ns      4.443 ns
``clk_sym`` skew across the hierarchy    0.570 ns       0.508 ns
``clk_smp`` to ``clk_sym`` at crossings  0.286 ns   0.260 ns
=======================================  =============================  ========

Each site's 46 new flops sit inside one scan chain, between two flops of
that site, so a chain grows by 46 flops for every site that inserts there.
``make scan-shift`` gives the lengths of the release run,
8 chains of 2,818 to 2,865 flops.

The monitors' power is recorded against 3.0 without a goal. Each figure is
sign-off's power check at the typical corner on the testbench's workload at
150 MHz, as in section "Power" below:

==========================  ===========  ==============================
Level                       Release 3.0  Release 3.1
==========================  ===========  ==============================
partition, each             35.102 mW    35.102 mW
top's own logic             25.285 mW    26.614 mW
top with four partitions    165.693 mW   167.023 mW
==========================  ===========  ==============================

The plan expected about 1.2 to 1.5 mW more for the four monitors. The static
IR drop of the top measured 0.218% against its 1.5% share,
and both levels together 0.324% on ``VDD`` and
0.293% on ``VSS`` against 3%.

The ECO used none of the spare groups, which all stay unused.

Release 3.2
-----------

Release 3.2 is release 3.1 with two function faults mended. ``ID`` reads
0x5D14. The clocks, modes, port budgets, cycle latencies, register map,
outline and pins are those of releases 3.0 and 3.1. What you see
differently:

===================================  ====================================  ====================================
Situation                            Release 3.1                           Release 3.2
===================================  ====================================  ====================================
a locked carrier's pilot fields:     hunts again at the fourth field,       stays locked, since the turned field
missed, turned by a quarter turn,    about two frames without ``llr_sof``   ends the run of missed fields
missed, missed                       and pilot flags
the first updates after a            can be formed from errors and         formed from one block's own errors
carrier's ``clk_smp`` soft reset     samples of two epochs                 and samples, with every earlier
while it adapts                                                            sample taken as zero
a carrier ``clk_smp`` reset after    the update goes on                    the update is dropped and counted in
an update's first history read                                             ``DROPS``
===================================  ====================================  ====================================

Both levels are built again from the sources, not patched, so take every
view again from a 3.2 hand-off. The partition's LEF keeps release 3.0's
outline and pin shapes, and the top keeps its die and pins, both checked
against release 3.0's first layouts. The release run measured:

=======================================  ============  ============
Figure                                   Release 3.1   Release 3.2
=======================================  ============  ============
insertion, latest sink                   4.522 ns      4.766 ns
``clk_sym`` skew across the hierarchy    0.570 ns      0.582 ns
``clk_adp`` skew across the hierarchy    0.586 ns      0.613 ns
``clk_smp`` to ``clk_adp`` at crossings  0.531 ns      0.632 ns
top's setup slack, slow corner           +0.144 ns     +0.028 ns
top's hold slack, fast corner            +0.076 ns     +0.068 ns
partition power                          35.102 mW     35.219 mW
top with four partitions                 167.023 mW    168.958 mW
static IR drop, top                      0.218%        0.219%
static IR drop, both levels, ``VDD``     0.324%        0.304%
=======================================  ============  ============

The clock figures come from ``make clock-figures`` at the slow corner and
the power from sign-off's power check at the typical corner on the
testbench's workload at 150 MHz. The top's tree is built again for the whole
top, where release 3.1 hung the monitors on branches added to 3.0's routed
tree. The top's worst setup path is a shift path that the functional mode
times, from a partition's ``scan_out[3]`` to its lockup latch. Flat timing
puts the worst functional setup at +0.094 ns (run record "Release 3.2").
The scan chains of the top hold 2,812 to 2,850 flops each.

Release 3.3
-----------

Release 3.3 is release 3.2 with one more function fault mended. ``ID``
reads 0x5D15. The clocks, modes, port budgets, cycle latencies, register
map, outline and pins are those of release 3.2. What you see differently:

===================================  ====================================  ====================================
Situation                            Release 3.2                           Release 3.3
===================================  ====================================  ====================================
a carrier's ``clk_smp`` soft reset   the update is dropped, and the        the update is dropped, and the
or disable during the history        engine keeps taps formed with the     engine's taps hold the block's
reads of an update                   later reads taken as zero, which      whole update from its own samples
                                     the next swapped update brings in
===================================  ====================================  ====================================

Both levels are built again from the sources, so take every view again
from a 3.3 hand-off. The partition's layout is that of release 3.2, and
its LEF and the top's die and pins keep release 3.0's shapes, checked
against release 3.0's first layouts. The release run measured:

=======================================  ============  ============
Figure                                   Release 3.2   Release 3.3
=======================================  ============  ============
insertion, latest sink                   4.766 ns      4.979 ns
``clk_smp`` skew across the hierarchy    0.455 ns      0.496 ns
``clk_adp`` skew across the hierarchy    0.613 ns      0.380 ns
``clk_smp`` to ``clk_adp`` at crossings  0.632 ns      0.331 ns
top's setup slack, slow corner           +0.028 ns     0 ns
top's first functional setup path        +0.163 ns     +0.122 ns
top's hold slack, fast corner            +0.068 ns     +0.061 ns
flat hold slack, fast corner             +0.068 ns     +0.033 ns
top with four partitions                 168.958 mW    169.627 mW
static IR drop, top                      0.219%        0.219%
=======================================  ============  ============

The clock figures come from ``make clock-figures`` at the slow corner, the
flat hold from ``make flat-timing`` and the power from sign-off's power
check at the typical corner on the testbench's workload at 150 MHz. The
top's setup figure of 0 ns is the lockup latch ``scan_lockup_2_2``, whose
shift data from ``u_carrier0`` arrives 0.091 ns after the latch opens and
borrows that time, of up to 3.32 ns. The path on from the latch has
1.73 ns to spare (run record "Release 3.3"). The scan chains of the top
hold 2,820 to 2,859 flops each.

Rebuilding a release
--------------------

This tree builds release 3.3:

.. code-block:: text

   make signoff
   make handoff

``make signoff`` builds both levels, signs off the partition with
``carrier_taps8`` and the top with ``demod_taps8``, and runs the project's
own checks. Release 3.2 (commit ``680932c``) rebuilds the same way from a
worktree of its own commit. Release 3.1 (commit ``bb60341``) and release
3.0 (commit ``d94ec26``) rebuild from a worktree of ``bb60341``, with
``make signoff`` for 3.1 and ``make signoff RELEASE=3.0`` for 3.0. The 3.1
ECO's patches, stages and configuration stay in this tree (eco/, flow/eco/,
mk/eco.mk, ``scripts/eco_source``, ``scripts/eco_change``,
``demod_eco31``) but outside its build, since their patches are folded into
the sources.

Release 2.1 (commit ``192111b``) rebuilds from its own commit with its
configurations ``carrier150lp`` and ``demod150lp``, release 2.0 (commit
``275d4ab``) with ``carrier150`` and ``demod150``, and releases 1.0 (commit
``305dedc``) and 1.1 (commit ``e0006a8``) from theirs, for example in a
worktree of their own:

.. code-block:: text

   git worktree add ../spikenard-1.1 e0006a8
   cd ../spikenard-1.1
   make signoff
   make handoff

At 1.1's commit ``make signoff`` rebuilds release 1.0, applies the metal-only
ECO and signs off both levels under their ECO configurations (run record
"Release 1.1 ECO"). At 1.0's commit it builds and signs off release 1.0 (run
record "Release 1.0"). The metal-only ECO procedures in
flow/eco/metal_eco.tcl stay as the block's method for a later change with
the spare cells of both levels, and flow/eco/ also holds the all-layer ECO
of release 3.1.

Pins
----

Every pin lies on the die edge. Pins of one group are spread evenly, in name
order, over the span given, and the table gives their number. K is 0 to 3,
and the test and scan pins are ``test_mode``, ``scan_en``, ``scan_in[7:0]``
and ``scan_out[7:0]``. West-edge spans are measured from the south edge
of the partitions, which lies 41.58 um above the die's south edge.

=========================  =====  ===============================================  ==========
Ports                      Edge   Span                                             Layer
=========================  =====  ===============================================  ==========
``smpK_*`` (17)            north  above partition K, over its middle third         TopMetal1
``llrK_*`` (27)            south  below partition K, its width less 20 um at       Metal4
                                  each side
``llr_clk``                west   south end, level with the channel under the      Metal3
                                  partitions
``cfg_*`` (43)             west   40 to 340 um                                     Metal3
test and scan (18)         west   360 to 540 um                                    Metal3
``rst_n``, ``clk_cfg``     west   560 to 580 um                                    Metal3
``clk_smp``                west   level with the logic strip above the partitions  Metal3
=========================  =====  ===============================================  ==========

The sample ports cross the SRAM band on TopMetal1, which the SRAMs leave
free. ``llr_clk`` leaves at the south-west end, so that you can route it to
the decoders along the south edge beside the LLR buses.

Keep-outs and margins
---------------------

These are the block's own. It asks for no halo outside its outline, but its
pins sit on the die edge, so leave room for your routes to reach them on their
layers.

=============================  =================================  ==========================================
Item                           Size                               Purpose
=============================  =================================  ==========================================
core margin                    9.60 um west and east, 11.34 um    no cells, only the pins and their wires
                               south and north
SRAM halo                      10.0 um                            placement blockage around each SRAM
partition halo                 4.8 um                             rows cut around each partition
channel between partitions     29.76 um                           placement blockage, routing only
channel under the partitions   30.24 um                           the LLR output buffers
=============================  =================================  ==========================================

The partitions route Metal1 to Metal5. The top routes signals from Metal2 to
TopMetal1 and uses TopMetal1 and TopMetal2 for its supply grid. A route of
your own over the outline could only use TopMetal2 between the straps, and the
block's timing and IR drop were judged without any.

Power
-----

The top's grid is TopMetal2 (horizontal) over TopMetal1 (vertical). On both
layers the ``VDD`` and ``VSS`` straps are 2.2 um wide, and each net repeats
every 75.6 um, the first strap 13.6 um inside the core. You connect to the
TopMetal2 straps. The partitions join the grid through their Metal5 straps,
and the SRAMs through Metal5 stripes over their supply pins.

The static IR-drop limit of 3% a rail is shared out as 1.5% to the top and
1.5% to each partition, since their drops add. It covers the drop inside the
block, from its own supply pins to the cells. The drop of your grid up to
those pins comes on top of it and is yours to budget.

==========================  ==========  ===================================  ==============================
Level                       Share       Measured in release 3.0              Run
==========================  ==========  ===================================  ==============================
partition                   1.5%        0.106%                               sign-off, carrier-14
top                         1.5%        0.218%                               sign-off, demod-26
both levels, each rail      3%          0.324% ``VDD``, 0.293% ``VSS``       ``make ir-drop``, demod-26
==========================  ==========  ===================================  ==============================

Release 2.1 measured 0.092% and 0.147%, and 0.240% summed.

The drop follows the power, which you budget from the table below. Each
figure is sign-off's power check at the typical corner on the testbench's
workload, four 32-APSK carriers with samples on every cycle, at 150 MHz.
Glitches are not counted, and the SRAMs count at their Liberty power.

==========================  ===========  ===========  ===========  ==============================
Level                       Release 2.0  Release 2.1  Release 3.0  Run of 3.0
==========================  ===========  ===========  ===========  ==============================
partition, each             30.2 mW      25.112 mW    35.102 mW    sign-off, carrier-14
top's own logic             29.2 mW      24.009 mW    25.285 mW    sign-off, demod-26
top with four partitions    150.1 mW     124.457 mW   165.693 mW   sign-off, demod-26
==========================  ===========  ===========  ===========  ==============================

The power of releases 2.1 and 3.0 is the gated design's on this workload. A
workload that writes the registers or runs the engine more often opens the
gates more often, and its power then rises. In release 3.0 the sub-filter
bank takes 16.2 mW of a partition, against 7.0 mW in 2.1, since it holds two
sub-filters and a block delay line. Release 1.1 took 28.0 mW a partition and
139.9 mW in all at 133 MHz.

Boundary conditions
-------------------

The constraints time every port against these drivers, loads and budgets.
Check them against your front end and decoders.

====================================  ====================================================  ==========
Ports                                 Constraint                                            Mode
====================================  ====================================================  ==========
every input, clocks included          driven by ``sg13g2_buf_4`` (pin X)                    both
every output, ``llr_clk`` included    10 fF load                                            both
``smpK_*``                            input delay 3.4 ns max and 0 min, from the mean       functional
                                      arrival of ``clk_smp`` at the block's registers
``llrK_*``                            output delay 6.0 ns max and 0 min, against            functional
                                      ``llr_clk`` at its pin
``cfg_*``                             25 ns in and out, 0 min, from the mean arrival of     functional
                                      ``clk_cfg``
``scan_in``, ``scan_out``             half the ``clk_smp`` period (3.759 or 3.333 ns),      functional
                                      chains idle
every port                            half the 40 ns shift period, from the mean arrival    shift
                                      of ``clk_smp``
``rst_n``                             at most one period to its synchronizers (7.518 or     both
                                      6.666 ns, 40 ns in shift), no hold check
====================================  ====================================================  ==========

A driver weaker than ``sg13g2_buf_4``, or more than 10 fF of wire and input on
an output, is outside what the block was timed with. Put a buffer next to such
a pin. The LLR pins are driven by output buffers in the channel under the
partitions.

Clocks and insertion delay
--------------------------

You drive ``clk_smp`` from the payload synthesizer, at 133 MHz for release
1.1 or 150 MHz for release 2.0, and ``clk_cfg`` at 20 MHz from the register
bus. The divided clocks are made inside. The LLR ports are launched on
``clk_sym`` and leave with ``llr_clk``, a forwarded copy of it, so the
decoders capture each word on the rising edge of ``llr_clk``. In scan shift
``llr_clk`` carries ``clk_smp``.

The sample and register ports are timed from the mean arrival of their clock
at the block's registers, not from the pin. At 7.518 ns a sample may arrive
up to 3.4 ns after the ``clk_smp`` edge reaches the block's registers, and the
block keeps the rest, 7.518 - 3.4 - 0.226 = 3.892 ns after the 3% setup
uncertainty, for its path to the port registers. At 6.666 ns it keeps
6.666 - 3.4 - 0.200 = 3.066 ns. For this split to hold, your tree must clock
the front end's launching registers at the same moment as the block's
registers, that is, at the arrival at the block's ``clk_smp`` pin plus the
block's mean insertion delay, at every corner. Treat the ``clk_smp`` pin
as a sink with that insertion when you balance your tree. A front end clocked
later than the block's registers loses the difference from its 3.4 ns. One
clocked earlier must hold its outputs for the difference after its own edge,
since the hold bound at the pins is 0 ns.

The LLR outputs do not depend on your ``clk_smp`` tree. The constraints hold
each word to settle at the pins within 15.036 - 6.0 - 0.452 = 8.584 ns of the
``llr_clk`` edge at its pin at 133 MHz, or 13.332 - 6.0 - 0.400 = 6.932 ns at
150 MHz, and to change no earlier than that edge. Route ``llr_clk`` beside
the LLR buses and match its delay to theirs. The 6.0 ns must cover the data
wire to the decoders and their setup time, less the delay of ``llr_clk`` to
their registers. For hold, the delay of ``llr_clk`` to the
decoders' registers plus their hold time must not exceed the data wire delay.
Flat timing of demod-19 leaves +5.910 ns of setup slack at the slow corner and
+0.483 ns of hold slack at the fast corner on these outputs. If the decoders
move the words onto a clock of your own tree, that crossing is yours, and the
``llr_clk`` figures below give its phase.

Insertion delay from the pin, in ns, on the layouts of demod-19 and
carrier-9 with sign-off's extraction. Each cell gives the earliest, the mean
and the latest arrival.

=============================================  =========  ===================  ===================  ===================
Clock at                                       Registers  Slow corner          Typical              Fast corner
=============================================  =========  ===================  ===================  ===================
``clk_smp``, every register of both levels     8,183      3.606, 3.693, 4.019  2.279, 2.347, 2.575  1.537, 1.593, 1.796
``clk_smp``, the sample port registers         68         3.841, 3.897, 3.953  2.432, 2.469, 2.498  1.633, 1.664, 1.688
``clk_sym``, every register of both levels     6,752      3.540, 3.639, 3.823  2.253, 2.313, 2.463  1.527, 1.566, 1.682
``clk_sym``, the partitions' LLR registers     108        3.566, 3.630, 3.706  2.273, 2.307, 2.336  1.545, 1.564, 1.585
``clk_adp``, every register                    2,246      3.776, 3.832, 3.957  2.399, 2.458, 2.499  1.629, 1.692, 1.714
``llr_clk`` pin                                           3.270                2.110                1.455
``clk_cfg``, every register                    245        1.017, 1.031, 1.049  0.644, 0.659, 0.669  0.430, 0.450, 0.457
=============================================  =========  ===================  ===================  ===================

The sample budgets count from the mean of ``clk_smp`` over the registers of
both levels, 3.693 ns at the slow corner, 2.347 ns at the typical and 1.593 ns
at the fast one, and the register port from the mean of ``clk_cfg``. These
means leave out clock gates and SRAMs. In the same sessions the constraints
compute their own reference, which agrees with them to within 1 ps. The sample
ports are captured in the top's sites, whose registers are clocked 0.204 ns
later than that mean at the slow corner. The top's own sign-off reads the
partitions as abstracts, so it sees only the top's 907 ``clk_smp`` registers,
whose mean is 3.880 ns at the slow corner.

The LLR registers are the partitions' ``clk_sym`` registers that drive the LLR
pins through output buffers. ``llr_clk`` reaches its pin before the mean LLR
register is clocked, by 0.360 ns at the slow corner and 0.109 ns at the fast
one.

``make clock-figures`` measures these figures at the slow, typical and fast
corners, in one session for each, and writes them to insertion.txt in its
output folder. Each arrival is the mean of early and late arrival, without the
5% derates. The same command judges the skew and insertion limits at every
corner, and the slow corner binds each of them. The latest sink is
``site_1.u_relay.swapped_in`` at 4.019 ns against the 5.1 ns insertion limit.
The largest skew of one clock across the hierarchy is 0.413 ns (``clk_smp``)
against 0.8 ns, and the largest skew between ``clk_smp`` and a divided clock
at crossing registers is 0.420 ns (``clk_sym``) against 0.8 ns. Within a
partition the skew is at most 0.071 ns against 0.6 ns. Releases 2.0 to 3.0
keep these limits, and their release records give their own figures from the
same command. In release 3.0 the larger partition's tree and the longer
trunk bring the latest sink to 4.443 ns at the slow corner, so balance
your ``clk_smp`` tree to its own figures.

Reset
-----

``rst_n`` is asynchronous and active low. Two-flop synchronizers take it into
``clk_smp`` and ``clk_cfg``, so you can release it at any time, but both
clocks must run while it is low. Bring the block up as follows:

1. Start ``clk_smp`` and ``clk_cfg`` and hold ``rst_n`` low for at least four
   ``clk_cfg`` cycles (200 ns), the shortest reset that the testbench applies.
2. Release ``rst_n``. The register port answers once its synchronizer lets
   it out of reset, and ``cfg_ack`` stays low until then. In the testbench
   the first read (``ID``) is answered within five ``clk_cfg`` cycles.
3. Every carrier leaves reset disabled, with its clocks stopped and its
   domains held in reset. Set its bit in ``CARRIER_EN`` and poll
   ``RESET_BUSY`` until it reads 0. The enable sequence takes 32 ``clk_smp``
   cycles.
4. Write the carrier registers. Write the seed words into the bank that
   ``SEED_BANK`` does not name, then switch ``SEED_BANK`` and load each
   carrier's taps with ``ENGINE_CMD``.
5. Send samples. Samples that arrive before a carrier's enable sequence ends
   are dropped.

While the reset runs, every clock gate is open at the ``clk_smp`` rate, so
that each domain sees clock edges under reset. ``llr_clk`` therefore runs at
the ``clk_smp`` rate from about eight ``clk_smp`` cycles after ``rst_n``
falls until about twelve after it rises, and only then at half that rate
(66.5 MHz in release 1.1, 75 MHz in release 2.0). The LLR ports are cleared
within a few of those edges and ``llr_valid`` stays low until a carrier is
enabled and has symbols, but the LLR paths are not timed for the fast rate.
From power-up until the first reset reaches the gates, ``llr_clk`` and the LLR
ports are undefined. Hold the decoders' capture logic in reset over both
spans. ``make four-state`` checks that no control output is unknown after
reset.

Scan
----

Shift at up to 25 MHz on ``clk_smp`` with ``test_mode`` and ``scan_en`` high.
Every clock gate is then open and the ``clk_cfg`` domain runs on the west
``clk_smp`` leaf. Eight chains run from ``scan_in[c]`` through the west
region, through chain c of partitions 0 to 3, and back along the sites to
``scan_out[c]``.

The top's flops of a chain come in three stretches: its share of the west
region's ``clk_smp`` flops, then of the register port's ``clk_cfg`` flops,
then one more west flop ahead of partition 0. After partition 3 the chain
returns along the sites. A lockup latch (``scan_lockup_<chain>_<n>``) follows
each change of clock tree and each partition's scan output, six a chain and
48 in all. Inside a partition the chain runs through the ``clk_sym`` flops
first and ends on a ``clk_smp`` flop, without a latch. In release 2.0 each
partition chain starts on the ``clk_smp`` flop nearest its scan input, ahead
of its ``clk_sym`` flops, and each latch that feeds a partition sits beside
that partition's scan input, on its site's clock, so that the hop meets half
a ``clk_smp`` period in the functional mode.

=====================================  ===========  ===========  ========
Segment                                Chains 0-2   Chains 3-6   Chain 7
=====================================  ===========  ===========  ========
top flops, spare flops included        494          493          488
partition 0, 1, 2 and 3, each          421          421          412
total                                  2,178        2,177        2,136
=====================================  ===========  ===========  ========

The lengths are those that ``make scan-shift`` found by shifting every chain
of the release run's netlists (carrier-9 and demod-19), which passed. The
release record of 2.0 gives the scan shift result of its own run.

Spare cells
-----------

Spare groups stand on a grid over each partition and over the top's logic
strip and west region, for a later change in the metal layers alone. A group
holds an inverter, a NAND2, a NOR2, a 2:1 multiplexer and a buffer, with a
tie-high and a tie-low cell of its own, and every other group of the
partition and of the west region also a scan flop. Instances are named
``spare_<group>_<cell>`` (``spare_7_nand2``, ``spare_west_2_flop``,
``spare_strip_5_mux2``), and their tie nets end in ``_high`` and ``_low``.
Gate inputs are tied to their group's tie cells. Each flop holds 0, takes
``clk_smp`` from the nearest leaf of the tree and sits in a scan chain, so
it needs no exception. The strip's groups have no flop, since the nearest
clock leaf there can be hundreds of microns away.

================  ======  =====  =====  ==========
Region            Groups  Cells  Flops  Area (um2)
================  ======  =====  =====  ==========
each partition    24      180    12     2,504
top, west region  6       45     3      626
top, logic strip  8       56     0      581
================  ======  =====  =====  ==========

The spares take 0.47% of a partition's cell area and 0.25% of the top's own.
To use one, clear its dont_touch, disconnect its inputs from the tie net and
connect them to the new logic with the metal-only ECO procedures in
flow/eco/metal_eco.tcl.

Release 1.1 used three gates of one group in each partition and six gates
of two groups in the top. The rest remain for a later change of 1.1:

================  ===================================  ========================================
Region            Used in 1.1                          Left
================  ===================================  ========================================
each partition    ``spare_7``: inverter, NOR2, mux     23 whole groups, ``spare_7``'s NAND2,
                                                       buffer and flop, so 117 gates and 12 flops
top, west region  ``spare_west_0``: inverter, NOR2,    ``spare_west_0``'s buffer and flop,
                  NAND2, mux; ``spare_west_1``:        ``spare_west_1``'s inverter, NAND2 and
                  NOR2, mux                            buffer, 4 whole groups, so 24 gates and
                                                       3 flops
top, logic strip  none                                 8 whole groups, 40 gates
================  ===================================  ========================================

Release 2.0 holds the 1.1 change in its RTL, so all its spare groups are
unused.

Not checked at block level
--------------------------

* Density. The top's layout flow fills every metal to the kit's density
  rules, and the partition's flow adds no fill of its own. Sign-off's DRC
  leaves the density rules out, so neither is checked.
* The SRAMs' insides. DRC and LVS read the kit's SRAMs as black boxes.
* The merged GDS as one layout. The top's DRC reads the partitions as black
  boxes, and each partition is signed off on its own (carrier-9).
* Timing at the partitions' pins in the top's own sign-off, which reads the
  partitions' abstracts and timing views, so its figures there are estimates.
  ``make flat-timing`` times both levels together on sign-off's extraction
  and passes on demod-19.
* The block with the real front end and decoders. The testbench models them
  from the interface guide (Spikenard-DEMOD interface).

The top's GDS holds the kit's standard cells twice under the same names, once
from the kit and once from the partition's GDS, and the two 2P SRAMs' shared
sub-cells twice. A comparison of each partition and SRAM in the merged GDS
with its source, layer by layer, found no difference (demod-18), and
sign-off's DRC and LVS pass on it, but your tools may warn of the duplicates.

Nothing was rerun for this guide. Its figures are read from the runs and
checks named beside them.
