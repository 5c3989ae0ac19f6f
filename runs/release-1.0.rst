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
