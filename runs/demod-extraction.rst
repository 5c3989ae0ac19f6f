Via resistance, top ECO and clock balance
=========================================

The whole sign-off run on demod-16 left seven pins over the 2.507 ns slew
limit and one shift-mode hold miss of 14 ps, while the flow's own extraction
showed neither. Runs carrier-8, demod-17 and demod-18 find the cause, add an
ECO stage to the top and mend a clock balancing fault that the fix exposed.

Cause
-----

The worst pin, ``_26544_/B1``, hangs on a 1,517 um net driven by one
``sg13g2_inv_4``. Both extractions read the same wires and give it nearly
the same capacitance, but sign-off gives it 6,464 ohm of resistance and the
flow 1,414 ohm. The platform's RC settings, which the flow sources for its
estimates, put 2 ohm on each via in place of the technology LEF's 20 ohm, and
the extractor takes the via resistance from the same layer. Sign-off sets the
LEF's values before it extracts. Over the whole top the flow's extraction held
1.83 Mohm of resistance against sign-off's 6.34 Mohm, so every long net
through stacked vias looked four times faster than it is.

============================  ==============  ==============
``net31582`` on demod-16      Flow            Sign-off
============================  ==============  ==============
capacitance, nominal          0.474 pF        0.465 pF
resistance                    1,414 ohm       6,464 ohm
slew at ``_26544_/B1``, slow  1.120 ns        3.072 ns
============================  ==============  ==============

Fix
---

The flow now restores the LEF's via resistances after the platform's
settings, so that placement, repair and extraction all see them. With them
the flow's extraction gives the net above 6,418 ohm, within 1% of sign-off's.
Every extraction scales capacitance by corner as sign-off does (1.12 at the
slow corner, 0.88 at the fast one), and the partition's timing views are
written on the same scaled wires. A new ECO stage on the routed top extracts the
wires, times both modes at both corners, and repairs slew, capacitance and
hold with buffers and sizes only before the final stage fills the metals.

Run demod-17 was the first top on these settings. Its ECO stage found two
limit misses and padded 307 narrowly met hold endpoints with 245 buffers,
and sign-off's electrical and slack checks then passed. But the clock skew
across the hierarchy, a project check, failed at 1.720 ns for ``clk_smp``.
The clock stage evens out its five sites and then their branches with
0.12 ns buffers. A site 0.09 ns early got a whole buffer, overshot, and
became the latest, so the sites chased each other through all four rounds
and no branch was ever evened out. The site reset flops on the leaf buffers
stayed about 1.4 ns ahead of the partitions' registers. Run demod-18 adds only the
whole buffers that a site or branch is early, allows eight rounds and stops
the flow if they are not enough. It converges in four.

Results
-------

Figures on sign-off's extraction at the slow corner for skew, with hold taken
over both modes at the fast corner.

======================================  ==============  ==============  ==============
Figure                                  demod-16        demod-17        demod-18
======================================  ==============  ==============  ==============
pins over the slew limit                7               0               0
worst hold, sign-off                    -0.014 ns       +0.018 ns       +0.060 ns
worst setup, sign-off                   +0.310 ns       +0.335 ns       +0.352 ns
``clk_smp`` skew across the hierarchy   0.460 ns        1.720 ns        0.369 ns
``clk_sym`` skew across the hierarchy   0.239 ns        0.495 ns        0.490 ns
``clk_adp`` skew across the hierarchy   0.278 ns        1.194 ns        0.148 ns
cell area                               468,926 um2     488,529 um2     461,841 um2
======================================  ==============  ==============  ==============

With the tree evened out, demod-18 needs no ECO repair: its routed top meets
the ECO's margins (setup 0 ns, hold 0.02 ns, no limit miss), and the stage
passes it on unchanged. Flat timing on sign-off's extraction (``make
flat-timing``) gives functional setup +0.327 ns and hold +0.050 ns, and shift
hold +0.017 ns.

