Verification at eight taps
==========================

Release 3.0 sets ``EQ_TAPS`` to 8, so the bank has two sub-filters, a block
delay line, a sum stage and 16 bins a spectrum, and ``ID`` reads 0x5D12. The
reference model reads the tap count from the package, so every case was
written again with ``python3 -m model.cases`` and ``python3 -m
model.compare_cases``, and ``python3 -m model.check`` passes. The model and
the testbench now derive ``ID`` from the sub-filter count. The model's
nominal partition latencies to the symbols and to the errors take one more
``clk_smp`` cycle for the sum stage, which moves the timed checks of the cases
by that cycle.

Two cases needed more than a new draw. The load sweep of ``reset_load`` has
to reach past the first bin, every bin and the swap, and at eight taps the
seed read takes four more ``clk_adp`` cycles and the transfer eight more. The
sweep grew from 90 to 114 points and the case from 169,390 to 216,550
cycles, over the generator's limit of 200,000, which is now 250,000. In
``reset_engine`` the generator stopped because the overdriven carrier 2 did
not clip its loop integrator at both ends. With ``ki`` at 15 the integrator
walks at random, by about 2.3% of full scale a symbol. The eight-tap seeds
(delay 3 symbols instead of 2) change every equalizer output, so the walk is
a new draw, and it reached -1.03 of full scale but only +0.53. The four-tap
draw had reached both rails by chance. Over 40 noise draws, 11 reach both
rails at four taps, 11 at eight and 7 at twelve. Draw 939 reaches both at
every tap count (93 high and 59 low clips at eight taps), and the case now
uses it, so the next change of tap count does not stop the generator again.

Zero operand of the bank
------------------------

The coverage exclusion of the zero operand is gone and coverage passes, but
the figure proves little. Every run takes the zero arm before its first
block, 48,736 times in a run of the partition's coverage without a reset,
and ``reset_smp`` adds only 164 to that. A copy of
``subfilter_bank`` whose operand is always the delay line, simulated with
registers starting at zero, passed ``reset_smp``. The delay line of carrier 1
did hold the last block before the reset (``fc5f8af9b081`` in pair 0), and
the first symbol pair after the restart differed (``f9fff5fd4034`` against
``fec012ffc001``). Carrier 1 had a BITS check alone, which waits for the next
start of frame after a reset, so those words were never compared. Its loop runs on
through the ``clk_smp`` reset, so every word is known, and the case now
compares them all. The real unit passes with 6,921 words of carrier 1
compared, and the copy fails:

.. code-block:: text

   BENCH FAIL llr1 word 3000 at cycle 6189: got 040bd4a (sof 0, L4..L0 4 1 15 10 10) expected 0003def (sof 0, L4..L0 0 0 15 15 15)
   BENCH FAIL llr1 word 3001 at cycle 6191: got 0033cc9 (sof 0, L4..L0 0 6 15 6 9) expected 0103dad (sof 0, L4..L0 1 0 15 13 13)

``reset_load`` (window 1 of carriers 0 and 1) and ``pilot_stop`` (the first
word after carrier 0 is enabled again) fail the copy too, and ``gaps`` passes
it. In the four-state runs the copy fails every run at the first block, since
the delay line starts unknown.

Symbol handover phase
---------------------

The sum stage loads each symbol pair into ``sym_cdc`` one ``clk_smp`` cycle
later against ``clk_sym``. The multicycle checker now counts the loads by
phase. In steady traffic at four taps every pair loads between two
``clk_sym`` edges and is taken three ``clk_smp`` cycles after the load. At
eight taps every pair loads on a ``clk_sym`` edge and is taken at the
two-cycle minimum of the constraint. The early copy of ``sym_cdc`` is caught
only by a pair that loads between edges, so at eight taps it passes the
``workload`` run, where at four taps that run caught it. The ``gaps`` run
still moves the pairs onto both phases, with the counts of four taps
swapped, and ``make multicycle-case`` passes on it. The case used to require
a capture at the two-cycle minimum and said that the early copy could
otherwise not be caught, which is the wrong phase. It now requires loads on
both phases, and fails ``workload`` at eight taps (no load between edges)
and at four taps (no load on an edge).

.. code-block:: text

   multicycle_case PASS: test gaps
   real   passed, 13393 captures checked, 6658 at two clk_smp cycles
   phase  6658 pairs loaded on a clk_sym edge, 6735 between clk_sym edges
   early  failed by both checks, as it must
   multicycle_case FAIL: test workload
   real   no pair loaded between clk_sym edges, so the early copy cannot be caught, 12000 captures checked, 12000 at two clk_smp cycles

Results
-------

Sign-off ran ``--only lock,design,bench,coverage`` on both configurations
with four jobs, and every bench run applied ``+period_ns=6.666``. The 2.1
column comes from the same runs on commit ``d6841f4`` (four taps, with the
exclusion) and from the own checks of release 2.1. A pair loaded on an edge
is one loaded on a ``clk_smp`` edge that ``clk_sym`` shares.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 68 s
   SIGNOFF PARTIAL carrier_taps8 (not signed off): 4 passed; not run: mutants, gatesim, ...
   coverage lines 99.456 % (at least 90), 1645 of 1654 covered; not rtl/demod/site_relay.sv:100, ...
   coverage branches 99.491 % (at least 90), 782 of 786 covered; not rtl/demod/site_relay.sv:100 (if), ...
   SIGNOFF PARTIAL demod_taps8 (not signed off): 4 passed; not run: mutants, gatesim, ...
   loop_latency_cycles 6 update_latency_max_cycles 42
   four_state PASS: 5 passed, 0 failed

