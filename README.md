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
of releases 2.0 to 3.0. This tree builds release 3.0, the eight-tap
derivative of the 150 MHz grade, whose equalizer serves carriers with a
longer channel response.

![Routed top of release 3.0: the west region at the left, each pair of history SRAMs over its partition along the north edge, the four partitions in a row, and the TopMetal1 and TopMetal2 supply grid](runs/demod-overview.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 3.0, eight equalizer taps

Release 3.0 is release 2.1 with `EQ_TAPS = 8`: two sub-filters in each
partition's bank, with the block delay line, a second product per bin and a
sum stage, 16 bins a spectrum, and 1,536 tap bits in the engine. Its clocks,
modes, port budgets, clock gating, cycle limits, register map and the ten
SRAMs are those of 2.1. `ID` reads 0x5D12 (bits 5:4 give the sub-filter count
less one), a seed profile holds 8 words, and a coefficient update takes 42
`clk_adp` cycles instead of 34. The partition's core is sized from its own
synthesis at 58% placed utilization, so the partition grows from 1,147.68 x
797.58 um to 1,272.00 x 888.30 um and the die from 5,253.60 x 1,111.32 um to
5,750.88 x 1,202.04 um (4.78:1), with the pins in the same order on the same
edges and layers (runs/taps8-layout.rst).

Release 3.0 is commit `d94ec26`. From a clean checkout of it with an empty
build folder and an empty home, `make signoff` synthesized and laid out both
levels, ran the whole sign-off of the partition (carrier_taps8) and of the
top (demod_taps8) with `--record`, and ran every own check
(runs/release-3.0.rst):

    SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS demod_taps8: 30 passed; not applicable: frozen, rebuilt, faults, record
    lef: PASS at both levels, outline and pins equal to release 3.0's references
    check: carrier floorplan 17 passed, demod floorplan 27 passed
    four_state PASS, latency 6 and 42, multicycle_case PASS, settings_copy_case PASS, scan_shift PASS
    antenna: PASS, no marker in any layout
    side-by-side: 17 passed, 0 failed
    side-by-side: bad input caught by 3 of 3 runs, as it must be
    side-by-side: bad input caught by 1 of 3 runs, as it must be
    flat: PASS, no negative slack in 6 sessions of 2 modes
    clocks: PASS, ir: PASS

Nothing is pending. The figures of both runs are recorded in
runs/signoff.csv.

## Size and power against release 2.1

From each release's synthesis and sign-off power check, at the typical
corner on the workload at 6.666 ns (runs/release-3.0.rst):

| Figure | 2.1 | 3.0 |
|---|---|---|
| Partition cells, synthesized | 33,103 | 39,572 |
| Partition cell area, placed | 514,352 um2 | 639,101 um2 |
| Top's own cells, synthesized | 17,416 | 19,540 |
| Partition power | 25.112 mW | 35.102 mW |
| Top's own power | 24.009 mW | 25.285 mW |
| Top with four partitions | 124.457 mW | 165.693 mW |

The sub-filter bank takes the whole growth of the partition, from 5,608 to
12,167 cells and from 6.99 to 16.2 mW, of which 1.3 mW is the block delay
line, whose gate opens on two of every three `clk_smp` cycles. There is no
power goal for this release. The plan's estimate was about 35 mW a partition
and 163 mW for the top.

## Targets and results

Each figure comes from the release 3.0 run and names the check that gave it.
runs/release-3.0.rst has the whole clock-pair slack table and compares the
release with 2.1 by unit.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 6.666 ns | met, setup slack +0.634 ns | sign-off, carrier_taps8 |
| Sample clock, slow corner, 5% OCV, top | 6.666 ns | met in both modes at every corner, setup slack +0.417 ns | sign-off, demod_taps8 |
| Hold, fast corner | 0 ns or more | partition +0.041 ns, top +0.079 ns over both modes | sign-off, carrier_taps8 and demod_taps8 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup +0.248 ns, hold +0.013 ns, shift hold +0.029 ns | `make flat-timing` |
| Clock-pair slack table, both modes, three corners | no negative slack | none negative | `make flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,500 Mb/s | 1,500.2 Mb/s at `+period_ns=6.666` | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.117 ns clk_smp, 0.097 ns clk_sym | `make clock-figures`, slow corner binds |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.471 clk_smp, 0.508 clk_sym, 0.582 clk_adp | `make clock-figures`, slow corner binds |
| Clock skew, clk_smp to a divided clock at crossings | 0.8 ns | 0.260 clk_sym, 0.537 clk_adp | `make clock-figures`, slow corner binds |
| Clock insertion, pin to sink | 5.1 ns | 4.443 ns at most | `make clock-figures`, slow corner binds |
| Static IR drop, each level | 1.5% | partition 0.106%, top 0.218% | sign-off, carrier_taps8 and demod_taps8 |
| Static IR drop, levels together | 3% | 0.324% VDD, 0.293% VSS | `make ir-drop` |
| Partition utilization | 58% within one point | 58.0% placed, 59.7% final | `make check-floorplan` |
| Channels between partitions | 30 um at most | 29.76 um | `make check-floorplan` |
| Outline | about 5:1 | 5,750.88 x 1,202.04 um, 4.78:1 | `make check-floorplan` |
| Outline and pins against the 3.0 references | equal | LEF shapes and every pin statement equal | view and placement steps, `make lef-case`, `make pins-case` |
| Every output port as in release 2.0 at 8 taps | every cycle | equal on 17 runs | `make side-by-side` |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 42 at most | `make latency` |
| Line and branch coverage | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 96.7%, 85% (all 100% with the later `reset_smp` test); top 90%, 95% | sign-off mutants |
| Cells | 78,000 and 39,000 (1.5 times in sign-off) | 39,572 a partition, 19,540 the top's own | sign-off size |

The verification moved to eight taps with the design. Every case was
written again by the model, and the coverage exclusion that called the bank's
zero operand unreachable at four taps is gone: `reset_smp` now compares every
word of the carrier whose `clk_smp` domain it resets, so a bank that forgets
the zero operand fails (runs/verification-taps8.rst). `make side-by-side`
builds release 2.0's RTL at `EQ_TAPS = 8` beside this tree's and compares
every output port in every cycle on 17 runs, which checks 2.1's clock gating
at two sub-filters. A settings copy that loads one `clk_sym` cycle late
passed the bench in 2.1. `make settings-copy-case` now checks every site's
settings copies against an ungated copy in mid-cycle on `regs`, `last_write`
and `pilot_stop`, and fails the late copy. It runs beside the bench, since
sign-off's bench sees only the ports. Every mutant that survived the release
run's draw has a test that now catches it or is shown equivalent from the
RTL (runs/mutants-taps8.rst).

What stays open or unchecked: sign-off's DRC leaves out the density rules,
and reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. The equivalent survivors rest on
arguments from the RTL, confirmed by simulation of hand-made copies, not on
a proof. Some of the new tests catch their mutant only at the latencies that
the model holds as measured constants. The side-by-side comparison sees only
the stimulus of its runs, and compares at zero delay. Sign-off's RTL
comparison rests on random cycles where its proof was incomplete.

## Releases

| Release | Commit | Grade | How to rebuild it |
|---|---|---|---|
| 1.0 | `305dedc` | 133 MHz | `make signoff` in a worktree of that commit (runs/release-1.0.rst) |
| 1.1 | `e0006a8` | 133 MHz, metal-only ECO of 1.0 | `make signoff` in a worktree of that commit, which rebuilds 1.0 and applies the ECO (runs/eco-1.1.rst) |
| 2.0 | `275d4ab` | 150 MHz | `make signoff` in a worktree of that commit, with `carrier150` and `demod150` (runs/release-2.0.rst) |
| 2.1 | `192111b` | 150 MHz, power recovered | `make signoff` in a worktree of that commit, with `carrier150lp` and `demod150lp` (runs/release-2.1.rst) |
| 3.0 | `d94ec26` | 150 MHz, eight taps | `make signoff` here, with `carrier_taps8` and `demod_taps8` (runs/release-3.0.rst) |

For example, `git worktree add ../spikenard-1.1 e0006a8`, link its build/
folder to a cache folder, and run `make signoff` and `make handoff` there. The
1.1 change (a locked carrier hunts again at the third consecutive missed
pilot field) is folded into this tree's RTL,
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

To rebuild both levels from the committed files and sign off release 3.0,
run `make signoff` (about 130 minutes with `SIGNOFF_CORES=12`), and then
`make handoff` to collect the hand-off views with their MANIFEST into
build/handoff/ (it needs `jq`). The integration notes in doc/ describe them.
To estimate the power of a layout stage on the testbench's workload before
sign-off, run `make power-carrier STAGE=placed` (or `route`, `final`) and
`make power-demod STAGE=route`. Each run takes up to four minutes and writes
build/LEVEL/power_STAGE/, with the table by unit and register group in
table.rst (runs/power-estimate.rst).
After `make flat-timing`, `make unit-slack` lists the worst setup and hold
slack of each unit of the flat design. `make help` lists the other targets. Generated files go to build/, which you
may link to a cache folder. The specification, the interface guide, the
integration notes and the design review are in doc/, and the layout runs with
their records in runs/.
