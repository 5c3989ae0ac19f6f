Verification of the error power monitor (release 3.1)
=====================================================

Release 3.1 adds ``site_error_power`` to every site and ``ERROR_POWER`` at
carrier offset 0xC, and ``ID`` reads 0x5D13. The RTL, the model and the
testbench change only by the patches in ``eco/``, which ``make eco-source``
applies to a copy in ``build/eco/src`` before it writes every case again from
the patched model, the directed cases of the comparison included. The 3.0
files stay as released.

Model and testbench
-------------------

The model takes the error words of every carrier whose words it knows
exactly, with the stream cycle of each history write. An error is written 8
``clk_smp`` cycles after the symbol three later enters the loop, the two
symbols of a block one ``clk_sym`` cycle apart. It closes a window at every
256th word and writes each new result with a window of 6 cycles on either
side, and the clear of each ``clk_sym`` reset or disable with the reset's
start window of 10 to 40 cycles. Before any bench check used it, the model
was compared with the result register of the patched RTL in eight cases.
Every change matched in value and fell inside its window:

========================  =================================================
Case                      Changes of carriers 0 to 3, model and RTL alike
========================  =================================================
workload                  16, 19, 17, 17
apsk16                    13, 12, 10, 10
quadrant                  9, 10, 10, 8
gaps                      18, 20, 11, 17
reset_smp                 18, 22, 12, 14
reset_sym                 18, 19, 20, 13
reset_engine              19, 12, 19, 12
disable                   25, 18, 19, 23
========================  =================================================

The bench reads ``ERROR_POWER`` at cycles that the model places clear of the
events and timed reads, and accepts a value only if the register may hold it
at some cycle between the request and the acknowledge. A read that meets a
window's end therefore passes with the old or the new result and fails with
any other. After every reset, disable or enable of a followed carrier it reads
the carrier's ``ERROR_POWER`` after ``STATUS`` (first in the directed case
``error_power``), and the model adds a read of the first window after each
``clk_sym`` reset or disable. ``workload`` reads ``TAP_Q`` (0x0C), 0x1C and
0x6C to 0xFC at cycle 6,000 and all four results right after, which were
0x0009, 0x000A, 0x000B and 0x0009. The register program of ``revision`` and
``regs`` reads offset 0xC of every carrier after reset and after a write.

=================  ==================  ======================================
Run                ERROR_POWER reads   of which met a window's end or reset
=================  ==================  ======================================
workload           12                  2
apsk16             16                  2
training           22                  4
quadrant           12                  5
gaps               36                  2
reset_smp          25                  3
reset_sym          7                   0
reset_engine       8                   1
pilot_stop         31                  4
disable            35                  11
error_power        7                   0
=================  ==================  ======================================

``train4`` has only adaptive carriers and ``reset_load`` leaves no free
stretch, so neither has timed reads. ``reset_load`` also reads nothing extra
after its resets, since its swept carriers are not followed and more reads
there would move its timed writes.

Sign-off bench, coverage and mutants
------------------------------------

.. code-block:: text

   make bench-eco31
   signoff run signoff/demod_eco31.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/eco31-bench

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     lines 100 % (1667 of 1667), branches 100 % (795 of 795)
   PASS  mutants      2 of 2 items passed, 626 s
         all      90 % (at least 85), 27 of 30 caught
         control  100 % (at least 70), 20 of 20 caught, 1 set aside
         survivors 2, 5, 7 (all), 107 set aside by rule
   figures: bench_llr_mbps=1500.2 bench_cycles=12000

==========  ==================  ==================  =====
Draw        3.0 (demod_taps8)   3.1 (demod_eco31)   Bar
==========  ==================  ==================  =====
all         27 of 30 (90%)      27 of 30 (90%)      85%
control     19 of 20 (95%)      20 of 20 (100%)     70%
==========  ==================  ==================  =====