=========================================  =======================  =======================
Figure                                     2.1 (4 taps)             3.0 (8 taps)
=========================================  =======================  =======================
Bench runs passed, partition and top       12 and 12                12 and 12
Throughput of ``workload``                 1,500.2 Mb/s             1,500.2 Mb/s
Longest run (``reset_load``)               169,390 cycles           216,550 cycles
Partition lines                            100% (883 of 883)        100% (903 of 903)
Partition branches                         100% (447 of 447)        100% (452 of 452)
Coverage exclusions                        zero operand (2 points)  none
Top lines                                  100% (1,634 of 1,634)    99.46% (1,645 of 1,654)
Top branches                               99.87% (780 of 781)      99.49% (782 of 786)
Carrier loop latency                       6 ``clk_sym``            6 ``clk_sym``
Update latency, worst update               34 ``clk_adp``           42 ``clk_adp``
Pairs loaded on an edge, ``workload``      0 of 12,000              12,000 of 12,000
Pairs loaded on an edge, ``gaps``          6,735 of 13,393          6,658 of 13,393
Four-state runs                            5 passed                 5 passed
=========================================  =======================  =======================

Every one of the 303 updates measured at eight taps is in use 42 ``clk_adp``
cycles after the last sample of its block, against 34 for all 361 at four
taps, eight cycles for the eight more bins, as planned. The model's nominal
schedule, which splits the 84-cycle budget rather than following the RTL,
gives 70 against 62.

Drain path of the relay
-----------------------

The drain path of ``site_relay`` (lines 100 to 107) is taken when a
``clk_smp`` reset reaches the site in the ``clk_adp`` cycle after the swap
request went to the partition, before ``coef_swapped`` is back. At eight taps
``reset_load`` no longer reached it. A probe of the engine and both relays in
the bench run showed why. On the RTL the first bin reaches the site 12
``clk_adp`` cycles after carrier 3's training turn ends and the next held seed load
starts 31 cycles after that, against the 22 of the model's nominal seed lead,
so the sweep ended 29 ``clk_adp`` cycles after carrier 0's swap request and 2
before carrier 1's. Carrier 3's training turn starts 33 to 49 ``clk_smp`` cycles after
its write, because the engine's scan adds up to three ``clk_adp`` cycles to
the register bus, so the distance from a reset to a swap varies by about three
``clk_adp`` cycles from point to point, and around carrier 0's swap it went
from 0 to 2 without meeting 1.

Both latencies are now in ``model/latency.py`` as measured figures, and the
sweep runs from the latest reset two ``clk_adp`` cycles before carrier 0's
first bin to the earliest reset that meets carrier 1's swap request (offsets
236 to 462 instead of 212 to 438, still 114 points). The first 14 points of
the old range waited for the register port, so their resets came within two
``clk_adp`` cycles of each other, and no point of the new range waits. In the
bench run at 6.666 ns three points now reach the drain. In points 43 (carrier
0) and 104 (carrier 1) the reset dropped the pending swap in the partition, so
the drain ran out and reported a drop, and those windows matched the old
spectra. In point 46 (carrier 0) the partition had made the swap before its
reset, ``coef_swapped`` arrived in the first drain cycle, and the update was
reported as swapped with its window on the new spectra. The case checks both
through its windows and ``REPORTS``, where ``DROPS`` must equal the windows on
the old spectra.

A copy of ``site_relay`` that reports a drop as soon as a reset meets the
wait, without the drain, passes the old case (46 drops, 46 windows on the old
spectra for carrier 0) and fails the new one. A copy that ignores the reset
while it waits hangs the engine at point 43.

.. code-block:: text

   carrier 0: 188 updates swapped, 42 dropped, 41 windows on the old spectra
   BENCH FAIL tests/cases/reset_load/checks.txt line 10: carrier 0 reports 42 dropped updates, but 41 windows kept the old spectra
   BENCH FAIL tests/cases/reset_load/events.txt line 773: read 09 gave 1f81, expected 0300 under mask 0303

Sign-off ran ``--only lock,design,bench,coverage`` on both configurations
with three jobs, and every bench run applied ``+period_ns=6.666``. Both pass
with 16 of 16 bench items, and the partition stays at 100% (903 of 903 lines,
452 of 452 branches).

=================================  =======================  =======================
Figure                             Before                   After
=================================  =======================  =======================
``reset_load`` cycles              216,550                  219,286
Points reaching the drain          0                        3 (2 dropped, 1 swapped)
Top lines                          99.46% (1,645 of 1,654)  100% (1,654 of 1,654)
Top branches                       99.49% (782 of 786)      100% (786 of 786)
=================================  =======================  =======================

Open
----

The hits depend on the phase of ``clk_cfg`` against ``clk_smp``. At the
testbench's default period of 7.518 ns only point 44 of carrier 0 reaches
the drain, with its swap made, so the drain that runs out is not reached
there. Sign-off runs at 6.666 ns. The measured seed latencies hold at eight
taps and were not measured at four or twelve.

Not run here: mutants, gate-level simulation, the side-by-side comparison
with release 2.0 at eight taps, and the layout checks. The specification's
figure of 16 or 17 ``clk_smp`` cycles from a block's fourth sample to its
first symbol at the loop is a four-tap figure and was not measured again.
