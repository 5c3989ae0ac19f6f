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

=========  =======  ==================  ==================  ==================  ==================  ==================  =====
Level      Draw     2.1 release run     3.0 draw            3.0 after the case  3.0 with new tests  3.0 with symbol 3   Bar
=========  =======  ==================  ==================  ==================  ==================  ==================  =====
carrier    all      30 of 30 (100%)     29 of 30 (96.7%)    30 of 30 (100%)     29 of 30 (96.7%)    30 of 30 (100%)     85%
carrier    control  18 of 20 (90%)      17 of 20 (85%)      17 of 20 (85%)      17 of 20 (85%)      17 of 20 (85%)      70%
demod      all      27 of 30 (90%)      27 of 30 (90%)      27 of 30 (90%)      27 of 30 (90%)      27 of 30 (90%)      85%
demod      control  14 of 20 (70%)      14 of 20 (70%)      14 of 20 (70%)      19 of 20 (95%)      19 of 20 (95%)      70%
=========  =======  ==================  ==================  ==================  ==================  ==================  =====

The column after the case counted mutant 29 as caught by the hand-made copy
below, which did not match the draw. The column with new tests comes from
both draws run again on the tests of the top, with

.. code-block:: text

   signoff run signoff/carrier_taps8.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/carrier-mutants
   signoff run signoff/demod_taps8.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/demod-mutants

.. code-block:: text

   carrier  PASS  bench     16 of 16 items passed, 73 s
            PASS  coverage  lines 100% (903 of 903), branches 100% (452 of 452)
            PASS  mutants   2 of 2 items passed, 266 s
            survivors 29 (all) and 100, 106, 107 (control)
   demod    PASS  bench     16 of 16 items passed, 51 s
            PASS  coverage  lines 100% (1654 of 1654), branches 100% (786 of 786)
            PASS  mutants   2 of 2 items passed, 538 s
            survivors 2, 5, 7 (all) and 104 (control), 107 set aside by rule
            93 caught by reset_engine, 96 and 97 by reset_sym, 98 by revision, 102 by reset_load

The last column comes from both draws run again after the pilot fields of
``reset_smp`` spared symbol 3 (see "The new test"), with

.. code-block:: text

   signoff run signoff/carrier_taps8.toml -j 3 --only lock,design,bench,coverage,mutants --out build/ci/carrier-mutants
   signoff run signoff/demod_taps8.toml -j 3 --only lock,design,bench,coverage,mutants --out build/ci/demod-mutants

.. code-block:: text

   carrier  PASS  bench     16 of 16 items passed, 112 s
            PASS  coverage  3 of 3 items passed, 105 s
            PASS  mutants   2 of 2 items passed, 372 s
            all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
            survivors 100, 106, 107 (control), 29 caught by reset_smp
   demod    PASS  bench     16 of 16 items passed, 120 s
            PASS  mutants   2 of 2 items passed, 746 s
            all      90 % (at least 85), 27 of 30 caught
            control  95 % (at least 70), 19 of 20 caught, 1 set aside
            survivors 2, 5, 7 (all) and 104 (control), 107 set aside by rule

The release run of commit ``d94ec26`` (:doc:`release-3.0`) drew the same
mutants on the tests with the new top cases but before symbol 3 was spared,
and its verdicts equal the column with new tests: partition 29 of 30 and 17
of 20 with survivors 29, 100, 106 and 107, top 27 of 30 and 19 of 20 with
survivors 2, 5, 7 and 104. The change of ``reset_smp`` that catches 29 came
after that commit.

Every other mutant keeps its verdict. Six that ``reset_smp`` caught before
(6, 26, 90, 94, 105, 108) are now listed as caught by ``training``, which
the run happened to finish first. The top's draw keeps the same survivors
as before.

The new test
------------

The draw's mutated netlist shows what mutant 29 does. Its switch ORs into
bit 0 of ``term[3]`` at the input of one comparator only, the one that
feeds the count of quadrant 1:

.. code-block:: text

   assign _1435_ = _0120_ - 2'h2;                        term[3], window[3] less code 2 of pilot symbol 3
   assign _0586_ = _1435_[0] | _0720_[29];               bit 0 forced by mutant 29
   assign _1468_ = { _1435_[1], _0586_ } == 1'h1;        match[1][3]
   assign _0836_ = _0834_ + _1468_;                      into window_count[1]

The comparators of quadrants 0, 2 and 3 at that symbol take the true
``term[3]``. The mutant therefore adds one to the count of quadrant 1
whenever window symbol 3 lies in its own quadrant (``term[3]`` of 0), and
changes nothing else. In a field that matches the unique word it makes
the count of quadrant 1 one instead of zero, which decides nothing. No case
had a field counting 31 in quadrant 1 with symbol 3 unturned.

Carrier 0 of ``reset_smp`` has a threshold of 32, and its pilot fields of
frames 8 and 12 were already turned a quarter turn with one symbol spared.
That symbol is now symbol 3 instead of 6, with no added cycles and no other
generated file changed (``python3 -m model.cases`` and ``python3 -m
model.compare_cases`` rewrote only ``reset_smp/samples.hex`` and
``reset_smp/llr0.hex``). The RTL counts 31 in quadrant 1, judges a miss and
stays locked. The mutant counts 32, steps the loop a quarter turn and loses
every later word. The draw's own simulation, run on the new case with the
command of ``mutants/runs/29.log.cmd`` and ``+test=reset_smp``, fails from
the draw's random start of the registers and from the default start, and
passes with no mutant selected:

.. code-block:: text

   mutant 29   BENCH FAIL llr0 word 2048 at cycle 4135: got 11d2c97 (sof 0, L4..L0 -15 -6 11 4 -9)
               expected 048aae4 (sof 0, L4..L0 4 -15 10 -9 4)
   no mutant   llr0: 6997 words compared exactly from cycle 0
               BENCH PASS
   RTL bench   reset_smp: llr0: 6997 words compared exactly from cycle 0, BENCH PASS

The failure is the same as that of the earlier hand-made copy at symbol 6,
because both step the loop at the field of frame 8. That copy was not the
drawn mutant, since ``term[6]`` names bit 6 of the flattened ``term``
vector, which is bit 0 of ``term[3]``. The fields turned three quarters and
the full-count lock in ``quadrant`` that were tried for the other
quadrants' comparators are not needed, because the draw names one
comparator only.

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
         inverted                       and is only compared with 2, so sync is       disable, quadrant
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

Tests for the open survivors
----------------------------

Five top-level survivors changed the outputs and no case reached them. Each
now has a test. Every kill was shown first with a copy of the RTL under the
build folder, with the mutation made by hand at the drawn instance, built
with the simulator and options of the sign-off bench and run from both the
zero and the all-ones start at 6.666 ns. The RTL passes every changed run at
6.666 ns and at the bench's default of 7.518 ns.

=======  ===========================================  ==============  ===============================================
Mutant   Test                                         Added cycles    Copy of the RTL, first failure at 6.666 ns
=======  ===========================================  ==============  ===============================================
d 98     ``revision`` pulses ``rst_n`` twice on       254 before the  ``llr_clk starts on odd clk_smp edges after
         ``clk_smp``, 127 cycles between the ends,    stream          one rst_n and on even edges after the next``
         and ``llr_clk`` must rise on the same
         parity of edges after both
d 96     ``reset_sym`` puts carrier 0 in decision     none            ``llr0 word 577 at cycle 2189: got 0f8d2f8,
         mode over the lone block in which it locks,                  expected 0f8d2f7``
         which must give no update
d 93     ``reset_engine`` seeds carrier 3 with its    none            ``llr3 word 3532 at cycle 7128: got 1b8aae5,
         pulse-only profile and sends eight blocks                    expected 1b8aac5``
         while the bins are written
d 97     ``reset_sym`` resets carrier 2's             none            ``llr2 word 2936 at cycle 12149: got 1a2bcc6,
         ``clk_smp`` domain with nine samples in                      expected 19dbcc6``
         lines 33 to 41 after the event
