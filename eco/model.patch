--- a/model/cases.py
+++ b/model/cases.py
@@ -19,7 +19,7 @@
 from . import engine
 from .latency import LOOP_TAIL_SYMBOLS, NOMINAL, REPORT_TIMEOUT_EXTRA, variants
 from .package import CARRIERS, EQ_TAPS, PILOT_SYMBOLS, ROOT, SUBFILTERS
-from .partition import Settings, SymbolLoop, demap, equalize, hard_bits, llr_words, sat
+from .partition import HUNT, SYNC_MISSES, Settings, SymbolLoop, demap, equalize, hard_bits, llr_words, sat
 from .schedule import UPDATE_LIMIT_ADP, AdaptationRun, PartitionRun
 from .stimulus import Channel, design_equalizer, frame_values, symbol_point
 
@@ -29,6 +29,7 @@
 
 # Global and engine registers
 ID = 0x00
+DESIGN_ID = 0x5D02
 CARRIER_EN = 0x01
 SOFT_RESET = 0x02
 RESET_BUSY = 0x03
@@ -196,6 +197,7 @@
     load_sweep: tuple = None
     idle: bool = False
     missing_pilots: tuple = ()
+    pilots_stop: int = None
     gain: float = 1.0
     saturates: bool = False
     single_updates: tuple = ()
@@ -222,7 +224,10 @@
     values = frame_values(settings.frame, frames, settings.apsk32, rng, carrier.identical)
 
     # Replace the pilot fields of some frames by data, which no quadrant of the unique word matches
-    for frame in carrier.missing_pilots:
+    missing = list(carrier.missing_pilots)
+    if carrier.pilots_stop is not None:
+        missing += range(carrier.pilots_stop, frames)
+    for frame in missing:
         data = rng.integers(0, 32, PILOT_SYMBOLS)
         if not settings.apsk32:
             data &= 0b11110
@@ -660,6 +665,49 @@
             raise RuntimeError("%s: carrier %d relocks too late for the run" % (case.name, k))
         checks.append("RELOCK %d BY %s" % (k, cycle_hex(relock)))
 
