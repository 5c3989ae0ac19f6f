# Spikenard-DEMOD

Spikenard-DEMOD is the receive core of a data-relay satellite's regenerative
payload. It demodulates four 16-APSK or 32-APSK Earth-observation downlink
carriers at two samples per symbol and gives five 5-bit LLRs per symbol to the
frame decoders beside it. Each carrier has its own hardened partition with an
overlap-save equalizer (sub-filters behind one 8-point FFT), a
decision-directed carrier loop, a frame synchronizer and a max-log demapper.
The top holds the shared leaky-LMS adaptation engine, ten SRAMs, the clock
dividers and the register port. It runs at 133 MHz on IHP SG13G2.

![Placed top: west region at the left, the north band of SRAMs, four partitions in a row](runs/demod-placed.png)

## Targets and results

Each figure names the run it comes from. Flow figures are the layout flow's
own, and sign-off figures come from a whole `signoff` run. A figure marked
estimate rests on the flow's extraction or on a placed design.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 7.518 ns | met, setup slack +0.941 ns | sign-off, carrier-8 |
| Sample clock, slow corner, 5% OCV, top | 7.518 ns | met, setup slack +0.352 ns in both modes at every corner, with the partitions' views | sign-off, demod-18 |
| Hold, fast corner | 0 ns or more | partition +0.053 ns; top +0.060 ns over both modes | sign-off, carrier-8 and demod-18 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup +0.327 ns, hold +0.050 ns; shift hold +0.017 ns | `make flat-timing`, demod-18 |
| LLR throughput, four carriers at 32-APSK | 1,330 Mb/s | 1,330.1 Mb/s | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.077 ns clk_smp, 0.074 ns clk_sym | `make clock-figures`, demod-18 |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.369 clk_smp, 0.490 clk_sym, 0.148 clk_adp | `make clock-figures`, demod-18 |
| Clock insertion, pin to sink | 5.1 ns | 3.370 ns at most | `make clock-figures`, demod-18 |
| Static IR drop, each level | 1.5% | partition 0.108%, top 0.159% | sign-off, carrier-8 and demod-18 |
| Static IR drop, levels together | 3% | 0.267% VDD, 0.231% VSS | `make ir-drop` |
| Partition utilization | 58% | 58.0% placed, 59.1% final | carrier-8 |
| Channels between partitions | 30 um at most | 29.76 um | demod-18 |
| Outline | about 5:1 | 5,253.6 x 1,111.3 um, 4.73:1 | demod-18 |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 34 at most | `make latency` |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 97%, 90%; top 93%, 75% | sign-off mutants, carrier-8 and demod-18 |

Both levels are signed off. The whole sign-off runs of the partition
(carrier-8) and of the top (demod-18) give SIGNOFF PASS with nothing pending,
and their figures are recorded in runs/signoff.csv (runs/demod-extraction.rst).
The project's own checks, `make own-checks`, pass on the same layouts.

The RTL is frozen at commit 1a2806a, its last change. From there on, an RTL
change needs a reason from a report, a review or a failing test.

Cell counts came out above the plan's estimates: the partition synthesizes to
31,962 logic cells at four equalizer taps (the size nearest the planned
18,000; eight taps give about 38,000), and the top's own logic to 17,194
against 14,000. Both are within the locked ceilings.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

`make help` lists the other targets. Generated files go to build/, which you
may link to a cache folder. The specification, the interface guide, the
integration notes and the design review are in doc/, and the layout runs with
their records in runs/.
