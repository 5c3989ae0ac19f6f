Integration notes
=================

Spikenard-DEMOD sits between the digital front end on its north edge and the
four frame decoders on its south edge. This guide tells you how to place it in
the payload's receive chip and what you receive with it.

Hand-off views
--------------

``make handoff`` collects the views after ``make signoff`` and
``make timing-checks`` have run, into build/handoff/. They are never
committed, and the target stops if any view is missing.

================  ===============================================
View              Contents
================  ===============================================
GDS               the top, merged with the partitions and SRAMs,
                  and the partition alone
LEF               the partition's abstract
Liberty           the partition at the slow, typical and fast
                  corners
netlist           Verilog of the top and of the partition
SPEF              each level at each sign-off corner
SDC               ``func`` and ``shift`` of both levels
slack table       by clock pair and corner, from flat timing
================  ===============================================

Each Liberty view is written in a session of its own corner, from constraints
without a driving cell, so that the fast view keeps the fast clock-to-output
times.

Pins and sides
--------------

Sample ports ``smpK_*`` lie on the north edge above partition K, on
TopMetal1, and LLR ports ``llrK_*`` on the south edge below partition K. The
register port, ``clk_smp``, ``clk_cfg``, ``rst_n`` and the scan pins lie on
the west edge. ``llr_clk`` lies at the south-west end, so that you can route
it to the decoders along the south edge beside the LLR buses.

Clocks
------

You drive ``clk_smp`` at 133 MHz from the payload synthesizer and
``clk_cfg`` at 20 MHz from the register bus. The divided clocks are made
inside. The LLR ports are launched on ``clk_sym`` and leave with
``llr_clk``, a forwarded copy of it, so the decoders capture each word on the
rising edge of ``llr_clk`` with the 6.0 ns output budget counted from that
pin. In scan shift ``llr_clk`` carries ``clk_smp``.

Power
-----

The top's grid is TopMetal2 over TopMetal1, and you connect to its TopMetal2
straps. The static IR-drop limit of 3% is shared as 1.5% to the top and 1.5%
to each partition. Your chip grid must keep its own drop to the
``demod`` supply pins out of that budget.

Scan
----

Eight chains run from ``scan_in[c]`` through the top's west flops, chain c of
partitions 0 to 3, and back through the north band to ``scan_out[c]``.
Shift at up to 25 MHz on ``clk_smp`` with ``test_mode`` and ``scan_en`` high.
Lockup latches sit where a chain changes clock tree and at each partition's
scan output.
