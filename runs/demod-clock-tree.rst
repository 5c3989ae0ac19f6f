Top clock tree: trunk, sites and balancing
==========================================

The ``clk_smp`` trunk is drawn by the flow. Repeaters (``sg13g2_buf_16``) run
along the middle of the logic strip from the west pin to the centre between
the outermost sites, then one branch runs to each of the five sites with the
same number of repeaters, the last one the site's tap. A site's clock gates
(found as the cells on the pin's net that are no registers) are placed at the
centre of their loads, and the registers on the ungated leaf hang on a leaf
buffer at their nearest site. The tree builder then builds a tree behind each
gate and leaf buffer (``-clk_nets``, skew bound 0.1 ns). Each gated tree
holds a partition clock pin, which it drives early by the insertion delay of
the partition's timing view (1.37 ns for ``clk_sym`` at the slow corner).

Balancing by the tree builder
-----------------------------

The first trees were built in one call over the taps and the gated nets. The
tree builder balanced each net on its own, so the ungated registers stayed at
the tap while the gated ones waited for the partitions:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk_smp lie 2321.3 ps apart, over all ways and edges, derates included.

Building the gated trees first and the taps' trees second let the taps' trees
see the latency behind each gate, but they then delayed the ``clk_sym`` gates
by 1.8 ns more than the ``clk_smp`` gates, and ``clk_sym`` reached 6.10 ns.
The flow now evens out the sites itself. At the slow corner it takes the mean
arrival of the registers behind each gate and leaf buffer, delays whole sites
with ``sg13g2_buf_4`` ahead of their taps until each site's latest branch
meets the latest of all, and then each branch ahead of its gate or leaf
buffer. The west site, which has no partition to wait for, gets 10 buffers
ahead of its tap, and the branches 112 in all.

=========  ======================  ======================  ======================
Clock      One call, taps first    Gated trees first       Balanced by the flow
=========  ======================  ======================  ======================
clk_smp    1.753 to 4.074 ns       2.411 to 3.861 ns       3.279 to 3.901 ns
clk_sym    3.718 to 4.566 ns       5.161 to 6.102 ns       3.246 to 4.136 ns
clk_adp    2.380 to 3.531 ns       3.139 to 4.430 ns       3.362 to 3.885 ns
=========  ======================  ======================  ======================

The ranges are pin-to-sink latencies at the slow corner with the 5% derates,
early against late, over the top's registers and SRAM clock pins and the
partitions' registers by their views. The first two columns were taken at
placement with 400 um between repeaters, and the last one on the extracted
demod-8 with 600 um, which saved three repeaters a path and about 0.4 ns.

Trunk of demod-8
----------------

==============================  =========================================
Point                           Arrival, slow corner, extracted
==============================  =========================================
split at x = 1,957 um           0.82 ns, three repeaters from the pin
band site taps                  1.32 to 1.46 ns, three more repeaters
west site tap                   2.61 ns, behind 10 delay buffers
``clk_sym`` partition pins      2.02 to 2.20 ns
==============================  =========================================

The trunk stays well inside its 3.0 ns share of the budget, and the longest
insertion, 4.14 ns, inside the 5.1 ns limit.

Open
----

``clk_sym`` spreads over 0.889 ns with the derates, against 0.8 ns. Without
the derates the spread is about 0.55 ns. Once routed, the registers behind
site 3's ``clk_sym`` gate arrive 0.27 ns after those of sites 0 and 1, where
placement estimates put all four within 0.1 ns, and the latest sinks are the
lockup latches behind partition 3. Balancing on trial global routes instead
was tried and did not converge: the site delays grew every round, by up to
0.5 ns, and the skew of ``clk_smp`` reached 2.4 ns.
