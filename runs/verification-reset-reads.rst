Reset sweep over an update's history reads
==========================================

Release 3.2 (RTL of 5db98f4) judged each history read of an update against
the carrier's current sample epoch. A carrier ``clk_smp`` reset during the
sixteen reads started a new epoch, and every later read gave zero although
the word still held the block's sample. The update was dropped, but the
engine kept its taps, so the next swapped update brought in taps formed
partly from zeros. Commit 77a06b3 keeps the epoch against which the site
judged the block and judges every read of the update against it. The case
``reset_reads`` was written to catch the fault and to hold the mend.

Model
-----

The model now drops a lone-block update for a reset that reaches the site
after it judged the block and before the swap, and the taps keep the whole
update from the block's own samples. A reset that starts before the first
read still drops the update, since its 16-cycle pulse is high at that read.
The latencies come from a monitor bound into site 1 for these runs, which is
not kept:

======================  ===========  ===================================================
Figure                  Cycles       Measured on
======================  ===========  ===================================================
``lone_report``         34           every trial of ``reset_reads``, 6.666 and 7.518 ns
``lone_first_read``     46           the same, first read at 42 with its blank flag
``lone_last_read``      106          unchanged, last read at 102 with its blank flag
``smp_reset_site``      24 to 33     114 resets of ``reset_load`` at both periods
``disable_site``        17 to 26     48 disables of a probe case in build/, both periods
======================  ===========  ===================================================

The model refuses a reset that could reach the site before it judged the
block or after the swap, a start of frame among the symbols that can leave
after a reset write, and a trial whose taps would read back the same with
the reads after the reset taken as zero. Each refusal was seen once. The
last one refused trial 3 at the first frame position tried, whose block had
errors of zero, and that trial had passed on 5db98f4.

Results
-------

Each trial is one lone block whose report starts an update, a ``SOFT_RESET``
write 11 to 93 cycles after the block, and reads of ``UPDATES``, ``DROPS``
and the eight taps (16 reads of ``TAP_I`` and ``TAP_Q``), after which the
seed is loaded again. At 6.666 ns the resets reached the site 39 to 121
cycles after the block's first sample, and at 7.518 ns 38 to 119, so every
count of reads from none to all sixteen came before a reset at both periods.
Wrong tap reads on the RTL of 5db98f4 with this tree's ``ID``, with the
failure limit raised in a copy of the bench:

==========================  ==================  ==================  ==========
Trials (write offset)       5db98f4, 6.666 ns   5db98f4, 7.518 ns   This tree
==========================  ==================  ==================  ==========
1 to 30 (11 to 69)          16 to 2 of 16       16 to 2 of 16       none
31 and 32 (71, 73)          none                2 of 16             none
33 to 42 (75 to 93)         none                none                none
43, swapped, no reset       none                none                none
44, disable (41)            10 of 16            12 of 16            none
==========================  ==================  ==================  ==========

The counts match on both RTLs, since both drop every update. On 5db98f4 the
final ``TAP`` checks fail too, and the bench as it stands stops at ten
failures, all from the tap reads of trial 1.

=========================================================================  ==============================
Command                                                                    Result
=========================================================================  ==============================
``make mend-cases``                                                        PASS, 6 runs in 9 s
``signoff run signoff/demod_taps8.toml -j 4 --only lock,design,bench``     bench 16 of 16 items, 22 s
the bench's own command line with ``+test=reset_reads``                    BENCH PASS in 1.8 s
``make four-state FOUR_STATE_TESTS=reset_reads``                           passed in 6 s
``make side-by-side``                                                      21 of 21, 52 s
``make side-by-side-case``                                                 both bad copies caught
``python3 -m model.check``                                                 MODEL CHECK PASS
=========================================================================  ==============================

The summary of ``make mend-cases``:

.. code-block:: text

   BENCH FAIL tests/cases/reset_reads/events.txt line 14: read 0b gave 01a3, expected 0195 under mask ffff
   mend_cases PASS: pilot_turn:537dee9 reset_epoch:537dee9 reset_reads:5db98f4 on this tree and on the RTL of each release
   reset_reads  tree             passed
   reset_reads  release-5db98f4  failed, as it must

Without 77a06b3 among its mends, the side-by-side copy of release 2.0
mismatches on ``cfg_rdata`` at stream cycle 2,508 (0x0195 against 0x01A3).

What was not checked
--------------------

* The gate-level runs, coverage and mutants of sign-off were not run with
  the new case, and the partition's bench runs do not include it.
* The timing of the site was measured at 6.666 and 7.518 ns only. At another
  period the reset can arrive outside the measured windows, and the counts
  or taps then fail rather than pass.
* No trial has a reset that reaches the site before it judged the block, or
  after the swap request. The model refuses both.
* The sweep runs on one 32-APSK carrier, with one disable at one offset.