d 102    ``reset_load`` ends with 16 resets of        24,976          ``carrier 1 reports 48 dropped updates, but 53
         carrier 1 alone, 96 to 126 cycles after a                    windows kept the old spectra``
         lone seed load
=======  ===========================================  ==============  ===============================================

Mutant 98 leaves the phase counter running through ``rst_n``. It moves the
divided clocks only, by the count that the counter held when the reset
ended. The bench's first reset ended on an even count, so ``llr_clk`` kept
its phase. Two pulses of ``rst_n`` whose ends lie an odd number of
``clk_smp`` cycles apart leave the mutant's counter on opposite parities,
while the RTL starts ``llr_clk`` on edge 66 after both. The specification's
section "Clocks" now says that the reset clears the counter.

Mutant 96 never loads ``even_lock`` at site 0, so a block report carries the
odd error's lock flag alone, or no lock at all from a start of zeros. Carrier
0 of ``reset_sym`` now starts at frame position 41, where it locks at symbol
505, and a lone block after a pause at sample 1,016 reports the block of
symbols 504 and 505 in decision mode. The RTL takes no update from it. The
mutant updates the taps, and from the zero start it takes neither of the two
later updates. The two later updates still read sample words with and
without address bit 6 set.

Mutant 93 passes a swap to carrier 3 in nearly every ``clk_adp`` period, so
the partition copies its shadow bank while a load is written. After the
engine reset of ``reset_engine`` carrier 3 is now seeded with its pulse-only
profile. On the RTL the first bin reaches site 3 76 to 82 cycles after the
command's event and the swap 140 to 146, at periods from 6.666 to 7.518 ns.
Carrier 3 stops at a block boundary 64 cycles after the event, sends eight
blocks from cycle 88 to 120 and resumes at 200. Its words are exact, with the
old spectra up to the burst and the new ones after it.

Mutant 97 makes carrier 2's ``clk_smp`` pulse 8 cycles long. The register
path places the pulse at the site 26 to 33 lines after the write's event,
measured at ten periods from 6.666 to 7.518 ns, so lines 33 to 41 fall in
every 16-cycle pulse. ``reset_sym`` now resets carrier 2's ``clk_smp`` domain
at cycle 12,052 and sends nine samples on those lines, which the model drops.
An 8-cycle pulse ends by line 40 at the latest, so the block fill takes at
least one of them and every later word moves.

Mutant 102 reports every swap at site 1 as made as soon as it is passed.
It differs only when a reset clears a swap that the site has already passed,
in the three ``clk_smp`` cycles before the partition applies it. The swept
points of ``reset_load`` met that window by chance, once on the RTL and not
at all in the mutant, whose early reports move the engine's timing. A lone seed load of an idle
engine is not moved by the engine's scan, so 16 more points reset carrier 1
alone 96 to 126 cycles after such a load, in steps of two. At 6.666 ns five
of them clear a swap already passed. The RTL reports each as dropped, and the
mutant as swapped. The hits still depend on the phase of ``clk_cfg``, and
the copy fails at 6.666, 6.8, 7.0 and 7.518 ns.

Open
----

None of the five stays open. The survivors left at the top are 2, 5, 7 and
104, and in the partition 100, 106 and 107, all shown equivalent above.
Mutant 29 of the partition is caught by ``reset_smp``. The kill of 29
rests on carrier 0 staying locked at quadrant 0 into frame 8, and a
change of that case's carrier 0 should be followed by the draw's mutant run
on it again. The kills of 93 and 97 rest on latencies
measured on the RTL (the seed load's bins at site 3, and the register path of
a ``clk_smp`` reset to the site), which the generator keeps as constants, and
the kill of 102 rests on the phase of ``clk_cfg``. A change of the register
path or of the engine's seed timing should be followed by the copies of the
RTL above, since a case that no longer bites still passes.

Not run here: gate-level simulation, the side-by-side comparison with
release 2.0 on the changed cases, and the layout checks. ``make four-state``
passed on ``reset_sym`` and ``revision``.
