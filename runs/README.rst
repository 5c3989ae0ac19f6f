Layout runs
===========

Each row is one run of the layout flow. Placed figures are taken at the slow
corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty of the
functional constraints, after repair_design, with ideal clocks and placement
parasitics. They are estimates until the clock tree and routing exist, so the
hold, DRC and routed overflow columns stay empty. Overflow is that of a trial
global route on the placed partition. Utilization is standard-cell area over
core area.

Partition ``carrier``
---------------------

==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================
Run             Cells     Stage       WNS (ns)  TNS (ns)  Hold      Overflow    Cell area, use         Record
==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================
carrier-1       44,086    placed      +0.554    0.000     not run   not run     702,138 um2, 51.0%     :doc:`carrier-utilization`
carrier-2       44,086    placed      +0.475    0.000     not run   0           702,238 um2, 58.0%     :doc:`carrier-utilization`
carrier-3       44,086    placed      +0.606    0.000     not run   not run     702,855 um2, 58.0%     :doc:`carrier-data-flow`
carrier-4       40,305    placed      +0.768    0.000     not run   0           646,636 um2, 58.1%     this table
carrier-5       40,282    placed      +0.845    0.000     not run   0           647,111 um2, 58.1%     this table
==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================

Runs carrier-4 and carrier-5 differ only by the netlist. Run carrier-5 is
the flow as it stands: a die of 1,284.48 x 888.30 um, a core of
1,274.88 x 873.18 um, 4,547 scan flops in eight chains, and a trial global
route at 26.5% of the Metal2 to Metal5 capacity.

.. image:: carrier-placed.png

Top ``demod``
-------------

==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================
Run             Cells     Stage       WNS (ns)  TNS (ns)  Hold      Overflow    Cell area              Record
==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================
demod-1         21,620    placed      -2.778    -72.810   not run   not run     539,779 um2            :doc:`demod-placement`
demod-2         21,601    placed      +0.838    0.000     not run   not run     501,874 um2            :doc:`demod-placement`
demod-3         21,601    placed      -2.685    -5.179    not run   not run     500,988 um2            :doc:`demod-placement`
demod-4         21,601    placed      +1.723    0.000     not run   not run     499,522 um2            :doc:`demod-placement`
demod-5         21,601    placed      +1.743    0.000     not run   not run     499,169 um2            :doc:`demod-placement`
demod-6         21,601    placed      +1.786    0.000     not run   not run     497,884 um2            this table
==============  ========  ==========  ========  ========  ========  ==========  =====================  ==============================

The top runs read the partition's placed abstract, so their figures at the
partition's pins are estimates. Runs demod-1 to demod-4 read a copy of the
top constraints that the run record describes. Run demod-6 is the flow as it
stands, with the abstract of carrier-5, on a die of 5,800.80 x 1,141.56 um
(5.08:1).

.. image:: demod-placed.png
