First whole sign-off runs of the top
====================================

Two whole sign-off runs judged the top, ``signoff run signoff/demod.toml -j 8``.
The first ran on demod-12 and was stopped 52 minutes in, during DRC, since
its other checks already called for a new layout. The second ran on demod-16,
the flow as it stands, and took 180 minutes, of which DRC took 166. Both read the
views of carrier-7.

First run
---------

Besides the stale rows of the pending list, the first run failed on five
checks:

.. code-block:: text

   OPEN  crossings    3 of 6 items passed
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_lockup_0_1 (clk_cfg) to u_carrier0.scan_in[0] (clk_smp), ...
   OPEN  equiv        5 of 6 items passed
           fail macros: 32 of 2936 macro inputs differ from the synthesised netlist: u_carrier3/scan_in[0], ...
   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _26544_/B1 2.712 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew28607/X 317.7 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail hold/shift/fast_1p32V_m40C: -0.028478 ns (at least 0), cfg_wdata[4] to u_reg_port.wdata[4]$_DFF_P_/D;
                16 of 9036 endpoints miss, by 0.2407 ns in all
   OPEN  lvs          13 of 14 items passed
           error inside/carrier: nothing shows that this macro is clean: ...

The crossings came from the scan stitching and are described in
:doc:`scan-hop`. The other fixes follow.

The equivalence and RTL checks compare the partitions' inputs as outputs of the
top, and the partitions' scan inputs now carry the chains through the lockup
latches, where the RTL ties them low. A partition ignores its scan inputs
while ``scan_en`` is low, as its own equivalence check proves, so the top's
``[[inserted]]`` entry holds ``u_carrier*/scan_in*`` low with ``scan_en`` and
``test_mode``.

The hold misses in the shift mode are the register port's inputs. Their flops
take the ``clk_cfg`` pin in the functional mode and the west ``clk_smp`` leaf
in the shift mode, and the flow repaired hold in the functional mode alone.
The clock stage now adds the shift constraints as a second mode with a scene at
each corner and repairs hold once more, which added 35 buffers in demod-13.

The slew and capacitance misses are long nets in the strip. Their repair after
global routing ran on estimates that detailed routing exceeded by up to 35%
of capacitance (0.22 against 0.31 pF on four nets of demod-13), and sign-off
adds 12% at the slow corner. The route stage now keeps 40% of the capacitance
limit and 30% of the slew limit in hand, and releases ``test_mode`` and
``scan_en`` from case analysis while it repairs, because repair leaves a held
net alone. The ``test_mode`` net to every partition had carried 0.58 pF behind
one buffer.

============  =====================================  ===================================
Run           Repair after global routing            Slew and capacitance misses, flow
============  =====================================  ===================================
demod-12      no margin                              0 (sign-off: 3)
demod-13      20% of both limits                     4
demod-14      40% of capacitance, 30% of slew        0 (sign-off: 4 slew)
demod-15      as demod-14, wires at most 1,000 um    8
demod-16      as demod-14, scan controls released    0 (sign-off: 7 slew)
============  =====================================  ===================================

The wire limit of demod-15 made things worse and was dropped. A run with
``-case_ports`` in place of the release gave the layout of demod-14 again.

Second run
----------

The second run reports, among other lines:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
           fail pending/*: nothing fails under the pending row demod:crossings: remove the row
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row demod:equiv: remove the row
           note: compared only with scan_en = 0, test_mode = 0, u_carrier*/scan_in* = 0
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row demod:rtl: remove the row
           note: not a full proof: 28 of 14893 compare points rest on 20000 random cycles
   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst _26544_/B1 3.072 ns (at most 2.507), _26477_/B1 3.063 ns (at most 2.507)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst _26544_/B1 2.566 ns (at most 2.507), _26477_/B1 2.558 ns (at most 2.507)
   OPEN  slack        35 of 36 items passed
           fail hold/shift/fast_1p32V_m40C: -0.013545 ns (at least 0), cfg_addr[5] to u_reg_port.address[5]$_DFF_P_/D;
                1 of 9036 endpoints miss, by 0.01354 ns in all
   OPEN  lvs          13 of 14 items passed
           error inside/carrier: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row demod:drc: remove the row
           note: density was not checked
   OPEN  levels       fail carrier: no run of its own has judged this GDS
   OPEN  record       error run: runs/signoff.csv has no row for demod
   figures: setup_slack_ns=0.30957 hold_slack_ns=-0.013545 ir_drop_pct=0.1638 power_mw=25.734 drc_violations=0
            placed_cells=27902 cell_area_um2=4.6893e+05 wire_length_um=3.1248e+06

Every check other than those below passes once the stale rows are gone, among
them crossings, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, routing, antennas, DRC, the grid, IR drop (0.113% on
VDD and 0.164% on VSS) and the mutants. The LVS and levels items failed
because the partition's own whole run passed only after this run had started.
A run of those two checks alone on the same layout, ``--only lvs,levels``,
passes both.

The project's own checks on this run's extraction give:

==============================  ======================================================  ========
Check                           Result                                                  Verdict
==============================  ======================================================  ========
``make clock-figures``          skew across the hierarchy 0.460 ns (``clk_smp``),       PASS
                                0.239 ns (``clk_sym``), 0.278 ns (``clk_adp``);
                                at crossings 0.312 and 0.333 ns; insertion at most
                                4.203 ns
``make ir-drop``                0.220% on VDD and 0.247% on VSS over both levels        PASS
``make flat-timing``            functional setup +0.268 ns, hold +0.013 ns; shift       FAIL
                                hold -0.028 ns on one input (``cfg_addr[7]``)
==============================  ======================================================  ========

Open
----

The seven slew misses are long nets along the logic strip. The worst two are
each driven by one ``sg13g2_inv_4``, which timing repair put in at the clock
stage, over about 1,500 um of wire. Repair sizes such nets on placement and
global-route estimates, which gave the 2,550 um ``test_mode`` net of demod-14
about half of its extracted 0.58 pF, so margins on those estimates do not
reach them. A repair on the extracted routes, as the partition's ECO stage
does, is the remedy left to try.

The shift-mode hold miss is one register-port input, 14 ps short at the fast
corner after routing, although the clock stage left it 0.1 ns in hand. The
route stage repairs hold in the functional mode only.

The record check waits for a whole run with ``--record``. The pending list
holds these items with their figures.

The slew misses came from the flow's via resistance, a tenth of the value
that sign-off extracts with, rather than from the estimates. The next runs
correct it and add an ECO stage that times both modes on the extracted
routes, which closes every item above (:doc:`demod-extraction`).
