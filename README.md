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
of releases 2.0 to 3.1. This tree builds release 3.1, the eight-tap
equalizer of release 3.0 with an error power register for each carrier, and
it still builds release 3.0 as released.

![North part of release 3.1's routed top: the cells that the ECO added, in the logic strip next to each site's error history, under the history SRAMs and over the four partitions](runs/eco-3.1-cells.png)

Sample ports enter on the north edge above their partitions, LLR ports leave
on the south edge below them, and the clock, register, reset and scan ports
sit on the west edge.

## Release 3.1, error power monitor

Payload operations read the link quality of each downlink from the register
port. Release 3.1 adds one read-only register per carrier, `ERROR_POWER` at
offset 0xC of the carrier's block (address `0x2C + 0x10 k`). It holds the
mean of `err_I^2 + err_Q^2` over the last whole window of 256 error words,
with two fraction bits, and reads 0 after a reset or disable of the carrier
until the first whole window. `ID` reads 0x5D13. The clocks, modes, port
budgets, latencies, pins, outline and every other register are those of
release 3.0, whose partition is used as it is.

The change came after 3.0's sign-off, so it is an ECO in all layers on
release 3.0's routed top. The RTL, model, testbench and case changes are
patches in eco/ that make applies to a copy of the sources, and 3.0's own
files and scripts stay as they were released. The ECO copies the new
registers and their fan-in from the synthesis of the patched top, places
them in free sites of the logic strip next to each site's error history with
every start cell fixed, ORs the read terms into the released read data
registers, gives each site's new flops a `clk_sym` branch and a place in a
scan chain, and routes the new and changed nets incrementally
(specification, section "Release 3.1 as an ECO"). Sign-off
configuration `demod_eco31` holds the top to the routed 3.0 top through its
`[frozen]` table and sets the ECO's goals. The partition is signed off again
with `carrier_taps8`.

Release 3.1 is commit `bb60341`. Its release run of
`make signoff` gave (run record "Release 3.1"):

    SIGNOFF PASS carrier_taps8: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS demod_eco31: 31 passed; not applicable: rebuilt, faults, record

Pending: none, tb/pending is empty and signoff/pending is absent.

## Targets and results

Each figure comes from the release 3.1 run and names the check that gave it.
The limits are release 3.0's, and the last four rows are the ECO's own
goals and records.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sample clock, slow corner, 5% OCV, partition | 6.666 ns | setup slack +0.634 ns | sign-off, carrier_taps8 |
| Sample clock, slow corner, 5% OCV, top | 6.666 ns | setup slack +0.144 ns | sign-off, demod_eco31 |
| Hold, fast corner | 0 ns or more | partition +0.041 ns, top +0.076 ns | sign-off, carrier_taps8 and demod_eco31 |
| Sample clock and hold, top and partitions flat | 0 ns or more | setup +0.144 ns, hold +0.018 ns, shift hold +0.034 ns | `make flat-timing` |
| Clock-pair slack table, both modes, three corners | no negative slack | no negative slack in 6 sessions of 2 modes | `make flat-timing` |
| LLR throughput, four carriers at 32-APSK | 1,500 Mb/s | 1,500.2 Mb/s | sign-off bench, workload run |
| `ERROR_POWER` of every carrier | as the model | bench 16 of 16 on the RTL, gatesim 24 of 24 on the synthesized and ECO netlists | sign-off bench on the ECO netlist |
| Clock skew within a partition | 0.6 ns | 0.117 ns (clk_smp), 0.097 ns (clk_sym) | `make clock-figures` |
| Clock skew per clock across the hierarchy | 0.8 ns | 0.503, 0.570, 0.586 ns (clk_smp, clk_sym, clk_adp) | `make clock-figures` |
| Clock skew, clk_smp to a divided clock at crossings | 0.8 ns | 0.286 ns (clk_sym), 0.531 ns (clk_adp) | `make clock-figures` |
| Clock insertion, pin to sink | 5.1 ns | 4.522 ns | `make clock-figures` |
| Static IR drop, each level | 1.5% | partition 0.106%, top 0.218% | sign-off, carrier_taps8 and demod_eco31 |
| Static IR drop, levels together | 3% | 0.324% VDD, 0.293% VSS | `make ir-drop` |
| Partition utilization | 58% within one point | 58.0% placed, 59.7% final | `make release-floorplan` |
| Channels between partitions | 30 um at most | 29.76 um | `make release-floorplan` |
| Outline | about 5:1 | 5,750.88 x 1,202.04 um, 4.78:1 | `make release-floorplan` |
| Scan shift through every chain | every chain | 8 chains at each level, 549 to 557 flops in the partition and 2,818 to 2,865 in the top | `make scan-shift` |
| Outline and pins against the 3.0 references | equal | equal, 309 shapes of 234 pins and 244 shapes of 243 pins | `make release-pins` |
| Every output port as in release 3.0 | every cycle | 18 runs with no mismatch, both bad inputs caught | `make side-by-side-eco31` |
| Carrier loop latency | 6 clk_sym | 6 | `make latency` |
| Coefficient update latency | 84 clk_adp | 42 | `make latency` |
| Line and branch coverage | 90% | 100% lines and branches at both levels | sign-off coverage |
| Mutants caught, all and control | 85%, 70% | top 90% and 100%, partition 100% and 85% | sign-off mutants |
| Cells | 78,000 and 39,000 (1.5 times in sign-off) | 39,572 a partition, 21,566 the top | sign-off size |
| Start of the ECO | ports, pins, pin order, outline and start cells kept | PASS, 5 of 5 items | sign-off frozen, demod_eco31 |
| Start cells moved or removed | none | 0 moved, 0 removed | sign-off goals, demod_eco31 |
| Cells added | 3,039 at most | 2,361 | sign-off goals, demod_eco31 |
| Power, top with four partitions | recorded, no goal | 167.023 mW, against 165.693 mW in 3.0 | sign-off power, demod_eco31 |

