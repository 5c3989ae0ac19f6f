Release 3.2
===========

Release 3.2 is commit ``680932c``, release 3.1 with two function faults
mended in the RTL: the frame synchronizer's miss count over a turned pilot
field, and the sites' sample history over a carrier's ``clk_smp`` reset
(:doc:`verification-3.2`). Both levels are built again from the sources,
with release 3.1's monitors folded into them, on release 3.0's floorplan,
outlines and pins. A fresh clone of that commit, with an empty build folder
and an empty home, ran ``make signoff SIGNOFF_CORES=12`` from 03:44 to 04:33
(48 minutes 53 seconds). It synthesized both levels and took them to GDS
(runs carrier-15 and demod-28), ran the whole sign-off of ``carrier_taps8``
and ``demod_taps8`` with ``--record``, partition first, and ran every own
check beside and after them. Every step passed and make ended with status 0.
``make handoff`` then wrote the MANIFEST, which names release 3.2, the grade
of 150 MHz and both SIGNOFF PASS verdicts. The top's layout is byte for byte
that of the trial in :doc:`demod-repair-buffers`.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_taps8: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  rtl          7 of 7 items passed, 484 s
   PASS  gatesim      24 of 24 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  lvs          13 of 13 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1899 s
   figures: bench_llr_mbps=1500.2 synth_cells=22297 power_mw=168.96 setup_slack_ns=0.027716 hold_slack_ns=0.067952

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
   demod    passed  8 chains of 2812 to 2850 flops
   antenna: PASS, no marker in any layout
   20 passed, 0 failed
   error_power_case PASS: unit bench and test workload, real unit and a window of 255 words
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: pass sum VDD 0.085 + 0.219 = 0.304% (at most 3.0%)
   ir: pass sum VSS 0.093 + 0.201 = 0.294% (at most 3.0%)

The "20 passed" line is the side-by-side comparison with release 2.0 on the
12 bench runs and eight directed cases, with the reference given this
release's ``ID``, its power register set aside and the RTL changes of the
mends. Its bad inputs were caught beside it. ``make mend-cases``, which runs
the new cases on this tree and on the RTL before the mends, is not part of
make signoff. It passed on this tree's RTL (:doc:`verification-3.2`).

Targets
-------

==============================================  ======================  ==========================================
Target                                          Required                Release 3.2
==============================================  ======================  ==========================================
setup, slow corner, 5% OCV, partition           0 ns or more            +0.460 ns
setup, top, both modes, every corner            0 ns or more            +0.028 ns
hold, fast corner, partition and top            0 ns or more            +0.056 and +0.068 ns
flat setup and hold, functional                 0 ns or more            +0.094 and +0.068 ns
flat hold, shift                                0 ns or more            +0.068 ns
clock-pair slack table                          no negative slack       none negative
insertion, pin to sink                          5.1 ns at most          4.766 ns
skew within a partition                         0.6 ns at most          0.121 ns (clk_smp), 0.078 ns (clk_sym)
skew across, clk_smp, clk_sym, clk_adp          0.8 ns at most          0.455, 0.582, 0.613 ns
clk_smp to clk_sym and clk_adp at crossings     0.8 ns at most          0.306, 0.632 ns
static IR drop, each level                      1.5% at most            0.093% and 0.219%
static IR drop, summed                          3% at most              0.304% (VDD), 0.294% (VSS)
outline and pins                                3.0 references          equal
throughput, four carriers at 32-APSK            1,500 Mb/s at least     1,500.2 Mb/s
carrier loop and update latency                 6 clk_sym, 84 clk_adp   6 and 42
power on the workload, partition and top        recorded                35.219 and 168.958 mW
coverage, lines and branches                    90%                     100% and 100% at both levels
mutants, all and control                        85% and 70%             partition 100% and 85%, top 86.7% and 100%
cells, partition and top's own                  78,000 and 39,000       39,501 and 22,297
==============================================  ======================  ==========================================

The top's setup figure is a shift path in the functional mode, from
``u_carrier0``'s ``scan_out[3]`` to the lockup latch ``scan_lockup_3_2``,
which opens on the falling edge of ``clk_smp``. The first functional path
has +0.163 ns (:doc:`demod-repair-buffers`). Flat timing, which times the
partitions' own netlists, puts the worst setup at +0.094 ns. The top's
mutant score fell from 90% to 86.7% with survivor 21 in the new blank test,
which no read can reach (:doc:`verification-3.2`).

Against release 3.1
-------------------

