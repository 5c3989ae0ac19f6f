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

## Release 1.1

Release 1.1 is a metal-only ECO of release 1.0, made on its routed layouts
with the spare cells that 1.0 placed (runs/eco-1.1.rst). A locked carrier
now hunts again at the third consecutive missed pilot field, not the fourth,
and `ID` reads 0x5D02, not 0x5D01. Every cell of both levels keeps its master
and place, and only the metal and via layers changed. The partition's LEF,
the pins, the constraints and the clock tree are those of release 1.0.

Release 1.1 is commit `e0006a8`. From a clean checkout of it with an empty
build folder, `make signoff` rebuilt release 1.0 at both levels, applied the
ECO, ran the whole sign-off of the partition (carrier_eco) and of the top
(demod_eco) under their ECO configurations with `--record`, and ran every own
check on the ECO layouts:

    SIGNOFF PASS carrier_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS demod_eco: 31 passed; not applicable: rebuilt, faults, record
    frozen: 0 changes at both levels; cells added, removed, moved, resized 0; nets rerouted 7 and 19
    four_state PASS, latency PASS, multicycle_case PASS, scan_shift PASS
    antenna: pass carrier and demod, no marker over 31 rules
    base-layers: PASS at both levels, only metal and via layers differ
    flat: PASS, clocks: PASS, ir: PASS, clock-compare: PASS (largest movement 1 ps)

Both levels are signed off, and nothing is pending. The figures of both runs
are recorded in runs/signoff.csv.

## Targets and results

Each figure comes from release 1.1 and names the check that gave it. Release
1.0's are in runs/release-1.0.rst, and runs/eco-1.1.rst compares the two.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 7.518 ns | met, setup slack +1.059 ns | sign-off, carrier_eco |
| Sample clock, slow corner, 5% OCV, top | 7.518 ns | met in both modes at every corner; 0.000 ns at a lockup latch that borrows 0.027 ns, +0.103 ns on the next path | sign-off, demod_eco |
| Hold, fast corner | 0 ns or more | partition +0.037 ns; top +0.070 ns over both modes | sign-off, carrier_eco and demod_eco |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup 0.000 ns (the same latch), hold +0.070 ns; shift hold +0.053 ns | `make eco-flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,330 Mb/s | 1,330.1 Mb/s | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.071 ns clk_smp, 0.068 ns clk_sym | `make eco-clock-figures`, slow corner binds |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.413 clk_smp, 0.283 clk_sym, 0.181 clk_adp | `make eco-clock-figures`, slow corner binds |
| Clock insertion, pin to sink | 5.1 ns | 4.019 ns at most | `make eco-clock-figures`, slow corner binds |
| Static IR drop, each level | 1.5% | partition 0.094%, top 0.165% | sign-off, carrier_eco and demod_eco |
| Static IR drop, levels together | 3% | 0.259% VDD, 0.243% VSS | `make eco-ir-drop` |
| Partition utilization | 58% | 58.3% placed (spare cells 0.3%), 59.9% final | carrier-9, unchanged by the ECO |
| Channels between partitions | 30 um at most | 29.76 um | demod-19, unchanged by the ECO |
| Outline, partition | 916,000 um2 at most | 915,367 um2 (1,147.68 x 797.58 um) | sign-off goals, carrier_eco |
| Outline, top | 5,840,000 um2 at most, about 5:1 | 5,838,431 um2 (5,253.60 x 1,111.32 um, 4.73:1) | sign-off goals, demod_eco |
| Carrier loop latency | 6 clk_sym | 6 | `make eco-latency` |
| Coefficient update latency | 84 clk_adp | 34 at most | `make eco-latency` |
| Line and branch coverage | 90% | 100% at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 96.7%, 85%; top 93.3%, 75% | sign-off mutants, carrier_eco and demod_eco |
| Power, partition and top | none | 28.0 mW each partition, 139.9 mW the top | sign-off power |

The ECO's own targets are sign-off goals of its configurations: no cell
added, removed, moved or resized at either level, and at most 11 and 24
rerouted nets, half as much again as the nets whose pins the change moves (7
and 16).

The top's worst setup path is a scan path into a lockup latch, which the
functional mode times because the latch is open for half of each clk_smp
cycle. The next worst paths are scan hops into the partitions, at +0.103 ns
and more.

The RTL of release 1.0 is frozen. Release 1.1's changes to the RTL, the
testbench and the model are patches in eco/, which make applies to a copy in
the build folder. The 1.1 tests `pilot_stop` and `revision` fail on the 1.0
RTL, as `make eco-bench-on-1.0` shows.

The design is larger than the plan's estimates: 33,556 cells a partition and
18,515 in the top's own logic against 18,000 and 14,000, within the locked
ceilings. The specification's section "Size" gives the cells of each unit.

What stays open or unchecked: sign-off's DRC leaves out the density rules,
and reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. One mutant of the partition's miss
count survives, since it changes the count's coding but not when the carrier
hunts (runs/eco-1.1.rst).

## Release 1.0

Release 1.0 is commit `305dedc` (runs/release-1.0.rst), signed off as runs
carrier-9 and demod-19. At any later commit, `make signoff-1.0` rebuilds it
from the frozen files and runs its whole sign-off and own checks, and
`make final-carrier final-demod` rebuilds only its layouts.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

To rebuild both levels from the committed files, apply the ECO and sign off
release 1.1, run `make signoff` (about 90 minutes with `SIGNOFF_CORES=10`),
and then
`make handoff` to collect the hand-off views with their MANIFEST into
build/handoff/ (it needs `jq`). The integration notes in doc/ describe them.
`make help` lists the other targets. Generated files go to build/, which you
may link to a cache folder. The specification, the interface guide, the
integration notes and the design review are in doc/, and the layout runs with
their records in runs/.
