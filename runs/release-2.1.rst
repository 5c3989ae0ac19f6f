Release 2.1
===========

Release 2.1 is commit ``192111b``, the 150 MHz grade with its dynamic power
recovered by clock gating. A fresh clone of that commit, with an empty build
folder and an empty home, ran ``make signoff SIGNOFF_CORES=10`` from 12:15 to
13:49. It synthesized both levels, took the partition (run carrier-13) and
the top (run demod-25) to GDS, ran the whole sign-off of each with
``--record``, partition first, and ran every own check beside and after
them. Every step passed and make ended with status 0. Both layouts are byte
for byte those of the runs in :doc:`power-partition-gating` and
:doc:`power-top-gating`.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier150lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod150lp: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3683 s
   PASS  lvs          13 of 13 items passed, 1062 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The own checks:

.. code-block:: text

   lef: PASS, outline SIZE 1147.68 BY 797.58 and 303 shapes of 234 pins equal to the reference
   lef: PASS, outline ( 0 0 ) ( 5253600 1111320 ) and 244 shapes of 243 pins equal to the reference
   check: carrier floorplan, 17 passed, 0 failed (utilization 57.8%, outline 1147.68 x 797.58 um)
   check: demod floorplan, 27 passed, 0 failed (channels 29.76 um, outline 5253.60 x 1111.32 um)
   four_state PASS: 5 passed, 0 failed
   loop_latency_cycles 6 update_latency_max_cycles 34
   multicycle_case PASS: test gaps
   scan_shift PASS: 2 levels passed, 0 failed
   antenna: PASS, no marker in any layout
   17 passed, 0 failed
   side-by-side: bad input caught by 3 of 3 runs, as it must be
   side-by-side: bad input caught by 1 of 3 runs, as it must be
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: PASS

The three side-by-side lines are the comparison on the bench's 12 runs,
``regs``, ``disable`` and the three directed cases, then its bad copies: the
FFT's hold registers loading a cycle late, caught by every run, and the
settings copies loading a cycle late, caught by ``last_write`` alone. The
workload ran at the grade's period (1,500.2 Mb/s), and power and IR drop
take their activity from it. Power is 25.112 mW a partition, against the
goal of 27.0 mW, and 124.457 mW for the top with its four partitions, against
134.0 mW. The static drop is 0.092% (VDD) and 0.086% (VSS) in the partition
and 0.147% and 0.135% in the top, 0.240% and 0.221% summed.

``make handoff`` then collected the views with their MANIFEST, which names
release 2.1, the grade of 150 MHz and both SIGNOFF PASS verdicts. It records
the tree as modified, because ``--record`` rewrote runs/signoff.csv in the
clone. That file was committed after the release with the rows of
carrier150lp and demod150lp alone, since the configurations of release 2.0
are no longer on this tree.

Targets
-------

=========================================  ======================  ==================================================
Target                                     Required                Release 2.1
=========================================  ======================  ==================================================
power, partition, workload, typical        27.0 mW at most         25.112 mW
power, top with four partitions            134.0 mW at most        124.457 mW
``clk_smp`` period, slow corner, 5% OCV    6.666 ns                met at both levels
setup slack, partition                     0 ns or more            +0.669 ns
setup slack, top                           0 ns or more            +0.378 ns
hold slack, fast corner                    0 ns or more            partition +0.058 ns, top +0.064 ns
flat setup and hold                        0 ns or more            setup +0.405 ns, hold +0.031 ns, shift +0.031 ns
LLR throughput                             1,500 Mb/s              1,500.2 Mb/s
carrier loop latency                       6 ``clk_sym``           6
update latency                             84 ``clk_adp``          34 at most (0.91 us)
skew within a partition                    0.6 ns                  0.069 ns
skew of one clock across the hierarchy     0.8 ns                  0.362, 0.372, 0.557 ns
skew, ``clk_smp`` to a divided clock       0.8 ns                  0.222 ns (``clk_sym``), 0.432 ns (``clk_adp``)
insertion delay, pin to sink               5.1 ns                  3.894 ns at most
static IR drop, each level                 1.5%                    partition 0.092%, top 0.147%
static IR drop, summed                     3%                      0.240%
partition utilization, placed              58% within one point    57.8% (59.1% final)
channels                                   30 um                   29.76 um
outlines and pins                          those of release 1.1    equal
line and branch coverage                   90%                     100% and 100%, 100% and 99.9%
mutants, all and control                   85%, 70%                partition 100%, 90%, top 90%, 70%
cells                                      54,000 and 42,000       33,103 and 17,416
=========================================  ======================  ==================================================

