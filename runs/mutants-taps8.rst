Mutants at eight taps
=====================

Release 3.0 was drawn on the cases regenerated at ``EQ_TAPS = 8``, with

.. code-block:: text

   signoff run signoff/carrier_taps8.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/carrier-mutants
   signoff run signoff/demod_taps8.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/demod-mutants

Both runs passed lock, design, bench, coverage and mutants. The draw comes
from each expression's own text, so the top's survivors are those of the
clean release run of 2.1, with 5 and 7 for 2.1's 4 and 6. The partition's
survivors 100 and 106 are 2.1's 101 and 99, and 29 and 107 are new.
Below, c and d before a number name the partition's and the top's draw.

.. code-block:: text

   carrier  PASS  mutants  2 of 2 items passed, 405 s
            survivor 29 (all): rtl/carrier/frame_sync.sv:65: u_frame_sync.term[6] stuck at 1 in 'term[i] == 2'(q)'
            survivor 100 (control): rtl/carrier/frame_sync.sv:141: bit 1 of 'misses + 2'd1' inverted
            survivor 106 (control): rtl/carrier/subfilter_bank.sv:64: u_subfilter_bank.coef_we inverted in 'coef_we && !rst' (g_shadow[0].g_bin[0])
            survivor 107 (control): rtl/carrier/subfilter_bank.sv:64: 'coef_we && !rst' stuck at 1 (g_shadow[1].g_bin[2])
   demod    PASS  mutants  2 of 2 items passed, 706 s
            survivors 2, 5, 7 (all) and 93, 96, 97, 98, 102, 104 (control)

Scores
------

=========  =======  ==================  ==================  ==================  =====
Level      Draw     2.1 release run     3.0 draw            3.0 after the case  Bar
=========  =======  ==================  ==================  ==================  =====
carrier    all      30 of 30 (100%)     29 of 30 (96.7%)    30 of 30 (100%)     85%
carrier    control  18 of 20 (90%)      17 of 20 (85%)      17 of 20 (85%)      70%
demod      all      27 of 30 (90%)      27 of 30 (90%)      27 of 30 (90%)      85%
demod      control  14 of 20 (70%)      14 of 20 (70%)      14 of 20 (70%)      70%
=========  =======  ==================  ==================  ==================  =====

The column after the case counts mutant 29 as caught by the hand-made copy
below. The carrier draw was not run again after the change of
``reset_smp``.

The new test
------------

Mutant 29 adds one to the unique-word count of quadrant 1 whenever symbol 6
of the window lies in quadrant 0. No case had a pilot field that came within
one symbol of the threshold in a quadrant other than its own, so the extra
count never decided anything. In ``reset_smp`` carrier 0, whose threshold is
32, now has the pilot fields of frames 8 and 12 turned a quarter turn, all
but symbol 6. The real frame synchronizer counts 31 in that quadrant, judges
a miss and stays locked. The mutant counts 32, steps the loop a quarter turn
and loses every following word. A copy of the RTL with the mutation made by
hand fails at once, and the RTL passes:

.. code-block:: text

   mutant   BENCH FAIL llr0 word 2048 at cycle 4135: got 11d2c97 (sof 0, L4..L0 -15 -6 11 4 -9)
            expected 048aae4 (sof 0, L4..L0 4 -15 10 -9 4)
   RTL      llr0: 6997 words compared exactly from cycle 0
            BENCH PASS

Survivors shown equivalent
--------------------------

Each of these was argued from the RTL and then made by hand in a copy of the
RTL, which ran through the side-by-side comparison with release 2.0 on the
tests that reach it. Every port matched in every cycle. The argument, not
the runs, is the proof, since the runs only cover what their tests drive.

=======  =============================  ============================================  ==================================
Mutant   Change                         Why no output can change                      Runs, all with 0 mismatches
=======  =============================  ============================================  ==================================
c 100    bit 1 of ``misses + 1``        ``misses`` steps 0, 3, 2 instead of 0, 1, 2   reset_smp, reset_sym, pilot_stop,
         inverted                       and is only compared with 2, so sync is      disable, quadrant
                                        still dropped at the third miss in a row
