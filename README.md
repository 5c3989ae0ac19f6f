# Spikenard-DEMOD

Spikenard-DEMOD is the receive core of a data-relay satellite's regenerative
payload. It demodulates four 16-APSK or 32-APSK Earth-observation downlink
carriers at two samples per symbol and gives five 5-bit LLRs per symbol to the
frame decoders beside it. Each carrier has its own hardened partition with an
overlap-save equalizer (sub-filters behind one 8-point FFT), a
decision-directed carrier loop, a frame synchronizer and a max-log demapper.
The top holds the shared leaky-LMS adaptation engine, ten SRAMs, the clock
dividers, the register port and an error power monitor for each carrier. It
is built on IHP SG13G2 in two speed grades: release 1.1 at 133 MHz, the
mission's design, and the 150 MHz grade of releases 2.0 to 3.3. This tree
builds release 3.3, the eight-tap equalizer of release 3.0 with the error
power register of release 3.1 and three function faults mended.

![Release 3.3's routed top: placement density of the top's own cells around the four partitions and the ten SRAMs](runs/demod-3.3-routed.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 3.3, an update's history reads

Release 3.3 changes what the adaptation engine learns in one case, and
`ID` reads 0x5D15. Every port, register, clock, budget, outline and pin is
that of release 3.2.

| Case | Release 3.2 | Release 3.3 |
|---|---|---|
| A carrier's `clk_smp` soft reset or disable during the history reads of an update | the update is dropped, but the engine keeps taps formed with the reads after the reset taken as zero, and the next swapped update brings them into use | the update is dropped, and the engine's taps hold the block's whole update from its own samples |

Each site now keeps the epoch against which it judged a reported block, and
judges every history read of that block's update against it (specification,
sections "Sites" and "Adaptation engine"). Both levels are built again from
the sources on release 3.0's floorplan, and the top's clock stage now delays
the west site's own clk_adp registers, which the first build of this
release left 0.8 ns early (run record "Top of release 3.3: the west clk_adp
branch").

Release 3.3 is commit `5f987bf`. Its release run of `make signoff`, 46
minutes on a clean clone, gave (run record "Release 3.3"):

    SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS demod_taps8: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed in the same run. Pending: none, tb/pending is empty
and signoff/pending is absent.

## Release 3.2, two function faults mended

Release 3.2 changes what a carrier does in two cases, and `ID` reads
0x5D14. Every port, register, clock, budget, outline and pin is that of
release 3.1.

| Case | Release 3.1 | Release 3.2 |
|---|---|---|
| A locked carrier's pilot fields are missed, turned by a quarter turn, missed and missed | hunts again after the fourth field and loses about two frames of `llr_sof` and pilot flags | stays locked, since the turned field is found and clears the miss count |
| The first updates after a carrier's `clk_smp` soft reset while it adapts | can take errors and samples of two epochs, the update of no block | take one block's own errors and samples, with every sample before the reset as zero, and the blocks that the carrier loop held over the reset are not used |

The sites now keep the sample write address over a carrier's `clk_smp`
reset, with an odd address rounded up to the next even word, and count the words written since
(specification, sections "Frame synchronizer", "Sites" and "Adaptation
engine"). Both levels are built again from the sources on release 3.0's
floorplan. Release 3.1 added the monitors as an ECO in all layers, whose
patches are now folded into the RTL, testbench and model. Its scripts and
patches stay in the tree outside the build and CI (eco/, flow/eco/,
mk/eco.mk, `scripts/eco_source`, `scripts/eco_change`,
signoff/demod_eco31.toml, designs/demod_eco31.json), and run at commit
`bb60341`.

Release 3.2 is commit `680932c`, signed off with SIGNOFF PASS at both
levels in a 49-minute release run (run record "Release 3.2").

## Targets and results

Each figure comes from the release 3.3 run and names the check that gave it.
The limits are those of release 3.0.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 6.666 ns | setup slack +0.460 ns | sign-off, carrier_taps8 |
| Sample clock, slow corner, 5% OCV, top | 6.666 ns | setup slack 0 ns at a borrowing lockup latch, +0.122 ns on the first functional path | sign-off, demod_taps8 |
| Hold, fast corner | 0 ns or more | partition +0.056 ns, top +0.061 ns | sign-off, carrier_taps8 and demod_taps8 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup 0 ns (the same latch), hold +0.033 ns, shift hold +0.054 ns | `make flat-timing` |
| Clock-pair slack table, both modes, three corners | no negative slack | no negative slack in 6 sessions of 2 modes | `make flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,500 Mb/s | 1,500.2 Mb/s | sign-off bench, workload run |
| The mended faults | as the specification | `pilot_turn`, `reset_epoch`, `reset_wrap` and `reset_reads` pass, `reset_reads` fails release 3.2's RTL and the first two the RTL before 3.2 | sign-off bench, `make mend-cases` |
| Clock skew within a partition | 0.6 ns | 0.121 ns (clk_smp), 0.078 ns (clk_sym) | `make clock-figures` |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.496, 0.582, 0.380 ns (clk_smp, clk_sym, clk_adp) | `make clock-figures` |
| Clock skew, clk_smp to a divided clock at crossings | 0.8 ns | 0.438 ns (clk_sym), 0.331 ns (clk_adp) | `make clock-figures` |
| Clock insertion, pin to sink | 5.1 ns | 4.979 ns | `make clock-figures` |
| Static IR drop, each level | 1.5% | partition 0.093%, top 0.219% | sign-off, carrier_taps8 and demod_taps8 |
| Static IR drop, levels together | 3% | 0.304% VDD, 0.294% VSS | `make ir-drop` |
| Partition utilization | 58% within one point | 57.9% placed, 60.2% final | `make release-floorplan` |
| Channels between partitions | 30 um at most | 29.76 um | `make release-floorplan` |
| Outline | about 5:1 | 5,750.88 x 1,202.04 um, 4.78:1 | `make release-floorplan` |
| Outline and pins against the 3.0 references | equal | equal, 309 shapes of 234 pins and 244 shapes of 243 pins | `make release-pins` |
| Scan shift through every chain | every chain | 8 chains at each level, 549 to 557 flops in the partition and 2,820 to 2,859 in the top | `make scan-shift` |
| Every output port as in release 2.0 but the intended changes | every cycle | 21 runs with no mismatch, both bad inputs caught | `make side-by-side` |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 42 | `make latency` |
| Line and branch coverage | 90% | 100% lines and branches at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90% and 100%, partition 100% and 85% | sign-off mutants |
| Cells | 78,000 and 39,000 (1.5 times in sign-off) | 39,501 a partition, 22,597 the top | sign-off size |
| Power, top with four partitions | recorded, no goal | 169.627 mW, against 168.958 mW in 3.2 | sign-off power |

The top's setup figure is a shift path that the functional mode times, from
`u_carrier0`'s `scan_out[2]` to the lockup latch beside the next partition,
which opens on the falling edge of `clk_smp`. Its data arrives 0.091 ns
after the latch opens, of up to 3.32 ns that the latch may borrow, and the
path from the latch on has 1.73 ns to spare. The first functional path has
+0.122 ns (run record "Release 3.3").

## Size and power against release 3.2

From each release's sign-off size and power checks, at the typical corner
on the workload at 6.666 ns (run record "Release 3.3"):

| Figure | 3.2 | 3.3 |
|---|---|---|
| Top's cells, synthesized | 22,297 | 22,597 |
| Top's registers | 4,977 | 5,035 |
| Partition power | 35.219 mW | 35.219 mW |
| Top's own power | 28.082 mW | 28.751 mW |
| Top with four partitions | 168.958 mW | 169.627 mW |

Each site keeps 17 bits more, the epoch start and word count of its
reported block. The partition is the same layout as in release 3.2.

## Verification

Four directed cases of the top-level testbench cover the mends, and each
runs in the sign-off bench beside another case. `reset_reads` sweeps a
carrier's `clk_smp` soft reset over the sixteen history reads of 42 updates,
from before the first read to after the last, and reads `UPDATES`, `DROPS`
and all eight taps after each, then meets one more update's reads with a
disable. `pilot_turn` has four
locked carriers meet a missed, a turned and two more missed pilot fields,
and judges every LLR word, `llr_sof` and `STATUS`. `reset_epoch` gives two
carriers lone-block LMS updates around a `clk_smp` soft reset, with the
held blocks at words 0 and 1 and at words 4 and 5, and the first blocks of
each new epoch reading words below its start, and reads `UPDATES`, `DROPS`
and every tap against the model. `reset_wrap` adapts until the new epoch
has wrapped past word 255. `make mend-cases` shows `pilot_turn` and
`reset_epoch` failing on the RTL before release 3.2's mends and
`reset_reads` failing on release 3.2's RTL, from the first trial on (run
records "Verification of the mended faults (release 3.2)" and "Reset sweep
over an update's history reads"). `reset_wrap` failed on the first mend of
3.2, which took the epoch distances in nine bits. The reference model
follows every mend. `make side-by-side` compares every output port with
release 2.0's RTL in every cycle, with this release's `ID`, its power
register set aside and the mends applied to the reference copy.

What stays open or unchecked: no case has a `clk_smp` reset that reaches
the site before it judged the block or after the swap request, which the
model refuses, and `reset_reads` runs one 32-APSK carrier with one disable
at one offset. It ran at 6.666 and 7.518 ns, the other new cases at 6.666 ns
only. No top-level case
gives an error power window of zero errors or of the largest result
(0x8000), which the unit bench covers, and the adaptive carriers'
`ERROR_POWER` is not read. Sign-off's DRC leaves out the density rules, and
reads the SRAMs and, at the top, the partitions as black boxes, each
partition being signed off on its own. The side-by-side comparison sees
only the stimulus of its runs, and compares at zero delay. The top's setup
figure is 0 ns at a lockup latch that borrows 0.091 ns, and its flat hold
margin +0.033 ns at the fast corner, against +0.068 ns in 3.2.

## Releases

| Release | Commit | Grade | How to rebuild it |
|---|---|---|---|
| 1.0 | `305dedc` | 133 MHz | `make signoff` in a worktree of that commit (run record "Release 1.0") |
| 1.1 | `e0006a8` | 133 MHz, metal-only ECO of 1.0 | `make signoff` in a worktree of that commit, which rebuilds 1.0 and applies the ECO (run record "Release 1.1 ECO") |
| 2.0 | `275d4ab` | 150 MHz | `make signoff` in a worktree of that commit, with `carrier150` and `demod150` (run record "Release 2.0") |
| 2.1 | `192111b` | 150 MHz, power recovered | `make signoff` in a worktree of that commit, with `carrier150lp` and `demod150lp` (run record "Release 2.1") |
| 3.0 | `d94ec26` | 150 MHz, eight taps | `make signoff RELEASE=3.0` in a worktree of `bb60341`, with `carrier_taps8` and `demod_taps8`, or `make signoff` at `d94ec26` (run record "Release 3.0") |
| 3.1 | `bb60341` | 150 MHz, eight taps, all-layer ECO of 3.0's top | `make signoff` in a worktree of that commit, which builds 3.0 and applies the ECO, with `carrier_taps8` and `demod_eco31` (run record "Release 3.1") |
| 3.2 | `680932c` | 150 MHz, eight taps, two faults mended | `make signoff` in a worktree of that commit, with `carrier_taps8` and `demod_taps8` (run record "Release 3.2") |
| 3.3 | `5f987bf` | 150 MHz, eight taps, an update's history reads mended | `make signoff` here, with `carrier_taps8` and `demod_taps8` (run record "Release 3.3") |

For an older release, `git worktree add ../spikenard-1.1 e0006a8`, link its
build/ folder to a cache folder, and run `make signoff` and `make handoff`
there. The 1.1 change (a locked carrier hunts again at the third consecutive
missed pilot field) is folded into this tree's RTL, testbench, model and
cases, so the 1.1 patches and ECO configurations are not kept here. The
metal-only ECO procedures stay in flow/eco/metal_eco.tcl, for a later change
with the spare cells that both levels still hold.

Release 3.0 is release 2.1 with `EQ_TAPS = 8`: two sub-filters in each
partition's bank, 16 bins a spectrum, 1,536 tap bits in the engine, `ID`
0x5D12, and a coefficient update of 42 `clk_adp` cycles. Its partition grew
to 1,272.00 x 888.30 um and its die to 5,750.88 x 1,202.04 um (4.78:1), which
releases 3.1 to 3.3 keep (run record "Eight-tap layout").

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

To rebuild release 3.3 from the committed files and sign it off, run
`make signoff` (47 minutes with `SIGNOFF_CORES=12`). It builds both levels,
signs off the partition and the top, and runs the project's own checks.
Then `make handoff` collects the hand-off views with their MANIFEST into
build/handoff/ (it needs `jq`). The integration notes in doc/ describe them
and say what release 3.3 changes. `make mend-cases` runs the cases of the
mended faults on this tree and on the RTL before each mend.

To estimate the power of a layout stage on the testbench's workload before
sign-off, run `make power-carrier STAGE=placed` (or `route`, `final`) and
`make power-demod STAGE=route`. Each run takes up to four minutes and writes
build/LEVEL/power_STAGE/, with the table by unit and register group in
table.rst (run record "Workload power estimate against sign-off"). After
`make flat-timing`, `make unit-slack` lists the worst setup and hold slack of each unit of the
flat design. `make help` lists the other targets. Generated files go to
build/, which you may link to a cache folder. The specification, the
interface guide, the integration notes and the design review are in doc/,
and the layout runs with their records in runs/.
