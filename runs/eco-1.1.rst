Release 1.1 ECO
===============

Release 1.1 changes two rules of release 1.0 in the metal layers alone. A
locked carrier hunts again at the third consecutive missed pilot field, not
the fourth, and ``ID`` reads 0x5D02. The frozen RTL, testbench, model,
constraints and layout scripts still rebuild the 1.0 databases. The changes
of RTL, testbench and model are patches in eco/, which ``make eco-source``
applies to a copy in build/eco/src. The ECO stage (flow/eco/carrier.tcl and
flow/eco/demod.tcl) starts from each level's routed release database as make
rebuilds it, finds the logic and the nearest unused spare group by query,
rewires them, takes the used spares off their tie nets and routes only the
touched nets again.

Partition
---------

The synthesized frame synchronizer computes ``locked && misses != 3`` in one
gate and folds the count into two others. The script finds the three gates
as the only sinks of the ``misses`` registers with the expected cell and
pins, and stops if any of them does not match exactly once:

====================  ================  =======================================  ==========================================
Gate                  Cell              Release 1.0                              Release 1.1
====================  ================  =======================================  ==========================================
``_60126_``           a21oi             ``locked && misses != 3``                A1 from the inverted low bit, so
                                                                                 ``locked && misses != 2``
``_60127_``           o21ai             high bit's next value, from              A1 and A2 from ``misses == 1``
                                        ``misses[1] | misses[0]``
``_60123_``           nor4              low bit's next value, from               A from ``misses != 0``
                                        ``misses[0]``
====================  ================  =======================================  ==========================================

The nearest unused group with an inverter, a NOR2 and a mux is ``spare_7``,
120.3 um from the three gates' centre (24 groups were unused). It gives the
inverted low bit (``spare_7_inv`` at 275.04, 298.62 um), ``misses == 1``
(``spare_7_nor2`` at 279.84, 298.62 um) and ``misses != 0`` (``spare_7_mux2``
at 282.72, 298.62 um, which passes the low bit when it is set and the high
bit otherwise, so it needs no tie). The pins of 7 nets changed: the two
``misses`` nets, the three new nets (``eco_misses_low_inverted``,
``eco_one_miss``, ``eco_any_miss``) and the group's tie nets ``spare_7_low``
and ``spare_7_high``.

Top
---

Bits 0 and 1 of ``cfg_rdata`` are registers whose input logic folds the ID
constant in. The script finds both registers and ``address[2:0]`` by their
RTL names, and ``take_global`` as the select of the global read data in
bit 0's input logic (the unbuffered source of pin B2 of the a22oi behind the
a21oi at the register's D, the NOR2 ``_15280_``). Two muxes then sit ahead of
the registers. With the select ``id_read_inverted`` low while the port takes
``ID``, bit 0 takes the select's own low level and bit 1 takes bit 0's old
input, which is high unless the port is in reset:

======================  ==========================================  ==================================
Spare cell              Function                                    Place (um)
======================  ==========================================  ==================================
``spare_west_0_nor2``   ``address[1:0] == 0``                       132.00, 192.78
``spare_west_0_inv``    inverted ``take_global``                    130.08, 192.78
``spare_west_1_nor2``   ``take_global && !address[2]``              416.16, 192.78
``spare_west_0_nand2``  ``id_read_inverted``                        134.40, 185.22
``spare_west_0_mux2``   bit 0's new input                           139.20, 192.78
``spare_west_1_mux2``   bit 1's new input                           425.28, 192.78
======================  ==========================================  ==================================

``spare_west_0`` is the nearest group with all four kinds, 123.6 um from the
registers, and ``spare_west_1`` the nearest other one with a NOR2 and a mux,
162.5 um. The pins of 16 nets changed: the six new nets
(``eco_address_low_zero``, ``eco_take_global_inverted``,
``eco_take_global_low``, ``eco_id_read_inverted``, ``eco_rdata_next_low``,
``eco_rdata_next_high``), both old data inputs (``_00745_``, ``_00781_``),
``u_reg_port.address[2:0]``, ``take_global`` (``_00727_``) and the tie nets
of both groups. The top
takes the partition's new GDS and Liberty. Its LEF equals release 1.0's, as
the view step checks.

The metal fill of the top is taken off before the routing and laid again by
the same rules afterwards, since it would block the new wires. The top
metals keep their fill, as the frozen check shows.

.. image:: eco-carrier.png
   :alt: New wires of the partition's ECO, from spare_7 at the lower left to the miss logic at the upper right

