diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -29,7 +29,7 @@
 
 # Global and engine registers
 ID = 0x00
-DESIGN_ID = 0x5D02 | (SUBFILTERS - 1) << 4
+DESIGN_ID = 0x5D03 | (SUBFILTERS - 1) << 4
 CARRIER_EN = 0x01
 SOFT_RESET = 0x02
 RESET_BUSY = 0x03
@@ -48,6 +48,21 @@
 # Carrier register offsets
 MODE = 0x0
 STATUS = 0xB
+ERROR_POWER = 0xC
+
+# Error power window in error words, and the shift that scales its sum
+POWER_WINDOW = 256
+POWER_SHIFT = 6
+
+# Cycles around a window's end, as estimated, in which the result may change
+POWER_MARGIN = 6
+
+# Stream cycles between the power reads that the model places, and the cycles before and after each group of
+# reads that no event or timed read may take, so that the reads delay none
+POWER_READ_SPACING = 1_500
+POWER_READ_BEFORE = 300
+POWER_READ_AFTER = 1_000
+POWER_SINGLE_READ = 300
 
 # Bit of a carrier in SOFT_RESET
 def smp_reset_bit(k):
@@ -215,6 +230,9 @@
     events: list = field(default_factory=list)
     checks: list = field(default_factory=list)
     figures: dict = field(default_factory=dict)
+    power: dict = field(default_factory=dict)
+    power_reads: tuple = None
+    power_first: bool = False
 
 
 # Signal and seeds
@@ -621,7 +639,118 @@
     return bank_i, bank_q
 
 
-def frozen_files(case, k, signals, profiles, files, checks):
+def error_writes(trace, latency=NOMINAL):
+    """Estimated stream cycle of each error's history write, and its power, for one loop epoch.
+
+    An error leaves the loop when the symbol LOOP_TAIL_SYMBOLS later enters
+    it, and the two symbols of a block enter one clk_sym cycle apart.
+    """
+    count = len(trace["cycle"]) - LOOP_TAIL_SYMBOLS
+    if count <= 0:
+        return np.zeros(0, np.int64), np.zeros(0, np.int64)
+    entry = trace["cycle"] + latency.block_to_symbols + 2 * (np.arange(len(trace["cycle"])) % 2)
+    cycles = entry[LOOP_TAIL_SYMBOLS:] + latency.tail_to_error_write
+    power = trace["err_i"][:count] ** 2 + trace["err_q"][:count] ** 2
+    return cycles, power
+
+
+def power_timeline(case, k, epochs, latency=NOMINAL):
+    """Changes of ERROR_POWER of a carrier, each as (earliest cycle, latest cycle, new value).
+
+    Every loop epoch after the first starts at a clk_sym reset, which clears
+    the window and the result somewhere between its earliest and latest start.
+    A window that would end there cannot be judged, so the case must avoid it.
+    """
+    carrier = case.carriers[k]
+    resets = sorted(carrier.sym_resets)
+    if len(resets) != len(epochs) - 1:
+        raise RuntimeError("%s: carrier %d has %d loop epochs for %d clk_sym resets"
+                           % (case.name, k, len(epochs), len(resets)))
+    changes = []
+    for number, trace in enumerate(epochs):
+        if number:
+            start = resets[number - 1]
+            changes.append((start + latency.soft_reset_start_min, start + latency.soft_reset_start_max, None))
+        cycles, power = error_writes(trace, latency)
+        cut = None
+        if number < len(resets):
+            cut = resets[number] + latency.soft_reset_start_min - POWER_MARGIN
+        for last in range(POWER_WINDOW - 1, len(power), POWER_WINDOW):
+            end = int(cycles[last])
+            if cut is not None and end >= cut:
+                if end <= resets[number] + latency.soft_reset_start_max + POWER_MARGIN:
+                    raise RuntimeError("%s: carrier %d ends a window as its clk_sym reset starts" % (case.name, k))
+                break
+            value = int(power[last - POWER_WINDOW + 1:last + 1].sum()) >> POWER_SHIFT
+            changes.append((end - POWER_MARGIN, end + POWER_MARGIN, value))
+    for before, after in zip(changes[:-1], changes[1:]):
+        if after[0] <= before[1]:
+            raise RuntimeError("%s: carrier %d changes ERROR_POWER twice within %d cycles"
+                               % (case.name, k, after[1] - before[0]))
+    return changes
+
+
+def power_files(case, k, epochs, checks):
+    """ERROR_POWER changes of a carrier for the bench, kept for the reads of the case."""
+    changes = power_timeline(case, k, epochs)
+    case.power[k] = changes
+    checks.append("# ERROR_POWER of carrier %d, each new value and the cycles in which it may come" % k)
+    for earliest, latest, value in changes:
+        checks.append("POWER %d FROM %s TO %s VALUE %s" % (k, cycle_hex(earliest), cycle_hex(latest),
+                                                           hex_word(value or 0)))
+    values = [value or 0 for _, _, value in changes]
+    case.figures["windows_power%d" % k] = sum(1 for value in values if value)
+    if values:
+        case.figures["power_range%d" % k] = (min(values), max(values))
+
+
+def power_reads(case, events, checks):
+    """Reads of ERROR_POWER for every carrier with a timeline, clear of the events and the timed reads."""
+    if not case.power:
+        return
+    busy = [cycle for cycle, _, _ in events]
+    for line in checks:
+        words = line.split()
+        if words and words[0] in ("RELOCK", "HUNT"):
+            busy.append(int(words[3], 16))
+
+    # Read the first window after each clk_sym reset or disable, whose sum must start from zero
+    firsts = []
+    for k, changes in sorted(case.power.items()):
+        for number, (_, _, value) in enumerate(changes):
+            if value is not None or number + 2 >= len(changes):
+                continue
+            first, second = changes[number + 1], changes[number + 2]
+            if first[2] is None or second[2] is None:
+                continue
+            for cycle in range(first[1] + 1, second[0] - POWER_SINGLE_READ, 50):
+                if all(not cycle - POWER_READ_BEFORE <= other <= cycle + POWER_SINGLE_READ for other in busy):
+                    firsts.append((cycle, k))
+                    break
+    busy += [cycle for cycle, _ in firsts]
+
+    # Read every carrier at once, often enough to meet some windows' ends
+    if case.power_reads is not None:
+        cycles = list(case.power_reads)
+    else:
+        cycles = []
+        for cycle in range(POWER_READ_SPACING, case.cycles - POWER_READ_AFTER, 100):
+            if cycles and cycle < cycles[-1] + POWER_READ_SPACING:
+                continue
+            if all(not cycle - POWER_READ_BEFORE <= other <= cycle + POWER_READ_AFTER for other in busy):
+                cycles.append(cycle)
+    checks.append("# Reads of ERROR_POWER")
+    for cycle in cycles:
+        for k in sorted(case.power):
+            checks.append("POWER %d READ %s" % (k, cycle_hex(cycle)))
+    checks.append("# Reads of the first window after a clk_sym reset or disable")
+    for cycle, k in firsts:
+        checks.append("POWER %d READ %s" % (k, cycle_hex(cycle)))
+    case.figures["power_reads"] = len(cycles) * len(case.power) + len(firsts)
+    case.figures["power_first_window_reads"] = len(firsts)
+
+
+def frozen_files(case, k, signals, profiles, files, checks, power_epochs=None):
     """Expected words and checks of a carrier whose spectra stay as seeded."""
     carrier = case.carriers[k]
     settings = carrier.settings
