First flat timing of the routed top
===================================

``make timing-checks`` timed the routed top with its four partitions flat,
measured its clocks and read the static IR drop of each level. The top was
the layout flow's routed database (``final.def`` with SHA-256 prefix
``940732c4f9fa``). Each partition instance was the routed partition of run
carrier-6 (``6aa5d8b82ba1``) as its whole sign-off run extracted it, with
maximum RC at the slow corner and minimum RC at the fast corner. The top has
no sign-off run yet, so its parasitics are the flow's nominal extraction at
both corners. Every figure of that run is therefore an estimate, and all
three checks fail as not judged even where the figure meets its limit. The
slack table below comes from the later run demod-18 instead.

Slack by clock pair
-------------------

The hand-off table comes from run demod-18. ``make flat-timing`` timed the
final layouts of the top and the partition (``final.def`` with SHA-256
prefixes ``a0969896c222`` and ``f63d85dfefeb``) with the parasitics that the
whole sign-off run of each level extracted at each corner, so these figures
are not estimates. Both modes were timed at the slow, typical and fast
corners that sign-off times. The six sessions ran four at a time, one thread
each, and took 1 minute 42 seconds. You can find every row in ``slack.csv``
and ``slack.txt`` in the output folder of ``make flat-timing``.

Slack is in ns, and each pair has the same endpoints at all three corners.

=====  ==========  ==========  =======  =======  =======  ======  ======  ======  =========
Mode   Launch      Capture     Setup    Setup    Setup    Hold    Hold    Hold    Endpoints
                               slow     typ      fast     slow    typ     fast
=====  ==========  ==========  =======  =======  =======  ======  ======  ======  =========
func   clk_smp     clk_smp     +0.939   +2.070   +2.644   +0.207  +0.110  +0.050  16,097
func   clk_smp     clk_sym     +0.327   +1.503   +2.186   +0.271  +0.156  +0.105  423
func   clk_smp     clk_adp     +0.861   +1.691   +2.170   +0.340  +0.189  +0.107  263
func   clk_smp     clk_cfg     +6.463   +6.877   +7.097   --      --      --      13
func   clk_sym     clk_smp     +4.969   +5.905   +6.412   +0.377  +0.232  +0.149  152
func   clk_sym     clk_sym     +2.079   +6.843   +9.605   +0.282  +0.190  +0.074  12,868
func   clk_sym     clk_adp     +9.703   +11.541  +12.550  +0.376  +0.204  +0.091  248
func   clk_sym     llr_clk     +6.611   +7.355   +7.779   +0.495  +0.311  +0.203  108
func   clk_adp     clk_smp     +4.646   +5.725   +6.312   +0.335  +0.196  +0.129  329
func   clk_adp     clk_sym     +10.321  +12.083  +13.053  +0.301  +0.170  +0.094  597
func   clk_adp     clk_adp     +2.210   +2.474   +2.596   +0.195  +0.107  +0.063  4,222
func   clk_adp     clk_cfg     +26.695  +28.162  +28.985  --      --      --      27
func   clk_cfg     clk_smp     +6.222   +6.745   +7.026   --      --      --      16
func   clk_cfg     clk_adp     +27.451  +28.481  +29.035  --      --      --      87
func   clk_cfg     clk_cfg     +22.177  +22.696  +22.981  +0.375  +0.211  +0.122  490
shift  clk_smp     clk_smp     +15.820  +16.996  +17.679  +0.195  +0.107  +0.017  35,333
=====  ==========  ==========  =======  =======  =======  ======  ======  ======  =========

The four crossings between ``clk_cfg`` and a synchronous clock are timed
against their ``set_max_delay`` bound (7.518 ns with ``clk_smp``, 30.072 ns
with ``clk_adp``) rather than against a clock edge. Hold is not checked on
them, because each of their paths ends at a synchronizer or at data that a
synchronized handshake holds, and the constraints release hold there. The
constraints also bound ``clk_sym`` to and from ``clk_cfg``, but the register
port does not cross into ``clk_sym``, so those pairs have no paths and are
left out. A pair that the design crosses but that shows no paths fails the
run. In ``slack.txt`` such a bounded row reads:

