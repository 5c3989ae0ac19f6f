Release 3.3
===========

Release 3.3 is commit ``5f987bf``, release 3.2 with every history read of
an update judged against the epoch of the update's block, so that a carrier
``clk_smp`` reset during the reads no longer turns the block's samples into
zeros (:doc:`verification-reset-reads`). ``ID`` reads 0x5D15. Both levels
are built again from the sources on release 3.0's floorplan, outlines and
pins. A fresh clone of that commit, with an empty build folder and an empty
home, ran ``make signoff SIGNOFF_CORES=12`` from 08:03 to 08:50 (46 minutes
28 seconds). It synthesized both levels and took them to GDS (runs
carrier-16 and demod-31), ran the whole sign-off of ``carrier_taps8`` and
``demod_taps8`` with ``--record``, partition first, and ran every own check
beside and after them. Every step passed and make ended with status 0.
``make handoff`` then wrote the MANIFEST, which names release 3.3, the grade
of 150 MHz and both SIGNOFF PASS verdicts. The partition's final DEF is that
of release 3.2's carrier-15, and the top's is byte for byte that of the
trial in :doc:`demod-adp-skew`.

An earlier release run of this tree, at ``fa40e7a``, passed both sign-off
configurations but failed the own clock check on the top's clk_adp skew
(0.952 ns against 0.8). The clock stage's mend and its figures are in
:doc:`demod-adp-skew`.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_taps8: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 283 s
   PASS  rtl          7 of 7 items passed, 504 s
   PASS  lvs          13 of 13 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1873 s
   figures: bench_llr_mbps=1500.2 bench_cycles=12000 synth_cells=22597 power_mw=169.63 period_ns=6.666 setup_slack_ns=0 hold_slack_ns=0.06114

The own checks:

.. code-block:: text

   lef: PASS, outline SIZE 1272 BY 888.3 and 309 shapes of 234 pins equal to the reference
   lef: PASS, outline ( 0 0 ) ( 5750880 1202040 ) and 244 shapes of 243 pins equal to the reference
   check: carrier floorplan in build/carrier/placed.def
   17 passed, 0 failed
   check: demod floorplan in build/demod/placed.def
   27 passed, 0 failed
   floorplan-case: PASS, the turned seed table was found
   four_state PASS: 5 passed, 0 failed
   latency: PASS
   multicycle_case PASS: test gaps
   settings_copy_case PASS
   scan_shift PASS: 2 levels passed, 0 failed
   carrier  passed  8 chains of 549 to 557 flops
   demod    passed  8 chains of 2820 to 2859 flops
   antenna: PASS, no marker in any layout
   21 passed, 0 failed
   error_power_case PASS: unit bench and test workload, real unit and a window of 255 words
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: pass sum VDD 0.085 + 0.219 = 0.304% (at most 3.0%)
   ir: pass sum VSS 0.093 + 0.201 = 0.294% (at most 3.0%)

The "21 passed" line is the side-by-side comparison with release 2.0 on the
12 bench runs and nine directed cases, with the reference given this
release's ``ID``, its power register set aside and the RTL of the three
mends. Its bad inputs were caught beside it. ``make mend-cases``, which runs
the cases of the mended faults on this tree and on the RTL before each mend,
is not part of make signoff. It passed on this tree's RTL
(:doc:`verification-reset-reads`).

Targets
-------

==============================================  ======================  ==========================================
Target                                          Required                Release 3.3
==============================================  ======================  ==========================================
setup, slow corner, 5% OCV, partition           0 ns or more            +0.460 ns
setup, top, both modes, every corner            0 ns or more            0 ns, a lockup latch that borrows
hold, fast corner, partition and top            0 ns or more            +0.056 and +0.061 ns
flat setup and hold, functional                 0 ns or more            0 and +0.033 ns
flat hold, shift                                0 ns or more            +0.054 ns
clock-pair slack table                          no negative slack       none negative
insertion, pin to sink                          5.1 ns at most          4.979 ns
skew within a partition                         0.6 ns at most          0.121 ns (clk_smp), 0.078 ns (clk_sym)
skew across, clk_smp, clk_sym, clk_adp          0.8 ns at most          0.496, 0.582, 0.380 ns
clk_smp to clk_sym and clk_adp at crossings     0.8 ns at most          0.438, 0.331 ns
static IR drop, each level                      1.5% at most            0.093% and 0.219%
static IR drop, summed                          3% at most              0.304% (VDD), 0.294% (VSS)
outline and pins                                3.0 references          equal
throughput, four carriers at 32-APSK            1,500 Mb/s at least     1,500.2 Mb/s
carrier loop and update latency                 6 clk_sym, 84 clk_adp   6 and 42
power on the workload, partition and top        recorded                35.219 and 169.627 mW
coverage, lines and branches                    90%                     100% and 100% at both levels
mutants, all and control                        85% and 70%             partition 100% and 85%, top 90% and 100%
cells, partition and top's own                  78,000 and 39,000       39,501 and 22,597
==============================================  ======================  ==========================================

