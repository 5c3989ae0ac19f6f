Release 3.0
===========

Release 3.0 is commit ``d94ec26``, the eight-tap derivative of the 150 MHz
grade with the clock gating of release 2.1. A fresh clone of that commit,
with an empty build folder and an empty home, ran ``make signoff
SIGNOFF_CORES=12`` from 18:03 to 20:11. It synthesized both levels, took
the partition (run carrier-14) and the top (run demod-26) to GDS, ran the
whole sign-off of each with ``--record``, partition first, and ran every own
check beside and after them. Every step passed and make ended with status 0.
Both layouts are byte for byte those of :doc:`taps8-layout`.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod_taps8: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 5109 s
   PASS  lvs          13 of 13 items passed, 1436 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The own checks:

.. code-block:: text

   lef: PASS, outline SIZE 1272 BY 888.3 and 309 shapes of 234 pins equal to the reference
   lef: PASS, outline ( 0 0 ) ( 5750880 1202040 ) and 244 shapes of 243 pins equal to the reference
   check: carrier floorplan in build/carrier/placed.def
   pass: utilization: 58.0% against 58.0% within 1.0
   17 passed, 0 failed
   check: demod floorplan in build/demod/placed.def
   pass: channels: channels 29.76, 29.76, 29.76 um, at most 30
   27 passed, 0 failed
   four_state PASS: 5 passed, 0 failed
   loop_latency_cycles 6 update_latency_max_cycles 42
   multicycle_case PASS: test gaps
   settings_copy_case PASS
   scan_shift PASS: 2 levels passed, 0 failed
   antenna: PASS, no marker in any layout
   side-by-side: 17 passed, 0 failed
   side-by-side: bad input caught by 3 of 3 runs, as it must be
   side-by-side: bad input caught by 1 of 3 runs, as it must be
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: pass sum VDD 0.106 + 0.218 = 0.324% (at most 3.0%)
   ir: pass sum VSS 0.093 + 0.201 = 0.293% (at most 3.0%)
   ir: PASS

The references of the LEF and pin comparisons are those written from the
first eight-tap layouts (:doc:`taps8-layout`), which these layouts equal. The
three side-by-side lines are the comparison with release 2.0's RTL built at
``EQ_TAPS = 8`` on the bench's 12 runs, ``regs``, ``disable`` and the three
directed cases, then its bad copies: the FFT's hold registers loading a cycle
late, caught by every run, and the settings copies loading a cycle late,
caught by ``last_write`` alone. ``make settings-copy-case`` catches the same
late copies on ``regs``, ``last_write`` and ``pilot_stop``
(:doc:`mutants-taps8`). The workload ran at the grade's period
(1,500.2 Mb/s), and power and IR drop take their activity from it.

The only goal left in this release's limits is the throughput, which the
workload meets. Power is 35.102 mW a partition and 165.693 mW for the top
with its four partitions, recorded without a goal. The static drop is 0.106%
(VDD) and 0.093% (VSS) in the partition and 0.218% and 0.201% in the top,
0.324% and 0.293% summed.

``make handoff`` then collected the views with their MANIFEST, which names
release 3.0, the grade of 150 MHz and both SIGNOFF PASS verdicts. It records
the tree as modified, because ``--record`` rewrote runs/signoff.csv in the
clone. That file was committed after the release with the rows of
carrier_taps8 and demod_taps8 alone, since the configurations of release 2.1
are no longer on this tree.

Targets
-------

==============================================  ======================  ==========================================
Target                                          Required                Release 3.0
==============================================  ======================  ==========================================
setup, slow corner, 5% OCV, partition           0 ns or more            +0.634 ns
setup, top, both modes, every corner            0 ns or more            +0.417 ns
hold, fast corner, partition and top            0 ns or more            +0.041 and +0.079 ns
flat setup and hold, functional                 0 ns or more            +0.248 and +0.013 ns
flat hold, shift                                0 ns or more            +0.029 ns
clock-pair slack table                          no negative slack       none negative
insertion, pin to sink                          5.1 ns at most          4.443 ns
skew within a partition                         0.6 ns at most          0.117 ns (clk_smp), 0.097 ns (clk_sym)
skew across, clk_smp, clk_sym, clk_adp          0.8 ns at most          0.471, 0.508, 0.582 ns
clk_smp to clk_sym and clk_adp at crossings     0.8 ns at most          0.260, 0.537 ns
static IR drop, each level                      1.5% at most            0.106% and 0.218%
static IR drop, summed                          3% at most              0.324% (VDD), 0.293% (VSS)
partition utilization, placed                   58% within one point    58.0% (59.7% final)
channels between partitions                     30 um at most           29.76 um
outline                                         about 5:1               5,750.88 x 1,202.04 um, 4.78:1
throughput, four carriers at 32-APSK            1,500 Mb/s at least     1,500.2 Mb/s
carrier loop and update latency                 6 clk_sym, 84 clk_adp   6 and 42
power on the workload, partition and top        recorded                35.102 and 165.693 mW
coverage, lines and branches                    90%                     100% and 100% at both levels
mutants, all and control                        85% and 70%             partition 96.7% and 85%, top 90% and 95%
cells, partition and top's own                  78,000 and 39,000       39,572 and 19,540
==============================================  ======================  ==========================================