=========================================  ============  ============
Figure                                     3.1           3.2
=========================================  ============  ============
top's cells, synthesized                   21,566        22,297
top's registers                            4,905         4,977
partition's cells, synthesized             39,572        39,501
top's setup, sign-off                      +0.144 ns     +0.028 ns
top's hold, sign-off                       +0.076 ns     +0.068 ns
partition's setup, sign-off                +0.634 ns     +0.460 ns
insertion, latest sink                     4.522 ns      4.766 ns
clk_adp skew across the hierarchy          0.586 ns      0.613 ns
clk_smp to clk_adp at crossings            0.531 ns      0.632 ns
partition power                            35.102 mW     35.219 mW
top with four partitions                   167.023 mW    168.958 mW
=========================================  ============  ============

The epoch logic adds 731 cells to the synthesized top (21,580 to 22,311 by
the synthesis count), among them 72 registers, 18 a site for the epoch's
start and word count and the registered blank test. The clock figures rose with the top's new clock tree. Release
3.1 hung the monitors on branches added to 3.0's routed tree, while 3.2
builds the tree again for the whole top.

Clock-pair slack table
----------------------

Flat timing of the top with its four partitions, on sign-off's extraction of
both levels (``make flat-timing``). Setup and hold are the worst slack in
ns, and each count is the number of timed endpoints:

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.094     25051     0.200     25051
   func   slow   clk_smp  clk_sym      1.800       433     0.460       433
   func   slow   clk_smp  clk_adp      0.302       286     0.381       286
   func   slow   clk_smp  clk_cfg      5.556        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      3.660       150     0.300       150
   func   slow   clk_sym  clk_sym      0.828     13098     0.229     13098
   func   slow   clk_sym  clk_adp      7.721       320     0.363       320
   func   slow   clk_sym  llr_clk      3.713       108     1.548       108
   func   slow   clk_adp  clk_smp      0.839       351     0.649       351
   func   slow   clk_adp  clk_sym      9.156       609     0.402       609
   func   slow   clk_adp  clk_adp      1.770      5753     0.234      5753
   func   slow   clk_adp  clk_cfg     24.795        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      4.951        17         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     23.410        86         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     21.843       490     0.349       490
   func   typ    clk_smp  clk_smp      1.303     25051     0.178     25051
   func   typ    clk_smp  clk_sym      2.216       433     0.267       433
   func   typ    clk_smp  clk_adp      1.184       286     0.227       286
   func   typ    clk_smp  clk_cfg      5.996        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_sym  clk_smp      4.775       150     0.187       150
   func   typ    clk_sym  clk_sym      5.411     13098     0.148     13098
   func   typ    clk_sym  clk_adp      9.654       320     0.201       320
   func   typ    clk_sym  llr_clk      4.983       108     0.934       108
   func   typ    clk_adp  clk_smp      1.730       351     0.372       351
   func   typ    clk_adp  clk_sym     10.679       609     0.251       609
   func   typ    clk_adp  clk_adp      2.085      5753     0.140      5753
   func   typ    clk_adp  clk_cfg     25.571        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_smp      5.625        17         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_cfg  clk_adp     24.720        86         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.500       490     0.200       490
   func   fast   clk_smp  clk_smp      1.947     25051     0.085     25051
   func   fast   clk_smp  clk_sym      2.474       433     0.129       433
   func   fast   clk_smp  clk_adp      1.661       286     0.151       286
   func   fast   clk_smp  clk_cfg      6.228        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.325       150     0.117       150
   func   fast   clk_sym  clk_sym      8.113     13098     0.083     13098
   func   fast   clk_sym  clk_adp     10.749       320     0.104       320
   func   fast   clk_sym  llr_clk      5.688       108     0.601       108
   func   fast   clk_adp  clk_smp      2.159       351     0.209       351
   func   fast   clk_adp  clk_sym     11.525       609     0.142       609
   func   fast   clk_adp  clk_adp      2.227      5753     0.068      5753
   func   fast   clk_adp  clk_cfg     25.987        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_smp      5.980        17         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_cfg  clk_adp     25.468        86         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.865       490     0.120       490
   shift  slow   clk_smp  clk_smp     15.761     46245     0.200     46245
   shift  typ    clk_smp  clk_smp     16.970     46245     0.140     46245
   shift  fast   clk_smp  clk_smp     17.617     46245     0.068     46245

What was not run or checked
---------------------------

The DRC of sign-off leaves out the density rules, and reads the SRAMs and,
at the top, the partitions as black boxes, each partition being signed off
on its own. ``make mend-cases`` and the CI steps ran outside this run
(:doc:`verification-3.2`). The gaps of the verification of the mends are
listed in :doc:`verification-3.2`. No scripted ECO was run on the routed
top, since every target was met.