The top's setup figure, and the flat one, is the lockup latch
``scan_lockup_2_2``, whose data from ``u_carrier0``'s ``scan_out[2]``
arrives 0.091 ns after it opens on the falling edge of ``clk_smp``, of up to
3.32 ns that it may borrow (``scan_lockup_7_3`` borrows 0.021 ns). The paths
from the two latches into the next partition's scan input have 1.73 and
1.76 ns to spare in a separate timing session on sign-off's extraction. The
next latch, ``scan_lockup_0_2``, borrows nothing and has +0.105 ns, and the
first functional path has +0.122 ns from ``smp0_valid``
(:doc:`demod-adp-skew`). The top's mutants were drawn anew
and survivors 2, 5 and 7 remain, shown equivalent in earlier releases.

Against release 3.2
-------------------

=========================================  ============  ============
Figure                                     3.2           3.3
=========================================  ============  ============
top's cells, synthesized                   22,297        22,597
top's registers, sign-off size             4,977         5,035
partition's cells, synthesized             39,501        39,501
top's setup, sign-off                      +0.028 ns     0 ns
top's first functional setup path          +0.163 ns     +0.122 ns
top's hold, sign-off                       +0.068 ns     +0.061 ns
flat hold, functional                      +0.068 ns     +0.033 ns
insertion, latest sink                     4.766 ns      4.979 ns
clk_adp skew across the hierarchy          0.613 ns      0.380 ns
clk_smp to clk_adp at crossings            0.632 ns      0.331 ns
partition power                            35.219 mW     35.219 mW
top with four partitions                   168.958 mW    169.627 mW
top's own power                            28.082 mW     28.751 mW
=========================================  ============  ============

The mend keeps the epoch start and word count of the reported block, 17
bits a site. Sign-off's size check counts 300 cells and 58 registers more
than in release 3.2. The
clock stage now delays the west site's own clk_adp registers, which moved
the clk_adp figures and the latest insertion.

Clock-pair slack table
----------------------

Flat timing of the top with its four partitions, on sign-off's extraction of
both levels (``make flat-timing``), at the slow corner in the functional
mode. Setup and hold are the worst slack in ns, and each count is the number
of timed endpoints:

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.000     25062     0.195     25062
   func   slow   clk_smp  clk_sym      1.583       403     0.406       403
   func   slow   clk_smp  clk_adp      0.489       369     0.384       369
   func   slow   clk_smp  clk_cfg      5.293        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      0.286       132     0.357       132
   func   slow   clk_sym  clk_sym      0.828     13114     0.218     13114
   func   slow   clk_sym  clk_adp      6.353       390     0.461       390
   func   slow   clk_sym  llr_clk      3.590       108     1.664       108
   func   slow   clk_adp  clk_smp      1.902       359     0.509       359
   func   slow   clk_adp  clk_sym      8.319       623     0.451       623
   func   slow   clk_adp  clk_adp      1.634      5867     0.249      5867
   func   slow   clk_adp  clk_cfg     25.185        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      4.168        16         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     21.098        87         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     20.741       490     0.383       490

The whole table for six sessions is in build/owncheck/flat-demod/slack.txt
after ``make flat-timing``.

What failed or was not checked
------------------------------

The first release run at ``fa40e7a`` failed the own clock check, as above,
and was not kept. ``make mend-cases`` ran outside make signoff. The case
``reset_reads`` ran in sign-off's bench runs of this release at 6.666 ns,
and at 7.518 ns only in the runs of its own record.
Sign-off's DRC leaves out the density rules and reads the SRAMs and, at the
top, the partitions as black boxes. The flat hold figure of +0.033 ns is at
the fast corner, half that of release 3.2.
