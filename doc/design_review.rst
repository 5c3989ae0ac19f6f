Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported the faults they could show. A second reading of the plan and
the requirements added the cases R2-1 to R2-6. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for none)
and the test or run that covers it, with its state.

A covering test marked *not yet run* exists only in the test plan, or has not
been run on the design in its present form.

Findings taken into the design
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A carrier disabled by closing its gates froze ``llr_valid`` high, and
       synchronous resets behind closed gates never acted. The divided
       domains' reset synchronizers sat behind gates whose enables were in
       reset.
     - Gates open while their domain is in reset. ``rst_sym`` and ``rst_adp``
       derive from the ``clk_smp`` reset and end after the divided enables
       reach every site. Disabling resets both domains, waits 16 ``clk_sym``
       and then closes the gates.
     - Bench run ``disable`` and ``make four-state``, both passed.
   * - DR-02
     - high
     - A register bit holding a domain in reset hung the register port, and an
       engine reset would have cleared every carrier's settings.
     - Soft resets are fixed 16-cycle pulses from self-clearing bits. Settings
       and the register bus are reset by ``rst_n`` only, and the wait for
       ``cfg_ack`` is bounded.
     - Bench runs ``reset_smp``, ``reset_sym``, ``reset_engine``, passed,
       each with an access in the first cycle after the pulse.
   * - DR-03
     - high
     - Error index and sample-history address drifted apart after a reset of
       one domain, so errors were paired with the wrong samples.
     - The site sends the history word address with each sample and the
       partition returns it as ``err_index``.
     - Bench runs ``reset_sym``, ``reset_smp``, ``disable`` (odd sample count
       while disabled), passed.
   * - DR-04
     - high
     - A ``clk_smp`` reset in the middle of a coefficient load swapped in a
       bank mixing old and reset values.
     - A site drops the whole update when the carrier's ``clk_smp`` reset was
       seen after its first write. The spectrum banks are not reset.
     - Bench run ``reset_load``, passed (see R2-4).
   * - DR-05
     - high
     - The error history had no room for a pilot flag, so training could not
       tell pilot errors from decision errors.
     - Errors are 7+7 bits with a pilot flag and a lock flag.
     - Bench run ``training``, passed.
   * - DR-06
     - high
     - ``set_max_delay -datapath_only`` is not an option of the sign-off
       timer.
     - Crossings with ``clk_cfg`` use ``set_max_delay -ignore_clock_latency``
       with ``set_false_path -hold``.
     - ``signoff run --early`` at both levels in CI.
   * - DR-07
     - medium
     - In shift mode the ``clk_cfg`` domain was clocked straight from the pin,
       about 3 ns ahead of the trunk-clocked flops beside it.
     - The test clock mux takes the west site's ``clk_smp`` leaf. Lockup
       latches sit where a chain changes clock tree.
     - Scan shift simulation (``make scan-shift``), passed at both levels.
       Sign-off hold in ``shift`` at the top, passed on demod-18 (+0.060 ns
       at the fast corner).
   * - DR-08
     - medium
     - Sizing the partition from the first synthesis at 58% ignored scan, tree
       and repair growth and gave 76% placed utilization.
     - 58% is defined on the placed, scanned and repaired partition.
     - Floorplan check in CI on the placed partition.
   * - DR-09
     - medium
     - The outline came to 5.6:1 because each SRAM pair set the partition
       pitch.
     - The north band is packed from the west end, and a pair need not line
       up with its partition.
     - Floorplan check (aspect) on the placed top.
   * - DR-10
     - medium
     - About 180 east-west bus wires shared Metal5 over the SRAMs with their
       power stripes, because TopMetal1 is vertical.
     - East-west buses run in the logic strip and on Metal5; TopMetal1 carries
       only the sample inputs south.
     - Top global route and its congestion map, passed: no overflow from
       run demod-8 on.
   * - DR-11
     - medium
     - With four carriers training on aligned pilot fields, stale blocks broke
       the 84-cycle update latency, and fresh ones trained one carrier a
       frame.
     - The engine takes only a fresh block at each turn. See also R2-5.
     - Bench run ``train4``, passed; ``make latency`` measures at most 34
       ``clk_adp`` cycles of update latency, against 84.
   * - R2-1
     - high
     - Both constellations look alike after a quarter turn, so the
       decision-directed loop can settle 90, 180 or 270 degrees off and
       nothing corrects it. Three of four starting phases failed.
     - The frame synchronizer correlates the unique word in all four
       quadrants and turns the NCO by the quadrant it finds. Lock is declared
       only on a correlation in quadrant 0.
     - Bench run ``quadrant`` (four carriers in four quadrants), passed.
   * - R2-2
     - high
     - A single-domain reset opened a divided clock's gate at full rate while
       live logic used it, breaking 15 ns paths and the LLR output timing.
     - Gates keep their divided enables during single-domain resets. Only
       ``rst_n`` opens them at full rate.
     - Bench check in every run that each LLR port changes only in the time
       step of a rising edge of ``llr_clk``. Passed in all twelve runs, with
       single-domain resets in ``reset_sym``, ``reset_smp``, ``disable`` and
       ``reset_load``.
   * - R2-3
     - high
     - Reading a disabled carrier's status waited for a reset that never
       ends, and hung the port.
     - Carrier registers sit at the site on a ``clk_adp`` leaf that the
       carrier enable does not gate, and answer at once. Status reads give
       reset values while the carrier is disabled.
     - Bench run ``disable`` (status read while disabled), passed.
   * - R2-4
     - high
     - A carrier reset during a coefficient load left the engine waiting for a
       swap report that never came, freezing that carrier's adaptation.
     - The site reports every update's end as swapped or dropped, held until
       the engine takes it. Either clears the pending state.
     - Bench run ``reset_load``, passed. It sweeps 90 ``clk_smp`` resets
       of carriers 0 and 1 from before the first bin to after the swap. Each
       window of LLRs equals the old or the new spectra exactly,
       ``ENGINE_STATUS`` shows no swap pending after each reset, and every
       load is counted as swapped or dropped.
   * - R2-5
     - high
     - With aligned pilot fields the round-robin schedule could skip carriers
       1 to 3 forever, and acquisition had no bound.
     - A training turn waits for the carrier's next pilot block, for at most
       one frame and 16 cycles. Acquisition is bounded by ``4 F TRAIN``
       symbols.
     - Bench run ``train4`` (all four carriers leave training), passed.
   * - R2-6
     - high
     - ``llr_phase`` had to settle 1.29 ns after the ``clk_smp`` pin edge,
       while its register's clock arrives about 4.8 ns after it.
     - ``llr_phase`` is replaced by ``llr_clk``, ``clk_sym`` forwarded from
       the west leaf. LLR outputs are timed against that pin.
     - Sign-off output timing in ``func`` at every corner, passed in the
       top's whole runs on demod-16 and demod-18.

