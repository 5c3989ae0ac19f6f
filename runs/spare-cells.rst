Spare cells
===========

A late logic fix should need new metal only, so both levels now carry spare
groups. After global placement, the placement stage looks up the rows,
blockages, macros and their halos at each point of a grid and puts a group on
the nearest free stretch of row. Detailed placement then legalizes it with
the other cells. A group holds an inverter, a NAND2, a NOR2, a 2:1
multiplexer and a buffer, with a tie-high and a tie-low cell of its own, and
every other group also a scan flop. Gate inputs are tied, and the gates, tie
cells and tie nets are dont_touch, so that repair leaves them alone.

The flops are left free, since the tree builder and the chain stitcher must
connect them. Each holds 0 (D tied low, reset tied high), takes its clock from
the clk_smp net and joins a scan chain, so no timing check sees an unclocked
or unconstrained register. In the top they stand in the west region only. A
flop in the strip hangs on a site's leaf hundreds of microns away, and one
such flop became the latest clk_smp sink of the release candidate, at
0.741 ns of skew against the 0.8 ns limit, so the strip's groups take gates
only.

Names start with ``spare_`` (``spare_12_nand2``, ``spare_west_3_flop``,
``spare_strip_5_mux2``), and tie nets end in ``_high`` or ``_low``. The first
build named each tie net like its tie cell, which Verilog cannot hold: the
partition's sign-off stopped reading its netlist at ``spare_0_tie_high``.

The release build (carrier-9 and demod-19), from the placement logs:

================  ======  =====  =====  ==========  ===============================
Region            Groups  Cells  Flops  Area (um2)  Share
================  ======  =====  =====  ==========  ===============================
each partition    24      180    12     2,504       0.47% of its final cell area
top, west region  6       45     3      626         0.13% of the top's own cells
top, strip        8       56     0      581         0.12% of the top's own cells
================  ======  =====  =====  ==========  ===============================

Utilization counts every cell that is neither a macro nor a filler, so the
spares count like any cell. They raised the partition's placed utilization
from 58.0% to 58.3%, within the floorplan check's 58% plus or minus one
point, and it ends at 59.9% after the tree and repairs. The partition's eight
chains grow from 419 to 421 flops (412 for chain 7), and the top's chains
from 493 to 494 top flops.

No check needed a new exception for them:

=================================  =====================================  ===========
Check                              Result                                 Run
=================================  =====================================  ===========
floorplan, partition               16 of 16 passed                        ``make check-floorplan``
floorplan, top                     26 of 26 passed                        ``make check-floorplan``
equivalence of the placed          EQUIVALENT, scan held off              ``make equivalence``
partition with its RTL
scan shift, every chain            passed                                 ``make scan-shift``
sign-off equiv, structure, lvs,    5, 6, 9 and 3 of as many items         carrier-9
placement
sign-off equiv, structure, lvs,    6, 7, 13 and 3 of as many items        demod-19
placement
=================================  =====================================  ===========

The floorplan checks and the equivalence proof ran on the same layouts as
the release, built from the same commit in a working tree; scan shift and
sign-off ran in the release run itself (record "Release 1.0").

Not checked: an actual metal-only ECO that uses a spare. A script that
reconnects a spare would first have to clear its dont_touch.
