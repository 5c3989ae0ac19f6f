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

Open
----

The top's coverage lost the drain path of ``site_relay`` (lines 100 to 107),
where a ``clk_smp`` reset arrives after the swap was passed to the partition
and before ``coef_swapped`` is back. That window is one ``clk_adp`` edge wide.
The resets of ``reset_load`` and the start of carrier 3's training turn are
both register writes on ``clk_cfg`` edges, and a ``clk_cfg`` period is 1.875
``clk_adp`` periods, so around carrier 0's swap the resets land two edges
apart and miss the window at both tap counts. At four taps carrier 1, whose
load comes one load later, crossed its swap inside the sweep and two of its
resets hit the window. At eight taps the sweep ends while
carrier 1's bins are still being written, so its last 38 points drop the
load. The sweep's end follows the model's nominal swap, more than 100 cycles
later than the RTL's, so the fix is either the engine's
measured seed and load latencies in ``model/latency.py`` or a sweep that
reaches carrier 1's swap. Coverage passes the 90% bar without it.

Not run here: mutants, gate-level simulation, the side-by-side comparison
with release 2.0 at eight taps, and the layout checks. The specification's
figure of 16 or 17 ``clk_smp`` cycles from a block's fourth sample to its
first symbol at the loop is a four-tap figure and was not measured again.
