Top of release 3.3: the west clk_adp branch
===========================================

The first release run of release 3.3, at commit ``fa40e7a``, built the top
again from the sources with the mended sites (run demod-29). Both sign-off
configurations passed, but the own clock check failed at the slow corner:

.. code-block:: text

   clocks: FAIL skew of one clock across the hierarchy at slow: all clk_adp 0.952 ns (at most 0.8), from u_register_bridge.engine_rdata[5]$_SDFF_PP0_/CLK at 3.928 ns to site_3.u_settings.rbus_rdata[12]$_DFF_P_/CLK at 4.879 ns
   clocks: FAIL skew of clk_smp to a divided clock at crossings at slow: all clk_adp 0.829 ns (at most 0.8), clk_adp u_engine.first_word[7]$_DFF_P_/CLK at 3.946 ns to clk_smp site_0.u_samples.history_data[0]$_DFFE_PP_/CLK at 4.776 ns

Cause
-----

The clk_adp arrivals of demod-29 by unit, taken with the clock check's own
arrival code on the release run's extraction, set against release 3.2's
demod-28, put the early registers in one place. The register bridge, the
seed port, the reset generator and part of the engine hang straight on the
west site's clk_adp gate ``u_clkgen.u_adp_gate``, and arrived at 3.93 to
3.96 ns against 4.26 to 4.28 ns in 3.2. The sites' clk_adp registers ended
at 4.39 to 4.88 ns. The clock stage's balancing loop reported the west
cell's own registers 0.817 ns early at the budget corner, where demod-28's
had been 0.316 ns early, and added no buffer:

.. code-block:: text

   clock: round 7, u_clkgen.u_adp_gate.u_cell mean arrival 3.402 ns, 0.817 ns early, 0 buffers added
   clock: round 7, u_engine.g_ring\[0\].u_tap_gate.u_cell mean arrival 4.200 ns, 0.020 ns early, 0 buffers added

The west cell drives the engine's five load gates on its root net. The loop
delays a cell that feeds other heads only by what its least early head
allows, since buffers ahead of the cell delay the gates too, and the tap
gate of ring 0 allowed nothing. The tree builder had given the cell's own
registers a shorter branch than in 3.2, and the sites' new epoch registers
made the sites' clk_adp trees a little later, so the gap that 3.2 had left
grew past the limit. The same cap left each site's clk_adp gate 0.44 ns
early at worst.

Fix
---

In each round, the loop now takes the part of a cell's lateness that its
load gates cap, and puts that many delay buffers between the cell's root net
and every load on it but the gates and the buffers already ahead of them
(``flow/demod/clock.tcl``, with ``delay_behind`` in ``flow/lib/clock.tcl``).
The gates keep their timing and the cell's own registers move back to the
others. In run demod-31 the west cell ended 0.040 ns early and each site's
clk_adp gate at most 0.111 ns early. The partition's layout is unchanged,
with the same final DEF as before.

===========================================  =================  =================  =================
Figure, slow corner                          demod-28 (3.2)     demod-29           demod-31
===========================================  =================  =================  =================
clk_adp registers, earliest                  4.039 ns           3.928 ns           4.552 ns
clk_adp registers, latest                    4.651 ns           4.879 ns           4.932 ns
clk_adp skew across the hierarchy            0.613 ns           0.952 ns           0.380 ns
clk_smp to clk_adp at crossings              0.632 ns           0.829 ns           0.331 ns
insertion, latest sink, any clock            4.766 ns           5.008 ns           4.979 ns
===========================================  =================  =================  =================

The demod-31 column comes from the release run (:doc:`release-3.3`), whose
top is byte for byte that of the trial of the fix.

Lockup latches
--------------

Sign-off's worst setup item of the top is 0 ns in demod-29 and in the trial
of demod-31, from a partition's ``scan_out`` to the lockup latch that feeds
the next partition. The latch sits beside the next partition's scan input,
so the long wire is on its data side, which has the half period before the
latch opens and may borrow the rest. In demod-29 the data of
``scan_lockup_2_2`` arrived 0.083 ns after the latch opened, of 3.32 ns that
it may borrow, and the path from the latch into ``u_carrier1/scan_in[2]``
had about 1.7 ns to spare in a separate timing session on sign-off's
extraction. These paths carry shift data, which the functional mode does
not use.

A trial (run demod-30) let no lockup latch borrow while the ECO stage judged
and repaired the routed demod-29. The latch's setup rose to +0.009 ns at
sign-off, but the repair's reroute took the worst sample input path from
+0.223 ns to +0.100 ns, so it was not kept. Sign-off's constraints keep the
borrowing in every run.

What was not checked
--------------------

The arrivals by unit come from an own timing session with the clock check's
arrival code, not from sign-off. Run demod-30 was judged by sign-off's
timing group alone. No other branch of the tree was examined for the same
cap beyond the clock check's figures.
