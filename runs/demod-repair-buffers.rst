Top of release 3.2: the placement's repair buffers
==================================================

Release 3.2 builds the top again from RTL that holds the error power
monitors and the sites' epoch logic, on release 3.0's floorplan. Run
demod-27 took it through placement and the clock tree (22,421 synthesized
cells, against 19,554 in 3.0) and stopped at global routing:

.. code-block:: text

   [INFO GRT-9038] Overflow: 2415 tracks on 2228 gcell edges, 345 edges short of tracks.
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 191% near (1051.2, 1051.2) um.
   [WARNING GRT-1285] 1248 nets must cross the edge of the area from (633.6, 43.2) to (1346.4, 1058.4) um,
   but at these settings the router counts 1222 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the logic strip of the first site, x = 500 to 1,750 um,
2,357 tracks horizontal and 1,058 vertical, with the vertical part at the
pins of that site's sample history. The cell area in the strip was that of
release 3.0 (12,000 to 13,000 um2 in each 250 um of its length), but a cut
across the strip at x = 1,100 um met 671 nets against 493 in 3.0.

Cause
-----

The extra nets were buffer chains. After the clock tree, the clocked top
carried 2,119 slew buffers, 619 fanout and 235 capacitance buffers from
placement's repair, against 1,049, 330 and 100 in a run of the same
floorplan on the RTL of 537dee9, which also held 1,451 buffers of setup
repair. The clock stage's setup repair rebuffers the placement's buffers
only when that gains slack. In 3.0's run it did (2,607 buffers removed,
1,444 put in), and in the run of 537dee9 too (2,749 and 1,623). In demod-27
sizing alone met the margin, and the buffering step was taken back
(``2bx`` in the repair table), because a lockup latch behind a partition's
scan output borrows and holds the worst slack at zero, which no buffering
improves. The chains stayed, and the first site's strip, which every bus
between the west region and the other sites crosses, ran out of tracks.

Trials on global routing
------------------------

Each trial ran placement and the clock tree again where it changed them and
judged the result by a trial global route, except the last two rows, which
went to GDS:

=============================================  =======================================  ===========
Trial                                          Global route                             Rebuffered
=============================================  =======================================  ===========
demod-27 as run                                2,415 tracks over, 191% at site 0        no
placement density 0.60 instead of 0.70         272% peak, 291 edges short of tracks     no
SRAM band between the pairs open to cells      3,239 over the reduced capacity, 147%    no
that, and less capacity kept in reserve        154% peak, 3 edges short                 no
clock-stage setup margin 0.3 ns                214% peak, 86 edges short                no
strip two rows higher (die 1,209.60 um)        214 over the reduced capacity            yes
strip four rows higher (die 1,217.16 um)       737 over the reduced capacity            no
RTL of 537dee9, as run                         524 over the reduced capacity            yes
release 3.0, as run                            212 over the reduced capacity            yes
placement's buffers taken out by name          774 over the reduced capacity, routed    yes
demod-28, with the mend of 5fc5466             757 over the reduced capacity, routed    yes
=============================================  =======================================  ===========

"Over the reduced capacity" counts tracks beyond the capacity that the flow's
layer adjustments leave, where every edge still has free tracks (GRT-9010).
The outcome followed the rebuffering, not the floorplan or the settings, so
the flow now takes the placement's slew, capacitance, length and fanout
buffers out by name after the clock tree (commit cb3e7bf), and repair_design
buffers the loaded nets again on the clocked placement. The outline, pins and
strip stay those of release 3.0.

Run demod-28
------------

Demod-28 took out 3,129 buffers, repair_design put in 1,821, and setup
repair removed 2,432 more and rebuffered. Global routing ended with 757
tracks over the reduced capacity and free tracks on every edge, and detailed
routing ended with no violation (5,957, 2,637, 2,265, 1,488, 116, 20, 11,
0 over its passes). A trial sign-off of slack and electrical checks gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=6.666 setup_slack_ns=0.027716 hold_slack_ns=0.067952

The worst setup path is a shift path in the functional mode: ``u_carrier0``
``scan_out[3]`` (3.227 ns from the clock at the partition's pin) to
``scan_lockup_3_2``, a latch that opens on the falling edge of ``clk_smp``.
The first functional path, the reset pipeline to ``site_1``'s ``clk_sym``
gate, has +0.163 ns. Release 3.0 had +0.417 ns at sign-off and 3.1 +0.144 ns.

==========================================  ============  ============  ============
Figure                                      demod-26      demod-27      demod-28
==========================================  ============  ============  ============
synthesized cells                           19,554        22,421        22,311
placement repair buffers after the tree     rebuffered    3,057 kept    taken out
global route                                212 over      stopped       757 over
detailed routing violations                 0             not run       0
setup at sign-off, slow corner              +0.417 ns     not run       +0.028 ns
hold at sign-off, fast corner               +0.079 ns     not run       +0.068 ns
==========================================  ============  ============  ============

What was not tried: a scripted ECO on the routed top for the lockup latch
path, since the margin is positive and the path is idle in the functional
mode. The trials above used four threads and one seed each, and the GR
figures of the trials that did not go to GDS are estimates of routability
only.