The cell ceilings are twice the derivative's estimates, and sign-off allows
1.5 times them. The flat setup figure is ``scan_out[1]`` in the functional
mode, where the chains are idle and the port keeps half a ``clk_smp`` period.
Its path from ``site_0``'s relay runs back along the longer band, so it fell
from +0.795 ns in 2.1. The flat hold figure is ``scan_in[0]`` into a west
flop in the functional mode, which 2.1 held at +0.031 ns on a
``clk_smp`` to ``clk_sym`` path. Both stay positive.

Against release 2.1
-------------------

==========================================  ===================  ===================
Figure                                      2.1                  3.0
==========================================  ===================  ===================
partition power (mW)                        25.112               35.102
top power with partitions (mW)              124.457              165.693
top's own power (mW)                        24.009               25.285
partition setup, slow (ns)                  +0.669               +0.634
partition hold, fast (ns)                   +0.058               +0.041
partition IR drop                           0.092%               0.106%
partition cells, synthesized                33,103               39,572
partition utilization, placed and final     57.8%, 59.1%         58.0%, 59.7%
partition outline (um)                      1,147.68 x 797.58    1,272.00 x 888.30
top setup, slow (ns)                        +0.378               +0.417
top hold, fast (ns)                         +0.064               +0.079
top IR drop                                 0.147%               0.218%
top's own cells, synthesized                17,416               19,540
top placed cells                            27,067               30,555
top cell area (um2)                         467,702              552,227
die (um)                                    5,253.60 x 1,111.32  5,750.88 x 1,202.04
flat setup, functional, slow (ns)           +0.405               +0.248
flat hold, functional, fast (ns)            +0.031               +0.013
flat hold, shift, fast (ns)                 +0.031               +0.029
skew across the hierarchy, slow (ns)        0.362, 0.372, 0.557  0.471, 0.508, 0.582
largest insertion, slow (ns)                3.894                4.443
update latency (clk_adp)                    34                   42
mutants, partition                          100%, 90%            96.7%, 85%
mutants, top                                90%, 70%             90%, 95%
==========================================  ===================  ===================

The 2.1 figures are those of its release run. The top's own power rose by
1.3 mW, all in its clock tree (7.437 to 9.212 mW), whose trunk and branches
are longer on the longer die. The flat hold margin fell to +0.013 ns on a
scan input in the functional mode and the flat setup margin to +0.248 ns on a
scan output, both ports that the chains use only in the shift mode. Every
other figure moved by less than its margin to the limit.

Size by unit
------------