@@ -639,6 +768,7 @@
             checks.append("TAP %d %X %s %s 0000" % (k, j, hex_word(tap_i), hex_word(tap_q)))
         figures["updated_taps%d" % k] = [engine.readback(taps_i), engine.readback(taps_q)]
     epochs = run_frozen(carrier, valid, index, signals[k][1], signals[k][2], spectra_i, spectra_q)
+    power_files(case, k, epochs if power_epochs is None else power_epochs + epochs[len(power_epochs):], checks)
 
     # Check every loop epoch's decisions and collect the words that the bench compares
     words = []
@@ -901,6 +1031,9 @@
     if any(c.adaptive for c in case.carriers):
         run = run_adaptive(case, signals, profiles, NOMINAL)
         adaptive_files(case, run, summaries or [], signals, profiles, files, checks)
+    power_reads(case, case.events, checks)
+    if case.power_first:
+        checks.append("FIRST POWER")
     print("%s: model done" % case.name, flush=True)
 
     # Register program, events and samples
@@ -1005,7 +1138,19 @@
         settings = apsk32_settings(frame=256)
         carriers.append(Carrier(settings, make_channel(settings, phases[k], frequencies[k], seed=10 + k),
                                 continuous(cycles), start=37 * k + 11, data_seed=100 + k))
-    return Case("workload", cycles, carriers)
+
+    # Read every address at offset 0xC of a block while each result is not zero
+    # A read term decoded on the offset alone would answer TAP_Q, the unmapped
+    # blocks and the other carriers' results with the OR of all four.
+    sweep = 6_000
+    tap_q = seed_profiles(carriers[0])[0][1][1][0]
+    events = [(sweep, read_line(TAP_Q, tap_q), "TAP_Q of carrier 0's tap 0, and the unmapped blocks, while "
+                                                 "every ERROR_POWER is not zero")]
+    for address in [0x1C] + [0x6C + 0x10 * n for n in range(10)]:
+        events.append((sweep, read_line(address, 0), None))
+    case = Case("workload", cycles, carriers, events=events)
+    case.power_reads = (2_000, sweep, 10_000)
+    return case
 
 
 def case_apsk16():
@@ -1167,6 +1312,14 @@
     return Case("reset_sym", cycles, carriers, events=events)
 
 
+def case_error_power():
+    """The reset_sym case, with ERROR_POWER read before STATUS in the first access after the reset."""
+    case = case_reset_sym()
+    case.name = "error_power"
+    case.power_first = True
+    return case
+
+
 def case_disable():
     cycles = 16_000
     k = 3