Floorplan change
----------------

The change that puts each carrier's history pair over its own partition was
read afresh against the requirements alone, by working concrete cases through
the changed floorplan section. Its findings, with the design's answer and the
run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Case
     - Answer
     - Covered by
   * - FP-1
     - none
     - The ``hbus`` read round trip to carrier 3 grows from about 8.4 to
       9.5 mm, which costs 0.4 to 0.7 ns on a 30 ns ``clk_adp`` cycle.
     - Holds. The engine's crossing from ``clk_smp`` gained slack, since the
       reads now start beside their SRAMs.
     - Trial C, ``clk_smp`` to ``clk_adp`` +1.318 ns against +0.738 ns;
       sign-off timing of demod-19, passed.
   * - FP-2
     - low
     - ``cbus`` to partition 3 is the tightest long bus if timed in one
       ``clk_smp`` cycle, with about 3 ns to spare.
     - Holds without an exception.
     - Sign-off timing of demod-19, passed.
   * - FP-3
     - medium
     - The trunk's longest branch could be the west site's rather than
       carrier 3's, and might exceed its 3.0 ns share.
     - The trunk splits at the middle of the outermost sites, so the two
       extremes are balanced, and every branch has the same repeater count.
     - Clock stage log; ``make clock-figures`` on demod-19, passed.
   * - FP-4
     - high
     - Site and west sinks, behind short trees, could arrive 1.44 ns before
       the partitions' sinks, which would break the 0.8 ns skew target and
       hold on crossings into the partitions.
     - The clock stage pads each site's gates and leaves to the insertion
       that the partition's timing views give at its clock pins, in rounds
       until they agree.
     - ``make clock-figures``: 0.413, 0.283 and 0.181 ns in demod-19, the
       release run, passed.
   * - FP-5
     - medium
     - Insertion could reach 4.94 ns against 5.1 ns, which a 5% derate
       would break.
     - The trunk came in far below its share.
     - ``make clock-figures``: at most 4.019 ns in demod-19, passed.
   * - FP-6
     - medium
     - Sample inputs with a minimum input delay near 3.4 ns would miss hold
       at registers inside a partition.
     - The constraints give the sample inputs 0 ns minimum delay, so hold is
       judged on the real paths, and the inputs are registered at the site.
     - Sign-off hold of the functional mode at every corner.
   * - FP-7
     - low
     - The strip could overflow with band buses and each site's SRAM
       connections, worst around x = 560 to 1,700 um.
     - Measured. Congestion over the adjusted capacity grew in the strip
       around site 0, but every edge keeps free tracks.
     - Record "History pairs over their partitions", trial C.
   * - FP-12
     - medium
     - Write and read clocks of a two-port history reach the SRAM on the
       same edge, so a read of the word being written would collide.
     - The engine reads only words written at least two ``clk_adp`` cycles
       before (section "Read distance"), so no read and write meet at one
       address.
     - Bench runs ``train4`` and ``workload``.
   * - FP-13
     - low
     - The LLR channel buffers, if they were flops, would need ``clk_sym``
       from the north.
     - They are buffers. LLR registers stay in the partitions and leave
       with ``llr_clk``.
     - Sign-off output timing in ``func``.
   * - FP-16
     - low
     - Per-site divider counters would need matched reset release.
     - There is one counter in the west region, with enable pipelines of
       equal depth to each site.
     - Bench runs ``reset_smp`` and ``disable``.
   * - FP-18
     - low
     - Scan hops from a site into a partition could see hold skew.
     - Lockup latches sit at each partition's scan output and at each
       change of clock tree.
     - ``make scan-shift`` and sign-off hold in ``shift``.

