Top clock skew after routing
============================

In demod-8 ``clk_sym`` spread over 0.889 ns with the derates, against 0.8 ns,
because the registers behind site 3's ``clk_sym`` gate arrived 0.27 ns after
those of sites 0 and 1 once routed (see :doc:`demod-clock-tree`). Runs demod-9
to demod-12 found the cause and changed the tree.

Cause
-----

Site 3's ``clk_sym`` gate sits at x = 3,635 um, the centre of its loads, but
its tree also held the eight lockup latches behind partition 3's scan outputs,
at x = 5,196 um. With the site's own registers, which spread from x = 2,768 um
along the strip, the tree spanned 2,400 um. The tree builder drew it with a
745 um wire to partition 3's pin, a chain of small delay buffers and then
wires of 1,057, 1,054 and 787 um to the register clusters. The balancing runs
on placement parasitics, and at the slow corner those wires came out of
extraction 0.65 ns later than estimated, against 0.47 ns for site 0's tree:

========================================  ================  ================
Sinks of ``clk_sym``, demod-8             Placement         Extracted
========================================  ================  ================
site 0 registers, mean                    3.145 ns          3.616 ns
site 3 registers, mean                    3.23 ns           3.882 ns
========================================  ================  ================

The latches moved to ``clk_smp`` with the new chain order (:doc:`scan-hop`),
and the same hazard followed them. A second effect showed once ``clk_sym`` was
even: the balancing counts only the top's registers, and the tree builder
drives a partition pin early by the insertion delay of the partition's view,
so that the partitions' registers ended up to 0.4 ns ahead of the top's
``clk_smp`` registers.

Trials
------

Run demod-9 kept the tree's cells at most 200 um apart, so that no wire would
be long enough to defeat the estimate. It made the spread worse, and demod-10,
the same layout without that limit, showed that the new chain order alone had
cured ``clk_sym``. The limit was dropped.

Run demod-11 puts each latch behind a partition beside the partition's clock
pin that clocks it instead of beside its scan output, so that the site's tree
no longer reaches the far corner of the partition. Every latch then lies within
0.05 ns of its site's mean arrival. Run demod-12 also counts each partition's
registers in the balancing, at its clock pin plus the insertion delay of the
partition's timing view (1.373 ns for ``clk_smp`` and 1.549 ns for ``clk_sym``
at the slow corner), and puts buffers ahead of a pin that is still early.

Results
-------

Skews across the hierarchy at the slow corner. The flow's figures are its
``report_clock_skew`` on its own extraction, with the 5% derates. The nominal
ones are those of ``make clock-figures``, on the mean of the early and late
arrival, over the top's and the partitions' registers.

===========  ==================================  ======================  ======================  ======================
Run          Change                              ``clk_smp``             ``clk_sym``             ``clk_adp``
===========  ==================================  ======================  ======================  ======================
demod-8      before                              0.621, nominal 0.290    0.889, nominal 0.531    0.522, nominal 0.161
demod-9      new chains, cells 200 um apart      0.745, nominal 0.406    0.670, nominal 0.343    nominal 0.197
demod-10     new chains                          0.653                   0.450                   0.633
demod-11     latches beside the clock pins       0.781, nominal 0.440    0.567, nominal 0.236    0.505, nominal 0.150
demod-12     partitions in the balancing         0.700, nominal 0.344    0.495, nominal 0.149    0.499, nominal 0.136
demod-16     as demod-12                         0.750, nominal 0.460    0.513, nominal 0.239    0.592, nominal 0.278
===========  ==================================  ======================  ======================  ======================

All figures are in ns against 0.8 ns. The nominal figures of demod-16 are
taken on sign-off's extraction at the slow corner with maximum RC, the others
on the flow's nominal extraction. On demod-16 the skew between ``clk_smp`` and
each divided clock at crossing registers is 0.312 ns (``clk_sym``) and
0.333 ns (``clk_adp``), and the longest insertion 4.203 ns against 5.1 ns.

Open
----

The extracted trees still differ from the placement estimate by 0.1 to
0.2 ns from site to site, which is now the largest part of every spread. The
latest ``clk_smp`` sinks are the lockup latches and the registers behind the
band sites' ``clk_smp`` gates.
