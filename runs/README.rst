Layout runs
===========

Each row is one run of the layout flow. Placed figures are taken at the slow
corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty of the
functional constraints, after repair_design, with ideal clocks and placement
parasitics. They are estimates until the clock tree and routing exist, so the
hold and DRC columns of a placed run stay empty, and its overflow is that of
a trial global route. Figures of a routed run are sign-off's, with hold at
the fast corner. Utilization is standard-cell area over core area.

Partition ``carrier``
---------------------

==========  ========  ===========  ========  ========  =========  ========  ========  ==================  ==========================
Run         Cells     Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Cell area, use      Record
==========  ========  ===========  ========  ========  =========  ========  ========  ==================  ==========================
carrier-1   44,086    placed       +0.554    0.000     not run    not run   not run   702,138 um2, 51.0%  :doc:`carrier-utilization`
carrier-2   44,086    placed       +0.475    0.000     not run    0         not run   702,238 um2, 58.0%  :doc:`carrier-utilization`
carrier-3   44,086    placed       +0.606    0.000     not run    not run   not run   702,855 um2, 58.0%  :doc:`carrier-data-flow`
carrier-4   40,305    placed       +0.768    0.000     not run    0         not run   646,636 um2, 58.1%  this table
carrier-5   40,282    placed       +0.845    0.000     not run    0         not run   647,111 um2, 58.1%  this table
carrier-6   33,556    GDS          -2.886    -19.16    +0.062     0         0         527,602 um2, 59.2%  :doc:`carrier-routed`
carrier-7   33,556    GDS          +1.039    0.000     +0.056     0         0         528,987 um2, 59.4%  :doc:`carrier-signoff`
carrier-8   33,556    GDS          +0.941    0.000     +0.053     0         0         526,383 um2, 59.1%  :doc:`demod-extraction`
carrier-9   33,556    GDS          +1.059    0.000     +0.037     0         0         533,203 um2, 59.9%  :doc:`release-1.0`
ECO 1.1     33,556    metal ECO    +1.059    0.000     +0.037     not run   0         533,203 um2, 59.9%  :doc:`eco-1.1`
carrier-10  33,775    GDS          +0.720    0.000     +0.060     0 (1)     0         535,362 um2, 60.1%  :doc:`grade-trial`
carrier-11  33,775    GDS          +0.595    0.000     +0.050     0 (1)     0         534,784 um2, 60.1%  :doc:`release-2.0`
carrier-12  33,058    GDS          +0.722    0.000     +0.064     0 (3)     0         527,700 um2, 59.3%  :doc:`power-partition-gating`
carrier-13  33,103    GDS          +0.669    0.000     +0.058     0 (6)     0         525,924 um2, 59.1%  :doc:`release-2.1`
carrier-14  39,572    GDS          +0.634    0.000     +0.041     0 (1)     0         657,887 um2, 59.7%  :doc:`release-3.0`
carrier-15  39,501    GDS          +0.460    0.000     +0.056     0 (1)     0         663,450 um2, 60.2%  :doc:`release-3.2`
carrier-16  39,501    GDS          +0.460    0.000     +0.056     0 (1)     0         663,450 um2, 60.2%  :doc:`release-3.3`
==========  ========  ===========  ========  ========  =========  ========  ========  ==================  ==========================

Runs carrier-4 and carrier-5 differ only by the netlist. Run carrier-6 took
the partition to GDS with four equalizer taps. It is placed at 58.0% on a
die of 1,147.68 x 797.58 um, has 3,347 scan flops in eight chains, and
routes with no overflow and no DRC marker. Its WNS and TNS are those of the
shift mode at the slow corner, where the eight scan outputs miss a budget
that their lockup latches cannot meet. In the functional mode its setup
slack is +0.944 ns and its TNS 0.

Run carrier-7 runs its chains through the ``clk_sym`` flops first and ends
them on a ``clk_smp`` flop without a lockup latch, so the scan outputs meet
the shift budget (:doc:`scan-hop`). Its whole sign-off run gives SIGNOFF
PASS. Run carrier-8 is the flow as it stands, the same design with the
technology LEF's via resistances in every estimate and extraction
(:doc:`demod-extraction`). Its whole sign-off run gives SIGNOFF PASS, and its
figures are that run's. Run carrier-9 is release 1.0, the same design with
spare cells (:doc:`spare-cells`), built from a clean checkout. Its whole
sign-off run gives SIGNOFF PASS.

Row ECO 1.1 is release 1.1, the metal-only ECO of carrier-9's routed
database (:doc:`eco-1.1`). Its whole sign-off run, carrier_eco, gives
SIGNOFF PASS with every cell in its release place, and seven nets rerouted.
The ECO routes only the touched nets in detail, so it has no overflow figure
of its own.

