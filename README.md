# Spikenard-DEMOD

Spikenard-DEMOD is the receive core of a data-relay satellite's regenerative
payload. It demodulates four 16-APSK or 32-APSK Earth-observation downlink
carriers at two samples per symbol and gives five 5-bit LLRs per symbol to the
frame decoders beside it. Each carrier has its own hardened partition with an
overlap-save equalizer (sub-filters behind one 8-point FFT), a
decision-directed carrier loop, a frame synchronizer and a max-log demapper.
The top holds the shared leaky-LMS adaptation engine, ten SRAMs, the clock
dividers and the register port. It is built on IHP SG13G2 in two speed
grades: release 1.1 at 133 MHz, the mission's design, and the 150 MHz grade
of releases 2.0 and 2.1. This tree builds release 2.1, the 150 MHz grade with
its dynamic power recovered by clock gating.

![Routed top of release 2.1: the west region at the left, each pair of history SRAMs over its partition along the north edge, the four partitions in a row, and the TopMetal1 and TopMetal2 supply grid](runs/demod-overview.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 2.1, the 150 MHz grade at lower power

Release 2.1 is release 2.0 with its registers clocked only in the cycles that
load them, for the payload's power budget. Its function, register map, `ID`
(0x5D02), cycle latencies, outlines, pins and port budgets are those of 2.0,
and every output port behaves as in 2.0 in every cycle. The gated groups and
their enables are listed in the specification, section "Clock gating".

Release 2.1 is commit `192111b`. From a clean checkout of it with an empty
build folder and an empty home, `make signoff` synthesized and laid out both
levels, ran the whole sign-off of the partition (carrier150lp) and of the top
(demod150lp) with `--record`, and ran every own check (runs/release-2.1.rst):

    SIGNOFF PASS carrier150lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS demod150lp: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    lef: PASS at both levels, outline and pins equal to release 1.1's
    check: carrier floorplan 17 passed, demod floorplan 27 passed
    four_state PASS, latency PASS (6 and 34), multicycle_case PASS, scan_shift PASS
    antenna: PASS, no marker in any layout
    side-by-side: 17 passed, 0 failed
    side-by-side: bad input caught by 3 of 3 runs, as it must be
    side-by-side: bad input caught by 1 of 3 runs, as it must be
    flat: PASS, no negative slack in 6 sessions of 2 modes
    clocks: PASS, ir: PASS

Both levels are signed off at 150 MHz with both power goals met (25.112 mW
a partition against 27.0 mW, 124.457 mW for the top against 134.0 mW), and
nothing is pending. The figures of both runs are recorded in runs/signoff.csv.

## Power against release 2.0

Workload power at the typical corner, `clk_smp` at 6.666 ns, from each
release's sign-off power check, by class (runs/power-2.0.rst,
runs/release-2.1.rst):

| Class | Partition 2.0 | Partition 2.1 | Top's own 2.0 | Top's own 2.1 |
|---|---|---|---|---|
| Registers | 16.844 mW | 13.388 mW | 12.634 mW | 9.139 mW |
| Clock gates | 0.033 mW | 0.078 mW | 0.127 mW | 0.136 mW |
| Clock tree | 4.947 mW | 3.974 mW | 9.020 mW | 7.437 mW |
| Logic | 8.381 mW | 7.672 mW | 2.051 mW | 1.887 mW |
| SRAMs | none | none | 5.409 mW | 5.409 mW |
| Total | 30.204 mW | 25.112 mW | 29.242 mW | 24.009 mW |

With its four partitions the top went from 150.1 mW to 124.457 mW, 17.1%
less, against the goal of 134.0 mW. The FFT's butterfly stages saved most
(3.5 mW a partition), since the adders and twiddle multiplier behind them now
switch once a block, then the top's held registers and settings copies
(3.5 mW), the partition's holding registers (1.6 mW a partition) and the
leaves of the top's clock tree that the new gates stop (1.6 mW).

## Targets and results

Each figure comes from the release 2.1 run and names the check that gave it.
runs/release-2.1.rst has the whole clock-pair slack table and compares the
release with 2.0.

