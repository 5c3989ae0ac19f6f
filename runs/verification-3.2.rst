Verification of the mended faults (release 3.2)
===============================================

Release 3.2 mends two function faults of the RTL of 537dee9 (commit 47f536c)
and raises ``ID`` to 0x5D14. In the locked state a judged pilot field that a
quadrant other than 0 finds now clears the miss count (specification,
section "Frame synchronizer"). At a carrier ``clk_smp`` reset the site now
moves its sample write address up to the next even word instead of
restarting it at 0, reads a word that the new epoch has not written as zero,
reports no block whose odd sample word lies outside the epoch, and opens an
update at its first history read (sections "Sites" and "Adaptation engine",
step 3).

Model and cases
---------------

The model follows both mends (commit a4bfbb7). ``model/site.py`` keeps each
site's sample history with its epoch, and the engine's gradient reads through
it, so a block whose reads reach below the epoch's start takes zeros there
instead of being refused. The lone-block model places every block at its
history word across resets, leaves the held blocks unreported, and drops an
update whose reset comes between its last history read and its swap. Every
case was written again with

.. code-block:: text

   python3 -m model.cases --jobs 4
   python3 -m model.compare_cases --jobs 3

The files equal those of the unchanged model, so neither mend moves an
existing case. They differ from the committed ones, which had not been
written again since release 3.1's model was folded in (``ID`` 0x5D14 in
``regs`` and ``revision``, the ``POWER`` lines, the ``error_power`` folder).

The new cases
-------------

``pilot_turn`` has four locked 16-APSK carriers (frames 64, 76, 88 and 100,
thresholds 22, 25, 28 and 30), each with the identity seed, one tap of 1.0,
on a channel without multipath whose symbol peaks land on the ring radii.
The pilot fields of frames 5, 7 and 8 carry data, and the signal turns by a
quarter turn at the field of frame 6 (by one quarter on carriers 0 and 2, by
three on 1 and 3). The model checks that the miss count runs 1, 0, 1, 2 and 0
over frames 5 to 9 and that no carrier leaves lock. The bench compares every
LLR word with its ``llr_sof`` and reads ``STATUS`` of each carrier in frame 9.

``reset_epoch`` has carriers 1 and 2 take lone-block decision updates (MU 5,
LEAK 0) around a ``clk_smp`` reset each. Their old blocks come in bursts
with ``smp_valid`` low between them, 257 on carrier 1 and 259 on carrier 2,
the last of them alone with an update. The reset is a ``SOFT_RESET`` write,
after which the bench polls ``RESET_BUSY``. The loop then holds the blocks at
words 0 and 1 (carrier 1) and 4 and 5 (carrier 2). Carrier 1's reset comes
102 cycles after its last block, between its update's last history read and
its swap, and drops the update. Carrier 2 leaves three samples in the block
fill, so its address is odd (word 7) and its new epoch starts at word 8.
Then each carrier gets six lone blocks. Two complete the held blocks, which
must go unreported, three complete the first blocks of the new epoch, whose
updates read 6, 4 and 2 words below its start as zero, and one reads inside
the epoch. The bench compares every LLR word and the BITS, reads ``UPDATES``
and ``DROPS`` after the held blocks and at the end, and every tap at the end
with no tolerance.

Sign-off takes at most twelve bench runs, and the bench already had twelve.
The bench now runs the cases of ``+test=A,B`` one after another, each from
its own ``rst_n`` pulse and watchdog (commit 67e31e9), and the sign-off runs
are ``quadrant,pilot_turn`` and ``reset_smp,reset_epoch``. A copy of the
bench whose second case had a 20 us limit stopped with ``watchdog: case
pilot_turn still going at 180988 ns``.

``make mend-cases`` runs both cases on this tree and on the RTL of 537dee9
with this tree's ``ID`` line, so that only the function differs, and needs
the second to fail on something other than ``ID``:

.. code-block:: text

   make mend-cases
   BENCH FAIL llr0 word 564 at cycle 1167: got 08335a0 (sof 0, ...) expected 28335a0 (sof 1, ...)
   BENCH FAIL tests/cases/pilot_turn/events.txt line 3: read 2b gave 0000, expected 0003 under mask 0003
   BENCH FAIL tests/cases/reset_epoch/events.txt line 32: read 0d gave 0003, expected 0001 under mask ffff
   BENCH FAIL tests/cases/reset_epoch/events.txt line 36: read 0d gave 0004, expected 0002 under mask ffff
   mend_cases PASS: pilot_turn reset_epoch on this tree and on the RTL of 537dee9

===========  ===================  ================================================
Case         RTL of 47f536c       RTL of 537dee9
===========  ===================  ================================================
pilot_turn   pass                 every carrier hunts at frame 8: no ``llr_sof``
                                  in frame 9 (carrier 0 at stream cycle 1,167),
                                  ``STATUS`` 0000 in frame 9 on carriers 0 to 2,
                                  and the run stops at ten failures before the
                                  read of carrier 3
reset_epoch  pass                 ``UPDATES`` 3 and 4 after the held blocks (1 and
                                  2 expected), then LLR words from cycle 8,135 on
===========  ===================  ================================================

A monitor bound into the engine for this record, and not kept, shows each
situation on the RTL of 537dee9. The held blocks are reported and taken: the
block at words 254 and 255 and then the one at words 0 and 1 (carrier 1),
and the blocks at words 2 and 3 and at 4 and 5 (carrier 2). All but the
first read samples of the new epoch, at words 0 and 1, or 0 to 3 for the
last. The first block of each new epoch is
reported at word 0 and its update reads words 250 to 255 of the old epoch,
where the mended site reads zeros at 252 to 1 (carrier 1) and 2 to 7
(carrier 2). Carrier 1's last old update is dropped on both RTLs, since its
reset (stream cycles 1,930 to 1,946) comes after the first bin (1,890) as
well as after the last read (1,902), before the swap (1,954).

Sign-off bench, coverage and mutants
------------------------------------

.. code-block:: text

   signoff run signoff/demod_taps8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/demod-bench
   signoff run signoff/carrier_taps8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/carrier-bench

Both end SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed, in 451 s (top) and 162 s (partition):

=========  =============  ======================  ====================  =====================  ==================
Level      Bench          Lines                   Branches              Mutants, all           Mutants, control
=========  =============  ======================  ====================  =====================  ==================
top        12 of 12 runs  100 % (1,682 of 1,682)  100 % (801 of 801)    27 of 30 (90 %)        20 of 20 (100 %),
           passed, 34 s                                                                        1 set aside
partition  12 of 12 runs  100 % (905 of 905)      100 % (453 of 453)    30 of 30 (100 %),      17 of 20 (85 %)
           passed, 52 s                                                 1 proved equivalent
=========  =============  ======================  ====================  =====================  ==================

