# Spikenard-DEMOD

Spikenard-DEMOD is the receive core of a data-relay satellite's regenerative
payload. It demodulates four 16-APSK or 32-APSK Earth-observation downlink
carriers at two samples per symbol and gives five 5-bit LLRs per symbol to the
frame decoders beside it. Each carrier has its own hardened partition with an
overlap-save equalizer (sub-filters behind one 8-point FFT), a
decision-directed carrier loop, a frame synchronizer and a max-log demapper.
The top holds the shared leaky-LMS adaptation engine, ten SRAMs, the clock
dividers and the register port. It runs at 133 MHz on IHP SG13G2.

![Routed top: the west region at the left, each pair of history SRAMs over its partition along the north edge, the four partitions in a row, and the TopMetal1 and TopMetal2 supply grid](runs/demod-overview.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 1.0

Release 1.0 is commit `305dedc`. From a clean checkout of it with an empty
build folder, `make signoff` rebuilt both levels to GDS, ran the whole
sign-off of the partition (run carrier-9) and of the top (run demod-19), and
ran every own check. It ended as follows (runs/release-1.0.rst):

    SIGNOFF PASS carrier: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
    four_state PASS, latency PASS, multicycle_case PASS, scan_shift PASS
    antenna: pass carrier and demod, no marker over 31 rules
    flat: PASS, clocks: PASS, ir: PASS

Both levels are signed off, and nothing is pending. The figures of both runs
are recorded in runs/signoff.csv.

## Targets and results

Each figure comes from release 1.0 and names the check that gave it.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 7.518 ns | met, setup slack +1.059 ns | sign-off, carrier-9 |
| Sample clock, slow corner, 5% OCV, top | 7.518 ns | met in both modes at every corner; 0.000 ns at a lockup latch that borrows 0.027 ns, +0.103 ns on the next path | sign-off, demod-19 |
| Hold, fast corner | 0 ns or more | partition +0.037 ns; top +0.070 ns over both modes | sign-off, carrier-9 and demod-19 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup 0.000 ns (the same latch), hold +0.070 ns; shift hold +0.053 ns | `make flat-timing`, demod-19 |
| LLR throughput, four carriers at 32-APSK | 1,330 Mb/s | 1,330.1 Mb/s | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.071 ns clk_smp, 0.068 ns clk_sym | `make clock-figures`, slow corner binds |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.413 clk_smp, 0.283 clk_sym, 0.181 clk_adp | `make clock-figures`, slow corner binds |
| Clock insertion, pin to sink | 5.1 ns | 4.019 ns at most | `make clock-figures`, slow corner binds |
| Static IR drop, each level | 1.5% | partition 0.094%, top 0.165% | sign-off, carrier-9 and demod-19 |
| Static IR drop, levels together | 3% | 0.259% VDD, 0.243% VSS | `make ir-drop` |
| Partition utilization | 58% | 58.3% placed (spare cells 0.3%), 59.9% final | carrier-9 |
| Channels between partitions | 30 um at most | 29.76 um | demod-19 |
| Outline, partition | 916,000 um2 at most | 915,367 um2 (1,147.68 x 797.58 um) | sign-off goals, carrier-9 |
| Outline, top | 5,840,000 um2 at most, about 5:1 | 5,838,431 um2 (5,253.60 x 1,111.32 um, 4.73:1) | sign-off goals, demod-19 |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 34 at most | `make latency` |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 97%, 90%; top 93%, 75% | sign-off mutants, carrier-9 and demod-19 |
| Power, partition and top | none | 28.0 mW each partition, 139.9 mW the top | sign-off power |

The top's worst setup path is a scan path into a lockup latch, which the
functional mode times because the latch is open for half of each clk_smp
cycle. The next worst paths are scan hops into the partitions, at +0.103 ns
and more.

The RTL is frozen at commit 1a2806a, its last functional change. Since then
the unit `sym_cdc` gained a simulation-only assertion of its multicycle path
(the synthesized netlists are unchanged).

The design is larger than the plan's estimates: 33,556 cells a partition and
18,515 in the top's own logic against 18,000 and 14,000, within the locked
ceilings. The specification's section "Size" gives the cells of each unit.

What stays open or unchecked: sign-off's DRC leaves out the density rules,
and reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. A metal-only ECO with the spare cells
has not been tried.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

To rebuild both levels from the committed files and sign them off, run
`make signoff` (about 90 minutes with `SIGNOFF_CORES=10`), and then
`make handoff` to collect the hand-off views with their MANIFEST into
build/handoff/ (it needs `jq`). The integration notes in doc/ describe them.
`make help` lists the other targets. Generated files go to build/, which you
may link to a cache folder. The specification, the interface guide, the
integration notes and the design review are in doc/, and the layout runs with
their records in runs/.
