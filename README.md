# Spikenard-DEMOD

Spikenard-DEMOD is the receive core of a data-relay satellite's regenerative
payload. It demodulates four 16-APSK or 32-APSK Earth-observation downlink
carriers at two samples per symbol and gives five 5-bit LLRs per symbol to the
frame decoders beside it. Each carrier has its own hardened partition with an
overlap-save equalizer (sub-filters behind one 8-point FFT), a
decision-directed carrier loop, a frame synchronizer and a max-log demapper.
The top holds the shared leaky-LMS adaptation engine, ten SRAMs, the clock
dividers and the register port. It is built on IHP SG13G2 in two speed
grades: release 1.1 at 133 MHz, the mission's design, and release 2.0 at
150 MHz, which this tree builds.

![Routed top of release 2.0: the west region at the left, each pair of history SRAMs over its partition along the north edge, the four partitions in a row, and the TopMetal1 and TopMetal2 supply grid](runs/demod-overview.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 2.0, the 150 MHz grade

Release 2.0 is the design of release 1.1 hardened for `clk_smp` at 150 MHz
(6.666 ns, with `clk_sym` at 13.332 ns and `clk_adp` at 26.664 ns), in the
same outlines and with the same pins, so that you can put it in 1.1's place.
Its function and register map are those of 1.1, and `ID` reads 0x5D02 in
both. The port budgets are the same absolute figures, so each leaves less of
the period inside the block (the specification, section "Timing
budgets").

Release 2.0 is commit `275d4ab`. From a clean checkout of it with an empty
build folder, `make signoff` synthesized and laid out both levels, ran the
whole sign-off of the partition (carrier150) and of the top (demod150) with
`--record`, and ran every own check at the grade's figures
(runs/release-2.0.rst):

    SIGNOFF PASS carrier150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS demod150: 30 passed; not applicable: frozen, rebuilt, faults, record
    lef: PASS at both levels, outline and pins equal to release 1.1's
    check: carrier floorplan 17 passed, demod floorplan 27 passed
    four_state PASS, latency PASS (6 and 34), multicycle_case PASS, scan_shift PASS
    antenna: PASS, no marker in any layout
    flat: PASS, no negative slack in 6 sessions of 2 modes
    clocks: PASS, ir: PASS

Both levels are signed off at 150 MHz, and nothing is pending. The figures of
both runs are recorded in runs/signoff.csv.

## Targets and results

Each figure comes from the release 2.0 run and names the check that gave it.
runs/release-2.0.rst has the whole clock-pair slack table and compares the
grade with release 1.1.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 6.666 ns | met, setup slack +0.595 ns | sign-off, carrier150 |
| Sample clock, slow corner, 5% OCV, top | 6.666 ns | met in both modes at every corner, setup slack +0.824 ns | sign-off, demod150 |
| Hold, fast corner | 0 ns or more | partition +0.050 ns, top +0.074 ns over both modes | sign-off, carrier150 and demod150 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup +0.594 ns, hold +0.074 ns, shift hold +0.074 ns | `make flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,500 Mb/s | 1,500.2 Mb/s at `+period_ns=6.666` | sign-off bench, workload run |
| Clock skew within a partition | 0.6 ns | 0.113 ns clk_smp, 0.052 ns clk_sym | `make clock-figures`, slow corner binds |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.448 clk_smp, 0.519 clk_sym, 0.281 clk_adp | `make clock-figures`, slow corner binds |
| Clock skew, clk_smp to a divided clock at crossings | 0.8 ns | 0.356 clk_sym, 0.237 clk_adp | `make clock-figures`, slow corner binds |
| Clock insertion, pin to sink | 5.1 ns | 3.606 ns at most | `make clock-figures`, slow corner binds |
| Static IR drop, each level | 1.5% | partition 0.106%, top 0.178% | sign-off, carrier150 and demod150 |
| Static IR drop, levels together | 3% | 0.284% VDD, 0.268% VSS | `make ir-drop` |
| Partition utilization | 58% within one point | 58.5% placed, 60.1% final | `make check-floorplan` |
| Channels between partitions | 30 um at most | 29.76 um | `make check-floorplan` |
| Outline and pins, partition | 1,147.68 x 797.58 um, pins of 1.1 | equal, LEF shapes equal to 1.1's | view step, `make check-floorplan` |
| Outline and pins, top | 5,253.60 x 1,111.32 um, pins of 1.1 | equal, every pin statement equal to 1.1's | placement step, `make check-floorplan` |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp (2.24 us) | 34 at most | `make latency` |
| Line and branch coverage | 90% | partition 100%, top 100% and 99.9% | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | partition 96.7%, 85%; top 93.3%, 70% | sign-off mutants |
| Cells | 54,000 and 42,000 at most | 33,775 a partition, 18,500 the top's own | sign-off size |
| Power, partition and top | none | 30.2 mW each partition, 150.1 mW the top | sign-off power, workload at 150 MHz |

Nothing moved in the partition's LEF or at the top's pins. The view step
compares the new LEF's outline, pin and obstruction shapes with release
1.1's, and the top's placement step its die and every pin statement, and both
found them equal. Only the LEF's antenna figures differ, since they follow
the new routing.

The trial of the grade, with release 1.1's RTL, floorplan and flow, missed
only on the functional-mode scan hops from a top lockup latch into the next
partition, by up to 0.742 ns (runs/grade-trial.rst). The plan had expected the
engine's `clk_adp` paths to miss by 1.15 ns, but the 133 MHz figure that it
scaled was a half-period scan latch path, and the engine's own paths kept
+6.6 ns, so the RTL is unchanged. Each partition chain now starts on the
`clk_smp` flop nearest its scan input, each latch that feeds a partition sits
beside that input (runs/grade-scan-hop.rst), and the top's ECO stage holds
its `clk_smp` inputs 0.08 ns early, since flat timing counts the partitions'
registers in the mean arrival that those budgets start from
(runs/grade-port-hold.rst).

What stays open or unchecked: sign-off's DRC leaves out the density rules,
and reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. The top's control mutants are caught
at exactly the 70% bar, and the survivors of both levels are listed in their
sign-off reports. The testbench is locked for this grade, so none of them
got a better test here. The partition's mutant of its miss count (103)
changes the count's coding but not when the carrier hunts, and no test can
tell it apart. Sign-off's RTL comparison rests on random cycles for 841
compare points of the partition and 28 of the top, where its proof was
incomplete.

## Releases

| Release | Commit | Grade | How to rebuild it |
|---|---|---|---|
| 1.0 | `305dedc` | 133 MHz | `make signoff` in a worktree of that commit (runs/release-1.0.rst) |
| 1.1 | `e0006a8` | 133 MHz, metal-only ECO of 1.0 | `make signoff` in a worktree of that commit, which rebuilds 1.0 and applies the ECO (runs/eco-1.1.rst) |
| 2.0 | `275d4ab` | 150 MHz | `make signoff` here (runs/release-2.0.rst) |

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

To rebuild both levels from the committed files and sign off release 2.0,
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
