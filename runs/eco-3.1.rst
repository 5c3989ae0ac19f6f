Error power monitor ECO
=======================

Release 3.1 adds the error power monitors to release 3.0's routed top as an
all-layer ECO. Runs eco31-1 and eco31-2 start from run demod-26, the
released top, with the partition of carrier-14 unchanged. Run eco31-1 stacked
each monitor at one place and did not route. Run eco31-2 spreads the
monitors with the placer and is the layout of the release. Its stages are
``make eco-change``, ``eco-place``, ``eco-route``, ``eco-repair``,
``eco-final`` and ``eco-top``, about three minutes in all at 8 threads.

Change by unit
--------------

The patched top synthesizes to 21,580 cells against 19,554 for release 3.0
(``make eco-synth``, ``scripts/unit_cells``). The change netlist
(``scripts/eco_change``) takes the 184 new registers and every cell of their
fan-in back to registers, 1,995 cells fed by 64 nets of released registers:
each site's ``history_write``, ``history_data[13:0]`` and
``rst_sym_retimed``.

=============  ==========  ==========  ===============  ==============
Site           3.0 cells   3.1 cells   Change netlist   New registers
=============  ==========  ==========  ===============  ==============
``site_0``     1,420       1,941       500              46
``site_1``     1,426       1,944       502              46
``site_2``     1,421       1,940       495              46
``site_3``     1,421       1,936       498              46
=============  ==========  ==========  ===============  ==============

The read terms are made by the script, not copied: per site a decode of its
address (0x2C + 0x10 k) with ``rst_adp_retimed`` low, and an ``a21o`` per bit
that ORs the result bit into the released ``rbus_rdata`` input. ``ID`` bit 0
takes ``take_global`` and ``address[2:0] == 0`` with the port's reset low,
ORed into ``cfg_rdata[0]``'s input. Sign-off's equivalence check then proves
the ECO netlist equal to the patched synthesis, 6 of 6 items.

Placement
---------

Run eco31-1 put each monitor's cells at one point beside its site's error
registers and legalized them with every start cell fixed. The legalizer
filled the free sites around that point, up to 375 um away, and the global
routes asked for up to three times the tracks of the strip there:

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 344% near (1584.0, 1022.4) um.
   Violations left: 3597 Short on Metal2, 2149 Short on Metal5, 2077 Short on Metal4, 1608 Metal Spacing on Metal5, ...

Detailed routing left 16,698 violations after ten passes, and setup read
-12.5 ns on the global routes. The hot spots lay on the monitors of
``site_0`` and ``site_1``, where the strip is already 44 to 58% full.

Run eco31-2 gives each monitor a start place nearest its error registers
where a block of 270 x 90 um in the strip holds 1.2 times its cell area free,
and then runs the placer on the new cells alone, with every start cell fixed,
at a target density of 0.55. A first trial placed the read terms with the
monitors, and the 16 result nets pulled ``site_3``'s monitor over 1 mm toward
its read data registers at x = 2,989 um. The read terms are therefore made
after the monitors are placed, beside their read data registers, and the
result bits alone run the distance, on a ``clk_sym`` to ``clk_adp`` path
with a whole ``clk_sym`` period. The picture shows the cells that the ECO
added over the top's macros.

.. image:: eco-3.1-cells.png

============  ======================  ==============================
Site          Registers x (um)        Start place, from the registers
============  ======================  ==============================
``site_0``    1,204 to 1,492          38 um
``site_1``    2,573 to 2,897          56 um
``site_2``    4,014 to 4,216          24 um
``site_3``    5,317 to 5,505          22 um
============  ======================  ==============================

Incremental global routing of the 2,454 changed nets then left no overflow
that it could not mend, and detailed routing went from 5,199 violations to
0 in three passes.

Clock, scan and repair
----------------------

Each site's 46 registers hang on a branch of the depth of its own
``clk_sym`` tree: a buffer of the parent kind on a grandparent net with room,
and eight leaf buffers behind it. On placement estimates the new registers
arrive 0.008 to 0.075 ns after the site's error registers. Each site's
registers shift between two existing neighbours of one chain, and the chains
now hold 4,898 scan flops (4,714 in 3.0).

Repair touched only new and changed nets. Every start cell and unchanged
start net was kept from it and locked in place, since the repair's own
legalization moved eight start cells by a few sites in a first trial. On the
global routes repair added 22 buffers for fanout and capacitance and 4 hold
buffers. The repair stage on the extracted routes added 3 buffers for three
limit misses and routed 14 nets again.

A first sign-off trial found 505 nets without extracted parasitics. The new
registers had taken their synthesized names with bare brackets, which the
DEF reads as bus bits, so the netlist written from the DEF and the SPEF named
their pins differently. The ECO now escapes the brackets as the released
names have them, and the parasitics check passes.

Results
-------

Sign-off trials of the layout, ahead of the release run (``--only``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   figures: cells_added 2361, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 4709
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=6.666 setup_slack_ns=0.14382 hold_slack_ns=0.075974

==================================================  ============  ============
Figure                                              3.0           3.1 trials
==================================================  ============  ============
Top setup, slow corner (sign-off)                   +0.417 ns     +0.144 ns
Top hold, fast corner (sign-off)                    +0.079 ns     +0.076 ns
Flat setup / hold / shift hold                      +0.248 /      +0.144 /
                                                    +0.013 /      +0.018 /
                                                    +0.029 ns     +0.034 ns
Monitor paths, setup / hold (flow extraction)       none          +3.317 /
                                                                  +0.247 ns
Insertion, slowest clock                            4.443 ns      4.522 ns
Skew per clock across, clk_smp / clk_sym / clk_adp  0.471 /       0.503 /
                                                    0.508 /       0.570 /
                                                    0.582 ns      0.586 ns
Crossing skew, clk_sym / clk_adp                    0.260 /       0.286 /
                                                    0.537 ns      0.531 ns
Cells added / moved / removed                       none          2,361 / 0 / 0
==================================================  ============  ============

The new ``clk_sym`` registers are now the latest sinks of that clock (4.522
ns at ``site_0``'s monitor), within the 5.1 ns limit. The worst setup path
is no longer the scan output of 3.0 but ``site_2``'s reset pipeline from the
west region, a start net whose wires kept their length while the extracted
capacitance of its five segments rose by 6 to 31%, since the detailed router
moved about 2,200 start nets beside the new ones. It keeps +0.144 ns.

What failed or went unchecked: run eco31-1 did not route. The trials ran
sign-off's groups one by one, not as a whole run, and their DRC and LVS ran
apart from them. The release run gives the whole figures (see the record of
release 3.1).
