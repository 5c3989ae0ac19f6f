Scan hop between partitions
===========================

Runs carrier-7 and demod-9 to demod-16 change the order of the scan chains, so
that the hop from one partition's scan output to the next partition's scan
input meets its functional timing without any exception among the
synchronous clocks.

Cause
-----

In demod-8 every functional setup miss at the top was one of the 24 hops
between partitions, worst -0.767 ns in the flow and -1.054 ns in flat timing.
Each partition chain ran through its ``clk_smp`` flops, then its ``clk_sym``
flops, and ended on a lockup latch on ``clk_sym``. The divided clock is high
for half a ``clk_smp`` period, so that latch opened 3.76 ns after the
``clk_sym`` edge, and the top's latch and the next partition's first flop,
on ``clk_smp``, had to take the data 3.76 ns later. The scan data input of a
scan flop keeps its setup check with ``scan_en`` held low, so the hop is a
timed path in the functional mode.

Fix
---

The partition's chains now run through the ``clk_sym`` flops first and the
``clk_smp`` flops last, and end on their last flop, whose output also drives
``scan_out`` through the port buffer. No latch remains in the partition. The
top puts a lockup latch behind each scan output, on the partition pin that
times that output in the partition's timing view, which is now ``clk_smp``.
The hop runs from a ``clk_smp`` flop through a ``clk_smp`` latch, open from
3.76 to 7.52 ns, into the next partition's first flop on ``clk_sym``, which
captures at 15.04 ns.

The shift constraints of the partition time ``scan_out`` like the other
``clk_smp`` outputs, with half the 40 ns period from the rising edge. The
latch entry of the partition's sign-off configuration is gone.

Each chain of the partition holds 419 flops (414 in chain 7) and ends on an
input register of the front end (``smp_data_q``, ``coef_*_q``). The
partition has no synchronizer, and a flop that drives a port never ends a
chain. The step from the last ``clk_sym`` flop to the first ``clk_smp`` flop
holds in the shift mode at the fast corner by +0.336 to +0.408 ns, on
sign-off's extraction, since the step crosses from the south half to the north
half of the partition.

At the top, the first whole sign-off run found that the stretch of ``clk_cfg``
flops could end on a synchronizer's first stage, which then fed the lockup
latch behind it, and that the ``clk_cfg`` latch fed ``u_carrier0`` directly:

.. code-block:: text

   fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_lockup_0_1 (clk_cfg) to u_carrier0.scan_in[0] (clk_smp), ...
   fail synchroniser/u_reg_port.carrier_enable: ... stage 1 of 2 (u_rstgen.g_soft[1].u_sync_done.stage[0]) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_2_1, ...

The top's stitching now ends every stretch of one clock domain, not only the
chain, on a flop that is no synchronizer's first stage, and one trunk-clocked
flop of the west region follows the ``clk_cfg`` flops, so that the hop into the
first partition starts on a synchronous clock. From demod-13 on, the chains
are stitched so, and the crossings check passes on demod-14 and demod-16.

Results
-------

=================================================  ==================  ==================
Figure                                             Before              After
=================================================  ==================  ==================
Partition scan output, shift setup, slow corner    -2.886 ns           +17.018 ns
Partition setup slack, functional, slow corner     +0.944 ns           +1.039 ns
Partition hold slack, fast corner                  +0.062 ns           +0.056 ns
Top setup WNS, functional, slow corner (flow)      -0.767 ns           +0.857 ns
Top setup slack, functional, slow (sign-off)       not run             +0.310 ns
Top crossings (sign-off)                           3 items fail        pass
=================================================  ==================  ==================

The partition figures are those of carrier-6 and carrier-7 by sign-off
(carrier-7 with ``--only sdc,slack,structure,crossings,clocks,electrical``,
which all pass). The top's flow figure after the change is that of demod-9,
and its sign-off figure that of demod-16.
