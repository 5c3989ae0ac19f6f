Release 3.1
===========

Release 3.1 is commit ``bb60341``, release 3.0 with an error power monitor
in each site, made as an all-layer ECO on release 3.0's routed top
(:doc:`eco-3.1`). A fresh clone of that commit, with an empty build folder
and an empty home, ran ``make signoff SIGNOFF_CORES=12`` from 00:48 to
02:34. It synthesized both levels of release 3.0 and took them to GDS (runs
carrier-14 and demod-26 again, byte for byte), applied the ECO to the routed
top (run eco31-2), ran the whole sign-off of ``carrier_taps8`` and
``demod_eco31`` with ``--record``, partition first, and ran every own check
beside and after them on the ECO top and the patched copy of the sources.
Every step passed and make ended with status 0. ``make handoff`` then wrote
the MANIFEST, which names release 3.1, the grade of 150 MHz and both SIGNOFF
PASS verdicts, with the ECO top's GDS, netlist and SPEF and the partition's
views of this run.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_eco31: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       5 of 5 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  gatesim      24 of 24 items passed, 419 s
   PASS  drc          3 of 3 items passed, 4123 s
   PASS  lvs          13 of 13 items passed, 1093 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: cells_added 2361, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 4709

The own checks:

.. code-block:: text

   lef: PASS, outline SIZE 1272 BY 888.3 and 309 shapes of 234 pins equal to the reference
   lef: PASS, outline ( 0 0 ) ( 5750880 1202040 ) and 244 shapes of 243 pins equal to the reference
   check: demod floorplan in build/eco/demod/final.def
   27 passed, 0 failed
   floorplan-case: PASS, the turned seed table was found
   four_state PASS: 5 passed, 0 failed
   loop_latency_cycles 6 update_latency_max_cycles 42
   multicycle_case PASS: test gaps
   settings_copy_case PASS
   scan_shift PASS: 2 levels passed, 0 failed
   demod    passed  8 chains of 2818 to 2865 flops
   antenna: PASS, no marker in any layout
   side-by-side: 18 passed, 0 failed
   unit bench, 255 words     failed, as it must
   workload, 255 words        failed, as it must
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: pass sum VDD 0.106 + 0.218 = 0.324% (at most 3.0%)
   ir: pass sum VSS 0.093 + 0.201 = 0.293% (at most 3.0%)

The side-by-side line is the comparison of the patched RTL with this tree's
3.0 RTL on the 12 bench runs and six directed cases. The comparison with
release 2.0 (17 runs) and both sets of bad inputs passed beside it. The
floorplan check held the ECO top to its start: every macro in its place and
orientation, 8 chains of 4,898 scan flops. The power workload ran at the
grade's period (1,500.2 Mb/s).

The first release run, from commit ``9b652f4``, stopped at sign-off's power
and IR drop checks of ``demod_eco31``, which passed every other check but
DRC, still running when the run was stopped. The locked limits name the
workload ``test=workload``, and the bench runs of ``demod_eco31`` carried the
patched cases' path in their plusargs, so no run had that name. Commit
``bb60341`` gives the runs their plain names, and the patched bench reads the
patched cases unless told otherwise. A trial then gave 167.02 mW and passed
IR drop, and this run followed.

Targets
-------

==============================================  ======================  ==========================================
Target                                          Required                Release 3.1
==============================================  ======================  ==========================================
setup, slow corner, 5% OCV, partition           0 ns or more            +0.634 ns
setup, top, both modes, every corner            0 ns or more            +0.144 ns
hold, fast corner, partition and top            0 ns or more            +0.041 and +0.076 ns
flat setup and hold, functional                 0 ns or more            +0.144 and +0.018 ns
flat hold, shift                                0 ns or more            +0.034 ns
clock-pair slack table                          no negative slack       none negative
insertion, pin to sink                          5.1 ns at most          4.522 ns
skew within a partition                         0.6 ns at most          0.117 ns (clk_smp), 0.097 ns (clk_sym)
skew across, clk_smp, clk_sym, clk_adp          0.8 ns at most          0.503, 0.570, 0.586 ns
clk_smp to clk_sym and clk_adp at crossings     0.8 ns at most          0.286, 0.531 ns
static IR drop, each level                      1.5% at most            0.106% and 0.218%
static IR drop, summed                          3% at most              0.324% (VDD), 0.293% (VSS)
outline and pins                                3.0 references          equal
start cells moved or removed                    none                    0 and 0
cells added                                     3,039 at most           2,361
throughput, four carriers at 32-APSK            1,500 Mb/s at least     1,500.2 Mb/s
carrier loop and update latency                 6 clk_sym, 84 clk_adp   6 and 42
power on the workload, partition and top        recorded                35.102 and 167.023 mW
coverage, lines and branches                    90%                     100% and 100% at both levels
mutants, all and control                        85% and 70%             partition 100% and 85%, top 90% and 100%
cells, partition and top's own                  78,000 and 39,000       39,572 and 21,566
==============================================  ======================  ==========================================

The bound on cells added is 1.5 times the change's synthesized size, the
patched top's 2,026 cells over release 3.0's. The top's setup and flat setup
figure is ``site_2``'s reset pipeline from the west region, a path of start
cells and start nets, whose wires kept their length while their extracted
capacitance rose by 6 to 31% among the rerouted nets (:doc:`eco-3.1`). The
flat hold figure is still ``scan_in[0]`` into a west flop in the functional
mode, as in 3.0, where it read +0.013 ns.