+    if carrier.pilots_stop is not None:
+        stop_checks(case, k, epochs[-1], profiles[k][1], checks)
+
+
+def stop_checks(case, k, trace, delay, checks):
+    """Lock, marked frames and hunt of a carrier whose pilot fields stop matching for good."""
+    carrier = case.carriers[k]
+    frame = carrier.settings.frame
+    words = len(trace["sof"]) - LOOP_TAIL_SYMBOLS
+    leave = word_cycles(trace)
+
+    # Find the first symbol of the first pilot field that does not match
+    sent = trace["signal"] // 2 - delay + carrier.start
+    stop = int(np.argmax(sent >= carrier.pilots_stop * frame))
+    after = stop - frame + PILOT_SYMBOLS
+    if sent[stop] != carrier.pilots_stop * frame or not trace["lock"][stop - frame:after].all():
+        raise RuntimeError("%s: carrier %d is not locked on the last matching pilot field" % (case.name, k))
+
+    # Count the frames marked after the last matching pilot field
+    starts = trace["sof"][after:words]
+    pilots = trace["pilot"][after:words]
+    marked = int(starts.sum())
+    flagged = int((pilots[1:] & (1 - pilots[:-1])).sum() + pilots[0])
+    if marked != SYNC_MISSES or flagged != marked:
+        raise RuntimeError("%s: carrier %d marks %d frames and flags %d pilot fields after its pilots stop"
+                           % (case.name, k, marked, flagged))
+
+    # Expect hunt for good, and read it before the old rule's hunt one frame later
+    hunt = after + int(np.argmax(trace["lock"][after:] == 0))
+    if trace["lock"][hunt:].any() or (trace["state"][hunt:] != HUNT).any():
+        raise RuntimeError("%s: carrier %d leaves hunt after its pilots stop" % (case.name, k))
+    hunt_cycle = int(trace["cycle"][hunt]) + NOMINAL.block_to_symbols
+    if hunt_cycle + 2 * frame > case.cycles:
+        raise RuntimeError("%s: carrier %d hunts too late for the run" % (case.name, k))
+    checks.append("# Carrier %d locked on its last matching pilot field" % k)
+    checks.append("RELOCK %d BY %s" % (k, cycle_hex(int(leave[stop - frame]))))
+    checks.append("# Frames that carrier %d marks after it" % k)
+    checks.append("FRAMES %d FROM %s COUNT %X" % (k, cycle_hex(int(leave[after])), marked))
+    checks.append("# Carrier %d back in hunt, read before one more frame could end" % k)
+    checks.append("HUNT %d AT %s BY %s" % (k, cycle_hex(hunt_cycle + frame // 2), cycle_hex(hunt_cycle + frame)))
+    case.figures["marked%d" % k] = marked
+    case.figures["hunt%d" % k] = hunt_cycle
+
 
 def sweep_files(case, k, signals, profiles, files, checks):
     """Windows of a carrier whose loads meet clk_smp resets, each with the words of the old and the new spectra.
@@ -1047,7 +1095,7 @@
     settings = apsk32_settings(frame=256)
     carriers = frozen_neighbours(cycles, k, 700)
 
-    # Let carrier 0 miss three pilot fields and stay locked, then miss four and hunt again
+    # Let carrier 0 miss three pilot fields and hunt, then relock and do it again
     carriers[0].missing_pilots = (6, 7, 8, 14, 15, 16, 17)
 
     # Disable in mid-traffic, send an odd number of samples while disabled, then enable
@@ -1079,6 +1127,18 @@
     return Case("disable", cycles, carriers, events=events)
 
 
+def case_pilot_stop():
+    case = case_disable()
+    case.name = "pilot_stop"
+
+    # Let carrier 0 miss two pilot fields and stay locked, miss three and lock
+    # again, then lose them for good
+    carrier = case.carriers[0]
+    carrier.missing_pilots = (6, 7, 10, 11, 12)
+    carrier.pilots_stop = 20
+    return case
+
+
 def case_reset_load():
     swept = (0, 1)
     helper = 3
@@ -1246,7 +1306,7 @@
     """Register port: reset values, writes and read-back, unmapped addresses."""
     lines = [HEADER]
     lines.append("# Reset values")
-    resets = {ID: 0x5D01}
+    resets = {ID: DESIGN_ID}
     for address in range(0x00, 0x0F):
         lines.append(read_line(address, resets.get(address, 0)))
     for k in range(CARRIERS):
@@ -1322,11 +1382,14 @@
 
 CASE_FUNCTIONS = (
     case_workload, case_apsk16, case_training, case_train4, case_quadrant, case_gaps,
-    case_reset_smp, case_reset_sym, case_reset_engine, case_disable, case_reset_load,
+    case_reset_smp, case_reset_sym, case_reset_engine, case_disable, case_reset_load, case_pilot_stop,
 )
 
+# Cases of the register program alone, where the testbench reads ID once more for revision
+REGISTER_CASES = ("regs", "revision")
+
 
-def build_regs():
+def build_regs(name):
     started = time.time()
     cycles = 64
     files = {
@@ -1335,9 +1398,9 @@
     }
     for k in range(CARRIERS):
         files["llr%d.hex" % k] = []
-    size = write_case(Case("regs", cycles, []), files)
-    print("regs: done, %d bytes in %.1f s" % (size, time.time() - started), flush=True)
-    return "regs", {"cycles": cycles, "bytes": size, "setup_lines": len(files["setup.txt"])}
+    size = write_case(Case(name, cycles, []), files)
+    print("%s: done, %d bytes in %.1f s" % (name, size, time.time() - started), flush=True)
+    return name, {"cycles": cycles, "bytes": size, "setup_lines": len(files["setup.txt"])}
 
 
 def main(argv=None):
@@ -1347,8 +1410,8 @@
     args = parser.parse_args(argv)
     jobs = max(1, min(4, args.jobs))
     functions = {f.__name__[len("case_"):]: f for f in CASE_FUNCTIONS}
-    names = args.names or list(functions) + ["regs"]
-    unknown = [n for n in names if n not in functions and n != "regs"]
+    names = args.names or list(functions) + list(REGISTER_CASES)
+    unknown = [n for n in names if n not in functions and n not in REGISTER_CASES]
     if unknown:
         parser.error("unknown case %s" % ", ".join(unknown))
     started = time.time()
@@ -1363,8 +1426,9 @@
         }
         pending = [pool.apply_async(build_case, (functions[n],)) for n in names
                    if n in functions and n not in adaptive]
-        if "regs" in names:
-            results["regs"] = build_regs()[1]
+        for name in REGISTER_CASES:
+            if name in names:
+                results[name] = build_regs(name)[1]
         for n in adaptive:
             summaries = pending_variants[n].get()
             print("%s: %d latency variants done" % (n, len(summaries)), flush=True)
--- a/model/partition.py
+++ b/model/partition.py
@@ -16,7 +16,7 @@
 LOCKED = 2
 
 # Misses at the end of the pilot field before the synchronizer hunts again
-SYNC_MISSES = 4
+SYNC_MISSES = 3
 
 # Template points of the first quadrant: ring, angle, unit vector, 32-APSK and 16-APSK labels
 TEMPLATE = (
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -58,6 +58,14 @@
                               no samples.
 regs            64            Reset values, every register written and read back, unmapped
                               addresses, seed loads from both banks
+revision        64            The ``regs`` program, then ``ID`` read at once, after a write
+                              to it and in the first access after ``rst_n``
+pilot_stop      16,000        The ``disable`` case, but carrier 0 misses the pilot fields of
+                              frames 6 and 7 and stays locked, misses 10 to 12 and locks
+                              again, and from frame 20 on none matches. Its marked frames
+                              are counted after the last matching field (``FRAMES``), and
+                              ``STATUS`` must show hunt before one more frame could end
+                              (``HUNT``)
 handoff_bad     none          Written by hand for ``make handoff-case``, not the testbench. An
                               empty LEF beside a passing sign-off report, and a report with
                               the verdict FAIL, both of which the hand-off must refuse
@@ -121,11 +129,11 @@
 reset_smp       0        Threshold 32, so it locks only on an unbroken unique word.
 reset_smp       2        Lone-block decision updates, see below.
 reset_smp       3        The pilot fields of frames 3 to 5, just after it locks,
-                         carry data, and it stays locked.
+                         carry data, so it hunts and locks again.
 reset_sym       0, 3     Lone-block decision updates, see below.
 reset_sym       1        Threshold 32, and the pilot fields of frames 6 to 8 and
-                         14 to 17 carry data. It stays locked through the first
-                         three and hunts after the fourth of the second run.
+                         14 to 17 carry data. It hunts after the third miss of
+                         each run and locks again.
 reset_engine    0        Attenuated to 8%, with ``RING_EDGE1`` 0, ``RING_EDGE2``
                          0xFFFF and threshold 10, so that small symbols meet every
                          point boundary of ring 2 and the unique-word counts cross
@@ -178,9 +186,15 @@
 * ``REPORTS K N`` reads ``UPDATES`` and ``DROPS`` of carrier K at the end of
   the run. They must add up to N, the seed loads included, and ``DROPS`` must
   equal the number of windows that matched their old file.
+* ``FRAMES K FROM C COUNT N`` counts the words of port K with ``llrK_sof``
+  high from cycle C to the end of the run, and there must be exactly N.
+* ``HUNT K AT C BY C`` reads ``STATUS`` of carrier K from the first cycle,
+  starting no later than the second, and both flags must be low.
 * Every run also checks that each LLR port changes only in the time step of a
   rising edge of ``llr_clk``, and that every global register answers in
   exactly two ``clk_cfg`` cycles, the first access after ``rst_n`` aside.
+* With ``+cases=DIR`` the testbench reads the case folders from DIR instead
+  of ``tests/cases``. The sign-off of a patched copy in build/ uses it.
 * With ``+idle_unknown`` the testbench drives unknown values on samples
   without valid, on the register fields between requests and on
   ``scan_in``. The four-state runs of ``make four-state`` use it.
