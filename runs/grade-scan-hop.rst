Scan hop at 150 MHz
===================

Runs carrier-11 and demod-21 close the only class that the trial missed
(:doc:`grade-trial`): the functional-mode scan hops from a top lockup latch
into the next partition, worst -0.742 ns on 20 of the 24 hops. Both come from
commit ``5513970``, called run 2 below.

Cause
-----

A hop has half a ``clk_smp`` period, from the latch opening on the low phase
to the next rising edge at the capturing flop, and that half period is 0.426 ns
shorter at 150 MHz. Two items in it did not belong there. Each partition
chain started on the northernmost ``clk_sym`` flop of its slice, up to 900 um
from the scan input and behind a clock gate, so the partition's own hold
repair against the input's zero minimum delay put a ``dlygate4sd3`` on every
scan input: +0.368 ns of hold at the fast corner where about 0.15 ns was
needed, and 1.43 ns of setup at the slow corner. The top then put each latch
beside the clock pin of the partition before it, so that the latch's output
ran 1,900 um along the band through six inverters (0.69 ns) to the next
partition's scan input.

Fix
---

The partition's chains start on the ``clk_smp`` flop nearest each scan input
(``setup.tcl``, ``scan_head_clock``). These are the first sub-filter
multiplier's ``product_c`` registers, 24 to 85 um from the eight scan inputs,
on the clock that the input budget counts from, so the repair leaves a plain
``buf_1`` on each input. The rest of each chain is unchanged: its slice of
``clk_sym`` flops south, then its slice of ``clk_smp`` flops north to the scan
output.

The top puts every latch that feeds a partition beside that partition's scan
input, 8 um north of its edge, on the gated ``clk_smp`` net of that
partition's site. The latch's data input now takes the long wire, and it has
the other half period before the latch opens. The latch behind the last
partition stays beside that partition's clock pin, where it feeds the band's
flops. Release 1.0 had moved the latches away from the scan outputs because a
site's tree that reached them came out of routing late (:doc:`demod-clock-skew`).
The new places lie within the site's own stretch of the strip, and the
clock-figure check shows no such effect: the latest ``clk_smp`` sink is a
latch at 3.526 ns, 0.448 ns after the earliest, against 0.8 ns.

Results
-------

Setup slack at the slow corner by clock pair, in ns. The trial and run 2 are
timed flat on the flow's extraction, and the last column flat on sign-off's.

============================  ===============  ==============  ==============  ================
Pair                          133 MHz, 1.1     trial           run 2, flow     run 2, sign-off
============================  ===============  ==============  ==============  ================
``clk_smp`` to ``clk_smp``    0.000 (latch)    +0.791          +0.600          +0.594
``clk_smp`` to ``clk_sym``    +0.086           -0.742          +1.830          +1.811
``clk_smp`` to ``clk_adp``    +0.971           +0.769          +1.122          +1.084
``clk_sym`` to ``clk_smp``    +3.711           +3.622          +4.142          +4.080
``clk_sym`` to ``clk_sym``    +2.040           +1.416          +1.286          +1.229
``clk_sym`` to ``clk_adp``    +9.585           +7.814          +7.753          +7.411
``clk_sym`` to ``llr_clk``    +5.910           +4.484          +5.098          +5.002
``clk_adp`` to ``clk_smp``    +0.744           +0.546          +0.876          +0.945
``clk_adp`` to ``clk_sym``    +8.273           +6.351          +9.842          +9.640
``clk_adp`` to ``clk_adp``    +2.151           +1.681          +1.774          +1.774
============================  ===============  ==============  ==============  ================

The last column comes from the first clean ``make signoff`` of these layouts,
at commit ``a20cc02``, whose sign-off runs carrier150 and demod150 both gave
SIGNOFF PASS. Its flat timing then found one hold miss at a scan input, which
the next run mended (:doc:`grade-port-hold`). Other figures of run 2:

========================================  ==============  ==============
Figure                                    trial           run 2
========================================  ==============  ==============
top setup, flow, after the tree (ns)      -0.677          +0.766
flat hold, functional, fast (ns)          +0.059          +0.001
flat hold, shift, fast (ns)               +0.014          +0.022
partition setup, sign-off (ns)            not run         +0.595
partition hold, sign-off (ns)             not run         +0.050
top setup, sign-off (ns)                  not run         +0.836
top hold, sign-off (ns)                   not run         +0.026
partition utilization, placed and final   58.5%, 60.1%    58.5%, 60.1%
top cell area, final (um2)                485,820         471,523
========================================  ==============  ==============

The hop now binds nowhere: the worst ``clk_smp`` to ``clk_sym`` path is a hop
from ``scan_lockup_7_5`` into a band flop at +1.830 ns. The partition's
worst setup (+0.600 ns) is a sub-filter multiplier, and its partition-level
sign-off run, carrier150, gave SIGNOFF PASS on this layout. The functional
hold at the fast corner fell to +0.001 ns on the flow's extraction, from
``scan_in[7]`` into the first flop of its chain. The top alone keeps
+0.026 ns there on sign-off's extraction.

The flat hold at the fast corner read -0.016 ns on sign-off's extraction at
the same scan input, against +0.001 ns on the flow's. Its cause and fix are in
:doc:`grade-port-hold`.