Four more cases hold as they stand: Metal5 over the SRAMs keeps room for the
band buses beside the supply stripes (FP-14), the sample inputs cross the
SRAMs on TopMetal1 between the supply straps (FP-15), the seed tables sit
stacked by the engine (FP-17), and the IR shares add to the 3% limit
(FP-19, measured by ``make ir-drop`` on demod-19 at 0.259% and 0.243%).

Of its other findings, four were not taken. The partition's 58% (FP-8) is
standard-cell area over core area on the placed, repaired partition, which
the floorplan check holds within one point. Sizes in the section are rounded,
while the flow places everything on the 0.48 by 0.42 um track grid (FP-9).
``EQ_TAPS`` is 4 in the delivered design, and the west region holds the
synthesized top with room to spare (FP-10, FP-11).

150 MHz grade
-------------

The 150 MHz grade (release 2.0) was reviewed in the same way, against the
requirements, the plan's section on the grade and the grade's limits, with
its budgets worked through at the new periods. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - high as read, none in the design
     - The plan's port table still named ``llr_phase``, a ``clk_smp`` output
       held to 6.0 ns. At 6.666 ns that leaves 0.466 ns against about
       0.56 ns of clock-to-output and port buffer.
     - None needed. The design has had no ``llr_phase`` since release 1.0
       (R2-6). It forwards the west ``clk_sym`` leaf as ``llr_clk``, at
       13.332 ns in this grade, and times the LLR outputs from that pin. The
       plan's table now says so.
     - Sign-off timing of the ``llr*`` ports in ``demod150``, passed, and the
       ``clk_sym`` to ``llr_clk`` row of the grade's flat clock-pair table
       (``make flat-timing``), +4.630 ns setup and +0.346 ns hold in the
       release 2.0 run.
   * - GR-2
     - high
     - The testbench drives ``clk_smp`` at 7.518 ns unless told otherwise,
       so the workload would give 1,330 Mb/s against the 1,500 Mb/s goal, and
       its activity for power would come out at 0.887 of the true rate,
       hiding about 11% of the IR drop.
     - None in the testbench, which takes ``+period_ns``. Sign-off passes it
       the first clock's period from designs/carrier.json and
       designs/demod.json, now 6.666 ns, in each bench run of ``carrier150``
       and ``demod150``. Power and IR drop take the workload's activity from
       that run.
     - Sign-off goal ``bench_llr_mbps`` of at least 1,500, 1,500.2 in the
       release 2.0 run, whose record quotes the workload's line giving its
       ``clk_smp`` period of 6.666 ns, with the power and IR drop of that
       run.
   * - GR-3
     - high
     - The plan projected every path over one ``clk_smp`` period. At its own
       window, ``clk_adp`` inside the top would go from +2.151 to -1.15 ns,
       and ``clk_smp`` to ``clk_sym`` from +0.086 to -0.71 ns, of which the
       0.307 ns crossing skew is under half.
     - The plan projects each pair at its own window (specification,
       section "Timing budgets"). The trial of the grade measured
       ``clk_adp`` in the top at +1.681 ns, so the engine keeps its RTL
       without a pipeline stage. Every miss of ``clk_smp`` to ``clk_sym``
       (-0.742 ns) was a functional-mode scan hop from a top lockup latch
       into a partition, with half a ``clk_smp`` period. Each partition chain
       now starts on the ``clk_smp`` flop nearest its scan input, and each
       latch that feeds a partition sits beside that scan input, which gave
       +1.830 ns. The engine's own ``clk_adp`` paths kept +6.597 ns in the
       trial, and the +2.151 ns that the plan scaled was a scan latch path
       with half a period.
     - Run record of the grade's trial, by clock pair at each pair's own
       window, on the flow's extraction at the slow corner. The clock-pair
       slack table of the release 2.0 record, with no negative slack.
   * - GR-4
     - high as read, none in the design
     - The grade's limits bound neither insertion delay nor skew, so a tree
       of 5.107 ns would pass sign-off.
     - None needed. Sign-off's clock figures count one level's registers, so
       ``make clock-figures`` measures insertion and skew over the hierarchy
       at every corner against the specification's limits, and
       ``make signoff`` fails when it fails.
     - ``make clock-figures`` on the release 2.0 run, passed at every
       corner.
   * - GR-5
     - high
     - A ``cells`` setting of 67,000 let synthesis reach three times the
       planned partition size, since sign-off allows 1.5 times the setting.
     - The grade keeps the settings of the 133 MHz grade, 36,000 and 28,000
       cells, so the ceilings are 54,000 and 42,000. Area is held by the
       unchanged outlines and the 58% placed utilization.
     - Sign-off's size check in ``carrier150`` and ``demod150``, and the
       floorplan check (exact outlines, 58% within one point on the placed
       partition), which ``make signoff`` runs on both placed levels, both
       passed in the release 2.0 run. The comparisons of the partition's LEF and
       the top's pins with release 1.1's (``make lef-case``,
       ``make pins-case``) run in CI.

The grade's sign-off configurations run ``pilot_stop`` and ``revision`` in
place of ``disable`` and ``regs`` among their twelve bench runs. Both of these
still run at 6.666 ns in ``make four-state``, which passes a test only on the
bench's own verdict, so the rows above that name them stay covered in the
grade.

