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
| Sample clock, slow corner, 5% OCV, partition | 7.518 ns | met, setup slack +1.039 ns | sign-off, carrier-7 |
| Sample clock, slow corner, 5% OCV, top | 7.518 ns | setup met in both modes at every corner, with the partitions' views | sign-off slack check, demod-16 |
| Hold, fast corner | 0 ns or more | partition +0.056 ns; top -0.014 ns on one input in shift | sign-off, carrier-7 and demod-16 |
| LLR throughput, four carriers at 32-APSK | 1,330 Mb/s | 1,330.1 Mb/s | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.050 ns clk_smp, 0.042 ns clk_sym | flow, carrier-6 |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.750 clk_smp, 0.513 clk_sym, 0.592 clk_adp (estimate) | flow, demod-16 |
| Clock insertion, pin to sink | 5.1 ns | about 3.9 ns (estimate) | flow, demod-16 |
| Static IR drop, each level | 1.5% | partition 0.099%, top not read yet | sign-off, carrier-6 |
| Partition utilization | 58% | 58.0% placed, 59.2% final | carrier-6, carrier-7 |
| Channels between partitions | 30 um at most | 29.76 um | demod-8 |
| Outline | about 5:1 | 5,253.6 x 1,111.3 um, 4.73:1 | demod-8 |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 34 at most | `make latency` |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 97%, 90%; top 93%, 70% | sign-off mutants |

The design is not signed off. The partition gives SIGNOFF PASS in its whole
run (runs/carrier-signoff.rst). The top's whole run is open on the items that
`signoff/pending` lists with their figures, and every target that is not met
stands there too.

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
