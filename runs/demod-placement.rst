Top placement: west region, strip and south channel
===================================================

The top places its own cells around four partitions, ten SRAMs and the
blockages of the floorplan. Runs demod-1 to demod-4 found where global
placement left cells that the floorplan means for other places.

The flow's first gate stopped the top at three endpoints that the timer's
setup check calls unconstrained: the ``llr_clk`` output and the first stages
of the ``rst_n`` synchronizers.

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     llr_clk
     u_rstgen.u_sync_rst_cfg.stage[0]$_DFF_P_/D
     u_rstgen.u_sync_rst_smp.stage[0]$_DFF_P_/D

Sign-off's early run on the same constraints passes them (``constrained``,
19 of 19 items, with the note that ``rst_n`` is timed by ``set_max_delay``
alone), because ``llr_clk`` is the source of a forwarded clock and a
``set_max_delay`` bounds the synchronizer inputs. The gate now counts such
endpoints as timed, as sign-off does, and still stops on an output without
a delay. Runs demod-1 to demod-4 read a copy of the constraints with an input
delay on ``rst_n`` and an output delay on ``llr_clk``, and run demod-5 the
committed constraints. Runs demod-1 and demod-2 read the abstract of a
1,338.72 x 926.10 um partition (die 6,013.92 x 1,179.36 um), and the later
runs that of a later netlist's 1,284.00 x 888.30 um partition (die
5,798.88 x 1,141.56 um).

Clock root at the east end
--------------------------

In demod-1 the placer put the whole of ``u_clkgen`` (phase counter, west
gates and the enable pipelines of all five sites) and most of ``u_rstgen``
into the free end of the north band, near x = 5,500 um, as far from the
``clk_smp`` pin as the die allows. The worst paths were the reset pipeline
into site 1, one clk_smp period from the east end:

.. code-block:: text

   u_rstgen.g_site[1].u_site_reset.stage[3][2]  ->  site_1.u_relay.state[2]   clk_adp  -2.778

The flow now guides the west units (engine, register port, register bridge,
seed port, and the clock and reset logic other than the per-site pipelines)
into the west region for global placement. The guide takes their registers
and the logic that feeds them. In demod-2 the floorplan check then found the
logic of ``site_3.u_smp_hist`` beside the SRAM, in the free end of the band,
instead of below its pins. The band east of the last SRAM is now blocked, so
that site logic stays in the strip under the SRAM pins.

Site logic in the south channel
-------------------------------

In demod-3 part of site 1, among it its ``clk_smp`` gate and the low bits of
the sample-history address counter, sat in the south channel at y = 20 um,
900 um from the rest of the counter. Global placement pushes cells out of the
partitions' area to the nearer edge, and for some that is the south. The
flow now blocks the south channel during global placement and frees it for
repair, so that it stays open for the LLR output buffers.

.. code-block:: text

   site_1.u_samples.word_address[0]  ->  site_1.u_samples.word_address[7]   clk_smp  -2.685

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 demod-1      demod-2      demod-3      demod-4      demod-5
=====================  ===========  ===========  ===========  ===========  ===========
West guide             no           yes          yes          yes          yes
Band end blocked       no           no           yes          yes          yes
South channel held     no           no           no           yes          yes
Constraints            copy         copy         copy         copy         committed
WNS, slow corner       -2.778 ns    +0.838 ns    -2.685 ns    +1.723 ns    +1.743 ns
TNS                    -72.810 ns   0.000 ns     -5.179 ns    0.000 ns     0.000 ns
Placed cell area       539,779 um2  501,874 um2  500,988 um2  499,522 um2  499,169 um2
=====================  ===========  ===========  ===========  ===========  ===========

In demod-5 the engine, register port and seed ports lie in the west region,
each site's logic lies in the strip between its SRAM pair and its partition,
and the worst path (+1.74 ns) runs from the carrier enable sequence in the
west to the engine's history address. The cells fill 41.9% of the core
outside the macros. Not yet run at the top: scan
stitching, the clock trunk and any trial route. The partition's pins are
timed from its placed abstract, an estimate.