The whole run took 628 s. The draw of 3.1 holds one mutant of the new unit,
26 (``count[3]`` stuck at 1 in the window's end of site 3). Control mutant
104 (``err_valid`` of carrier 2 stuck at 1), which survived in 3.0, is now
caught: the site writes a word in every ``clk_sym`` cycle, so the windows
close early and ``ERROR_POWER`` differs from the model. Both fail every run
that reads the carrier, and the first to finish was ``quadrant`` (an earlier
run of the same draw, before the first-window reads, named ``workload``).

The three survivors are 3.0's mutants d 2, d 5 and d 7, in units that the
patch does not touch beyond the ``ID`` constant, and the arguments of
:doc:`mutants-taps8` (section "Survivors shown equivalent") hold unchanged:

=======  =======================================  =========================================
Mutant   Change                                   Why no output can change
=======  =======================================  =========================================
2        ``write && address == 7`` inverted in    ``seed_full`` never counts at the
         ``take_global``                          specified clocks
5        reset value of ``misses`` of carrier 3   ``misses`` is read only while locked,
         is 2                                     and the step into lock writes 0
7        ``rbus_data[0]`` stuck at 0 when the     the sites take ``rbus_data`` only with
         bridge is idle                           ``rbus_write``, before the bit clears
=======  =======================================  =========================================

Mutants of the new unit
-----------------------

A draw of 30 over the whole top gives the new unit one mutant, so the unit
was also mutated by hand in 34 ways of the same kinds (constant bits, stuck
register and operator bits, lost resets, inverted conditions), on the final
cases. Each copy ran the unit bench and then the twelve bench runs until one
failed, four copies at a time (113 s in all). The copies and the script are
not kept, since sign-off's own draw is the project's mutant check:

=================================  ============  ==============================
Mutants                            Unit bench    Top-level bench
=================================  ============  ==============================
Window-end constants, 12 bits      12 caught     12 caught (``workload``)
Count step, wrap, reset, 4         4 caught      4 caught
Squarer, sign, adder, 5            5 caught      5 caught
Result bits 0, 7, 14, slice, 4     4 caught      4 caught
Result and sum resets lost, 2      2 caught      2 caught (``reset_sym``)
Load enable without the word's     caught        survived
valid
Result bit 15 stuck at 0           caught        survived
Sum bit 21 stuck at 0              survived      survived
Others (valid, enable), 4          4 caught      4 caught
=================================  ============  ==============================

The lost reset of the sum first survived every bench run, because no read
fell in the first window after a reset. The model now places that read, and
``reset_sym`` catches the copy (0x0029 read, 0x0021 expected). Three remain:

* Bit 15 of the result is set only by a window in which every error is -64 in
  I and Q. The top-level windows reach 28,209 at most (``reset_engine``,
  overdriven carrier 2), so only the unit bench sees it.
* A result that loads at the window's last count without the word's valid
  differs only while the 255th and 256th words of a window are more than a
  cycle apart, and no case pauses there. The unit bench does.
* Bit 21 of ``sum`` is never set. The register holds at most 255 words
  (255 x 8,192 = 2,088,960, below 2^21), because the 256th goes straight into
  the result, so the mutant is equivalent. Only ``window_sum`` needs 22 bits.

Window of 255 words
-------------------

``make error-power-case`` runs the unit bench and ``workload`` on the real
unit and on the copy ``tests/cases/error_power_255``, whose window ends at
every 255th word. Both pass the real unit and fail the copy. As release 1.1
did with its tests on 1.0, it also runs the patched ``workload`` on this
tree's 3.0 RTL, which must fail on ``ID`` and on ``ERROR_POWER``:

.. code-block:: text

   BENCH FAIL cycle 261: power 0740, expected 0000 after 255 words of the window
   BENCH FAIL ... ERROR_POWER 2: ERROR_POWER 2 read 003c between cycles 2136 and 2204, expected 003d
   BENCH FAIL ID after reset: read 00 gave 5d12, expected 5d13 under mask ffff
   BENCH FAIL ... ERROR_POWER 0: ERROR_POWER 0 read 0000 between cycles 2000 and 2069, expected 0011
   error_power_case PASS: unit bench and test workload, real unit, a window of 255 words and release 3.0

Side-by-side with release 3.0
-----------------------------

``make side-by-side-eco31`` runs the patched RTL against this tree's 3.0 RTL,
with the 3.0 copy's ``ID`` at 0x5D13 and each ``ERROR_POWER`` answer set aside
until the next answer. All 18 runs matched on every port in every compared
cycle and passed the bench, in 136 s at two runs at a time (``reset_load``
47 s, 255,723 ``clk_smp`` cycles). Without the set-aside ``workload`` fails
at stream cycle 2,050 on ``cfg_rdata`` (0x0011 against 0x0000).
``make side-by-side-eco31-case`` caught the late hold copy in all three runs
and the late settings copy in ``last_write``, as the 2.0 comparison does.
``make side-by-side`` against release 2.0 still passes on the same reference
copy.

What is not checked
-------------------

* No top-level case gives a window of zero errors (the smallest is 7) or
  0x8000. The unit bench covers both.
* Adaptive carriers (``training`` carriers 0 and 1, ``train4``, ``reset_update``
  carrier 1), carriers whose settings change in mid-traffic (``last_write``
  carriers 0 and 1) and the swept carriers of ``reset_load`` have no model
  result, so the bench does not read them.
* The bench has no run on the ECO netlist yet. The read terms that the ECO
  ORs into ``rbus_rdata`` are judged there by the same runs once the
  netlist exists.