The bound on cells added is 1.5 times the change's synthesized size: the
patched top synthesizes to 21,580 cells against 19,554 for release 3.0, so
the change is 2,026 cells and the bound 3,039. The change netlist holds
1,995 of them (1,811 logic cells and 184 registers, 46 a site), against the
plan's 1,300 to 1,600, because each site's squarers, adder and register
loads came to about 500 cells where the plan allowed 325 to 400.

## Size and power against release 3.0

From each release's synthesis, layout and sign-off power check, at the
typical corner on the workload at 6.666 ns (run record "Release 3.1"):

| Figure | 3.0 | 3.1 |
|---|---|---|
| Top's cells, synthesized, macros included | 19,554 | 21,580 |
| Top's registers, synthesized | 4,721 | 4,905 |
| Cells that the ECO added to the routed top | | 2,361 |
| Partition power | 35.102 mW | 35.102 mW |
| Top's own power | 25.285 mW | 26.614 mW |
| Top with four partitions | 165.693 mW | 167.023 mW |

The four monitors were expected to take about 1.2 to 1.5 mW. The partition
is that of release 3.0.

## Verification

The model computes `ERROR_POWER` of every carrier whose error words it knows
exactly, and the testbench reads it against the model in ten of the
sign-off bench's 12 runs, after every reset, disable and enable of such a
carrier, and at reads that meet a window's end, where either the old or the
new result passes. `workload` also reads `TAP_Q` and every unmapped address
with offset 0xC while all four results are non-zero. The directed case
`error_power` reads the register in the first access after a `clk_sym`
reset. `make side-by-side-eco31` compares every output port of the patched
RTL with this tree's 3.0 RTL in every cycle, with each `ERROR_POWER` answer
set aside until the next answer, and `make error-power-case` shows the unit
bench and `workload` failing a window of 255 words (run record
"Verification of the error power monitor (release 3.1)").

What stays open or unchecked: no top-level case gives a window of zero errors
or the largest result (0x8000), which the unit bench covers, and the adaptive
carriers have no model result, so their `ERROR_POWER` is not read. Sign-off's
DRC leaves out the density rules, and reads the SRAMs and, at the top, the
partitions as black boxes, each partition being signed off on its own. The
side-by-side comparison sees only the stimulus of its runs, and compares at
zero delay. In the release run the worst flat setup path moved from
`scan_out[1]` (+0.248 ns in 3.0) to `site_2`'s reset pipeline from the west
region, a start path kept at +0.144 ns whose wires the router crowded. The
first release run, at commit 9b652f4, stopped at power and IR drop, because
the workload's run name carried the cases' path (run record "Release 3.1").

## Releases

| Release | Commit | Grade | How to rebuild it |
|---|---|---|---|
| 1.0 | `305dedc` | 133 MHz | `make signoff` in a worktree of that commit (run record "Release 1.0") |
| 1.1 | `e0006a8` | 133 MHz, metal-only ECO of 1.0 | `make signoff` in a worktree of that commit, which rebuilds 1.0 and applies the ECO (run record "Release 1.1 ECO") |
| 2.0 | `275d4ab` | 150 MHz | `make signoff` in a worktree of that commit, with `carrier150` and `demod150` (run record "Release 2.0") |
| 2.1 | `192111b` | 150 MHz, power recovered | `make signoff` in a worktree of that commit, with `carrier150lp` and `demod150lp` (run record "Release 2.1") |
| 3.0 | `d94ec26` | 150 MHz, eight taps | `make signoff RELEASE=3.0` here, with `carrier_taps8` and `demod_taps8`, or `make signoff` at that commit (run record "Release 3.0") |
| 3.1 | `bb60341` | 150 MHz, eight taps, all-layer ECO of 3.0's top | `make signoff` here, which builds 3.0 and applies the ECO, with `carrier_taps8` and `demod_eco31` (run record "Release 3.1") |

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
release 3.1 keeps (run record "Eight-tap layout").

## Building and testing

You need the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and the step that each one runs are listed in tools/README.rst.

The checks that run on every change are started with:

    make ci

To rebuild release 3.1 from the committed files and sign it off, run
`make signoff` (106 minutes with `SIGNOFF_CORES=12`). It
builds both levels of release 3.0, applies the ECO to the routed top
(`make eco-top`), signs off the partition and the ECO top, and runs the
project's own checks, those at RTL on the patched copy of the sources.
`make signoff RELEASE=3.0` signs off release 3.0 as it was released. Then
`make handoff` (or `make handoff RELEASE=3.0`) collects the hand-off views
with their MANIFEST into build/handoff/ (it needs `jq`). The integration
notes in doc/ describe them and say which views release 3.1 changes.

The ECO's steps can also be run one at a time: `make eco-source` writes the
patched copy, `make eco-synth` synthesizes it, `make eco-change` derives the
change netlist, `make eco-place`, `eco-route`, `eco-repair` and `eco-final`
take the layout through its stages in build/eco/demod/, and
`make eco-pictures` draws the added cells.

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
