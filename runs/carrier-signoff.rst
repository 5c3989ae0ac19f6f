Partition sign-off
==================

Run carrier-7 is the partition with the new chain order (``clk_sym`` flops
first, ``clk_smp`` flops last, no lockup latch inside) and the scan outputs
timed from the rising edge with the half-period budget. Its whole sign-off run
gives SIGNOFF PASS. The run was recorded with ``--record``, so
runs/signoff.csv holds its figures for the record check of later runs.

=========================  ===========  ===========
Figure                     carrier-6    carrier-7
=========================  ===========  ===========
setup slack, slow corner   +0.944 ns    +1.039 ns
hold slack, fast corner    +0.062 ns    +0.056 ns
shift scan outputs         -2.886 ns    met
cell area                  527,602 um2  528,990 um2
power                      27.30 mW     27.46 mW
verdict                    OPEN         PASS
=========================  ===========  ===========

Report excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   N/A   macros       the layout holds no macro
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  equiv        5 of 5 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        30 of 30 items passed, 248 s
   PASS  corners      12 of 12 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 416 s
   PASS  clocks       16 of 16 items passed, 416 s
   PASS  sdc          21 of 21 items passed, 416 s
   PASS  routing      5 of 5 items passed, 573 s
   PASS  lvs          9 of 9 items passed, 644 s
   PASS  rtl          6 of 6 items passed, 741 s
   PASS  coverage     4 of 4 items passed, 750 s
   PASS  power        4 of 4 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1385 s
   PASS  gatesim      24 of 24 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_llr_mbps=1330.1 bench_cycles=12000 synth_cells=33556 die_area_um2=9.1537e+05 core_area_um2=8.905e+05 cell_area_um2=5.2899e+05 wire_length_um=1.4189e+06 power_mw=27.459 period_ns=7.518 setup_slack_ns=1.0393 hold_slack_ns=0.056332 timed_endpoints=13538 exceptions=6 excepted_endpoints=128 multicycles=3
   SIGNOFF PASS carrier: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