.. image:: eco-demod.png
   :alt: New wires of the top's ECO, from spare_west_0 at the left and spare_west_1 at the right to the read data registers

Sign-off
--------

Release 1.1 is commit ``e0006a8``. A fresh clone of that commit, with an
empty build folder, ran ``make signoff SIGNOFF_CORES=10`` from 00:58 to
02:28. It rebuilt release 1.0 at both levels, whose routed DEFs equal those
of the release 1.0 run byte for byte, applied the ECO, ran the whole
sign-off of each level under its ECO configuration with ``--record``,
partition first, and ran every own check on the ECO layouts. Every step
passed and make ended with status 0. A first clean run, at commit
``34ff02e`` (23:07 to 00:41), had passed in the same way with the same ECO
layouts and figures, but without the base-layer comparison, which came
after it. Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen carrier_eco: ports, clock_tree, placement, base_layers, pins, pin_order, outline,
                       layer/TopVia1, layer/TopMetal1: 0 changes
   frozen demod_eco: the same, and layer/TopVia2, layer/TopMetal2: 0 changes
   goals carrier_eco: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7 (at most 11)
   goals demod_eco: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 19 (at most 24)
   PASS  equiv        5 of 5 items passed (carrier_eco), 6 of 6 (demod_eco)
   PASS  rtl          6 of 6 items passed (carrier_eco), 7 of 7 (demod_eco)
   PASS  drc          3 of 3 items passed, 3806 s (demod_eco)
   PASS  lvs          13 of 13 items passed (demod_eco)
   PASS  levels       carrier: build/signoff/carrier_eco/report.json says PASS

The equivalence and RTL checks compare each ECO netlist with the patched
copy and its resynthesis. The top's three rerouted nets beyond the 16 whose
pins changed are neighbours that the detailed router moved to give a new
wire its track (``_00773_`` and ``u_reg_port.seed_data_i[10]`` among them).
The own checks:

.. code-block:: text

   four_state PASS: 5 passed, 0 failed            (patched copy)
   latency: PASS (loop 6, update at most 34)      (patched copy)
   multicycle_case PASS: test gaps                (patched copy)
   scan_shift PASS: 2 levels passed, 0 failed     (8 chains of 412 to 421 flops, 8 of 2,136 to 2,178)
   antenna: pass carrier: no marker over 31 rules, 11 min
   antenna: pass demod: no marker over 31 rules, 28 min
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: PASS
   clock-compare: PASS, 153 figures compared, largest movement 1 ps

``make eco-base-layers`` compares the streamed GDS of each level with release
1.0's, cell by cell, outside the metal and via layers:

.. code-block:: text

   base-layers: 56 cells (12 wiring cells left out), 76906 instances and 3438 base-layer shapes compared in 8 s
   base-layers: PASS, only metal and via layers differ
   base-layers: 195 cells (250 wiring cells left out), 159441 instances and 12628 base-layer shapes compared in 15 s
   base-layers: PASS, only metal and via layers differ

Wiring cells are the vias, which the GDS holds as cells of metal and via
shapes only. ``make eco-base-layers-case`` sees the comparison fail on a copy
with one inverter moved by a site and on a copy with a new diffusion shape.

``make handoff`` then collected the views of this run, 20 of them, with a
MANIFEST that names release 1.1, commit ``e0006a8``, a clean tree and both
levels' SIGNOFF PASS.

The clock tree is frozen, so ``make eco-clock-compare`` compares every clock
figure with release 1.0's, both on sign-off's extraction (the release's from
extraction-only sign-off runs of the rebuilt 1.0 layouts). Every insertion,
skew and sink count is unchanged except the ``clk_cfg`` tree, whose
insertion grew by 1 ps where the new wires pass it.

The testbench patch adds ``pilot_stop`` and ``revision``. ``pilot_stop``
stops every pilot field of carrier 0 from frame 20 on and counts the frames
marked with ``llr_sof`` after the last match: 3 in release 1.1, 4 in
release 1.0. It also reads ``STATUS`` between the two hunts. ``revision``
reads ``ID`` at once, after a write to it and after a ``rst_n`` pulse.
``make eco-bench-on-1.0`` runs both on the 1.0 RTL, where both fail:

.. code-block:: text

   BENCH FAIL .../pilot_stop/checks.txt line 5: llr0_sof marked 4 frames from cycle 9755 on, expected 3
   BENCH FAIL .../pilot_stop/checks.txt line 7, HUNT 0: read 2b gave 0003, expected 0000 under mask 0003
   BENCH FAIL revision: ID reads 5d01, expected 5d02

