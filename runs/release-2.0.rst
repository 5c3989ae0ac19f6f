Release 2.0
===========

Release 2.0 is commit ``275d4ab``, the 150 MHz grade. A fresh clone of that
commit, with an empty build folder and an empty home, ran
``make signoff SIGNOFF_CORES=10`` from 07:44 to 09:15. It synthesized both
levels, took the partition (run carrier-11) and the top (run demod-22) to GDS,
ran the whole sign-off of each with ``--record``, partition first, and ran
every own check beside and after them. Every step passed and make ended with
status 0. Both layouts are byte for byte those of the runs in
:doc:`grade-scan-hop` and :doc:`grade-port-hold`, whose figures they confirm.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3974 s
   PASS  lvs          13 of 13 items passed, 999 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The own checks:

.. code-block:: text

   lef: PASS, outline SIZE 1147.68 BY 797.58 and 303 shapes of 234 pins equal to the reference
   lef: PASS, outline ( 0 0 ) ( 5253600 1111320 ) and 244 shapes of 243 pins equal to the reference
   check: carrier floorplan, 17 passed, 0 failed (utilization 58.5%, outline 1147.68 x 797.58 um)
   check: demod floorplan, 27 passed, 0 failed (channels 29.76 um, outline 5253.60 x 1111.32 um)
   four_state PASS: 5 passed, 0 failed
   loop_latency_cycles 6 update_latency_max_cycles 34
   multicycle_case PASS: test gaps
   scan_shift PASS: 2 levels passed, 0 failed
   antenna: PASS, no marker in any layout
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: PASS

Every bench run of both configurations ran at the grade's period, which
sign-off takes from the first clock of each design file. The workload's run
at the top gave:

.. code-block:: text

   test workload from tests/cases, clk_smp period 6.666 ns
   FIGURE llr_mbps 1500.2

Power and IR drop take their activity from that run, at 150 MHz: 30.2 mW for
each partition and 150.1 mW for the top, and a static drop of 0.106% (VDD)
and 0.105% (VSS) in the partition and 0.178% and 0.163% in the top, 0.284%
and 0.268% summed.

``make handoff`` then collected the 20 views with their MANIFEST, which
names release 2.0, the grade of 150 MHz and both SIGNOFF PASS verdicts. It
records the tree as modified, because ``--record`` rewrote runs/signoff.csv
in the clone. That file was committed after the release with the 150 MHz
rows alone, since the configurations of releases 1.0 and 1.1 are no longer
on this tree. The pending list held the grade's catch-all row at this
commit, under which nothing failed, and it was emptied right after.

Targets
-------

=========================================  ======================  =================================================
Target                                     Required                Release 2.0
=========================================  ======================  =================================================
``clk_smp`` period, slow corner, 5% OCV    6.666 ns                met at both levels
setup slack, partition                     0 ns or more            +0.595 ns
setup slack, top                           0 ns or more            +0.824 ns
hold slack, fast corner                    0 ns or more            partition +0.050 ns, top +0.074 ns
flat setup and hold                        0 ns or more            setup +0.594 ns, hold +0.074 ns, shift +0.074 ns
LLR throughput                             1,500 Mb/s              1,500.2 Mb/s
carrier loop latency                       6 ``clk_sym``           6
update latency                             84 ``clk_adp``          34 at most (0.91 us)
skew within a partition                    0.6 ns                  0.113 ns
skew of one clock across the hierarchy     0.8 ns                  0.448, 0.519, 0.281 ns
skew, ``clk_smp`` to a divided clock       0.8 ns                  0.356 ns (``clk_sym``), 0.237 ns (``clk_adp``)
insertion delay, pin to sink               5.1 ns                  3.606 ns at most
static IR drop, each level                 1.5%                    partition 0.106%, top 0.178%
static IR drop, summed                     3%                      0.284%
partition utilization, placed              58% within one point    58.5% (60.1% final)
channels                                   30 um                   29.76 um
outlines and pins                          those of release 1.1    equal
line and branch coverage                   90%                     100% and 100%, 100% and 99.9%
mutants, all and control                   85%, 70%                partition 96.7%, 85%, top 93.3%, 70%
cells                                      54,000 and 42,000       33,775 and 18,500
=========================================  ======================  =================================================

The skews of one clock are ``clk_smp``, ``clk_sym`` and ``clk_adp`` in that
order, all at the slow corner, which binds each figure. The latest sink of
``clk_smp`` is a lockup latch, ``scan_lockup_7_4``, at 3.527 ns.

Against release 1.1
-------------------