Two minor notes were fixed in the plan: 84 ``clk_adp`` cycles at 133 MHz are
2.53 us, not 2.79 us, and the 133 MHz periods in the constraints are 15.036
and 30.072 ns. Since a bound on die area does not fix an outline, the grade
keeps both outlines exactly and compares the partition's LEF with that of
release 1.1.

Power recovery (release 2.1)
----------------------------

The power recovery of the 150 MHz grade (release 2.1) was reviewed against
the requirements, the plan's section on it, the release 2.0 RTL and
constraints, and release 2.0's sign-off power and activity reports. The
first rows are the changes made, each with the power table's reason for it
(run record "Power of release 2.0 by unit and register group"), and then the
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PG-1
     - change
     - The partition's holding registers (``hold_*``, ``held_z``,
       ``second_z``, ``pair_z``, the block and bin indices and
       ``coef_data_q``, 400 flops) took 2.45 mW in release 2.0, clocked
       every cycle while their outputs changed in 2% to 4% of them.
     - Nine clock gates, each enabled in the cycle that loaded the group in
       release 2.0 (specification, section "Clock gating").
     - Run carrier-12, 30.204 to 28.613 mW; equivalence of the synthesized
       partition; the bench, coverage and mutants; ``make side-by-side``,
       no difference on 17 runs.
   * - PG-2
     - change
     - The forward FFT's butterfly, even, twiddle and scale stages (308
       flops, 2.6 mW) and the adders and multiplier behind them worked every
       cycle for a result read once a block.
     - Each stage loads on its own strobe (``block_done``,
       ``butterfly_valid``).
     - Run carrier-13, 28.613 to 25.112 mW, and the same checks as PG-1.
   * - PG-3
     - change
     - The top's held registers (site settings, engine tap rings and
       counters, 1,460 flops) took 2.42 mW, clocked every ``clk_adp`` cycle
       while they changed in under 0.01% of them.
     - Gates enabled by the write, tap write or counter strobe, each OR the
       group's synchronous reset.
     - Run demod-25, 2.42 to 0.13 mW for these groups; the bench, coverage
       and mutants; ``make side-by-side``.
   * - PG-4
     - change
     - The 396 settings copies ``set_*`` reloaded every ``clk_sym`` cycle
       (1.31 mW) for values that change only with a register write.
     - One gate a site with the enable of PR-1.
     - Run demod-25, 1.31 to 0.07 mW; the cases of PR-1.
   * - PR-1
     - serious
     - A gate on the ``clk_adp`` write enable opens only before the settings
       register holds the new value, so a ``LOOP_GAIN`` write reaches the
       partition only with the next write, and a write while the carrier is
       disabled never does. Gating ``rbus_rdata`` leaves a stale word on the
       ORed read bus.
     - The copies' enable is ``written`` (the write strobe registered once on
       ``clk_adp``) OR the site's ``clk_sym`` reset, which is asserted
       whenever the site's ``clk_sym`` stops or restarts. ``rbus_rdata``
       stays ungated.
     - Side-by-side cases ``last_write`` (``RADIUS12`` and ``LOOP_GAIN`` each
       the last write to its block in mid-traffic) and ``disabled_write``,
       no difference from release 2.0. The bench's ``pilot_stop`` run now
       writes carrier 0's settings while it is disabled and checks its words
       exactly after the enable, which catches the mutant that drops the
       reset term from site 0's copy gate.
   * - PR-2
     - serious
     - The top's held registers have synchronous resets that a gate on the
       load strobe alone never clocks, so ``FRAME`` reads the old value after
       ``rst_n``, a tap reads nonzero after the engine reset, and an engine
       reset in mid-update leaves ``tap_count`` unreset.
     - Every enable is the load strobe OR the group's reset. ``tap_count``
       has four flops and stays ungated.
     - The bench's ``regs`` and ``reset_engine`` runs, which failed with the
       reset terms removed, and the side-by-side case ``reset_update``,
       whose engine resets met ``tap_count`` at 1, 2 and 3 (5, 3 and 6
       times), no difference from release 2.0.
   * - PR-3
     - minor
     - One gate for all of the FFT's stages would load them in the wrong
       cycles.
     - Each stage has its own strobe: ``block_done`` for ``ac_*`` and
       ``bd_*``, ``butterfly_valid`` for ``even_*``, ``twiddled*`` and
       ``scale_arg``, ``odd_valid`` for ``hold_*``.
     - ``make side-by-side``, the bench's ``workload``, ``gaps`` and
       ``reset_smp`` runs.
   * - PR-4
     - minor
     - ``pair_valid`` and ``coef_we_q`` come a cycle after the loads of
       ``pair_z`` and ``coef_data_q``, so gates on them would load late.
     - ``pair_z`` is enabled by ``acc_done`` and ``coef_data_q`` by the
       ``coef_we`` port.
     - ``make side-by-side`` and the ``reset_load`` run, whose 90 coefficient
       loads a carrier are checked word by word. ``make side-by-side-case``
       shows a hold group loading one cycle late caught in every test.
   * - PR-5
     - minor
     - The top tree's saving is credited to the leaves that the new gates
       stop, not to the gates.
     - The power table counts a clock buffer to the unit of its sinks.
     - Run demod-25: clock tree 9.02 to 7.44 mW, of which 0.50 mW in the
       settings' subtrees and 0.33 mW in the engine's
       (run record "Clock gating of the top").
   * - PR-6
     - minor
     - A new top gate adds 0.22 to 0.36 ns to branches that are already the
       latest ``clk_sym`` sinks, against 0.28 ns of headroom in that clock's
       skew across the hierarchy.
     - Each load gate sits beside its site's gates on the site gate's own
       output and is evened out as a head of its own.
     - ``make clock-figures`` on the release 2.1 run, slow corner:
       ``clk_sym`` skew across the hierarchy 0.372 ns (0.519 ns in 2.0),
       its latest sink a settings copy behind its copy gate at 3.783 ns.
       ``clk_adp`` rose from 0.281 to 0.557 ns, its latest sink a settings
       register behind its write gate, and insertion to 3.894 ns, all within
       0.8 and 5.1 ns.

