First flat timing of the routed top
===================================

``make timing-checks`` timed the routed top with its four partitions flat,
measured its clocks and read the static IR drop of each level. The top was
the layout flow's routed database (``final.def`` with SHA-256 prefix
``940732c4f9fa``). Each partition instance was the routed partition of run
carrier-6 (``6aa5d8b82ba1``) as its whole sign-off run extracted it, with
maximum RC at the slow corner and minimum RC at the fast corner. The top has
no sign-off run yet, so its parasitics are the flow's nominal extraction at
both corners. Every figure below is therefore an estimate, and all three
checks fail as not judged even where the figure meets its limit.

Slack by clock pair
-------------------

The four sessions, one for each mode and corner, ran side by side in about a
minute. These are the crossings among the synchronous clocks in the table
(``build/owncheck/flat-demod/slack.txt``):

==========  ==========  ==============  ==============  =============
Launch      Capture     Setup, slow     Hold, fast      Endpoints
==========  ==========  ==============  ==============  =============
clk_smp     clk_sym     +4.406          +0.094          430
clk_sym     clk_smp     -1.054          +0.160          150
clk_smp     clk_adp     +0.949          +0.100          261
clk_adp     clk_smp     +4.491          +0.152          331
clk_sym     clk_adp     +9.937          +0.110          235
clk_adp     clk_sym     +10.723         +0.115          575
==========  ==========  ==============  ==============  =============

Over all endpoints, the functional mode has its worst setup slack of
-1.054 ns at the slow corner (13 endpoints) and its worst hold slack of
+0.064 ns at the fast corner. The shift mode meets setup at both corners and
holds by +0.004 ns at the fast corner.

The 13 failing endpoints are the first scan flops of ``u_carrier1`` to
``u_carrier3``. Each is fed through the top's lockup latch behind the
previous partition, and that latch is clocked by ``clk_sym``:

.. code-block:: text

   Startpoint: scan_lockup_1_2 (negative level-sensitive latch clocked by clk_sym)
   Endpoint: u_carrier1/coef_we_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_smp)
      2.115    9.182   time given to startpoint
     11.026   data arrival time
     -1.054   slack (VIOLATED)

The latch is open for the whole low phase of ``clk_sym``, and the scan data
input of the cell has a setup check that the held ``scan_en`` does not turn
off, so the functional mode times this shift path against the next
``clk_smp`` edge. The path carries no data in the functional mode, but it
stays a miss until the top's chain order or its functional constraints take
it out, the latter with a written reason.

The partition's multicycle path into ``clk_sym`` at ``u_sym_cdc`` is not
part of the top's constraints, so the flat run times it in one ``clk_smp``
cycle. It still meets with +4.406 ns.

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