Synthesized cells of the partition's units that changed, and of the top's
(the specification's section "Size" gives every unit):

======================  ======  ======
Unit                    2.1     3.0
======================  ======  ======
``u_subfilter_bank``    5,608   12,167
``u_ose_ifft``          1,626   1,694
other partition units   25,869  25,711
partition               33,103  39,572
``u_engine``            8,794   10,460
``u_register_bridge``   1,056   1,515
other top units         7,580   7,579
top's own               17,430  19,554
======================  ======  ======

Power by unit
-------------

From each release's sign-off power check, at the typical corner on the
workload at 6.666 ns, by class, in mW (``scripts/power_table``):

=========================  ======  ======  ======  ======
Class                      Partition       Top's own logic
-------------------------  --------------  --------------
\                          2.1     3.0     2.1     3.0
=========================  ======  ======  ======  ======
Registers                  13.388  18.907  9.139   9.142
Clock gates                0.078   0.100   0.136   0.141
Clock tree                 3.974   6.596   7.437   9.212
Logic                      7.672   9.499   1.887   1.888
SRAMs                      none    none    5.409   4.902
Total                      25.112  35.102  24.009  25.285
=========================  ======  ======  ======  ======

The top as signed off, with four partitions, went from 124.457 to
165.693 mW. There is no power goal in this release, and the plan
expected about 35 and 163 mW. By unit of the partition, in mW:

====================  ======  ======
Unit                  2.1     3.0
====================  ======  ======
``u_subfilter_bank``  6.990   16.205
``u_llr_demap``       4.892   4.971
``u_ose_fft``         4.126   4.120
``u_carrier_loop``    2.609   2.563
shared clock tree     1.414   2.235
``u_ose_ifft``        2.040   1.968
``u_err_gen``         1.300   1.343
``u_frame_sync``      0.679   0.670
``u_sym_cdc``         0.568   0.567
partition ports       0.478   0.457
====================  ======  ======

The bank's 9.2 mW of growth is its doubled products and banks, and the block
delay line (192 flops, 1.327 mW), whose gate opens on every ``bin_valid``,
two of every three ``clk_smp`` cycles on the workload. The shared tree grows
by 0.8 mW with the partition's 4,448 flops. Of the top's own logic, the
units that changed, in mW:

======================================  ======  ======
Unit                                    2.1     3.0
======================================  ======  ======
shared clock tree                       5.030   6.356
``site_N.u_samples`` (four sites)       4.903   4.967
``site_N.u_relay``                      1.612   1.702
``site_N.u_errors``                     1.295   1.358
``site_N.u_settings``                   0.502   0.568
``u_engine`` with its rings and gates   0.829   0.903
history SRAMs (eight)                   5.489   4.963
======================================  ======  ======

The engine's tap rings double to 1,536 flops but stay behind their gates,
which open in under 1% of the ``clk_smp`` cycles, so they add 0.07 mW. The
history SRAMs take 0.5 mW less on the regenerated workload. The top's own
logic sums to 25.284 mW in the table and to 25.285 mW in sign-off's total
less its four partitions.

Timing by unit
--------------

``make unit-slack`` on the flat sessions of each release run gives the worst
setup slack at the slow corner and the worst hold slack at the fast corner of
every unit, over the four partitions for a partition unit, in ns:

==============================  =========  ========  ========  ========  ========
Unit                            Endpoints  Setup     Setup     Hold      Hold
\                               3.0        2.1       3.0       2.1       3.0
==============================  =========  ========  ========  ========  ========
carrier ``u_subfilter_bank``    15,248     +0.669    +0.634    +0.112    +0.105
carrier ``u_ose_ifft``          1,464      +0.769    +0.684    +0.129    +0.139
carrier ``u_ose_fft``           5,568      +0.795    +0.897    +0.112    +0.125
carrier ``u_carrier_loop``      3,124      +0.741    +1.055    +0.142    +0.116
carrier ``u_llr_demap``         5,556      +1.617    +1.386    +0.125    +0.133
carrier ``u_err_gen``           1,436      +3.333    +2.489    +0.154    +0.142
carrier ``u_sym_cdc``           1,072      +3.781    +3.241    +0.031    +0.086
carrier ``u_frame_sync``        884        +5.628    +5.277    +0.147    +0.144
carrier, own registers          1,256      +3.823    +3.124    +0.136    +0.107
top ports                       133        +0.795    +0.248    +0.280    +0.413
top scan lockup latches         48         +0.405    +0.553    +0.108    +0.109
``site_0``                      1,071      +0.770    +1.056    +0.087    +0.072
``site_1``                      1,071      +0.725    +0.419    +0.077    +0.091
``site_2``                      1,071      +1.125    +0.932    +0.094    +0.088
``site_3``                      1,071      +1.191    +1.310    +0.085    +0.085
``u_engine``                    4,203      +0.794    +0.857    +0.087    +0.070
``u_register_bridge``           184        +0.893    +0.932    +0.173    +0.073
``u_rstgen``                    604        +1.256    +0.695    +0.099    +0.013
``u_clkgen``                    86         +1.392    +0.738    +0.157    +0.157
``u_reg_port``                  419        +5.400    +22.163   +0.100    +0.113
==============================  =========  ========  ========  ========  ========

The partition's setup slack moved by under 0.3 ns in every unit, and the bank
stays its worst. At the top, ``site_1``'s clock gate enable, from its reset
pipeline, is its worst functional path (+0.419 ns), and ``u_rstgen``'s hold
figure is the scan input path named above.

Flat slack by clock pair
------------------------

``make flat-timing`` on the release runs (sign-off's extraction), in ns. A
pair bounded by ``set_max_delay`` has no hold check, since each of its paths
ends at a synchronizer or at data that a synchronized handshake holds.

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.419     24906     0.202     24906
   func   slow   clk_smp  clk_sym      1.611       430     0.278       430
   func   slow   clk_smp  clk_adp      0.857       290     0.321       290
   func   slow   clk_smp  clk_cfg      5.592        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_sym  clk_smp      3.480       148     0.361       148
   func   slow   clk_sym  clk_sym      1.055     12756     0.245     12756
   func   slow   clk_sym  clk_adp      7.064       240     0.417       240
   func   slow   clk_sym  llr_clk      4.022       108     1.364       108
   func   slow   clk_adp  clk_smp      0.248       364     0.455       364
   func   slow   clk_adp  clk_sym      8.491       586     0.330       586
   func   slow   clk_adp  clk_adp      1.801      5755     0.293      5755
   func   slow   clk_adp  clk_cfg     24.222        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_smp      5.060        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   slow   clk_cfg  clk_adp     23.621        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     21.456       490     0.360       490
   func   typ    clk_smp  clk_smp      1.557     24906     0.151     24906
   func   typ    clk_smp  clk_sym      2.099       430     0.183       430
   func   typ    clk_smp  clk_adp      1.565       290     0.192       290
   func   typ    clk_smp  clk_cfg      6.002        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_sym  clk_smp      4.680       148     0.204       148
   func   typ    clk_sym  clk_sym      5.607     12756     0.200     12756
   func   typ    clk_sym  clk_adp      9.344       240     0.248       240
   func   typ    clk_sym  llr_clk      5.211       108     0.795       108
   func   typ    clk_adp  clk_smp      1.362       364     0.255       364
   func   typ    clk_adp  clk_sym     10.356       586     0.206       586
   func   typ    clk_adp  clk_adp      2.092      5755     0.171      5755
   func   typ    clk_adp  clk_cfg     25.273        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_smp      5.669        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   typ    clk_cfg  clk_adp     24.848        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.271       490     0.202       490
   func   fast   clk_smp  clk_smp      2.103     24906     0.013     24906
   func   fast   clk_smp  clk_sym      2.379       430     0.086       430
   func   fast   clk_smp  clk_adp      1.938       290     0.070       290
   func   fast   clk_smp  clk_cfg      6.247        13         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.308       148     0.126       148
   func   fast   clk_sym  clk_sym      8.218     12756     0.088     12756
   func   fast   clk_sym  clk_adp     10.628       240     0.105       240
   func   fast   clk_sym  llr_clk      5.828       108     0.489       108
   func   fast   clk_adp  clk_smp      1.976       364     0.151       364
   func   fast   clk_adp  clk_sym     11.329       586     0.137       586
   func   fast   clk_adp  clk_adp      2.237      5755     0.079      5755
   func   fast   clk_adp  clk_cfg     25.819        27         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_smp      6.010        15         -         0  bounded by set_max_delay 6.666 ns, hold not checked
   func   fast   clk_cfg  clk_adp     25.509        88         -         0  bounded by set_max_delay 26.664 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.707       490     0.113       490
   shift  slow   clk_smp  clk_smp     15.940     45733     0.202     45733
   shift  typ    clk_smp  clk_smp     17.049     45733     0.151     45733
   shift  fast   clk_smp  clk_smp     17.659     45733     0.029     45733

Not checked
-----------

Not checked in this run: the density rules, which sign-off's DRC leaves out,
the insides of the SRAMs and, in the top's DRC, the partitions, which are
black boxes there and signed off on their own. Sign-off's comparison of the
final netlists with the RTL rests on 20,000 random cycles where its proof was
incomplete, for 965 of 13,387 compare points in the partition and 54 of
17,209 in the top. The side-by-side comparison runs at zero delay on the
stimulus of its 17 runs only. The mutant draw left partition mutant 29
alive: it was caught afterwards by a change of ``reset_smp`` shown on the
draw's own mutated simulation, so the release commit's bench does not yet
hold that test. The equivalent survivors (partition 100, 106, 107, top 2, 5,
7, 104) rest on arguments from the RTL and runs of hand-made copies, not on
a proof (:doc:`mutants-taps8`).