The partition was built again on the same settings as carrier-8. Its whole
sign-off run passes, with setup +0.941 ns and hold +0.053 ns, against
+1.039 and +0.056 ns for carrier-7 on the old via values.

Whole sign-off runs
-------------------

Both levels ran whole, the partition first, each with ``--record``, so that
runs/signoff.csv holds the figures of carrier-8 and demod-18. Both give
SIGNOFF PASS, with no pending row. The top's run took 72 minutes on 12
threads, and DRC ended last:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 143 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  lvs          13 of 13 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 4285 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_llr_mbps=1330.1 cell_area_um2=4.6184e+05 power_mw=133.57 period_ns=7.518
            setup_slack_ns=0.35214 hold_slack_ns=0.059871 timed_endpoints=18342
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run gives setup +0.941 ns, hold +0.053 ns, 27.02 mW and
0.108% IR drop, and ends ``SIGNOFF PASS carrier: 27 passed``.

The project's own checks on these two runs' extraction:

===========================  ======================================================  ========
Check                        Result                                                  Verdict
===========================  ======================================================  ========
``make flat-timing``         functional setup +0.327 ns, hold +0.050 ns; shift       PASS
                             hold +0.017 ns, 35,333 endpoints
``make clock-figures``       skew across the hierarchy 0.369 ns (``clk_smp``),       PASS
                             0.490 ns (``clk_sym``), 0.148 ns (``clk_adp``); at
                             crossings 0.352 and 0.192 ns; insertion at most
                             3.370 ns; within a partition 0.077 ns
``make ir-drop``             0.267% on VDD and 0.231% on VSS over both levels        PASS
``make scan-shift``          8 chains a level, 414 to 419 and 2,144 to 2,169 flops   PASS
``make four-state``          5 runs                                                  PASS
``make latency``             loop 6 clk_sym, update at most 34 clk_adp               PASS
``make antenna-strict``      no marker in either GDS                                 PASS
===========================  ======================================================  ========

Flat slack by clock pair in the functional mode, from
``build/owncheck/flat-demod/slack.txt``, in ns. Crossings to and from
``clk_cfg`` are bounded by ``set_max_delay`` without a hold check, and are
left out here.

==========  ==========  ==============  ==============  =============
Launch      Capture     Setup, slow     Hold, fast      Endpoints
==========  ==========  ==============  ==============  =============
clk_smp     clk_smp     +0.939          +0.050          16,097
clk_sym     clk_sym     +2.079          +0.074          12,868
clk_adp     clk_adp     +2.210          +0.063          4,222
clk_smp     clk_sym     +0.327          +0.105          423
clk_sym     clk_smp     +4.969          +0.149          152
clk_smp     clk_adp     +0.861          +0.107          263
clk_adp     clk_smp     +4.646          +0.129          329
clk_sym     clk_adp     +9.703          +0.091          248
clk_adp     clk_sym     +10.321         +0.094          597
clk_sym     llr_clk     +6.611          +0.203          108
==========  ==========  ==============  ==============  =============

``make antenna-strict`` runs the kit's antenna deck in a strict form, in
which a diode protects a metal only once a layer at or below it joins the
diode. ``make antenna-case`` builds two bad cases from the kit's cells, and
the check fails both:

=======================================================================  ===========  ===========
Case                                                                     Strict deck  Kit's deck
=======================================================================  ===========  ===========
inverter input with a 400 um2 Metal1 plate and no diode                  14 markers   14 markers
inverter input with a 400 um2 Metal2 plate and a diode joined by Metal3  12 markers   0
=======================================================================  ===========  ===========

On the final layouts the check found no marker in any of its 31 rules, in 10
minutes for the partition and 28 for the top.

Unchecked
---------

Sign-off's DRC leaves out density, and reads the partition and the SRAMs as
black boxes, each signed off on its own. The flow's slack after the ECO rests
on the flow's extraction, which now equals sign-off's in resistance and
capacitance scale; the figures above are sign-off's.