@@ -1435,7 +1588,7 @@
     for address in range(0x00, 0x0F):
         lines.append(read_line(address, resets.get(address, 0)))
     for k in range(CARRIERS):
-        for offset in range(0x0, 0xC):
+        for offset in range(0x0, ERROR_POWER + 1):
             value = {0x7: 0x0200, 0x8: 0x001C}.get(offset, 0)
             lines.append(read_line(carrier_register(k, offset), value))
     unmapped = (0x0F, 0x10, 0x1F, 0x2C, 0x3F, 0x60, 0x80, 0xFF)
@@ -1491,6 +1644,7 @@
         0x9: ((0xFFFF, 0x01F7), (0x00A5, 0x00A5)),
         0xA: ((0xFFFF, 0xFFFF), (0x5AA5, 0x5AA5)),
         0xB: ((0xFFFF, 0x0000),),
+        ERROR_POWER: ((0xFFFF, 0x0000),),
     }
     for k in range(CARRIERS):
         for offset, steps in patterns.items():
@@ -1507,7 +1661,7 @@
 
 CASE_FUNCTIONS = (
     case_workload, case_apsk16, case_training, case_train4, case_quadrant, case_gaps,
-    case_reset_smp, case_reset_sym, case_reset_engine, case_disable, case_reset_load,
+    case_reset_smp, case_reset_sym, case_reset_engine, case_disable, case_reset_load, case_error_power,
 )
 
 # Cases of the register program alone, where the testbench reads ID once more for revision
diff -ruN a/model/compare_cases.py b/model/compare_cases.py
--- a/model/compare_cases.py
+++ b/model/compare_cases.py
@@ -12,7 +12,7 @@
 from .cases import (CARRIER_EN, ENGINE_CMD, ENGINE_RESET_BIT, EXACT_MARGIN, LOOP_TAIL_SYMBOLS, MAX_CYCLES, NEVER,
                     SOFT_RESET, TAP_I, TAP_SELECT, Carrier, Case, apsk32_settings, build_signals, carrier_register,
                     check_decisions, continuous, cycle_hex, frame_bits_of, frozen_files, frozen_neighbours,
-                    make_channel, phase_for, read_line, run_frozen, samples_lines, seed_command, setup_program,
+                    make_channel, phase_for, power_reads, read_line, run_frozen, samples_lines, seed_command, setup_program,
                     symbol_expectation, word_cycles, word_lines, write_case, write_line)
 from .latency import NOMINAL
 from .package import CARRIERS
@@ -135,16 +135,19 @@
 def disabled_files(case, k, change, signals, profiles, files, checks):
     """Checks of a carrier written while disabled: exact words with the new settings after the enable."""
     carrier = case.carriers[k]
+
+    # Take the errors before the disable from the old settings
+    valid, index = carrier.delivery.arrays(case.cycles)
+    spectra_i, spectra_q = engine.spectra(*engine.seed_taps(*profiles[k][0][carrier.profile]))
+    old_epochs = run_frozen(carrier, valid, index, signals[k][1], signals[k][2], spectra_i, spectra_q)
     case.carriers[k] = replace(carrier, settings=change.settings)
     try:
-        frozen_files(case, k, signals, profiles, files, checks)
+        frozen_files(case, k, signals, profiles, files, checks, power_epochs=old_epochs[:-1])
     finally:
         case.carriers[k] = carrier
 
     # Make sure the old settings would give other words
-    valid, index = carrier.delivery.arrays(case.cycles)
-    spectra_i, spectra_q = engine.spectra(*engine.seed_taps(*profiles[k][0][carrier.profile]))
-    old = run_frozen(carrier, valid, index, signals[k][1], signals[k][2], spectra_i, spectra_q)[-1]
+    old = old_epochs[-1]
     new = run_frozen(replace(carrier, settings=change.settings), valid, index, signals[k][1], signals[k][2],
                      spectra_i, spectra_q)[-1]
     words = len(old["word"]) - LOOP_TAIL_SYMBOLS
@@ -197,6 +200,7 @@
             frozen_files(case, k, signals, profiles, files, checks)
         else:
             FILE_WRITERS[change.kind](case, k, change, signals, profiles, files, checks)
+    power_reads(case, case.events, checks)
     print("%s: model done" % case.name, flush=True)
 
     # Register program, events and samples
diff -ruN a/model/latency.py b/model/latency.py
--- a/model/latency.py
+++ b/model/latency.py
@@ -66,6 +66,10 @@
     # Partition, symbol entering the loop to its LLR word on the port
     symbol_to_llr: int = 12
 
+    # Partition and site, symbol entering the loop to the history write of the error LOOP_TAIL_SYMBOLS before
+    # it, measured on the RTL
+    tail_to_error_write: int = 8
+
     # Register write event to the start of a soft reset pulse at the partition
     soft_reset_start_min: int = 10
     soft_reset_start_max: int = 40