c 106    ``coef_we`` inverted for       The partition loads ``coef_addr_q`` every     reset_load, reset_engine,
         shadow word 0 of sub-filter 0  cycle but its address changes only with a     reset_update, training
                                        write, and ``coef_data_q`` loads with that
                                        write, so the late writes repeat the word.
                                        A word that differs is one lost to a
                                        ``clk_smp`` reset, and the site drops that
                                        update. Every later load writes the word
                                        again before its swap.
c 107    ``coef_we && !rst`` stuck at   The same argument for shadow word 2 of        reset_load, reset_engine,
         1 for shadow word 2 of         sub-filter 1, which is also written while     reset_update, training
         sub-filter 1                   the partition is in reset
d 2      ``write && address == 7``      ``seed_full`` needs both seed slots posted    regs, reset_load, reset_engine,
         inverted in ``take_global``    and untaken. A slot is taken within three     revision
                                        ``clk_adp`` cycles unless a write waits for
                                        an engine read of its bank, which lasts at
                                        most one seed load's reads, and the port
                                        posts at most one word every four
                                        ``clk_cfg`` cycles (200 ns). At the
                                        specified clocks the term never counts.
d 5      reset value of ``misses`` 2    ``misses`` is read only while ``locked``,     reset_smp, reset_sym, pilot_stop,
         instead of 0 (carrier 3)       and the only step into lock writes 0          disable, quadrant
d 7      ``rbus_data[0]`` cleared when  The sites take ``rbus_data`` only with        regs, last_write, disabled_write,
         the bridge is idle             ``rbus_write``, in the cycle after            revision
                                        ``start``, before the bit is cleared
d 104    ``err_valid`` stuck at 1       The error registers hold between symbols,     train4, reset_sym, reset_smp,
         (carrier 2)                    so the site writes the same word to the       disable, gaps
                                        same address again, and a block report
                                        needs a fresh even error. After a
                                        ``clk_sym`` reset only the stored flags of
                                        the last word change, and the engine takes
                                        the flags from the block report.
=======  =============================  ============================================  ==================================

The hand copies changed every instance of the unit, which covers the one
instance that the draw mutated. The equivalence checker was also run in its
reset mode on mutant 100, the mutated frame synchronizer synthesized against
the RTL. It gave no answer within its 300 s budget, because the two
register sets relate by 1 and 3 rather than by name.

Open
----

These survivors change the outputs, and no case yet reaches them:

* d 93 (``swap_mine && ready`` inverted at site 3): the relay passes a swap
  in every ``clk_adp`` period, so carrier 3 takes its shadow bank into use
  while a load is still being written. Only a load of other spectra in
  mid-traffic with exact words shows it, and ``reset_load`` does that for
  carriers 0 and 1 alone.
* d 96 (``even_lock`` never loaded at site 0): the block report differs only
  for a block whose even error is unlocked and whose odd error is locked,
  taken by the engine in decision mode. That needs a lone-block update on
  the block where the carrier locks.
* d 97 (carrier 2's ``clk_smp`` soft reset 8 cycles long instead of 16): it
  shows only in which samples a reset drops, and every case stops the
  samples around a ``clk_smp`` reset because the register path sets its
  cycle.
* d 98 (the phase counter not cleared by ``rst_n``): it moves only the phase
  of ``clk_sym`` and ``clk_adp`` after ``rst_n``. At the bench's reset the
  count is even, so ``llr_clk`` keeps its phase and only ``clk_adp`` moves.
  ``make four-state`` caught it in 2.1 as an unknown ``cfg_rdata``, which
  was not run again here.
* d 102 (``swapped_seen`` inverted at site 1): the relay reports every swap
  at once, so an update dropped by a ``clk_smp`` reset while its swap is on
  its way counts as swapped. None of the 114 points of ``reset_load`` puts a
  reset of carrier 1 in that window.

The bars of both levels are met with these open, the top's control draw
exactly at 70%.
