Partition size from the first placement
=======================================

Runs carrier-1 and carrier-2 sized the partition core for 58% utilization on
the placed, scanned and repaired design.

Run carrier-1 took the core area as 1.3 times the synthesized cell area over
0.58, as the first floorplan plans. The synthesized netlist had 44,086 cells
and 613,895 um2, so the core came to 1,416.00 x 971.46 um. After the scan
swap, global placement, chain stitching and repair_design, the cells took
702,138 um2, which is 51.0% of the core:

.. code-block:: text

   floorplan: synthesized cells 613895 um2, core 1416.00 x 971.46 um (257 rows of 2950 sites)
   scan: 4837 flops replaced
   [INFO RSZ-0038] Inserted 1841 buffers in 873 nets.
   utilization placed: cells 702138 um2, core 1375587 um2, 51.0%

The measured growth from synthesis to the placed design is therefore 1.144,
not 1.3. Scan flops add about 70,000 um2 and repair about 18,000 um2. The
flow's growth factor (``cell_growth`` in the partition setup) was set to
1.144, and run carrier-2 placed the same netlist in a core of
1,328.16 x 910.98 um.

=====================  ===============  ===============
Figure                 carrier-1        carrier-2
=====================  ===============  ===============
Growth factor          1.30             1.144
Core (um)              1,416 x 971      1,328 x 911
Placed cell area       702,138 um2      702,238 um2
Utilization            51.0%            58.0%
WNS, slow corner       +0.554 ns        +0.475 ns
Trial route overflow   not run          0
=====================  ===============  ===============

The denser core cost 0.08 ns of slack. The worst path in both runs is inside
one sub-filter multiplier (``u_subfilter_bank.g_tap_product[*].g_slot[*]``),
register to register, so it is set by logic depth rather than by wire length.

Later netlists kept the factor: carrier-4 (40,305 cells) placed at 58.1%.
The floorplan check holds the utilization to 58% within one point, so a
netlist whose growth moves further stops CI until the factor is measured
again. Note that the clock tree and the repairs after it will add area, which
this figure does not yet hold.