Runs carrier-10 and carrier-11 are the 150 MHz grade, on release 1.1's core
and pins. Run carrier-10 is the grade's trial (:doc:`grade-trial`), with
figures from the flow's own timing views at the slow and fast corners. Run
carrier-11 starts each scan chain on the ``clk_smp`` flop nearest its input
(:doc:`grade-scan-hop`) and is release 2.0 (:doc:`release-2.0`). Its whole
sign-off run, carrier150, gives SIGNOFF PASS, and its figures are that run's.

Runs carrier-12 and carrier-13 recover the grade's power by clock gating
(:doc:`power-partition-gating`). Run carrier-12 gates the holding registers
alone, and its figures are the flow's own. Run carrier-13 gates the FFT's
stages as well and is release 2.1 (:doc:`release-2.1`), built from a clean
checkout. Its whole sign-off run, carrier150lp, gives SIGNOFF PASS at
25.112 mW, and its figures are that run's.

Run carrier-14 is release 3.0 (:doc:`release-3.0`), the partition at
``EQ_TAPS = 8`` on a core sized from its own synthesis, 2,630 sites by 231
rows, for a partition of 1,272.00 x 888.30 um (:doc:`taps8-layout`). It was
built from a clean checkout, and its whole sign-off run, carrier_taps8, gives
SIGNOFF PASS at 35.102 mW. Its figures are that run's. The picture shows it
routed.

Run carrier-15 is release 3.2 (:doc:`release-3.2`), the same floorplan and
flow with the frame synchronizer's mend, built from a clean checkout. Its
whole sign-off run, carrier_taps8, gives SIGNOFF PASS at 35.219 mW, and its
figures are that run's.

.. image:: carrier-routed.png

Top ``demod``
-------------

==============  ========  ===========  ========  ========  =========  ==========  ========  ==================  ==========================
Run             Cells     Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC       Cell area, use      Record
==============  ========  ===========  ========  ========  =========  ==========  ========  ==================  ==========================
demod-1         21,620    placed       -2.778    -72.810   not run    not run     not run   539,779 um2         :doc:`demod-placement`
demod-2         21,601    placed       +0.838    0.000     not run    not run     not run   501,874 um2         :doc:`demod-placement`
demod-3         21,601    placed       -2.685    -5.179    not run    not run     not run   500,988 um2         :doc:`demod-placement`
demod-4         21,601    placed       +1.723    0.000     not run    not run     not run   499,522 um2         :doc:`demod-placement`
demod-5         21,601    placed       +1.743    0.000     not run    not run     not run   499,169 um2         :doc:`demod-placement`
demod-6         21,601    placed       +1.786    0.000     not run    not run     not run   497,884 um2         this table
demod-7         not kept  clock tree   -0.980    -5.536    +0.050     64,080      not run   446,640 um2, 44.4%  :doc:`demod-congestion`
demod-8         26,741    GDS          -0.767    -3.294    +0.064     0 (152)     0         470,376 um2, 35.6%  :doc:`demod-routed`
demod-9         not kept  GDS          +0.857    0.000     +0.072     not kept    not kept  467,979 um2, 35.4%  :doc:`scan-hop`
demod-10        not kept  routed       +0.894    0.000     +0.077     not kept    not kept  463,385 um2, 35.0%  :doc:`demod-clock-skew`
demod-11        not kept  GDS          +0.498    0.000     +0.058     not kept    not kept  465,281 um2, 35.2%  :doc:`demod-clock-skew`
demod-12        not kept  GDS          +0.510    0.000     +0.050     not kept    not kept  467,449 um2, 35.3%  :doc:`demod-signoff`
demod-13        not kept  GDS          +0.458    0.000     +0.071     not kept    not kept  467,827 um2, 35.4%  :doc:`demod-signoff`
demod-14        not kept  GDS          +0.475    0.000     +0.059     not kept    not kept  468,342 um2, 35.4%  :doc:`demod-signoff`
demod-15        not kept  GDS          +0.324    0.000     +0.064     not kept    not kept  470,231 um2, 35.5%  :doc:`demod-signoff`
demod-16        27,902    GDS          +0.310    0.000     -0.014     0 (193)     0         468,926 um2, 35.4%  :doc:`demod-signoff`
demod-17        not kept  GDS          +0.335    0.000     +0.018     not kept    not run   488,529 um2, 36.9%  :doc:`demod-extraction`
demod-18        27,171    GDS          +0.352    0.000     +0.060     0 (177)     0         461,841 um2, 34.9%  :doc:`demod-extraction`
demod-19        28,887    GDS          0.000     0.000     +0.070     0 (587)     0         485,082 um2, 36.7%  :doc:`release-1.0`
ECO 1.1         28,887    metal ECO    0.000     0.000     +0.070     not run     0         485,082 um2, 36.7%  :doc:`eco-1.1`
demod-20        28,796    GDS          -0.928    -8.337    +0.080     0 (282)     0         485,820 um2, 36.7%  :doc:`grade-trial`
demod-21        27,915    GDS          +0.836    0.000     +0.026     0 (180)     0         471,523 um2, 35.6%  :doc:`grade-scan-hop`
demod-22        28,158    GDS          +0.824    0.000     +0.074     0 (180)     0         474,052 um2, 35.8%  :doc:`release-2.0`
demod-23        not kept  clock tree   not run   not run   not run    not run     not run   not kept            :doc:`power-top-gating`
demod-24        not kept  GDS          -0.036    -0.081    -2.152     not kept    not kept  472,546 um2, 35.7%  :doc:`power-top-gating`
demod-25        27,067    GDS          +0.378    0.000     +0.064     0 (49)      0         467,702 um2, 35.4%  :doc:`release-2.1`
demod-26        30,555    GDS          +0.417    0.000     +0.079     0 (212)     0         552,227 um2, 36.2%  :doc:`release-3.0`
eco31-1         not kept  all-layer    -12.509   -430.6    +0.046     5,353       16,698    not kept            :doc:`eco-3.1`
eco31-2         32,920    all-layer    +0.144    0.000     +0.076     0           0         584,380 um2, 38.3%  :doc:`release-3.1`
demod-27        not kept  clock tree   not run   not run   not run    2,415       not run   577,825 um2, 37.9%  :doc:`demod-repair-buffers`
demod-28        33,836    GDS          +0.028    0.000     +0.068     0 (757)     0         600,233 um2, 39.3%  :doc:`release-3.2`
demod-29        34,718    GDS          0.000     0.000     +0.072     not kept    0         614,069 um2, 40.2%  :doc:`demod-adp-skew`
demod-30        not kept  GDS          +0.009    0.000     +0.072     not kept    not run   614,004 um2, 40.2%  :doc:`demod-adp-skew`
demod-31        34,846    GDS          0.000     0.000     +0.061     0 (841)     0         613,420 um2, 40.2%  :doc:`release-3.3`
==============  ========  ===========  ========  ========  =========  ==========  ========  ==================  ==========================