.. code-block:: text

   func   slow   clk_cfg  clk_smp      6.222        16         -         0  bounded by set_max_delay 7.518 ns, hold not checked

Release 1.0 (demod-19 with carrier-9) gave the table that its hand-off
carries, from the same command. Its worst figures are setup 0.000 ns at the
slow corner, at a lockup latch that borrows 0.027 ns, functional hold
+0.070 ns and shift hold +0.053 ns at the fast corner, and ``clk_smp`` to
``clk_sym`` keeps +0.086 ns at the slow corner.

The first flat run and demod-18 compare as follows:

==============================  ====================  ===============
Figure                          First run, estimate   demod-18
==============================  ====================  ===============
Corners timed                   slow, fast            slow, typ, fast
Functional setup, slow          -1.054 ns             +0.327 ns
Functional hold, fast           +0.064 ns             +0.050 ns
Shift hold, fast                +0.004 ns             +0.017 ns
==============================  ====================  ===============

The first run's 13 failing endpoints were the scan hops between partitions,
which the top's lockup latches on ``clk_sym`` fed half a cycle late. The
record "Scan hop between partitions" gives the chain order that removed
them.

``make flat-timing-case`` feeds the table two functional sessions edited by
hand. One has a row cut short and the other lacks its ``clk_smp`` to
``clk_sym`` rows, and the run fails on both:

.. code-block:: text

   flat: unparsed line 27 of tests/cases/flat_slack_bad/func_slow/slack.tsv: 'func\tslow\tsetup\tclk_smp\tclk_sym\t0.3'
   flat: func fast: clk_smp to clk_sym should have paths but has no setup path
   flat: FAIL, 2 faults, listed above

The partition alone (``TIMING_LEVEL=carrier``) also passes in all six
sessions, with its four pairs of ``clk_smp`` and ``clk_sym``. Sign-off itself
was not run again for this table.

Clocks at the slow corner
-------------------------

The clock figures count 17,407 register clock pins and 18 SRAM clock pins.
Skew is taken over registers and insertion over every sink, on the mean of
the early and late arrival, which leaves out the 5% derates.

===================================================  ==========  ========
Figure                                               Measured    Limit
===================================================  ==========  ========
Skew within a partition, ``clk_smp``                 0.070 ns    0.6 ns
Skew within a partition, ``clk_sym``                 0.077 ns    0.6 ns
Skew across the hierarchy, ``clk_smp``               0.290 ns    0.8 ns
Skew across the hierarchy, ``clk_sym``               0.531 ns    0.8 ns
Skew across the hierarchy, ``clk_adp``               0.161 ns    0.8 ns
Skew across the hierarchy, ``clk_cfg``               0.030 ns    0.8 ns
``clk_smp`` to ``clk_sym`` at crossing registers     0.307 ns    0.8 ns
``clk_smp`` to ``clk_adp`` at crossing registers     0.162 ns    0.8 ns
Insertion, ``clk_smp``                               3.715 ns    5.1 ns
Insertion, ``clk_sym``                               3.939 ns    5.1 ns
Insertion, ``clk_adp``                               3.700 ns    5.1 ns
===================================================  ==========  ========

Measured alone (``make clock-figures TIMING_LEVEL=carrier``), the partition's
tree takes 1.667 ns from its ``clk_smp`` pin to its latest register, over the
1.5 ns share that the clock budget gives it. The total from the top's pin
stays well within 5.1 ns.

Static IR drop
--------------

The partition's whole sign-off run gives 0.099% on VDD and 0.084% on VSS,
against its share of 1.5%. The top has no whole sign-off run, so its drop
and the sum against 3% are not checked yet.