==========================================  ===================  ===================
Figure                                      1.1 (133 MHz)        2.0 (150 MHz)
==========================================  ===================  ===================
partition setup, slow (ns)                  +1.059               +0.595
partition hold, fast (ns)                   +0.037               +0.050
partition power (mW)                        28.0                 30.2
partition IR drop                           0.094%               0.106%
partition cells, synthesized                33,556               33,775
partition utilization, placed and final     58.3%, 59.9%         58.5%, 60.1%
top setup, slow (ns)                        0.000 (latch)        +0.824
top hold, fast (ns)                         +0.070               +0.074
top power (mW)                              139.9                150.1
top IR drop                                 0.165%               0.178%
top placed cells                            28,887               28,158
top cell area (um2)                         485,082              474,052
flat setup, functional, slow (ns)           0.000 (latch)        +0.594
flat hold, functional, fast (ns)            +0.070               +0.074
flat hold, shift, fast (ns)                 +0.053               +0.074
skew across the hierarchy, slow (ns)        0.413, 0.283, 0.181  0.448, 0.519, 0.281
largest insertion, slow (ns)                4.019                3.606
mutants, partition                          96.7%, 85%           96.7%, 85%
mutants, top                                93.3%, 75%           93.3%, 70%
==========================================  ===================  ===================

The 1.1 figures are those of its release run. Its top setup was a lockup
latch that borrowed 0.027 ns, and in 2.0 the latch paths keep at least
+0.824 ns. The worst setup of the grade is a sub-filter multiplier inside the
partition, and the top's worst is the data side of the lockup latch behind
``u_carrier0``'s scan output. The LLR outputs keep +4.630 ns of setup and
+0.346 ns of hold against ``llr_clk`` flat, and pass sign-off's port checks
in demod150.

Flat slack by clock pair
------------------------

``make flat-timing`` on the release runs (sign-off's extraction), in ns. A
pair bounded by ``set_max_delay`` has no hold check, since each of its paths
ends at a synchronizer or at data that a synchronized handshake holds.

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.594     16112     0.208     16112
   func   slow   clk_smp  clk_sym      1.811       424     0.365       424
   func   slow   clk_smp  clk_adp      0.912       298     0.351       298
   func   slow   clk_smp  clk_cfg      5.731        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      4.080       134     0.414       134
   func   slow   clk_sym  clk_sym      1.229     12902     0.209     12902
   func   slow   clk_sym  clk_adp      7.415       232     0.393       232
   func   slow   clk_sym  llr_clk      4.630       108     0.862       108
   func   slow   clk_adp  clk_smp      0.884       384     0.358       384
   func   slow   clk_adp  clk_sym      9.640       562     0.337       562
   func   slow   clk_adp  clk_adp      1.774      4202     0.295      4202
   func   slow   clk_adp  clk_cfg     24.314        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      5.078        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     22.354        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     22.196       490     0.402       490
   func   typ    clk_smp  clk_smp      1.802     16112     0.159     16112
   func   typ    clk_smp  clk_sym      2.275       424     0.216       424
   func   typ    clk_smp  clk_adp      1.577       298     0.197       298
   func   typ    clk_smp  clk_cfg      6.089        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_sym  clk_smp      5.001       134     0.216       134
   func   typ    clk_sym  clk_sym      5.655     12902     0.155     12902
   func   typ    clk_sym  clk_adp      9.575       232     0.186       232
   func   typ    clk_sym  llr_clk      5.544       108     0.574       108
   func   typ    clk_adp  clk_smp      1.770       384     0.219       384
   func   typ    clk_adp  clk_sym     11.016       562     0.192       562
   func   typ    clk_adp  clk_adp      2.085      4202     0.179      4202
   func   typ    clk_adp  clk_cfg     25.309        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_smp      5.723        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_cfg  clk_adp     24.096        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.710       490     0.231       490
   func   fast   clk_smp  clk_smp      2.250     16112     0.084     16112
   func   fast   clk_smp  clk_sym      2.541       424     0.119       424
   func   fast   clk_smp  clk_adp      1.941       298     0.108       298
   func   fast   clk_smp  clk_cfg      6.287        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.510       134     0.115       134
   func   fast   clk_sym  clk_sym      8.254     12902     0.079     12902
   func   fast   clk_sym  clk_adp     10.743       232     0.074       232
   func   fast   clk_sym  llr_clk      6.027       108     0.346       108
   func   fast   clk_adp  clk_smp      2.281       384     0.136       384
   func   fast   clk_adp  clk_sym     11.779       562     0.116       562
   func   fast   clk_adp  clk_adp      2.235      4202     0.084      4202
   func   fast   clk_adp  clk_cfg     25.842        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_smp      6.100        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_cfg  clk_adp     25.071        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.987       490     0.137       490
   shift  slow   clk_smp  clk_smp     16.522     35384     0.208     35384
   shift  typ    clk_smp  clk_smp     17.456     35384     0.155     35384
   shift  fast   clk_smp  clk_smp     17.941     35384     0.074     35384

Not checked in this run: the density rules, which sign-off's DRC leaves out,
the insides of the SRAMs and, in the top's DRC, the partitions, which are
black boxes there and signed off on their own. Sign-off's comparison of the
final netlists with the RTL rests on 20,000 random cycles where its proof was
incomplete, for 841 of 10,120 compare points in the partition and 28 of
14,893 in the top.
