Top from placement to GDS
=========================

Run demod-8 takes the top's netlist with the re-timed resets (17,194 logic
cells) and the routed partition's views through the whole layout flow: the
floorplan, placement with scan stitching, the clock tree, routing, fill and
the final views, and then to GDS with the partition's and the SRAMs' layouts.
The flow's stages take about two and a half minutes on four threads.
Sign-off was not run on it.

Scan chains
-----------

The eight chains are stitched by location after global placement. Chain c
runs from ``scan_in[c]`` east to west through its band of the west region's
trunk-clocked flops, back east through its band of the 237 ``clk_cfg`` flops,
through chain c of ``u_carrier0`` to ``u_carrier3``, and west through every
eighth flop of the north band to ``scan_out[c]``. Each chain holds 488 to 493
of the top's 3,939 flops and six lockup latches (``sg13g2_dllrq_1``,
``RESET_B`` tied high): one on each change between the ``clk_cfg`` flops and
the trunk-clocked flops, and one behind each partition's scan output, clocked
by the partition pin that times that output. No chain ends on a
synchronizer's first stage. The ``clk_cfg`` flops come second in a chain, so
that ``scan_in`` (timed on ``clk_smp``) never feeds a ``clk_cfg`` flop
directly. In the first order, with those flops first, the functional mode
had that hop 0.5 ns short, because the input delay already filled the bound
of the ``clk_cfg`` crossing.

The scan enable drives 3,944 pins through a tree built by location, eight
loads a driver, which repair then buffers along its long branches (631 cells
in all). Every other switching port has its own buffer, the LLR outputs in the
south channel (103 input and 134 output buffers).

Timing
------

Figures are the flow's own, on extracted wires at each corner.

==========================  ================  ================  ================
Stage                       Setup WNS, slow   Hold WNS, slow    Hold WNS, fast
==========================  ================  ================  ================
placed (ideal clocks)       -1.335 ns         not timed         not timed
tree built                  -1.495 ns         -0.701 ns         -0.288 ns
tree repaired               -0.824 ns         +0.202 ns         +0.100 ns
global route repaired       -0.748 ns         +0.203 ns         +0.100 ns
routed, extracted           -0.767 ns         +0.116 ns         +0.064 ns
==========================  ================  ================  ================

Every setup miss is one of the 24 scan paths from a partition's scan output
to the next partition's scan input, in the functional mode. Ten of them miss
at the slow corner, the worst one here:

.. code-block:: text

   Startpoint: scan_lockup_1_2 (negative level-sensitive latch clocked by clk_sym)
   Endpoint: u_carrier1 (rising edge-triggered flip-flop clocked by clk_smp)
                                    -0.767   slack (VIOLATED)

A partition's chain ends on a latch that opens on the falling edge of
``clk_sym``, and its view gives about 3 ns from that edge to ``scan_out``. The
next partition's first flop captures on the next ``clk_smp`` edge, half a
``clk_smp`` period later. That leaves about 0.5 ns for the top's lockup latch
and some 1,150 um of wire, which is not enough. The hop only carries data in
the shift mode, at 40 ns. With these paths
taken out of the functional mode, setup slack is +0.813 ns at the slow corner
and +2.084 ns at the fast one, with TNS 0.

Routing, fill and GDS
---------------------

928 diodes stand at the partitions' edges, 676 beside their inputs and 252
beside the cells that they drive. Repair added 59 more on the global routes.
Detailed routing ended with no violation and the antenna check with none,
over 3.05 m of wire. Density fill adds 171,237 shapes on Metal1 to TopMetal2.
The final cells take 470,376 um2, 35.6% of the core outside the macros, with
26,741 cells, 48,572 fill cells and 1,001 diodes. Slew, capacitance and
fanout have no miss.

Open
----

* The functional constraints need an exception for the scan hops between
  partitions, with its reason, as described above.
* ``clk_sym`` spreads over 0.889 ns with the derates (see
  :doc:`demod-clock-tree`).
* The floorplan check does not trace the top's chains yet: it would have to
  step from a partition's ``scan_in[c]`` to its ``scan_out[c]``. A copy that
  does so passes the chains of demod-8 and fails those of the unstitched
  database.
* Not run: sign-off, the KLayout DRC and LVS, IR drop, and flat timing with
  the partitions' own netlists.

.. image:: demod-placed.png