The top runs read the partition's abstract and timing views, so their figures
at the partition's pins are estimates. Runs demod-1 to demod-4 read a copy of
the top constraints that the run record describes. Run demod-7 read an
earlier view of the four-tap partition and demod-8 those of carrier-6, and
both take their figures from the flow, not from sign-off. Hold is that of the fast corner, and use is cell area over the core
outside the macros. Run demod-7 stopped at global routing. In demod-8 the
overflow is 0 against the routing tracks and 152 against the reduced capacity
that global routing keeps in reserve, and its setup misses are all scan hops
between partitions in the functional mode (+0.813 ns without them). Its
clock tree is described in :doc:`demod-clock-tree`.

Runs demod-9 to demod-15 take their figures from the flow and read the views
of carrier-7. Run demod-9 mends the scan hops (:doc:`scan-hop`), demod-10 to
demod-12 the clock skew (:doc:`demod-clock-skew`), and demod-13 to demod-16
the misses of the first whole sign-off run, which ran on demod-12
(:doc:`demod-signoff`). Run demod-16 lies on the same die of
5,253.60 x 1,111.32 um (4.73:1) as all later runs, and its figures are those
of its whole sign-off run, with hold taken over both modes. Its cell count is
sign-off's count of placed cells, which leaves out the 47,658 fill cells.

Runs demod-17 and demod-18 read the views of carrier-8 and take the
technology LEF's via resistances, and both pass through the new ECO stage
(:doc:`demod-extraction`). The figures of demod-17 come from sign-off's
timing and electrical checks alone. Run demod-18 has the clock balancing
mended, and its whole sign-off run gives SIGNOFF PASS.

Run demod-19 is release 1.0 (:doc:`release-1.0`), built from a clean
checkout with each history pair over its own partition
(:doc:`demod-floorplan`, which also gives the three floorplan trials judged
at global route) and with spare cells (:doc:`spare-cells`). Its whole
sign-off run gives SIGNOFF PASS. Its setup figure is that of a lockup latch
that borrows 0.027 ns, and the next path keeps +0.103 ns. The overflow in
brackets counts tracks over the reduced capacity, all on edges with free
tracks.

Row ECO 1.1 is release 1.1, the metal-only ECO of demod-19's routed database
with the partition's ECO views (:doc:`eco-1.1`). Its whole sign-off run,
demod_eco, gives SIGNOFF PASS with every cell in its release place, and 19
nets rerouted.