Eight-tap derivative (release 3.0)
----------------------------------

The eight-tap derivative (release 3.0) was reviewed against the
requirements, the plan's section on it and the 2.1 flow, with its size and
floorplan worked through from run carrier-5. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TD-1
     - serious
     - The partition's core was fixed at 2,371 sites by 207 rows, and the
       LEF and pin references and the floorplan check's outline and aspect
       targets were release 1.1's. At 8 taps the partition would place at
       about 72%, and a wider core would fail the LEF comparison, which
       deletes the abstract, and the top's pin comparison.
     - The core is sized from the derivative's own synthesis (2,630 sites
       by 231 rows). New references were written from the first 3.0
       abstract and placed top by ``scripts/lef_shapes --write``, and the
       check's targets moved to the new outlines.
     - Runs carrier-14 and demod-26 (run record "Eight-tap layout"):
       placed at 58.0%, floorplan checks 17 of 17 and 27 of 27. The release
       3.0 run: LEF and pin comparisons against the 3.0 references passed,
       and both floorplan checks again.
   * - TD-2
     - minor
     - The first estimate left out the sum stage and the wider inverse-FFT
       accumulators (1.20 times 2.1's area instead of 1.253 from run
       carrier-5). With the die height kept, the partition would be about
       1,431 um wide and the die 5.75:1.
     - The estimate is taken from carrier-5, and the partition grows at
       2.1's aspect, so the die stays about 5:1.
     - Run carrier-14: 39,572 cells and 555,487 um2 synthesized (1.235
       times 2.1), 639,101 um2 placed (1.243 times 2.1), a partition of
       1,272.00 x 888.30 um and a die of 5,750.88 x 1,202.04 um (4.78:1),
       within the floorplan check's 5.0 +-10%.
   * - TD-3
     - minor
     - The power estimate did not agree with its own basis. Doubling the
       bank, opening the delay line's gate on every ``bin_valid`` and
       adding the sum stage give about 35 mW a partition and 163 mW for the
       top.
     - Corrected to about 35 and 163 mW. There is no power goal.
     - Release 3.0 run (carrier-14, demod-26): 35.102 mW a partition and
       165.693 mW for the top with its partitions on the workload, against
       25.112 and 124.457 mW in 2.1. The block delay line takes 1.327 mW
       (run record "Release 3.0").
   * - TD-4
     - minor
     - The plan described a trunk with repeaters about 400 um apart split at
       the band's centre. The flow spaces them 600 um apart and splits
       halfway between the west site and site 3, and the 400 um trunk would
       have cost 0.4 ns of the 1.2 ns left under 5.1 ns.
     - The plan states the 600 um spacing and the split, and insertion is
       checked again on the longer die.
     - ``make clock-figures`` on the first extraction of demod-26 and on the
       release 3.0 run: insertion 4.443 ns at the slow corner (3.894 ns in
       2.1), split at 2,482 um, within 5.1 ns.

Error power monitor (release 3.1)
---------------------------------

