Mutant check of the bench
=========================

The first sign-off mutant run of the top stopped before it drew a mutant. The
check simulates the RTL as the synthesis front end reads it, and there the
workload run failed with no mutant on, while the same bench passed on the RTL:

.. code-block:: text

   error run: with no mutant on, run test=workload of demod_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL llr0 word 1 at cycle 41: got 0003def (sof 0, L4..L0 0 0 15 15 15) expected 1f03def (sof 0, L4..L0 -1 0 15 15 15)

Running both readings side by side and comparing about 3,000 named signals
every ``clk_smp`` cycle found the first difference at
``u_reg_port.seed_slot_address``. The posted seed slots were written through
a part-select with a variable base on the left of the assignment. The front
end turns that into an out-of-range select, and the simulator then dropped the
write of slot 1, so every other seed word stayed zero. The slots are now
written through fixed part-selects, and both readings pass all twelve runs.

The second run drew its mutants and fell short at the top. New checks and
cases then caught the survivors: exact single decision updates, missed pilot
fields, a weak carrier on ring 2, a seed load from bank 0, the two-cycle
answer of the global registers, and resets swept across coefficient loads.

=========  =======  ===============  ===============  =====
Level      Draw     Second run       Third run        Bar
=========  =======  ===============  ===============  =====
demod      all      18 of 30 (60%)   28 of 30 (93%)   85%
demod      control  11 of 20 (55%)   14 of 20 (70%)   70%
carrier    all      26 of 30         29 of 30 (97%)   85%
carrier    control  16 of 20         18 of 20 (90%)   70%
=========  =======  ===============  ===============  =====

Survivors left at the third run, and why no short test reaches them:

* carrier 26: the block index register is read only at times when the
  mutated bit is right.
* carrier 100: bin 0 of the shadow bank is always rewritten before a copy.
* carrier 101: the held index is loaded again before it is used.
* demod 2: the seed slot drains within one register access, so it is never
  full when a write arrives.
* demod 4: the frame synchronizer clears its miss count on entering lock
  before reading it.
* demod 98: a soft-reset pulse shorter by a few ``clk_smp`` cycles does not
  show at the ports.
* demod 100: only the phase of the divided clocks moves. ``make four-state``
  catches it as an unknown ``cfg_rdata``.
* demod 93, 97, 105, 107: they need a block with an unlocked even error, a
  repeated odd error, or a load sweep on carrier 3, which no case builds yet.