Before and after
----------------

Sign-off figures of the whole runs of release 1.0 (carrier-9, demod-19) and
release 1.1 (carrier_eco, demod_eco):

====================================  =====================  =====================
Figure                                Release 1.0            Release 1.1
====================================  =====================  =====================
partition setup, slow (ns)            +1.059                 +1.059
partition hold, fast (ns)             +0.037                 +0.037
partition power (mW)                  28.03                  28.03
partition IR drop, VDD                0.094%                 0.094%
partition DRC, LVS, antennas          0, 9 of 9, 0           0, 9 of 9, 0
top setup, slow (ns)                  0.000 (latch)          0.000 (latch)
top hold, fast (ns)                   +0.070                 +0.070
top power (mW)                        139.9                  139.9
top IR drop, VDD                      0.165%                 0.165%
top DRC, LVS, antennas                0, 13 of 13, 0         0, 13 of 13, 0
strict antenna deck, both levels      no marker              no marker
IR drop summed, VDD and VSS           0.259%, 0.243%         0.259%, 0.243%
mutants, partition                    97%, 90%               96.7%, 85%
mutants, top                          93%, 75%               93.3%, 75%
====================================  =====================  =====================

Flat slack (``make flat-timing``) is equal to the ps in every clock pair,
mode and corner but these, in ns:

=====  ======  ================  =====  ===========  ===========
Mode   Corner  Pair              Check  Release 1.0  Release 1.1
=====  ======  ================  =====  ===========  ===========
func   slow    clk_adp, clk_cfg  setup  27.913       26.748
func   typ     clk_adp, clk_cfg  setup  28.814       28.155
func   fast    clk_adp, clk_cfg  setup  29.305       28.925
func   slow    clk_cfg, clk_cfg  setup  21.857       21.842
func   typ     clk_cfg, clk_cfg  setup  22.501       22.493
func   fast    clk_cfg, clk_cfg  setup  22.860       22.855
func   slow    clk_adp, clk_adp  hold   0.257        0.258
=====  ======  ================  =====  ===========  ===========

The read data from the register bridge (``clk_adp``, bounded by a maximum
delay of 30.072 ns) now passes bit 0's old input to ``spare_west_1_mux2``,
162.5 um away, which costs it 1.165 ns of its margin. The whole table of
release 1.0 is in the release record (:doc:`release-1.0`). The layout flow's
own extraction gives the new logic +0.465 ns of hold in the partition and
+0.420 ns in the top.

What failed on the way
----------------------

* Sign-off reads databases of an older schema only, so the frozen check's
  start is the release DEF, not the database.
* The frozen check's ``layers`` names the layers that must stay unchanged.
  A first configuration listed the routing layers, which then failed. They
  now list the top metals and their vias.
* A trial that kept the top's new wires below TopMetal1 left the detailed
  router with thousands of shorts and spacing markers in its first passes,
  and was stopped. The ECO routes on the release's layers, Metal2 to
  TopMetal1, and the frozen check shows that nothing on TopMetal1 or above
  moved.
* The register lookup first matched a register's reset tie cell, which
  carries the register's name too. It now takes sequential cells only.
* The spares and their tie nets are dont_touch, which stopped the first
  disconnect. The script clears it on the spare and keeps it on the tie net.
* Sign-off takes at most 12 bench runs, and release 1.0 used all 12. The ECO
  configurations run ``pilot_stop`` in place of ``disable`` and ``revision``
  in place of ``regs``, and each new case holds every check of the one it
  replaces. The bench reads its cases from ``+cases``, since sign-off runs it
  from the project's root.

Unchecked
---------

Density rules, the SRAMs' insides and, in the top's DRC, the partitions stay
unchecked at block level, as in release 1.0. The top's metal fill was laid
again by the layout flow's rules, which sign-off's DRC does not judge for
density. The four-state, latency and multicycle checks run at RTL on the
patched copy, and the ECO netlists are simulated only in sign-off's
gate-level runs and the scan shift. The release 1.0 sign-off was not run
again for this release. Its layouts were rebuilt in the same run, and their
DEFs equal those of the release 1.0 run byte for byte. The gate-level runs of sign-off
start from random states and all ones, not from a checked power-up sequence.
Mutant 103 of the partition survives: it inverts the high bit of
``misses + 1``, so the count runs 0, 3, 2 and hunts at the third miss as the
RTL does. No test can tell it apart, since ``misses`` is seen only through
the hunt, and sign-off's prover left it undecided.
