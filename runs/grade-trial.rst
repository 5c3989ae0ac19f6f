150 MHz trial
=============

Runs carrier-10 and demod-20 are the trial of the 150 MHz grade: the design of
release 1.1 with its changes folded into the RTL, the grade's constraints
(``clk_smp`` at 6.666 ns, 3% setup uncertainty on each clock), and the RTL,
floorplan and flow of release 1.1 unchanged. Both levels went through
placement, the clock trees and routing, which take a few minutes each, and
``make flat-timing`` timed the hierarchy flat on the flow's own extraction
(one nominal RC at every corner). The trial rebuilds from commit ``0a00782``
with ``make final-carrier abstract-carrier final-demod``, and a second build
from that commit gave the same table.

The partition's core stays at release 1.1's 2,371 sites by 207 rows. Sized
from its own synthesis, which grew by 0.5% at the shorter period, it came out
2.4 um wider, and the pins, which are spread along the edges, moved with it.
The floorplan now fixes the core, and the view step compares the LEF with
release 1.1's.

By clock pair
-------------

Setup slack at the slow corner, functional mode, in ns. The 133 MHz column is
release 1.0's flat table on sign-off's extraction, which release 1.1 left
unchanged for these pairs. The projection is the plan's, which took every pair
over its own window.

============================  ===========  ===============  ===============  ==============
Pair                          Window       133 MHz, 1.1     150 MHz, plan    150 MHz, trial
============================  ===========  ===============  ===============  ==============
``clk_smp`` to ``clk_smp``    1 clk_smp    0.000 (latch)    +0.23            +0.791
``clk_smp`` to ``clk_sym``    1 clk_smp    +0.086           -0.71            -0.742
``clk_smp`` to ``clk_adp``    1 clk_smp    +0.971           +0.15 to +0.22   +0.769
``clk_sym`` to ``clk_smp``    1 clk_smp    +3.711           +2.89            +3.622
``clk_sym`` to ``clk_sym``    2 clk_smp    +2.040           +0.39            +1.416
``clk_sym`` to ``clk_adp``    2 clk_smp    +9.585           not given        +7.814
``clk_sym`` to ``llr_clk``    port         +5.910           not given        +4.484
``clk_adp`` to ``clk_smp``    1 clk_smp    +0.744           -0.08            +0.546
``clk_adp`` to ``clk_sym``    2 clk_smp    +8.273           not given        +6.351
``clk_adp`` to ``clk_adp``    4 clk_smp    +2.151           -1.15            +1.681
============================  ===========  ===============  ===============  ==============

Hold held at every corner (+0.059 ns functional and +0.014 ns shift, fast
corner), and the shift mode kept +15.125 ns of setup. Only ``clk_smp`` to
``clk_sym`` failed, on 20 of its 420 endpoints.

By class
--------

Each pair's worst path split into the classes of the plan. Scan paths are
those that start or end at a lockup latch, a scan port or a scan data input:
the functional mode times them because ``scan_en`` is held low, not removed.

======================================  ==========================  ========  =====================================================
Class                                   Pair                        Slack     Worst path
======================================  ==========================  ========  =====================================================
scan hop into a partition               ``clk_smp`` to ``clk_sym``  -0.742    ``scan_lockup_1_2`` to ``u_carrier1``
                                                                              ``u_llr_demap.inner_mirror_q[10]``
scan output port                        ``clk_adp`` to ``clk_smp``  +0.546    ``site_0.u_relay.state[2]`` to ``scan_out[6]``
scan input port                         ``clk_smp`` to ``clk_adp``  +0.769    ``scan_in[4]`` to ``u_engine.hbus_address[4]``
scan latch in the west region           ``clk_adp`` to ``clk_adp``  +1.681    ``u_seed_port.table_write_data[26]`` to
                                                                              ``scan_lockup_0_0``
partition, ``clk_smp``                  ``clk_smp`` to ``clk_smp``  +0.791    sub-filter multiplier, ``product_c`` to ``imag_part``
partition, ``clk_sym``                  ``clk_sym`` to ``clk_sym``  +1.416    ``u_llr_demap.own23`` to ``ratio[4]``
top's own ``clk_smp`` paths             ``clk_smp`` to ``clk_smp``  +0.927    ``site_3.u_samples.odd_sample`` to ``word_address``
top's own ``clk_adp`` paths (engine)    ``clk_adp`` to ``clk_adp``  +6.597    ``u_engine.send_bin[0]`` to ``cbus_data[4]``
crossing at the top                     ``clk_smp`` to ``clk_adp``  +2.583    ``site_3.u_relay.swapped_stretch`` to ``state``
crossing at the top                     ``clk_adp`` to ``clk_smp``  +3.715    ``site_0.u_relay.hold_write`` to ``coef_we``
crossing at the top                     ``clk_smp`` to ``clk_sym``  +4.090    reset pipeline to ``site_3.u_errors.report_toggle``
symbol handover in a partition          ``clk_smp`` to ``clk_sym``  +2.646    ``u_sym_cdc.offer`` to ``sym_z``
======================================  ==========================  ========  =====================================================

Diagnosis
---------

Every miss is a functional-mode scan hop from a top lockup latch into the next
partition's first scan flop. The latch opens for the low phase of ``clk_smp``
and the flop captures on the next rising edge of ``clk_sym``, so the hop has
half a ``clk_smp`` period, 3.333 ns against 3.759 ns at 133 MHz. The worst
hop spent it on the latch's clock, 0.56 ns later than the capturing flop's,
the latch's gate to output (0.414 ns), six inverters and 1,900 um of wire
along the band from the previous partition (0.69 ns), a 1.426 ns delay cell on
the partition's scan input, and the scan flop's setup (0.591 ns):

.. code-block:: text

   0.414   14.385 ^ scan_lockup_1_2/Q (sg13g2_dllrq_1)
   0.077   15.076 ^ rebuffer32798/Y (sg13g2_inv_16)
   1.426   16.502 ^ u_carrier1/input10041/X (sg13g2_dlygate4sd3_1)
   0.074   16.576 ^ u_carrier1/u_llr_demap.inner_mirror_q[10]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
  -0.591   15.833   library setup time
           -0.742   slack (VIOLATED)

The delay cell is the partition's own hold repair. Its scan inputs are timed
from the mean ``clk_smp`` arrival with no delay outside, and each chain started
on a ``clk_sym`` flop behind a clock gate, 0.25 ns later at the fast corner,
so the repair put the largest delay cell on each input, which then costs
1.4 ns at the slow corner.

The plan's two large misses were not there. The 133 MHz pairs that it scaled,
+0.086 ns for ``clk_smp`` to ``clk_sym`` and +2.151 ns for ``clk_adp`` to
``clk_adp``, were themselves scan paths through lockup latches, whose window
is half a period and not the pair's. The engine's own ``clk_adp`` paths keep
+6.597 ns, so no report showed a path that the layout cannot close, and the
RTL stays as it is. The fix is the scan hop alone (:doc:`grade-scan-hop`).

Not checked here: sign-off's extraction, whose RC differs by corner, and any
whole sign-off run. The partition's utilization was 58.5% placed and 60.1%
final, its setup at the slow corner +0.720 ns on the flow's view.
