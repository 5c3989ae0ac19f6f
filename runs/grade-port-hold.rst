Input hold across the hierarchy
===============================

The first clean ``make signoff`` of the grade, at commit ``a20cc02`` with the
layouts of carrier-11 and demod-21 (:doc:`grade-scan-hop`), gave SIGNOFF PASS
for both levels and then stopped in the project's flat timing:

.. code-block:: text

   SIGNOFF PASS carrier150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, rebuilt, faults, record
   func   fast   clk_smp  clk_adp      2.025       298    -0.016       298
   flat: FAIL, hold -0.016 ns in func at fast, worst pair clk_smp to clk_adp, 1 failing endpoints there

An earlier clean run of the same commit was stopped during the top's
sign-off, since its clone had no locked files beside it and sign-off marked
its lock check not applicable.

Cause
-----

The one failing endpoint is the first flop of scan chain 7,
``site_0.u_relay.report_dropped``, a ``clk_adp`` flop fed from ``scan_in[7]``
through one input buffer. The input's budget has no minimum delay outside,
counted from the mean ``clk_smp`` arrival at the registers. The top alone
sees only its own registers in that mean. Flat, the partitions' 7,276
``clk_smp`` registers count too, and the mean falls from 1.462 to 1.414 ns at
the fast corner (``make clock-figures``), so the same path that keeps
+0.026 ns in demod150 misses by 0.016 ns flat:

.. code-block:: text

   0.000    1.343 v input external delay
   0.051    1.399 v input26548/X (sg13g2_buf_8)
   0.025    1.424 v site_0.u_relay.report_dropped$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
   0.003    1.490 ^ site_0.u_relay.report_dropped$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.100    1.440   library hold time
           -0.016   slack (VIOLATED)

Fix
---

The top's ECO stage now times the hold of its ``clk_smp`` inputs (the sample
and scan inputs) 0.08 ns early in both modes, a little more than the 0.048 ns
shift of the mean, and repairs what then misses its 0.02 ns margin. The
committed constraints are unchanged. The stage found one endpoint at
-0.035 ns, repaired it, and in the same pass brought slew and capacitance to
their 10% margins, which added 242 cells and routed 560 nets again. This is
run demod-22, on the same partition views.

Results
-------

Flat figures on sign-off's extraction, and the top's own sign-off figures, in
ns:

========================================  ==============  ==============
Figure                                    demod-21        demod-22
========================================  ==============  ==============
flat hold, functional, fast               -0.016          +0.074
flat hold, shift, fast                    +0.005          +0.074
flat setup, functional, slow              +0.594          +0.594
top setup, slow                           +0.836          +0.824
top hold, fast                            +0.026          +0.074
top cell area, final (um2)                471,523         474,052
skew of ``clk_sym`` across the hierarchy  0.518           0.519
========================================  ==============  ==============

The demod-22 figures come from sign-off's parasitics, slack, electrical and
clock checks on this layout, with flat timing and the clock figures on that
extraction. The whole run of demod-22 is the release run (:doc:`release-2.0`).