Clock-pair slack table
----------------------

Flat timing of the ECO top with its four partitions, on sign-off's
extraction of both levels (``make flat-timing``). Setup and hold are the
worst slack in ns, and each count is the number of timed endpoints:

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.144     24906     0.210     24906
   func   slow   clk_smp  clk_sym      1.639       430     0.278       430
   func   slow   clk_smp  clk_adp      0.842       290     0.345       290
   func   slow   clk_smp  clk_cfg      5.592        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      3.423       148     0.369       148
   func   slow   clk_sym  clk_sym      1.055     13123     0.217     13123
   func   slow   clk_sym  clk_adp      6.771       297     0.457       297
   func   slow   clk_sym  llr_clk      4.023       108     1.369       108
   func   slow   clk_adp  clk_smp      0.252       364     0.453       364
   func   slow   clk_adp  clk_sym      8.414       587     0.345       587
   func   slow   clk_adp  clk_adp      1.800      5754     0.293      5754
   func   slow   clk_adp  clk_cfg     24.217        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      5.060        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     23.622        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     21.456       490     0.360       490
   func   typ    clk_smp  clk_smp      1.533     24906     0.151     24906
   func   typ    clk_smp  clk_sym      2.124       430     0.181       430
   func   typ    clk_smp  clk_adp      1.555       290     0.197       290
   func   typ    clk_smp  clk_cfg      6.002        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_sym  clk_smp      4.629       148     0.208       148
   func   typ    clk_sym  clk_sym      5.607     13123     0.189     13123
   func   typ    clk_sym  clk_adp      9.174       297     0.260       297
   func   typ    clk_sym  llr_clk      5.202       108     0.798       108
   func   typ    clk_adp  clk_smp      1.365       364     0.257       364
   func   typ    clk_adp  clk_sym     10.310       587     0.211       587
   func   typ    clk_adp  clk_adp      2.092      5754     0.171      5754
   func   typ    clk_adp  clk_cfg     25.270        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_smp      5.669        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_cfg  clk_adp     24.848        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.271       490     0.202       490
   func   fast   clk_smp  clk_smp      2.092     24906     0.018     24906
   func   fast   clk_smp  clk_sym      2.399       430     0.085       430
   func   fast   clk_smp  clk_adp      1.931       290     0.075       290
   func   fast   clk_smp  clk_cfg      6.247        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.289       148     0.129       148
   func   fast   clk_sym  clk_sym      8.218     13123     0.076     13123
   func   fast   clk_sym  clk_adp     10.529       297     0.114       297
   func   fast   clk_sym  llr_clk      5.816       108     0.489       108
   func   fast   clk_adp  clk_smp      1.979       364     0.152       364
   func   fast   clk_adp  clk_sym     11.302       587     0.137       587
   func   fast   clk_adp  clk_adp      2.237      5754     0.079      5754
   func   fast   clk_adp  clk_cfg     25.817        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_smp      6.010        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_cfg  clk_adp     25.509        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.707       490     0.113       490
   shift  slow   clk_smp  clk_smp     16.039     46101     0.210     46101
   shift  typ    clk_smp  clk_smp     17.053     46101     0.151     46101
   shift  fast   clk_smp  clk_smp     17.662     46101     0.034     46101

Against release 3.0
-------------------

==========================================  ===================  ===================
Figure                                      3.0                  3.1
==========================================  ===================  ===================
top power with partitions (mW)              165.693              167.023
top's own power (mW)                        25.285               26.614
top setup, slow (ns)                        +0.417               +0.144
top hold, fast (ns)                         +0.079               +0.076
top IR drop                                 0.218%               0.218%
top's own cells, synthesized                19,554               21,566
top registers                               4,721                4,895
top placed cells                            30,555               32,920
top cell area (um2)                         552,227              584,380
flat setup, functional, slow (ns)           +0.248               +0.144
flat hold, functional, fast (ns)            +0.013               +0.018
flat hold, shift, fast (ns)                 +0.029               +0.034
skew across the hierarchy, slow (ns)        0.471, 0.508, 0.582  0.503, 0.570, 0.586
largest insertion, slow (ns)                4.443                4.522
scan flops in the top's chains              4,714                4,898
mutants, top                                90%, 95%             90%, 100%
==========================================  ===================  ===================

The monitors add 1.330 mW, within the plan's 1.2 to 1.5 mW. The new
``clk_sym`` flops are that clock's latest sinks, which raises its skew
across the hierarchy by 0.062 ns and the largest insertion by 0.079 ns. The
partition's figures are those of release 3.0.

What went unchecked: sign-off's DRC leaves out the density rules and reads
the SRAMs and, at the top, the partitions as black boxes. The floorplan
check's SRAM facing test, which judges the placed top, passes ``u_seed1``
only because the mean place of the cells on its pins is pulled north by the
clock net's many flops. Traced through buffers, that table's logic lies
south of it (y about 213 um) while its pins face north. The ECO top is held
to its start's macro places and orientations instead. The sign-off bench
reads ``ERROR_POWER`` only of carriers whose equalizer does not adapt, and
no top-level window reaches zero or 0x8000, which the unit bench covers.
