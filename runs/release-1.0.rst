Release 1.0
===========

Release 1.0 is commit ``305dedc``. A fresh clone of that commit, with an
empty build folder, ran ``make signoff SIGNOFF_CORES=10`` from 18:07 to
19:39. It synthesized both levels, took the partition (run carrier-9) and
the top (run demod-19) to GDS, ran the whole sign-off of each with
``--record``, partition first, and ran every own check beside and after
them. Every step passed and make ended with status 0. The figures in the
run table, the README and the integration notes come from this run.

The first clean run of the same day, at commit ``7ee0e0f``, stopped in the
top's gate-level runs. Sign-off starts the top's registers at random there,
so a symbol pair could be offered before any reset, and the new multicycle
assertion fired in all 24 runs. The assertion now waits for the first
``clk_smp`` reset, the synthesized netlists did not change, and the second
run is the release.

Sign-off's verdicts:

.. code-block:: text

   SIGNOFF PASS carrier: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3163 s
   PASS  lvs          13 of 13 items passed, 850 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The record check is not applicable because the run wrote its figures
(``--record``). The release's runs/signoff.csv holds them, and later runs
are compared with it. The own checks:

.. code-block:: text

   four_state PASS: 5 passed, 0 failed
   latency: PASS (loop_latency_cycles 6 update_latency_max_cycles 34)
   multicycle_case PASS: test gaps
   scan_shift PASS: 2 levels passed, 0 failed
   antenna: pass carrier: no marker over 31 rules, 11 min
   antenna: pass demod: no marker over 31 rules, 26 min
   flat: PASS, no negative slack in 6 sessions of 2 modes
   clocks: PASS, every figure within its limit at the slow, typ, fast corners
   ir: PASS

Against the last signed-off runs, which packed the SRAMs from the west end
and had no spare cells:

====================================  ===================  ===================
Figure                                carrier-8, demod-18  carrier-9, demod-19
====================================  ===================  ===================
partition setup, slow (ns)            +0.941               +1.059
partition hold, fast (ns)             +0.053               +0.037
partition power (mW)                  27.02                28.03
partition IR drop                     0.108%               0.094%
partition utilization, final          59.1%                59.9%
top setup, slow (ns)                  +0.352               0.000 (latch)
top hold, fast (ns)                   +0.060               +0.070
top power (mW)                        133.6                139.9
top IR drop                           0.159%               0.165%
top placed cells                      27,171               28,887
top cell area (um2)                   461,841              485,082
flat setup, functional, slow (ns)     +0.327               0.000 (latch)
flat hold, functional, fast (ns)      +0.050               +0.070
flat hold, shift, fast (ns)           +0.017               +0.053
skew across the hierarchy (ns)        0.369, 0.490, 0.148  0.413, 0.283, 0.181
(``clk_smp``, ``clk_sym``,
``clk_adp``, slow)
largest insertion, slow (ns)          3.370                4.019
mutants, partition                    97%, 90%             97%, 90%
mutants, top                          93%, 75%             93%, 75%
====================================  ===================  ===================

The top's worst setup path ends at the lockup latch ``scan_lockup_3_2``
behind ``u_carrier0``'s scan output. In the functional mode it is a scan
path, timed because the latch is open for the low phase of ``clk_smp``. Data
arrives 0.027 ns after the latch opens, so the latch borrows that time and
the check reports 0.000 ns, met. The path behind it, from
``scan_lockup_1_3`` into ``u_carrier2``, keeps +0.103 ns. Every other setup
path of both levels keeps more, and the shift mode keeps +15.24 ns.

``make handoff`` collected every view with its MANIFEST from this run. The
manifest records the tree as modified, because ``--record`` rewrote
runs/signoff.csv in the clone; that file was committed after the release
with exactly those figures.

Not checked in this run: the density rules, which sign-off's DRC leaves out,
the insides of the SRAMs and, in the top's DRC, the partitions, which are
black boxes there and signed off on their own.

Flat slack by clock pair
------------------------

