Clock gating of the partition
=============================

Release 2.0's partition took 30.204 mW on the workload, 16.8 mW of it in its
3,359 registers (:doc:`power-2.0`). Nearly all of that is clock-pin power, so
a register clocked in every ``clk_smp`` cycle costs about the same whether it
loads or not. Two classes of registers were clocked far more often than they
load: the holding registers that take one value a block, and the forward
FFT's butterfly stages, whose results are read once a block. Runs carrier-12
and carrier-13 gate them, one class each, on the flow and constraints of
release 2.1. Power is sign-off's power check run alone on each final layout
(``--only power``), and every table comes from ``scripts/power_table``.

Changes
-------

Each group gets a ``clock_gate`` with the partition's test enable, and the
gate's enable is the cycle in which release 2.0 loaded the group. None of
these groups has a synchronous reset. Where that enable was the register's
own load condition, the enable multiplexer goes away.

====================================================  ==========================  ===========================================  ===
Group                                                 Flops                       Enable                                       Run
====================================================  ==========================  ===========================================  ===
``ose_fft`` ``hold_even_*``, ``hold_twiddled_*``      168                         ``odd_valid``                                12
``sym_cdc`` ``held_z``, ``held_index``                64                          ``pair_valid``                               12
``sym_cdc`` ``second_z``, ``second_index`` 32         ``offer`` (on ``clk_sym``)  12
``ose_fft`` ``block_index``                           16                          ``block_done``                               12
``ose_fft`` ``bin_index``                             16                          first bin pair of a block                    12
``subfilter_bank`` ``filtered_index``                 16                          last bin pair of a block                     12
``ose_ifft`` ``pair_index``                           16                          last filtered pair of a block                12
``ose_ifft`` ``pair_z``                               48                          ``acc_done``                                 12
``coef_data_q``                                       24                          ``coef_we`` port                             12
``ose_fft`` ``ac_*``, ``bd_*``                        144                         ``block_done`` (gate of ``block_index``) 13
``ose_fft`` ``even_*``, ``twiddled*``, ``scale_arg``  164                         ``butterfly_valid``                          13
====================================================  ==========================  ===========================================  ===

``pair_z`` and ``coef_data_q`` load a cycle earlier than their readers
(``held_z`` on ``pair_valid``, the shadow bank on ``coef_we_q``), which is
where release 2.0's value was read. The butterfly stages and the stages after
them are read only by the next stage's load, one cycle after their own
strobe, so each holds the value that release 2.0 held in that cycle.
``bin_index`` stays on its own gate, since the last bin pair of the previous
block reads it in the cycle after ``odd_valid``. ``make side-by-side``
compares every output port with release 2.0 in every cycle of every test and
found no difference.

Results
-------

Each class was first judged at placement with the flow's power estimate
(``make power-carrier STAGE=placed``), which has no clock tree yet: 26.124 mW
for release 2.0, 24.415 mW with the holding registers gated and 21.961 mW
with the stages as well. The final layouts' sign-off figures follow.

Power by unit, in mW, typical corner, workload at 6.666 ns:

====================  ======  ==========  ==========
Unit                  2.0     carrier-12  carrier-13
====================  ======  ==========  ==========
``u_ose_fft``         8.020   6.981       4.126
``u_subfilter_bank``  6.933   6.758       6.990
``u_llr_demap``       4.957   5.186       4.892
``u_carrier_loop``    2.682   2.805       2.609
``u_ose_ifft``        2.292   1.996       2.040
Shared clock tree     1.745   1.781       1.414
``u_err_gen``         1.337   1.424       1.300
``u_sym_cdc``         0.946   0.515       0.568
``u_frame_sync``      0.665   0.682       0.679
Partition ports       0.588   0.463       0.462
Total                 30.204  28.613      25.112
====================  ======  ==========  ==========

By class over the whole partition:

===========  ======  ==========  ==========
Class        2.0     carrier-12  carrier-13
===========  ======  ==========  ==========
Registers    16.844  15.401      13.388
Clock gates  0.033   0.071       0.078
Clock tree   4.947   5.123       3.974
Logic        8.381   8.017       7.672
===========  ======  ==========  ==========

The holding registers saved 1.59 mW, within the plan's 1.6 to 2.0 mW, and the
stages 3.50 mW, above its 1.5 to 2.5 mW, because the adders and the twiddle
multiplier behind them now switch once a block. A gated group is clocked in
17.1% of the ``clk_smp`` cycles (a block every 5.8 cycles on the workload),
and its output changes in about a quarter of those. Its flops now take
about 1.9 uW each against 6.3 uW before. In carrier-12 the clock
tree grew by 0.18 mW, since the tree builder gives each gated group a subtree
of its own. In carrier-13 the gates cut 308 more leaves and the tree fell
0.97 mW below release 2.0's.

Layout figures from the flow's own reports (release 2.0's from the same
rebuild as its power):

===================================  =========  ==========  ==========
Figure                               2.0        carrier-12  carrier-13
===================================  =========  ==========  ==========
Cells after synthesis                33,775     33,058      33,103
Clock gates                          14         23          24
Utilization placed                   58.5%      57.8%       57.8%
Utilization final                    60.1%      59.3%       59.1%
Setup WNS, routed, slow (flow)       +0.519     +0.722      +0.536
Hold WNS, routed, fast (flow)        +0.048     +0.064      +0.042
Tree latency at the clock step (ns)  0.54-0.66  0.74-0.86   0.52-0.62
Tree skew at the clock step (ns)     0.114      0.124       0.095
===================================  =========  ==========  ==========

Removing the multiplexers cut 1.3% of the cell area, and placed utilization
stays above 57%. The carrier-13 design is release 2.1's partition, and its
sign-off timing, skew and power are in :doc:`release-2.1`.

Not run here: sign-off's timing on carrier-12, which was not kept. The
shared clock tree is whatever the tree builder drew for each run, so part of
its change between runs is not the gates' doing.