The skews of one clock are ``clk_smp``, ``clk_sym`` and ``clk_adp`` in that
order, all at the slow corner, which binds each figure. The latest
``clk_adp`` sink is a settings register behind its site's write gate
(``site_2.u_settings.train[13]``, 3.894 ns), and the latest ``clk_sym`` sink
a settings copy behind its copy gate (3.783 ns).

Power against release 2.0
-------------------------

From each release's sign-off power check, at the typical corner on the
workload at 6.666 ns, by class, in mW (``scripts/power_table``):

=========================  ======  ======  ======  ======
Class                      Partition       Top's own logic
-------------------------  --------------  --------------
\                          2.0     2.1     2.0     2.1
=========================  ======  ======  ======  ======
Registers                  16.844  13.388  12.634  9.139
Clock gates                0.033   0.078   0.127   0.136
Clock tree                 4.947   3.974   9.020   7.437
Logic                      8.381   7.672   2.051   1.887
SRAMs                      none    none    5.409   5.409
Total                      30.204  25.112  29.242  24.009
=========================  ======  ======  ======  ======

The top as signed off, with four partitions, went from 150.1 to 124.457 mW,
17.1% less. By unit of the partition, in mW:

====================  ======  ======
Unit                  2.0     2.1
====================  ======  ======
``u_ose_fft``         8.020   4.126
``u_subfilter_bank``  6.933   6.990
``u_llr_demap``       4.957   4.892
``u_carrier_loop``    2.682   2.609
``u_ose_ifft``        2.292   2.040
shared clock tree     1.745   1.414
``u_err_gen``         1.337   1.300
``u_sym_cdc``         0.946   0.568
``u_frame_sync``      0.665   0.679
partition ports       0.588   0.462
====================  ======  ======

And of the top's own logic, the units that changed, in mW:

======================================  ======  ======
Unit                                    2.0     2.1
======================================  ======  ======
shared clock tree                       5.785   5.030
``site_N.u_settings`` (four sites)      3.053   0.502
``u_engine`` with its rings and gates    2.634   0.829
``site_N.u_samples``                    5.218   4.903
======================================  ======  ======

Against release 2.0
-------------------

==========================================  ===================  ===================
Figure                                      2.0                  2.1
==========================================  ===================  ===================
partition power (mW)                        30.2                 25.112
top power with partitions (mW)              150.1                124.457
partition setup, slow (ns)                  +0.595               +0.669
partition hold, fast (ns)                   +0.050               +0.058
partition IR drop                           0.106%               0.092%
partition cells, synthesized                33,775               33,103
partition utilization, placed and final     58.5%, 60.1%         57.8%, 59.1%
top setup, slow (ns)                        +0.824               +0.378
top hold, fast (ns)                         +0.074               +0.064
top IR drop                                 0.178%               0.147%
top placed cells                            28,158               27,067
top cell area (um2)                         474,052              467,702
flat setup, functional, slow (ns)           +0.594               +0.405
flat hold, functional, fast (ns)            +0.074               +0.031
flat hold, shift, fast (ns)                 +0.074               +0.031
skew across the hierarchy, slow (ns)        0.448, 0.519, 0.281  0.362, 0.372, 0.557
largest insertion, slow (ns)                3.606                3.894
clock gates, partition and top              14 and 14            24 and 27
mutants, partition                          96.7%, 85%           100%, 90%
mutants, top                                93.3%, 70%           90%, 70%
==========================================  ===================  ===================

