Clock gating of the top
=======================

Release 2.0's top took 29.242 mW of its own on the workload (:doc:`power-2.0`).
Its held registers, which a register write, an update or a seed loads, were
clocked in every ``clk_adp`` cycle, and the 396 settings copies that feed the
partitions in every ``clk_sym`` cycle. Both change their outputs in under
0.01% of those cycles. Run demod-25 gates them, with the partition of
carrier-13 (:doc:`power-partition-gating`), on the flow of release 2.1, after
the two failed trials demod-23 and demod-24 described below. Its
power is sign-off's power check run alone on the final layout, which counts
the top's own logic only, and the tables come from ``scripts/power_table``.

Changes
-------

==============================================  ======================================  ===========================================  ================
Group                                           Flops                                   Enable                                       Gate's clock
==============================================  ======================================  ===========================================  ================
Site settings registers, each site              125                                     block write strobe or ``rst_adp``            site ``clk_adp``
Site settings copies ``set_*``, each site       99                                      ``written`` or the site's ``clk_sym`` reset  site ``clk_sym``
Engine tap ring of carrier k, each of four 192  tap write of carrier k or engine reset  west ``clk_adp``
Engine ``train_count``, ``updates``, ``drops``  192                                     seed start, report accepted or reset         west ``clk_adp``
==============================================  ======================================  ===========================================  ================

``written`` is one new flop a site, the block's write strobe registered on
``clk_adp``. The copies therefore load in the ``clk_adp`` period after the
write, when the settings register already holds the new value, at the same
``clk_sym`` edge as release 2.0's copies took it. The site's ``clk_sym``
reset is asserted whenever the site's ``clk_sym`` stops or restarts, so a
write made while the carrier is disabled reaches the copies at the first
edge after the enable. ``tap_count`` (4 flops) and ``rbus_rdata``, which the
four sites OR onto the read bus, stay ungated.

Each gate sits beside its site's three gates and hangs straight on the site
gate's output, not on a leaf of the tree behind it, and counts as a head of
its own when the clock script evens out the branches. Run demod-23 stopped
in the clock step after eight rounds of evening out the branches. The tree
builder had put each load gate at a leaf of its site gate's tree, which made
the gated registers the latest of their site by up to 0.5 ns, and each round
then delayed the site gate in front of a load gate by more than the load gate
was early, so that the load gate ended late again. In demod-24 the gates hang
on the site gates' outputs and a head that feeds others is delayed no more
than the least early of them. Its clock step converged, but the ECO stage's
check of the input hold 0.08 ns early reported -3.24 ns. Its reference
register, the ``clk_smp`` register nearest the mean arrival, was chosen with
both modes' scenes loaded and fell on an engine register that runs on
``clk_adp`` in the functional mode, so the budgets lost the clock latency and
the ECO added 778 cells without closing it. Run demod-25 takes that register
while only the functional scenes exist.

Results
-------

Power of the top's own logic by class, in mW:

==========================  ======  ======  ========
Class                       Flops   2.0     demod-25
==========================  ======  ======  ========
Site settings registers     500     0.875   0.072
Engine tap rings            768     1.211   0.045
Engine counters             192     0.332   0.015
Settings copies ``set_*``   396     1.311   0.066
``written``                 4       none    0.008
Clock tree, all of the top  9.020   7.437
Registers, all of the top   3,994   12.634  9.139
Total own logic             29.242  24.009
==========================  ======  ======  ========

The held registers saved 2.29 mW against the plan's 1.8 to 2.0 mW and the
copies 1.24 mW against 0.9 to 1.1 mW. The clock tree saved 1.58 mW, of which
0.50 mW in the settings' own subtrees, 0.33 mW in the engine's and 0.76 mW in
the shared trunk and site trees, which now drive 1,856 fewer clock pins. Four
partitions of carrier-13 (25.112 mW each) and demod-25's own logic add up to
124.46 mW, against 134.0 mW allowed.

Layout figures from the flow's reports:

=============================  ======  ========
Figure                         2.0     demod-25
=============================  ======  ========
Cells after synthesis          18,514  17,430
Clock gates                    14      27
Utilization placed             32.8%   32.1%
Setup WNS, final, slow (flow)  +0.682  +0.362
Hold WNS, final, fast (flow)   +0.072  +0.077
Balancing rounds               3       8
=============================  ======  ========

Sign-off's timing, skew and insertion for this layout are in
:doc:`release-2.1`. The flow's setup margin fell by 0.32 ns, which was not
traced to a path here.