``make flat-timing`` on the release runs (carrier-9 and demod-19, sign-off's
extraction) gave this table, in ns. A pair bounded by ``set_max_delay`` has
no hold check, since each of its paths ends at a synchronizer or at data that
a synchronized handshake holds.

.. code-block:: text

   mode   corner launch   capture      setup endpoints      hold endpoints  note
   func   slow   clk_smp  clk_smp      0.000     16126     0.189     16126
   func   slow   clk_smp  clk_sym      0.086       417     0.382       417
   func   slow   clk_smp  clk_adp      0.971       291     0.291       291
   func   slow   clk_smp  clk_cfg      6.497        13         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   slow   clk_sym  clk_smp      3.711       145     0.365       145
   func   slow   clk_sym  clk_sym      2.040     12896     0.238     12896
   func   slow   clk_sym  clk_adp      9.585       227     0.399       227
   func   slow   clk_sym  llr_clk      5.910       108     1.350       108
   func   slow   clk_adp  clk_smp      0.744       359     0.412       359
   func   slow   clk_adp  clk_sym      8.273       575     0.413       575
   func   slow   clk_adp  clk_adp      2.151      4214     0.257      4214
   func   slow   clk_adp  clk_cfg     27.913        27         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   slow   clk_cfg  clk_smp      5.984        15         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   slow   clk_cfg  clk_adp     27.213        88         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   slow   clk_cfg  clk_cfg     21.857       490     0.373       490
   func   typ    clk_smp  clk_smp      1.481     16126     0.112     16126
   func   typ    clk_smp  clk_sym      1.296       417     0.212       417
   func   typ    clk_smp  clk_adp      1.760       291     0.213       291
   func   typ    clk_smp  clk_cfg      6.888        13         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   typ    clk_sym  clk_smp      5.170       145     0.202       145
   func   typ    clk_sym  clk_sym      6.825     12896     0.184     12896
   func   typ    clk_sym  clk_adp     11.509       227     0.222       227
   func   typ    clk_sym  llr_clk      7.003       108     0.789       108
   func   typ    clk_adp  clk_smp      1.909       359     0.237       359
   func   typ    clk_adp  clk_sym     10.839       575     0.247       575
   func   typ    clk_adp  clk_adp      2.448      4214     0.141      4214
   func   typ    clk_adp  clk_cfg     28.814        27         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   typ    clk_cfg  clk_smp      6.609        15         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   typ    clk_cfg  clk_adp     28.351        88         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   typ    clk_cfg  clk_cfg     22.501       490     0.204       490
   func   fast   clk_smp  clk_smp      2.295     16126     0.081     16126
   func   fast   clk_smp  clk_sym      1.966       417     0.145       417
   func   fast   clk_smp  clk_adp      2.195       291     0.105       291
   func   fast   clk_smp  clk_cfg      7.113        13         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   fast   clk_sym  clk_smp      5.952       145     0.104       145
   func   fast   clk_sym  clk_sym      9.608     12896     0.086     12896
   func   fast   clk_sym  clk_adp     12.577       227     0.111       227
   func   fast   clk_sym  llr_clk      7.571       108     0.483       108
   func   fast   clk_adp  clk_smp      2.462       359     0.142       359
   func   fast   clk_adp  clk_sym     12.219       575     0.140       575
   func   fast   clk_adp  clk_adp      2.575      4214     0.070      4214
   func   fast   clk_adp  clk_cfg     29.305        27         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   fast   clk_cfg  clk_smp      6.973        15         -         0  bounded by set_max_delay 7.518 ns, hold not checked
   func   fast   clk_cfg  clk_adp     28.961        88         -         0  bounded by set_max_delay 30.072 ns, hold not checked
   func   fast   clk_cfg  clk_cfg     22.860       490     0.114       490
   shift  slow   clk_smp  clk_smp     15.249     35384     0.186     35384
   shift  typ    clk_smp  clk_smp     16.748     35384     0.114     35384
   shift  fast   clk_smp  clk_smp     17.459     35384     0.053     35384