The 2.0 figures are those of its release run. The top's setup margin fell by
0.45 ns, and flat hold by 0.043 ns to +0.031 ns on a ``clk_smp`` to
``clk_sym`` path at the fast corner. Both stay positive, and no figure came
near its limit that was not near it in 2.0.

Flat slack by clock pair
------------------------

``make flat-timing`` on the release runs (sign-off's extraction), in ns. A
pair bounded by ``set_max_delay`` has no hold check, since each of its paths
ends at a synchronizer or at data that a synchronized handshake holds.

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.405     16200     0.203     16200
   func   slow   clk_smp  clk_sym      1.690       416     0.189       416
   func   slow   clk_smp  clk_adp      0.770       258     0.328       258
   func   slow   clk_smp  clk_cfg      5.400        14         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      3.966       123     0.380       123
   func   slow   clk_sym  clk_sym      0.741     12760     0.232     12760
   func   slow   clk_sym  clk_adp      7.455       261     0.427       261
   func   slow   clk_sym  llr_clk      4.472       108     1.316       108
   func   slow   clk_adp  clk_smp      0.795       344     0.382       344
   func   slow   clk_adp  clk_sym      9.819       596     0.329       596
   func   slow   clk_adp  clk_adp      1.765      4229     0.200      4229
   func   slow   clk_adp  clk_cfg     25.002        26         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      4.895        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     23.704        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     21.693       490     0.321       490
   func   typ    clk_smp  clk_smp      1.509     16200     0.151     16200
   func   typ    clk_smp  clk_sym      2.152       416     0.092       416
   func   typ    clk_smp  clk_adp      1.484       258     0.185       258
   func   typ    clk_smp  clk_cfg      5.927        14         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_sym  clk_smp      4.938       123     0.224       123
   func   typ    clk_sym  clk_sym      5.430     12760     0.176     12760
   func   typ    clk_sym  clk_adp      9.591       261     0.240       261
   func   typ    clk_sym  llr_clk      5.430       108     0.801       108
   func   typ    clk_adp  clk_smp      1.711       344     0.216       344
   func   typ    clk_adp  clk_sym     11.056       596     0.218       596
   func   typ    clk_adp  clk_adp      2.067      4229     0.132      4229
   func   typ    clk_adp  clk_cfg     25.696        26         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_smp      5.618        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_cfg  clk_adp     24.892        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.411       490     0.174       490
   func   fast   clk_smp  clk_smp      2.111     16200     0.077     16200
   func   fast   clk_smp  clk_sym      2.427       416     0.031       416
   func   fast   clk_smp  clk_adp      1.877       258     0.112       258
   func   fast   clk_smp  clk_cfg      6.211        14         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.473       123     0.121       123
   func   fast   clk_sym  clk_sym      8.137     12760     0.085     12760
   func   fast   clk_sym  clk_adp     10.813       261     0.127       261
   func   fast   clk_sym  llr_clk      5.963       108     0.502       108
   func   fast   clk_adp  clk_smp      2.202       344     0.137       344
   func   fast   clk_adp  clk_sym     11.754       596     0.130       596
   func   fast   clk_adp  clk_adp      2.224      4229     0.064      4229
   func   fast   clk_adp  clk_cfg     26.059        26         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_smp      6.031        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_cfg  clk_adp     25.530        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.804       490     0.100       490
   shift  slow   clk_smp  clk_smp     16.072     35445     0.189     35445
   shift  typ    clk_smp  clk_smp     17.176     35445     0.092     35445
   shift  fast   clk_smp  clk_smp     17.778     35445     0.031     35445

Not checked in this run: the density rules, which sign-off's DRC leaves out,
the insides of the SRAMs and, in the top's DRC, the partitions, which are
black boxes there and signed off on their own. Sign-off's comparison of the
final netlists with the RTL rests on 20,000 random cycles where its proof was
incomplete, for 841 of 10,120 compare points in the partition and 28 of
14,905 in the top. The side-by-side comparison runs at zero delay on the
stimulus of its 17 runs only, and a settings copy that loads one
``clk_sym`` cycle late passes the testbench and every run of the comparison
but ``last_write``.