The error power monitor (release 3.1) was reviewed against the requirements,
the plan's section on it, and release 3.0's specification, interface guide,
site RTL, reset generator, scan stitching, flow, sign-off configurations and
the scripts of the 1.1 ECO. The arithmetic (a 22-bit sum, 0x8000 as the
largest result, error words down to -64), the free offset 0xC, the one-bit
``ID`` change, the ``clk_sym`` to ``clk_adp`` read window (+7.064 ns in 3.0),
the room in the top (about 33% placed), the cell ceilings and what the
``[frozen]`` table keeps all held. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EP-1
     - serious
     - The plan had a disabled carrier keep its last result. Clearing bit 2
       of ``CARRIER_EN`` raises ``carrier_held[2]`` and with it
       ``rst_sym[2]`` while the site's ``clk_sym`` still runs for 32
       ``clk_smp`` cycles, so the sum, the count and the result clear and
       0x4C reads 0 instead of, for example, 0x0123. A bench written from the
       plan fails.
     - ``ERROR_POWER`` clears on a disable, as ``STATUS`` does. It reads 0
       while the carrier is disabled and until the first whole window after
       the enable (specification, section "Error power monitor").
     - Run ``disable`` on the patched RTL, beside the sign-off bench in
       ``make four-state`` and ``make side-by-side-eco31``, passed: 35 reads
       against the model, 11 of them meeting a window's end or a reset, and
       a read of the first window after each disable (record "Verification
       of the error power monitor (release 3.1)"). In the release run:
       ``make four-state`` passed 5 of 5 runs on the patched RTL.
   * - EP-2
     - minor
     - The plan put the monitors below 0.5 mW. About 185 ``clk_sym`` flops
       take about 0.68 mW at their clock pins alone, and the squarers and the
       adder switch on every error word.
     - Restated as about 1.2 to 1.5 mW, without a goal. The result register
       loads through an enable rather than a new clock gate, which would take
       0.22 to 0.36 ns of the 0.292 ns of ``clk_sym`` skew headroom.
     - Sign-off power of the release run on the workload, top with four
       partitions: 167.023 mW against 165.693 mW in 3.0.
   * - EP-3
     - minor
     - A read term decoded on the offset alone also answers ``TAP_Q`` (0x0C)
       and every address with offset 0xC from 0x3C up with the OR of all four
       results. A term without the ``clk_adp`` reset gives ``rbus_rdata`` a
       next state that differs from the resynthesized RTL when ``rst_adp``,
       the site's select and a result bit are all 1, and an ``ID`` term
       without ``!rst`` likewise.
     - Each ORed term carries the qualifiers of the RTL's read:
       ``offset == 0xC && selected && !rst_adp`` for a result bit, and
       ``take_global && address[2:0] == 0 && !rst`` for ``ID`` bit 0.
     - Sign-off's equivalence of the ECO netlist with the patched top's
       synthesis in the release run: PASS, 6 of 6 items. Bench run
       ``workload`` reads ``TAP_Q``, 0x1C and 0x6C to 0xFC at cycle 6,000
       while every result is non-zero, then the four results (0x0009,
       0x000A, 0x000B, 0x0009), passed on the patched RTL. The same reads on
       the ECO netlist are part of bench 16 of 16 on the RTL, gatesim 24 of 24 on the synthesized and ECO netlists.
   * - EP-4
     - minor
     - ``cfg_rdata`` holds the last answer, so a comparison with 3.0 reports a
       mismatch after every ``ID`` read (0x5D13 against 0x5D12) and after
       every ``ERROR_POWER`` read until the next access.
     - The comparison gives the 3.0 copy ``ID`` 0x5D13 and sets aside each
       ``ERROR_POWER`` answer until the next answer. Its bad inputs stay.
     - ``make side-by-side-eco31``, passed: 18 runs equal on every port in
       every compared cycle. Without the set-aside, ``workload`` fails at
       stream cycle 2,050 on ``cfg_rdata``. ``make side-by-side-eco31-case``
       catches the late hold copy in all three runs and the late settings
       copy in ``last_write``.
   * - EP-5
     - minor
     - The plan put each new flop on "the chain that serves that site's
       ``clk_sym`` flops". The top's chains take the band's flops in x order
       across all domains, so there is no such chain, and a flop of an
       eastern site at a chain's tail would lengthen the functional path to
       ``scan_out[1]``, 3.0's worst flat setup path (+0.248 ns).
     - Each site's 46 new flops go between two neighbouring flops of that
       site on their chain, never at a tail.
     - The trial layout of the ECO put every site's 46 flops between two
       flops of the site. ``make scan-shift`` through every chain and
       ``make flat-timing`` on the ECO top in the release run:
       8 chains at each level, 549 to 557 flops in the partition and 2,818 to 2,865 in the top, flat setup +0.144 ns
       and hold +0.018 ns.
   * - EP-6
     - minor
     - The plan said that ``ID`` bits 5:4 give the sub-filter count (they
       give it less one) and "one adder per stage", though no pipeline is
       planned. The sign-off bench already holds the 12 runs that it
       allows, so a new run cannot be added.
     - Text corrected. The new checks go into existing runs and into
       directed cases beside the bench, where ``disable`` already runs,
       never in place of a check that is there.
     - The bench of ``demod_eco31`` on the patched RTL
       (``make bench-eco31``), passed, with ``ERROR_POWER`` read in ten of
       its 12 runs and none taken out. The directed case ``error_power`` (a read in the first access
       after a ``clk_sym`` reset) in ``make side-by-side-eco31``, and
       ``make error-power-case``, in which the unit bench and ``workload``
       both fail a window of 255 words.

Mends of release 3.2
--------------------

The two mends of release 3.2 and the change to the top's clock stage were
reviewed against the specification, the interface guide, the site and frame
synchronizer RTL, the reference model and the top's clock stage script. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MR-1
     - serious
     - Carrier 1 takes 257 blocks, its ``clk_smp`` reset starts the epoch at
       word 2, and 127 blocks fill words 2 to 255, so the address wraps. The
       read and report tests took the distance of a word from the epoch's
       start in nine bits, which gives 511 for word 1 instead of 255. The
       block at words 0 and 1 went unreported, and the updates of the blocks
       at words 2, 4 and 6 read words 0 and 1 as zero.
     - Both distances are taken in eight bits, modulo the 256 words, in the
       RTL of this release.
     - Testbench case ``reset_wrap``, in the sign-off run
       ``reset_sym,reset_wrap``.
   * - MR-2
     - minor
     - After ``rst_n`` the first update from the block at words 0 and 1
       reads sample and error words 252 to 255 (``n0 - 4`` at eight taps),
       which no epoch has written, and after every ``clk_smp`` reset the
       first blocks read up to four words below the epoch's start. The
       specification (section "Adaptation engine", "Read distance") and the
       interface guide (section "Requests that meet") say that the engine
       reads only words written at least two ``clk_adp`` cycles before. No
       read meets a write, since the write address is past ``n0 + 1``.
     - The specification (read distance) and the interface guide state that
       the first blocks after ``rst_n`` or a ``clk_smp`` reset also read up
       to four words below the epoch's start, which the epoch writes 252
       words later and which read as zero.
     - ``reset_epoch`` reads 6, 4 and 2 words below each new epoch's start
       as zero. That no read meets a write there is not covered.
   * - MR-3
     - minor
     - The specification (section "Sites") says that a ``clk_smp`` reset
       moves the write address up to the next even word. A reset at a block
       boundary, with the address at word 2 as in ``reset_wrap``, would then
       start the epoch at word 4. The RTL and the model keep an even address
       and start the epoch at word 2.
     - The specification (section "Sites") says that the reset keeps an
       even address and rounds an odd one up to the next even word.
     - ``reset_wrap`` (epoch at word 2) and ``reset_epoch`` (carrier 2,
       word 7 to word 8).

The following was worked through and found sound. A carrier loop holding 0
to 3 old symbols over a ``clk_smp`` reset, an odd count among them, and a
held odd symbol whose even symbol left before the reset: the held blocks'
odd words lie below the new epoch's start, so they go unreported, and the
pairing of even and odd errors restarts at the first new even error. Two
resets close together keep an even start and clear the count again. A reset
in the first ``clk_adp`` cycle after a block's odd error: when its first
``clk_smp`` edge comes before the report's ``clk_adp`` edge the block is not
reported. When it comes at that edge or later the block is reported, and
the 16-cycle pulse is still high at the first history read two ``clk_adp``
cycles later, so the update is dropped, as it is for a reset at any later
cycle up to the swap. Epochs of exactly 255, 256 and 257 words read the word
below the start as zero, then as written, and report the block at the
two words below the start once the epoch has written 256 words. A
``clk_sym`` reset, a disable or ``rst_n`` clear the held symbols or the
whole epoch. ``epoch_start`` and ``epoch_words`` feed only ``clk_adp``
registers (``history_blank`` and ``block_valid``), one ``clk_smp`` period
from their launch, the row "``clk_smp`` to ``clk_adp``" of section
"Synchronous crossings". No ``clk_sym`` register reads them, and no
crossing needs an exception. ``rst_global`` and ``rst_smp`` come from one
delay line of the reset generator, so they reach ``site_samples`` in the
same cycle. The frame synchronizer's new branch is reached only with ``Q``
not 0, in verify it leaves the count at 0, and a turned field at the third
miss keeps lock, as the model does. The reset and report cases were run on
the site alone in a unit bench outside the tree (the reset swept over 40
``clk_smp`` cycles after a block's odd error). The clock stage's buffer
removal was read and not run.

Mends of release 3.3
--------------------

The mend of the sample history reads in release 3.3 was reviewed against the
specification (sections "Sites", "Resets", "Adaptation engine" with "Read
distance", and "Synchronous crossings"), the interface guide (sections
"Register map", "Resets and enables" and "Requests that meet"), the RTL of
the site, its sample, error and relay units, the engine and the reset
generator, the reference model and the top's functional constraints. The mend
keeps in ``site_errors`` the epoch start and word count against which each
block report is judged, except while this carrier's history reads run, and
judges every sample read against them.

The following was worked through and found sound. The kept registers load at
the report's ``clk_adp`` edge and can load again at the next edge, before the
first read, because ``hbus_read`` rises only then. A ``clk_smp`` reset between
the two edges leaves the word count at zero, so no report passes and the
block's epoch stays. From the first read to the sixteenth the registers hold,
so a report during the reads, which the engine does not take, leaves them as
they are. A reset that starts before the report's edge leaves a block of the
old epoch unreported. A reset that starts at that edge or later, during the
reads or after the last one, leaves every read with the block's own word, or
with zero below the start of the block's epoch. Two resets close together
and a disable and enable during the reads, whose reset lasts at least
64 ``clk_smp`` cycles, behave in the same way. The new epoch writes from the
old write address on and pauses for the reset, so during the 16 reads it
writes at most 32 words. With the read distance of at most 200 words it
reaches no word that the reads still need. Blocks held over a reset stay
unreported. A word count at its limit of 256 and an epoch across the address
wrap are judged as before. After ``rst_n`` the kept registers and
``history_blank`` are unknown until the first report, while
``history_selected``, which is reset, holds ``hbus_sample`` at zero. An engine
reset or ``rst_n`` during the reads ends them and clears the taps. Seed loads
make no history reads, reads of another carrier leave this carrier's
registers free to load, and the error history, the seed path and the relay
are unchanged. Without an epoch change between a report and its last read,
the kept test gives the result of the live one, since every word read lies at
or below the block's odd word. ``epoch_start`` and ``epoch_words`` now feed
``block_valid`` and the kept registers, one ``clk_smp`` period from their
launch (row "``clk_smp`` to ``clk_adp``" of section "Synchronous
crossings"), and ``history_blank`` is timed from ``clk_adp`` to ``clk_adp``.
No exception covers these paths, and none may, because the epoch can change
at any ``clk_smp`` edge.

A unit bench of the site outside the tree, with a stand-in partition and
engine, ran the RTL in four states and its synthesized netlist at zero delay
with the kit's cell models. With one seed both took 2,575 updates, 757 of
them met by a reset between the report and the last read, with resets
starting 0 to 67 ``clk_smp`` cycles after the report's edge, gaps of 0 to 40
cycles between two resets, and reports in almost every ``clk_adp`` cycle.
All 41,200 words read matched the words of the block's epoch, and
``hbus_sample`` was never unknown. Six more seeds on the RTL passed, one of
them with rare resets and 2,419 updates at a kept count of 256. The release
3.2 RTL fails the same bench in 5,176 of 41,264 reads. A timing run of the
synthesized top at the slow corner with ideal clocks and no wires gives
+2.63 ns setup from ``epoch_start`` to the kept registers (+3.43 ns into
``block_valid``) and +0.38 ns hold. Engine resets, ``rst_n`` during the
reads, seed loads, the read distance and the timing after layout were read
and not run. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MS-1
     - serious
     - No testbench case has a ``clk_smp`` reset during an update's reads,
       and the reference model refuses one, since it takes a reset only
       after the last read and before the swap. With a probe bound into
       every site, the 21 cases made 7,690 history reads on this tree, none
       under a ``clk_smp`` reset and none that the live test of release 3.2
       judges otherwise. The bench therefore cannot tell the mend from
       release 3.2, and a mutant that takes the live epoch back would
       survive.
     - Fixed. The reference model drops an update for a reset that reaches
       the site after the block's report and before the swap, with the taps
       keeping the block's whole update, and the testbench case
       ``reset_reads`` sweeps a ``clk_smp`` reset over the sixteen reads and
       reads the taps back after each trial.
     - Testbench case ``reset_reads``, in the sign-off run
       ``quadrant,pilot_turn,reset_reads``. It fails on the RTL of release
       3.2 (``make mend-cases``).
   * - MS-2
     - serious
     - Carrier 1's block at words 40 and 41 is reported, and a ``clk_smp``
       soft reset of carrier 1 starts 18 ``clk_smp`` cycles after the
       report's edge, in the fourth read. The specification (section "Sites")
       says that every sample from before the reset then counts as zero, and
       step 3 of section "Adaptation engine" that a word which the carrier's
       epoch has not written is zero. A bench written from them expects the
       reads from the fourth on (words 36 to 40) as zero, and ``TAP_I`` and
       ``TAP_Q`` after the drop to hold that update. The RTL reads the
       block's own words, so the taps differ. The interface guide (section
       "Requests that meet") says only that the update is dropped.
     - Fixed. The specification (sections "Sites" and "Adaptation engine",
       step 3) says that an update's sample reads are judged against the
       epoch of its block, and the interface guide (section "Requests that
       meet") that after such a drop the taps hold the block's whole update.
     - Testbench case ``reset_reads``.
   * - MS-3
     - minor
     - The interface guide (section "Register map") gives ``ID`` the reset
       value 0x5D14 and names it the value of release 3.2, the last one
       listed, and the README gives 0x5D14 as well. The RTL, the testbench
       and the cases ``regs`` and ``revision`` read 0x5D15, so a bench
       written from the guide fails at the first ``ID`` read.
     - Fixed. The guide and the README give 0x5D15 for release 3.3.
     - ``regs`` and ``revision`` in ``make four-state`` on this tree,
       passed with 0x5D15.
   * - MS-4
     - low
     - The output label in ``site_errors`` calls the kept registers the
       epoch of the last block reported. A report during this carrier's
       reads still pulses ``block_valid`` but leaves the registers, which
       then hold the epoch of an earlier block. The comment above the
       registers rests its claim on the engine reading a block's history only
       after its report. It leaves out that the registers load again at the
       edge after the report, before the first read, and that they still
       hold the block's epoch there only because a reset between the two
       edges keeps the word count at zero.
     - Fixed. The label names the epoch of the block whose history the
       engine reads, and the comment says why a load in the cycle after the
       report is safe.
     - The unit bench outside the tree, with resets starting 0 to 3
       ``clk_smp`` cycles after the report's edge, passed.

Findings not taken
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding
     - Reason
   * - The locked cell ceiling (twice each level's estimate) lets synthesis
       reach three times the estimate.
     - The counts are estimates and synthesis settings alone move them by
       half. The planned size is corrected from the first synthesis, and area
       is held by the 58% utilization.
   * - Skew, insertion delay and the two fixed latencies have no locked bound.
     - The project's own scripts measure skew and insertion on the flat
       design. The loop latency is checked by an RTL assertion and a unit
       bench, the update latency by its own bench.
   * - Choosing ``EQ_TAPS`` by cell count may pick 12 taps.
     - Every value from 4 to 12 is function the customer accepts. Budgets are
       checked at 12 whatever value is set.
