Workload power estimate against sign-off
========================================

Release 2.1 recovers dynamic power, and its register and clock-tree changes
are judged on a layout stage long before sign-off runs. The power estimate
(``make power-carrier``, ``make power-demod``, with ``STAGE`` set to a stage
of the layout flow) runs the testbench's ``workload`` test at 6.666 ns on the
stage's own netlist, dumps its activity over the whole run and analyses power
at the typical corner. It writes ``instances.tsv`` and ``activity.tcl`` in
sign-off's formats, so ``scripts/power_table`` reads the estimate and
sign-off's power run alike.

The partition runs inside the top's RTL, and its first copy is annotated. The
top runs with the partition's RTL in place of its four hardened copies, since
sign-off takes their power from the partition's own run. Stages before routing
use placement estimates of the wires and ideal clocks. Routed stages use the
flow's extraction and propagated clocks. The analysis fails when the activity
reaches fewer than 95% of the cell pins, clock pins included.

The runs below are on the layouts of release 2.0, against release 2.0's
sign-off runs ``carrier150`` and ``demod150``.

Totals
------

================  ===========  ===========  ===========  ==========
Level             Stage        Estimate     Sign-off     Difference
================  ===========  ===========  ===========  ==========
``carrier``       final        30.416 mW    30.204 mW    +0.70%
``carrier``       placed       26.124 mW    30.204 mW    -13.5%
``demod`` (own)   route        29.202 mW    29.242 mW    -0.14%
``demod`` (own)   final        29.311 mW    29.242 mW    +0.24%
================  ===========  ===========  ===========  ==========

Every run annotated all of its cell pins (130,859 on the final partition,
128,038 on the placed one, 93,323 and 93,808 on the top). The workload passed
on every netlist (``BENCH PASS``, 1,500.2 Mb/s).

On the final partition the remaining 0.21 mW is the wires. With sign-off's
own extraction in place of the flow's, the same netlist and activity give
30.231 mW (+0.09%). The flow's extraction holds about 2% more switched
capacitance, which shows in the clock tree and logic columns below. The last
0.03 mW comes from the clock pins, which the analysis runs at the clock's
rate while the testbench holds the partition's clocks for their first
0.37 us.

The placed partition has no clock tree, and its ideal clock nets have no
driving cell to carry their power, so the 4.9 mW of the tree is missing there.
Its clock gates carry the switching of the whole gated net instead of the
leaves behind them. Registers and logic, which the register changes of
release 2.1 act on, are within 2.6% and 1.4% of sign-off. The 40 largest
register groups are within 7.4% of sign-off, most within 4%, all of them
high, with ideal clocks and estimated wires.

Partition by unit
-----------------

In mW, final stage and placed stage of the estimate against sign-off.

==================  =========  =========  =========  =========  =========  =========  =========  =========
Unit                Registers  Registers  Tree       Tree       Logic      Logic      Total      Total
                    estimate   sign-off   estimate   sign-off   estimate   sign-off   estimate   placed
==================  =========  =========  =========  =========  =========  =========  =========  =========
u_ose_fft           5.508      5.493      1.098      1.076      1.471      1.451      8.076      7.151
u_subfilter_bank    3.972      3.962      0.618      0.605      2.373      2.345      6.982      6.483
u_llr_demap         2.535      2.535      0.564      0.555      1.886      1.864      4.989      4.615
u_carrier_loop      1.236      1.236      0.321      0.316      1.141      1.128      2.701      2.485
u_ose_ifft          1.403      1.399      0.163      0.160      0.742      0.733      2.308      2.184
(shared tree)       0.000      0.000      1.772      1.745      0.000      0.000      1.772      0.000
u_err_gen           0.634      0.634      0.186      0.184      0.522      0.516      1.345      1.218
u_sym_cdc           0.671      0.676      0.144      0.143      0.129      0.127      0.943      0.816
u_frame_sync        0.393      0.393      0.096      0.094      0.178      0.176      0.670      0.605
(top)               0.517      0.516      0.048      0.047      0.026      0.025      0.590      0.549
All                 16.869     16.844     5.033      4.947      8.481      8.381      30.416     26.124
==================  =========  =========  =========  =========  =========  =========  =========  =========

The sign-off totals by unit are those of the estimate within 1%, and the
largest register groups agree within 0.3% (``u_ose_fft`` ``window``
0.993 mW against 0.990 mW, ``u_ose_ifft`` ``pair_z`` 0.390 mW against
0.389 mW).

Top by unit
-----------

In mW, the top's own logic without the four partitions.

==================  =========  =========  =========  =========
Unit                Route      Final      Sign-off   Flops
==================  =========  =========  =========  =========
site_N              13.123     13.178     13.147     1,952
(shared tree)       3.548      3.582      3.523      0
u_engine            2.710      2.714      2.700      1,331
u_rstgen            2.420      2.426      2.412      289
site_0 to site_3    5.507      5.508      5.505      0
u_clkgen            0.713      0.715      0.710      42
(no register load)  0.320      0.325      0.386      0
(top)               0.318      0.319      0.317      51
other units         0.543      0.544      0.541      325
All                 29.202     29.311     29.242     3,990
==================  =========  =========  =========  =========

The rows ``site_0`` to ``site_3`` hold the SRAM histories of each site, whose
5.41 mW is the same in all three runs.

Analysis in the router's timer
------------------------------

The analysis was first run in the router, as the other layout steps are. On
the final partition, with the same netlist, wires and activity, it gave
25.469 mW, 15.7% under sign-off. All of the difference is in the registers
(12.005 mW against 16.844 mW), and within them in the internal power of the
clock pin. The kit gives ``sg13g2_sdfrbpq_1``'s clock pin conditional power
tables and one table without a condition. The router's timer uses that table
only for the states that the conditions leave out, while sign-off adds it in
every state. A spare flop, whose data never changes, then costs 3.56 uW in the
router and 6.80 uW in sign-off. Since clock gating saves exactly this clock
pin power, the router would have halved every register saving. The analysis
therefore runs in OpenSTA, which adds the table as sign-off does. The router
still writes the stage's netlist and wires.

Checks
------

``make power-case`` runs the analysis on the partition's stage with an
activity file of another netlist (tests/cases/power_other), and the analysis
must refuse it. CI runs it on the placed partition. On the final one it
printed::

    power: 0 of 130859 cell pins annotated (0.0%, at least 95%)
    Error: power.tcl, 64 power: tests/cases/power_other/activity.saif reaches too few cell pins of carrier at final
    power-case: PASS, the annotation check refused another netlist's activity

The annotation check cannot catch an activity file of an earlier stage of the
same design. The placed partition's activity on the final netlist annotated
97.8% of the pins (the tree and the hold buffers were missing) and passed.
Each stage therefore simulates its own netlist.

Run times, with three threads at most:

==========================  ===========  ===========
Part                        ``carrier``  ``demod``
==========================  ===========  ===========
Netlist and wires           10 s         5 s
Workload build              6 s          4 s
Workload run                2 min 42 s   41 s
Analysis and table          25 s         29 s
Whole ``make`` target       3 min 49 s   about 1 min 20 s
==========================  ===========  ===========

Not checked: glitch power, which neither the estimate nor sign-off counts,
since both take their activity from a run without cell delays, and any stage
between placement and routing (``clock``), which the step accepts but was not
run.