| Target | Required | Measured | Check |
|---|---|---|---|
| Power, partition, workload at 150 MHz, typical corner | 27.0 mW at most | 25.112 mW | sign-off power, carrier150lp |
| Power, top with four partitions | 134.0 mW at most | 124.457 mW | sign-off power, demod150lp |
| Sample clock, slow corner, 5% OCV, partition | 6.666 ns | met, setup slack +0.669 ns | sign-off, carrier150lp |
| Sample clock, slow corner, 5% OCV, top | 6.666 ns | met in both modes at every corner, setup slack +0.378 ns | sign-off, demod150lp |
| Hold, fast corner | 0 ns or more | partition +0.058 ns, top +0.064 ns over both modes | sign-off, carrier150lp and demod150lp |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup +0.405 ns, hold +0.031 ns, shift hold +0.031 ns | `make flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,500 Mb/s | 1,500.2 Mb/s at `+period_ns=6.666` | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.069 ns clk_smp, 0.045 ns clk_sym | `make clock-figures`, slow corner binds |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.362 clk_smp, 0.372 clk_sym, 0.557 clk_adp | `make clock-figures`, slow corner binds |
| Clock skew, clk_smp to a divided clock at crossings | 0.8 ns | 0.222 clk_sym, 0.432 clk_adp | `make clock-figures`, slow corner binds |
| Clock insertion, pin to sink | 5.1 ns | 3.894 ns at most | `make clock-figures`, slow corner binds |
| Static IR drop, each level | 1.5% | partition 0.092%, top 0.147% | sign-off, carrier150lp and demod150lp |
| Static IR drop, levels together | 3% | 0.240% VDD, 0.221% VSS | `make ir-drop` |
| Partition utilization | 58% within one point | 57.8% placed, 59.1% final | `make check-floorplan` |
| Channels between partitions | 30 um at most | 29.76 um | `make check-floorplan` |
| Outline and pins, partition | 1,147.68 x 797.58 um, pins of 1.1 | equal, LEF shapes equal to 1.1's | view step, `make check-floorplan` |
| Outline and pins, top | 5,253.60 x 1,111.32 um, pins of 1.1 | equal, every pin statement equal to 1.1's | placement step, `make check-floorplan` |
| Every output port as in release 2.0 | every cycle | equal on 17 runs | `make side-by-side` |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp (2.24 us) | 34 at most | `make latency` |
| Line and branch coverage | 90% | partition 100%, top 100% and 99.9% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 100%, 90%; top 90%, 70% | sign-off mutants |
| Cells | 54,000 and 42,000 at most | 33,103 a partition, 17,416 the top's own | sign-off size |

The holding registers of the partition, the forward FFT's stages, the top's
held registers and its settings copies each sit behind a clock gate whose
enable is the cycle in which release 2.0 loaded them, OR the group's
synchronous reset where it has one (runs/power-partition-gating.rst,
runs/power-top-gating.rst). `make side-by-side` builds release 2.0's RTL from
its commit beside this tree's, drives both with the same stimulus, and
compares every output port in every cycle on the bench's 12 runs, `regs`,
`disable` and three directed cases (a settings write last in its block in
mid-traffic, a write while the carrier is disabled, engine resets across
updates). It runs in CI, in under two minutes, with `make side-by-side-case`,
which must catch a copy in which one gated group loads a cycle late. The
testbench's `pilot_stop` run now writes carrier 0's settings while it is
disabled, since no run of the locked bench did, and the top's mutant that
drops the reset from a settings copy gate's enable survived until then.

What stays open or unchecked: sign-off's DRC leaves out the density rules,
and reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. The top's control mutants are caught
at exactly the 70% bar, and the survivors of both levels are listed in their
sign-off reports. The testbench is locked, so beyond the `pilot_stop` case
above no survivor got a better test. The side-by-side comparison sees only the stimulus of
its runs, and compares at zero delay. A settings copy that loads one
`clk_sym` cycle late passes the testbench, and of the comparison's runs only
`last_write` catches it. Sign-off's RTL comparison rests on
random cycles where its proof was incomplete.

## Releases

| Release | Commit | Grade | How to rebuild it |
|---|---|---|---|
| 1.0 | `305dedc` | 133 MHz | `make signoff` in a worktree of that commit (runs/release-1.0.rst) |
| 1.1 | `e0006a8` | 133 MHz, metal-only ECO of 1.0 | `make signoff` in a worktree of that commit, which rebuilds 1.0 and applies the ECO (runs/eco-1.1.rst) |
| 2.0 | `275d4ab` | 150 MHz | `make signoff` in a worktree of that commit, with `carrier150` and `demod150` (runs/release-2.0.rst) |
| 2.1 | `192111b` | 150 MHz, power recovered | `make signoff` here, with `carrier150lp` and `demod150lp` (runs/release-2.1.rst) |

For example, `git worktree add ../spikenard-1.1 e0006a8`, link its build/
folder to a cache folder, and run `make signoff` and `make handoff` there. The
1.1 changes (a locked carrier hunts again at the third consecutive missed
pilot field, and `ID` reads 0x5D02) are folded into this tree's RTL,
testbench, model and cases, so the 1.1 patches and ECO configurations are not
kept here. The metal-only ECO procedures stay in flow/eco/metal_eco.tcl, for
a later change with the spare cells that both levels still hold.

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

To rebuild both levels from the committed files and sign off release 2.1,
run `make signoff` (about 90 minutes with `SIGNOFF_CORES=10`), and then
`make handoff` to collect the hand-off views with their MANIFEST into
build/handoff/ (it needs `jq`). The integration notes in doc/ describe them.
To estimate the power of a layout stage on the testbench's workload before
sign-off, run `make power-carrier STAGE=placed` (or `route`, `final`) and
`make power-demod STAGE=route`. Each run takes up to four minutes and writes
build/LEVEL/power_STAGE/, with the table by unit and register group in
table.rst (runs/power-estimate.rst).
`make help` lists the other targets. Generated files go to build/, which you
may link to a cache folder. The specification, the interface guide, the
integration notes and the design review are in doc/, and the layout runs with
their records in runs/.
