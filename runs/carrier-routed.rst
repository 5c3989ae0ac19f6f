Partition from placement to GDS and its first full sign-off
===========================================================

Run carrier-6 takes the four-tap netlist (``EQ_TAPS = 4``, 31,962 logic
cells, 454,092 um2 synthesized) through placement, both clock trees, routing
and the ECO stage to GDS, and then through two whole sign-off runs. Every
partition check passes except the scan outputs in the shift mode and the
figure record. The first run failed each other check only on its stale
pending row. Once the pending list named the two misses alone, the second run
on the same layout gave SIGNOFF OPEN.

Netlist reader and port buffers
-------------------------------

The scan stitching named the tie cell at each lockup latch and its net alike
(``scan_lockup_tie_0`` to ``_7``), which the sign-off netlist reader refuses.
The net is now ``scan_lockup_high_N``, and the structure and crossings checks
run and pass.

A first sign-off run of timing alone found 178 switching ports that met the
logic with no buffer between:

.. code-block:: text

   fail port_buffers: 178 ports meet logic with no buffer or pad between: coef_addr[0], coef_data[0], ...

Placement now buffers every port after the chains are stitched (165 inputs and
63 outputs). The scan controls under case analysis and the clock pins get
none.

Utilization
-----------

The smaller netlist grew by 1.135 from synthesis to the placed design, not by
the 1.144 of the eight-tap netlist, and the first placement came to 57.6%. The
growth factor of the floorplan was set to the new figure. The placed,
scanned and repaired partition then fills 58.0% of a 1,138.08 x 782.46 um
core (die 1,147.68 x 797.58 um). The tree, the hold buffers and the route
repairs bring the final cell area to 59.2%.

Clock trees and routing
-----------------------

Each tree is built from its pin with at most 8 sinks a cluster, buffers at
most 200 um apart, a skew bound of 0.3 ns and the clock gates left as the RTL
placed them. The SDC is then read again with the tree built, so that the
port budgets count from the mean register arrival.

==========  ==========  ====================  ==========  ======================
Clock       Buffers     Latency, slow         Skew        Mean arrival, sign-off
==========  ==========  ====================  ==========  ======================
clk_smp     343         1.595 to 1.644 ns     50 ps       1.635 ns
clk_sym     332         1.405 to 1.447 ns     42 ps       1.434 ns
==========  ==========  ====================  ==========  ======================

Global routing with reduced capacity on Metal2 (0.65) and Metal3 (0.5)
started with 392 tracks of overflow and ended with none after four rounds, at
36% of Metal2, 40% of Metal3, 25% of Metal4 and 27% of Metal5. The congestion
map is therefore empty. Detailed routing went from 243 violations to none in
three iterations, with 24 antenna jumpers and one diode. The ECO stage found
the extracted design within its margins (setup 0 ns, hold 0.02 ns) and left
it unchanged.

The ECO path itself was tried on this routed database with the hold margin
raised to 0.08 ns. It added 181 cells, routed 334 nets again with no DRC
marker and no antenna fault, and moved the fast-corner hold slack from
+0.071 to +0.125 ns with setup unchanged.

======================  ================  ================  ================  ================
Stage                   Setup WNS, slow   Hold WNS, slow    Hold WNS, fast    Cell area, use
======================  ================  ================  ================  ================
placed (ideal clocks)   +0.481 ns         not timed         not timed         58.0%
tree built              +0.439 ns         +0.101 ns         +0.014 ns         58.0%
tree repaired           +0.975 ns         +0.196 ns         +0.052 ns         58.9%
global route repaired   +1.003 ns         +0.246 ns         +0.066 ns         59.2%
routed, extracted       +0.954 ns         +0.260 ns         +0.071 ns         59.2%
sign-off                +0.944 ns         +0.240 ns         +0.062 ns         59.2%
======================  ================  ================  ================  ================

The flow from the synthesized netlist to the views takes about 85 s on six
threads.

Sign-off report
---------------

From the second run, 23 minutes on six threads:

.. code-block:: text

   OPEN  slack        27 of 30 items passed, 207 s
           fail output_setup/shift/slow_1p08V_125C: -2.8858 ns (at least 0), scan_lockup_1/Q to scan_out[1]; 8 of 63 endpoints miss, by 19.16 ns in all
           fail output_setup/shift/typ_1p20V_25C: -2.1706 ns (at least 0), scan_lockup_1/Q to scan_out[1]; 8 of 63 endpoints miss, by 15.21 ns in all
           fail output_setup/shift/fast_1p32V_m40C: -1.7643 ns (at least 0), scan_lockup_1/Q to scan_out[1]; 8 of 63 endpoints miss, by 12.97 ns in all
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for carrier: run once with --record, and commit it
   figures: bench_llr_mbps=1330.1 die_area_um2=9.1537e+05 core_area_um2=8.905e+05 cell_area_um2=5.276e+05
            wire_length_um=1.421e+06 power_mw=27.298 period_ns=7.518 setup_slack_ns=-2.8858 hold_slack_ns=0.062141
   SIGNOFF OPEN carrier (not signed off): 26 passed; open: slack, record; not applicable: frozen, macros, rebuilt, levels, goals, faults

Among the passed checks are 0 router violations, 0 antenna nets, 0 DRC
markers over 862 rules, a clean LVS, a static IR drop of 0.099% against
1.5%, and port registers within 35 ps of the mean arrival. In the functional
mode the setup slack is +0.944 ns at the slow corner and the hold slack
+0.062 ns at the fast corner.

Open
----

The scan outputs miss their shift budget by design of the constraints, not
of the layout. Each chain ends on a lockup latch that opens on the falling
edge, so ``scan_out`` changes half a shift cycle after the last flop. In the
worst chain the latch opens at 21.5 ns of the 40 ns cycle and ``scan_out[1]``
changes at 23.4 ns, while a 50% output budget against the next rising edge
asks for it by 20.5 ns. The output delay of ``scan_out`` in the shift
constraints must count from the falling edge. The latch of chain 1 also
drives 234 fF of wire to its port (1.37 ns), which placing the latch beside
the port would save.

The ``clk_smp`` tree takes 1.635 ns at the slow corner, 0.135 ns over the
partition's 1.5 ns share of the insertion budget, which the 0.3 ns margin
absorbs. The tree builder keeps to the families of ``sg13g2_buf_1``, so that
the paths to the registers stay alike, and reports that this adds 23% to the
latency. A trial with ``sg13g2_buf_2`` to ``sg13g2_buf_16`` cut ``clk_smp`` to
1.29 to 1.37 ns but raised ``clk_sym`` to 1.61 to 1.69 ns, so the flow keeps
the default cells.

Not checked here are the top-level view of these figures and flat timing with
the top.

.. image:: carrier-routed.png