Runs demod-20 and demod-21 are the 150 MHz grade, on release 1.1's die and
pins, with the views of carrier-10 and carrier-11. Run demod-20 is the
grade's trial (:doc:`grade-trial`). Its figures are the flow's, with the
partitions as their timing views, and its cell count is the DEF's placed
cells less fill and macros. Flat timing put its worst slack at -0.742 ns, on
the scan hops into the partitions. Run demod-21 puts each latch that feeds a
partition beside that partition's scan input (:doc:`grade-scan-hop`). Its
whole sign-off run, demod150, gives SIGNOFF PASS, and its figures are that
run's, but flat timing found one hold miss of 0.016 ns at a scan input
(:doc:`grade-port-hold`).

Run demod-22 holds the top's ``clk_smp`` inputs 0.08 ns early in its ECO stage
(:doc:`grade-port-hold`) and is release 2.0 (:doc:`release-2.0`), built from
a clean checkout with carrier-11. Its whole sign-off run, demod150, gives
SIGNOFF PASS, and flat timing shows no negative slack.

Runs demod-23 to demod-25 gate the top's held registers and settings copies,
with the views of carrier-13 (:doc:`power-top-gating`). Run demod-23 stopped
in the clock step, whose balancing of the new gated branches did not
converge. Run demod-24 reached GDS with the flow's figures shown, but its ECO
stage could not close the input hold that it checks 0.08 ns early (-2.152 ns
after repair), because its reference register had lost the clock latency.
Run demod-25 is release 2.1 (:doc:`release-2.1`), built from a clean
checkout with carrier-13. Its whole sign-off run, demod150lp, gives SIGNOFF
PASS, and flat timing shows no negative slack.

Run demod-26 is release 3.0 (:doc:`release-3.0`), built from a clean
checkout with carrier-14 on a die of 5,750.88 x 1,202.04 um (4.78:1) that
follows from the larger partition (:doc:`taps8-layout`). Its whole sign-off
run, demod_taps8, gives SIGNOFF PASS, and flat timing shows no negative
slack. The picture shows its placement density, and the overview below its
partitions, SRAMs and supply grid.

Runs eco31-1 and eco31-2 are release 3.1's all-layer ECO of demod-26's
routed top (:doc:`eco-3.1`). Run eco31-1 stacked each site's monitor at one
place and legalized it. Its figures are the flow's on the global routes, and
its DRC column counts the violations that detailed routing left, so it was
not kept. Run eco31-2 spreads the monitors with the placer, with every start
cell fixed, and is release 3.1 (:doc:`release-3.1`), built from a clean
checkout with carrier-14. Its whole sign-off run, demod_eco31, gives SIGNOFF
PASS with no start cell moved or removed and 2,361 cells added, and flat
timing shows no negative slack. Its figures are that run's, with the
overflow of the ECO's incremental global routes. The picture shows the cells
that the ECO added.

Runs demod-27 and demod-28 build release 3.2's top again from the sources,
with the monitors and the sites' epoch logic, on demod-26's floorplan
(:doc:`demod-repair-buffers`). Run demod-27 kept the placement's repair
buffers through the clock stage and stopped at global routing with 2,415
tracks of overflow in the first site's strip, so it was not kept, and its
area is that of its clock tree. Run demod-28 takes those buffers out before
the clock stage's repair and is release 3.2 (:doc:`release-3.2`), built from
a clean checkout with carrier-15. Its whole sign-off run, demod_taps8, gives
SIGNOFF PASS, and flat timing shows no negative slack. Its figures are that
run's. The fourth picture shows its placement density.

Runs demod-29 to demod-31 build release 3.3's top, with the sites' kept
epochs, on demod-26's floorplan (:doc:`demod-adp-skew`). Run demod-29 passed
sign-off but left the west site's clk_adp registers 0.8 ns ahead at the
clock stage, and its clk_adp skew of 0.952 ns failed the own clock check.
Its figures are sign-off's on the layout in the work tree, which the first
release run built again. Run demod-30 let no lockup latch borrow in
demod-29's ECO stage and was judged by sign-off's timing group alone, so it
was not kept. Run demod-31 delays those registers behind the west cell's
root net and is release 3.3 (:doc:`release-3.3`), built from a clean
checkout with carrier-16, whose final DEF equals carrier-15's. Its whole
sign-off run gives SIGNOFF PASS, and the own clock and flat timing checks
pass. The top's setup of 0 ns in demod-29 to demod-31 is a lockup latch
that borrows. The last picture shows demod-31's placement density.

.. image:: demod-routed.png

.. image:: demod-overview.png

.. image:: eco-3.1-cells.png

.. image:: demod-3.2-routed.png

.. image:: demod-3.3-routed.png