The bars are 90 % of lines and branches, 85 % of all mutants and 70 % of the
control draw. The survivors are those of release 3.1: 2, 5 and 7 of the top
and 100, 106 and 107 of the partition, with the arguments of
:doc:`verification-3.1` and :doc:`mutants-taps8`. Survivor 5 (reset value 2
of ``misses``) still changes nothing, since the step into lock writes 0.
Survivor 100 (bit 1 of ``misses + 1`` inverted) counts 0, 3, 2 and hunts at
the same third miss, and a turned hit clears both counts alike. The run
``reset_smp,reset_epoch`` caught the top's mutants 0 (``report_dropped``
of site 1), 8 (``report_dropped`` stuck at 0 in the count of ``DROPS``) and
20 (bit 7 of site 2's ``block_address`` stuck at 1), among others.

Side-by-side, four-state and latency
------------------------------------

``make side-by-side`` failed all 19 runs on ``cfg_rdata`` at the first ``ID``
read (0x5D14 against the release 2.0 copy's 0x5D12), since this tree holds
release 3.1 and the mends. The copy now takes this tree's ``ID``, each
``ERROR_POWER`` answer is set aside until the next one, and the copy takes
the RTL of 47f536c (commit 06ae297). Without the mends, 17 runs matched and
the two new cases did not (``pilot_turn`` on ``llr0_sof`` at stream cycle
1,166, ``reset_epoch`` on ``UPDATES`` at 6,723). With them all 19 runs
match and pass the bench, in 54 s at two runs at a time.
``make side-by-side-case`` still catches the late hold copy in all three runs
(``llr0_data`` at stream cycle 38) and the late settings copy in
``last_write`` (stream cycle 5,036).

On a tree before f661e9c, ``make four-state latency`` stopped in
``eco-source``, because the patches in ``eco/`` no longer apply to the
sources into which 537dee9 folded them. With ``RELEASE=3.0``, which reads
this tree's sources, both passed, as they do in release 3.2's run of make
signoff, where the build reads the sources alone:

.. code-block:: text

   make four-state latency RELEASE=3.0
   four_state PASS: 5 passed, 0 failed
   loop_latency_cycles 6 update_latency_max_cycles 42
   latency: PASS

``pilot_turn`` and ``reset_epoch`` also pass four-state, run once with
``FOUR_STATE_TESTS``. They are not in the default list.

A third fault, found by ``reset_wrap``
--------------------------------------

``reset_wrap`` (commit 6db8d61) goes on where ``reset_epoch`` stops. After a
reset that starts the epoch at word 2, 127 blocks fill words 2 to 255, and
the next blocks wrap to words 0 and 1. The specification counts a word as
written when its distance from the epoch's start, modulo 256 words, is below
the words written. The RTL of 47f536c took ``9'(address - epoch_start)`` in
``site.sv`` and ``site_errors.sv``, which is 510 and 511 for words 0 and 1,
so the site never reported the block at words 0 and 1 (due at stream cycle
4,638), and the updates of the blocks at words 2, 4 and 6 read words 0 and
1 as 00000000. The first LLR word to differ was ``llr1`` word 774 at stream
cycle 6,035 (0x0fc5931 against 0x0fd5d11). Every carrier that adapts for
more than about 128 blocks after a reset at a word other than 0 met it.

Commit 5fc5466 takes both distances in eight bits. ``reset_wrap`` then
passes, and it runs in the sign-off bench beside ``reset_sym``
(``+test=reset_sym,reset_wrap``). It is not among ``make mend-cases``,
whose reference is the RTL of 537dee9: that RTL restarts the address at 0,
so it passes this case. On that tree the mend cases gave:

.. code-block:: text

   mend_cases PASS: pilot_turn reset_epoch on this tree and on the RTL of 537dee9
   pilot_turn   tree     passed
   pilot_turn   release  failed, as it must
   reset_epoch  tree     passed
   reset_epoch  release  failed, as it must

The sign-off bench of the top, run again on 5fc5466 with ``reset_wrap`` in
it, passed 16 of 16 items with 100% of lines and branches. Mutants caught
26 of 30 (86.7%, at least 85) and 20 of 20 control mutants. Survivors 2, 5
and 7 are those of release 3.1. Survivor 21 holds bit 0 of
``epoch_words`` at 1 in the blank test of ``site_0``, which then takes the
next word to be written as written when the count is even. The engine reads
no word closer than about 20 words to the write address (specification,
section "Adaptation engine", read distance), and the words below the start that the first
blocks read lie 252 to 255 words from it while the count is below 40, so no
read meets the difference and no test can catch it. The partition's bench
passed 5 of 5 checks, with survivors 100, 106 and 107 as before.

What was not checked
--------------------

* The RTL between an update's first history read and its last. A reset
  there blanks the later reads of the update that it drops, and the taps
  keep them, so the model would need the read's exact cycle. Both drops of
  ``reset_epoch`` and the 537dee9 comparison above come after the last read.
* A reset between the first history read and the first bin, where the two
  RTLs differ in the drop itself. Its window is about 24 cycles at the
  bench's period, against a reset start that varies by 30 cycles.
* The lone-block latencies (``lone_last_read``, ``lone_swap``) were measured
  at 6.666 ns only, and the drop window of ``reset_epoch`` has 24 cycles of
  margin on either side there.
* The timed model of the training cases has no ``clk_smp`` resets, and no
  case trains across one.
* ``make bench-eco31`` and ``side-by-side-eco31``, which read the patched
  copy of release 3.1 and run only at commit ``bb60341``. The gate-level
  runs of the new cases ran in sign-off's gatesim check of the release run
  (run record "Release 3.2"), and ``make error-power-case`` passed there.
