diff --git a/design.json b/design.json
index 9ed02df..8e86ddf 100644
--- a/design.json
+++ b/design.json
@@ -38,7 +38,8 @@
       "+test=regport",
       "+test=reset_core",
       "+test=reset_cfg",
-      "+test=reset_min"
+      "+test=reset_min",
+      "+test=erase"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/make_cases.py b/model/make_cases.py
index f8c063d..60a863d 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -28,21 +28,41 @@ FLAG_SET = 2
 FLAG_RANGE = 4
 FLAG_ASAP = 8
 FLAG_AFTER_RESET = 16
+FLAG_EDGE = 32
 FLAG_TIMED = 64
 
 TRIGGER_CYCLE = 0
 TRIGGER_REQUEST = 1
 TRIGGER_ACK = 2
 
+# Bench clocks in ps, for placing a request against a core edge
+CORE_PS = 7520
+CORE_FIRST_PS = 3760
+CFG_PS = 20000
+CFG_FIRST_FALL_PS = 23300
+
 
 def say(text):
     print(text, flush=True)
 
 
+def take_edge(start):
+    """Core edge count at the clk_cfg edge that takes a request the bench plans for cycle start.
+
+    The bench raises cfg_req at the first fall of clk_cfg after core edge
+    start + 1, and the next rise takes it. The access edge is the fourth or
+    fifth core edge after that rise.
+    """
+    rise = CORE_FIRST_PS + CORE_PS * start
+    falls = (rise - CFG_FIRST_FALL_PS) // CFG_PS + 1
+    take = CFG_FIRST_FALL_PS + CFG_PS * max(falls, 0) + CFG_PS // 2
+    return (take - CORE_FIRST_PS) // CORE_PS + 1
+
+
 class Channel:
     """Six links coupled through the taps that the block is loaded with."""
 
-    def __init__(self, seed, symbols, noise=3.0, strongest=0.25):
+    def __init__(self, seed, symbols, noise=3.0, strongest=0.25, quiet=()):
         rng = np.random.default_rng(seed)
         self.taps = []
         for lane in range(model.LINKS):
@@ -55,6 +75,8 @@ class Channel:
                     taps[(slot, k)] = (int(round(size * np.cos(phase) * 2 ** 14)),
                                        int(round(size * np.sin(phase) * 2 ** 14)))
             self.taps.append(taps)
+        for lane, slot, k in quiet:
+            self.taps[lane][(slot, k)] = (0, 0)
         self.index = rng.integers(0, 16, size=(model.LINKS, symbols, 2))
         levels = (2 * self.index[..., 0] - 15) + 1j * (2 * self.index[..., 1] - 15)
         samples = np.zeros((model.LINKS, symbols), dtype=complex)
@@ -102,9 +124,9 @@ class Timeline:
 
 
 class Case:
-    def __init__(self, name, seed, symbols, origin, first_symbol, strongest=0.25):
+    def __init__(self, name, seed, symbols, origin, first_symbol, strongest=0.25, quiet=()):
         self.name = name
-        self.channel = Channel(seed, symbols, strongest=strongest)
+        self.channel = Channel(seed, symbols, strongest=strongest, quiet=quiet)
         self.timeline = Timeline(origin, first_symbol)
         self.arrivals = []
         self.accesses = []
@@ -148,7 +170,8 @@ class Case:
 
     def access(self, we, addr, data=0, at=None, anchor=None, hold=0, asap=False,
                after_reset_start=False, model_after_reset=None, maybe=False,
-               check=None, mask=0xFFFFFFFF, landing=LANDING, window=None, spacing=SPACING):
+               check=None, mask=0xFFFFFFFF, landing=LANDING, window=None, spacing=SPACING,
+               exact=False, edge=None):
         if anchor is None:
             start = self.cursor if at is None else at
             if at is not None and at < self.cursor and not asap:
@@ -157,12 +180,16 @@ class Case:
         else:
             start = None
             self.cursor = max(self.cursor, anchor + 40 + spacing)
+        if exact:
+            # Land the model on the fourth and the fifth core edge after the take
+            first = take_edge(start) + 3 - start
+            landing = (first, first + 1)
         entry = {
             "index": len(self.accesses), "start": start, "anchor": anchor, "we": we,
             "addr": addr, "data": data & 0xFFFFFFFF, "hold": hold, "asap": asap,
             "after_reset_start": after_reset_start, "model_after_reset": model_after_reset,
-            "maybe": maybe, "check": check, "mask": mask, "landing": landing, "window": window,
-            "reset": len(self.resets) - 1,
+            "maybe": maybe, "check": "edge" if edge else check, "mask": mask, "landing": landing,
+            "window": window, "reset": len(self.resets) - 1, "exact": exact, "edge": edge,
         }
         self.accesses.append(entry)
         return entry["index"]
@@ -237,9 +264,17 @@ class Case:
                 entry["index"], starts[entry["index"]], entry["we"], entry["addr"], entry["data"],
                 landing=entry["landing"], anchor=entry["anchor"] if starts[entry["index"]] is None else None,
                 maybe=entry["maybe"], after_reset=None if after is None else index_map[after],
-                window=entry["window"]))
+                window=entry["window"], exact=entry["exact"]))
         return accesses
 
+    def preview(self, end):
+        # Run the nominal model on what the case holds so far
+        starts = {entry["index"]: entry["start"] for entry in self.accesses}
+        resets, index_map = self._model_resets(starts)
+        arrivals = sorted(a[:5] for a in self.arrivals)
+        block = model.Block(arrivals, self._model_accesses(starts, index_map), resets, model.VARIANTS[0], end)
+        return block.run()
+
     def run_model(self, variant, starts):
         resets, index_map = self._model_resets(starts)
         arrivals = [a[:5] for a in self.arrivals]
@@ -271,6 +306,7 @@ class Case:
         self.result = nominal
         self._compare(results, resets)
         self._checks(results)
+        self._check_edges(results)
         self._check_joins(nominal)
         say("%s: %d arrivals, %d reads, %d outputs, %d accesses, model %.1f s" % (
             self.name, len(self.arrivals), len(nominal.reads), len(self.expected),
@@ -350,6 +386,27 @@ class Case:
                                    "outputs, first at cycle %d" % (window, sorted(barred), inside, len(extra),
                                                                     len(groups), extra[0] + 1))
 
+    def _check_edges(self, results):
+        # Hold each judged read to the bench's rule with the model's own edges.
+        # The nominal run lands every exact access on its fourth edge, and a
+        # run with the nominal timing lands it on the fifth.
+        if not any(entry["edge"] for entry in self.accesses):
+            return
+        starts = {entry["index"]: entry["start"] for entry in self.accesses}
+        fifth, _ = self.run_model(model.Variant("fifth", landing=1.0), starts)
+        outputs = {(r["epoch"], r["link"], r["n"]): r["time"] + 1 for r in results[0].outputs}
+        for entry in self.accesses:
+            if not entry["edge"]:
+                continue
+            reference, epoch, link, n, offset, early, late = entry["edge"]
+            bound = outputs[(epoch, link, n)] + offset
+            fourth = take_edge(self.accesses[reference]["start"]) + 4
+            wanted = {early if fourth <= bound else late, early if fourth + 1 <= bound else late}
+            got = set(results[0].read_values[entry["index"]]) | set(fifth.read_values[entry["index"]])
+            if got != wanted:
+                raise ValueError("%s: access %d reads %s in the model, the bench expects %s" % (
+                    self.name, entry["index"], sorted(got), sorted(wanted)))
+
     def _checks(self, results):
         for entry in self.accesses:
             if entry["we"]:
@@ -397,7 +454,13 @@ class Case:
             values = [0, 0, 0, 0]
             count = 0
             check = entry["check"]
-            if not entry["we"] and check not in (None, "none"):
+            if entry["edge"]:
+                reference, epoch, link, n, offset, early, late = entry["edge"]
+                flags |= FLAG_EDGE
+                count = 2
+                values = [early & entry["mask"], late & entry["mask"], (epoch << 24) | (link << 20) | n,
+                          (reference << 16) | (offset & 0xFFFF)]
+            elif not entry["we"] and check not in (None, "none"):
                 if isinstance(check, tuple):
                     flags |= FLAG_RANGE
                     values[0], values[1] = check[1], check[2]
@@ -418,8 +481,10 @@ class Case:
             word = (word << 32) | entry["data"]
             word = (word << 32) | entry["mask"]
             word = (word << 16) | (entry["reset"] if entry["after_reset_start"] else 0)
+            if not entry["edge"]:
+                values = [value & entry["mask"] for value in values]
             for value in values:
-                word = (word << 32) | (value & entry["mask"])
+                word = (word << 32) | value
             accesses.append(word)
         emit("accesses.hex", 288, accesses)
 
@@ -1527,9 +1592,404 @@ def case_reset_min():
     return case
 
 
+# final drop
+
+STRONG_TAP = (-32768, 0)
+STRONG_ERROR = 35500
+FULL_SCALE = (2047, -2048)
+FAR_THRESHOLD = 700
+HIGH_THRESHOLD = 0x10000
+CORNER_OFF = (64, 64)
+ROUND = 56
+SWEEP_PERIOD = 24
+JUDGE_PERIOD = 16
+RESET_PERIOD = 42
+WRITE_POSITIONS = range(-9, 4)
+READ_POSITIONS = range(-3, 3)
+CLEAR_POSITIONS = range(-4, 3)
+
+
+def clamp12(value):
+    return max(-2048, min(2047, value))
+
+
+def put(case, link, g, t, value):
+    case.arrivals.append((t, link, clamp12(value[0]) & 0xFFF, clamp12(value[1]) & 0xFFF, symbol_tag(g), g))
+
+
+def heard(case, link, g, offset=(0, 0)):
+    i, q = case.channel.sample(link, g % case.channel.i.shape[1])
+    return i + offset[0], q + offset[1]
+
+
+def advance(case, cycle):
+    case.cursor = max(case.cursor, cycle)
+
+
+def clear_of_outputs(cycle, outputs):
+    # Start a request that a core reset follows 8 cycles after an output, so
+    # that the outputs near the reset fall alike in every model variant
+    return min(o for o in outputs if o + 8 >= cycle) + 8
+
+
+def slot_of(lane, link):
+    return link if link < lane else link - 1
+
+
+def by_symbol(block, link):
+    return {r["position"][0] * model.FRAME + r["position"][1]: r for r in block.outputs if r["link"] == link}
+
+
+def controlled_samples():
+    """Threshold of each link and samples with an L1 error one below, at and one above it."""
+    level = model.sample_level
+    return {
+        0: (1, [(level(3), level(12)), (level(7) + 1, level(8)), (level(0) - 1, level(15) + 1)]),
+        1: (63, [(level(4) + 31, level(9) - 31), (level(10) + 63, level(2)), (level(5) + 64, level(5))]),
+        2: (127, [(level(6) + 63, level(11) - 63), (level(1) + 63, level(13) + 64), (level(8) + 64, level(3) + 64)]),
+        3: (130, [(level(15) + 100, level(0) - 29), (level(0) - 66, level(7) + 64), (level(15) + 131, level(9)),
+                  (1276, level(8))]),
+        4: (2174, [(2047, -2046), (2047, -2047), (2047, -2048)]),
+        5: (74000, []),
+    }
+
+
+def plan_request(bound, positions, earliest, latest):
+    # Starts from earliest to latest whose fourth access edge lies at each position against bound
+    found = {}
+    for start in range(earliest, latest + 1):
+        position = take_edge(start) + 4 - bound
+        if position in positions and position not in found:
+            found[position] = start
+    return found
+
+
+def sweep(case, trials, positions, bound_of, add_trial):
+    # Give each trial the first position not yet covered that its timing reaches
+    left = list(positions)
+    covered = []
+    for trial in trials:
+        bound = bound_of(trial)
+        found = plan_request(bound, positions, case.cursor, bound)
+        pick = next((p for p in left if p in found), None)
+        if pick is None:
+            pick = next(p for p in positions if p in found)
+        else:
+            left.remove(pick)
+        add_trial(trial, found[pick])
+        covered.append(pick)
+    if left:
+        raise ValueError("%s: positions %s not reached" % (case.name, left))
+    return covered
+
+
+def case_erase():
+    frame = 6
+    quiet = [(lane, slot_of(lane, 4), 0) for lane in range(model.LINKS) if lane != 4]
+    case = Case("erase", 22, 3200, origin=0, first_symbol=0, quiet=quiet)
+    controlled = controlled_samples()
+
+    # Session 1: lanes 0 to 4 hear nothing, so c1 is the sample, and lane 5
+    # hears every other link through taps of -2.0, which puts its L1 error
+    # above 65,536
+    case.note(FIRST_ACCESS, "reset values")
+    for link in range(model.LINKS):
+        case.read(model.ERASE_THRESHOLD + link, check=[model.THRESHOLD_RESET])
+        case.read(model.ERASE_COUNT + link, check=[0])
+    case.note(case.cursor, "configure")
+    case.write(model.STEP_SHIFT, model.STEP_SHIFT_RESET, asap=True, spacing=BULK_SPACING)
+    case.write(model.ADAPT_ENABLE, 0, asap=True, spacing=BULK_SPACING)
+    strong = [{key: (STRONG_TAP if lane == 5 else (0, 0)) for key in case.channel.taps[lane]}
+              for lane in range(model.LINKS)]
+    case.load_taps(range(model.LINKS), strong)
+    for link in range(model.LINKS):
+        case.write(model.ERASE_THRESHOLD + link, controlled[link][0], asap=True, spacing=BULK_SPACING)
+    for link in range(model.LINKS):
+        case.read(model.ERASE_THRESHOLD + link, check=[controlled[link][0]])
+    case.write(model.LINK_ENABLE, 0x3F)
+
+    first = frame_start(frame) - 4
+    rounds = 4
+    base = frame_start(frame) + 16
+    last = base + ROUND * rounds
+    timeline = Timeline(case.cursor + 100, first)
+    case.note(timeline.origin, "L1 at threshold")
+    designated = {}
+    for number in range(rounds):
+        for link in range(model.LINKS):
+            samples = controlled[link][1]
+            if number < len(samples):
+                designated[(link, base + ROUND * number + 2 * link)] = samples[number]
+    strong_targets = {base + ROUND * number + 14: controlled[5][0] - 1 + number for number in range(3)}
+    filler = (model.sample_level(15), model.sample_level(15))
+
+    def session_one(link_five):
+        case.arrivals = [a for a in case.arrivals if not first <= a[5] < last]
+        for g in range(first, last):
+            for link in range(model.LINKS):
+                value = designated.get((link, g), filler) if link < 5 else link_five.get(g, (0, 0))
+                put(case, link, g, timeline.time(g, phase=STANDARD_PHASES[link]), value)
+
+    # Find the interference of lane 5 from a first run, since no sample of
+    # link 5 changes it, and place c1 of link 5 from it
+    session_one({})
+    probe = by_symbol(case.preview(timeline.time(last) + 100), 5)
+    link_five = {}
+    for g, record in probe.items():
+        interference = (-record["c1"][0], -record["c1"][1])
+        if g in strong_targets:
+            errors = (37000, strong_targets[g] - 37000)
+        else:
+            errors = (STRONG_ERROR, STRONG_ERROR)
+        link_five[g] = (errors[0] + 960 + interference[0], errors[1] + 960 + interference[1])
+    session_one(link_five)
+    for number in range(rounds):
+        advance(case, timeline.time(base + ROUND * number + 20))
+        case.note(case.cursor, "counts %d" % number)
+        for link in range(model.LINKS):
+            case.read(model.ERASE_COUNT + link)
+
+    # Session 2 configuration, while the links are silent and drop out
+    silence = timeline.time(last) + 200
+    advance(case, silence)
+    case.note(silence, "real taps")
+    case.write(model.STEP_SHIFT, 0x00555555, asap=True, spacing=BULK_SPACING)
+    case.load_taps(range(model.LINKS), case.channel.taps)
+    for link in range(model.LINKS):
+        case.write(model.ERASE_THRESHOLD + link, model.THRESHOLD_RESET, asap=True, spacing=BULK_SPACING)
+        case.write(model.ERASE_COUNT + link, 0, asap=True, spacing=BULK_SPACING)
+
+    # Session 2 traffic
+    frame_two = frame + 3
+    start_two = frame_start(frame_two)
+    timeline = Timeline(case.cursor + 100, start_two - 4)
+    write_sweep = [start_two + 12 + SWEEP_PERIOD * w for w in range(22)]
+    read_sweep = [start_two + 560 + JUDGE_PERIOD * r for r in range(10)]
+    clear_sweep = [start_two + 728 + JUDGE_PERIOD * c for c in range(12)]
+    corner_first = start_two + 940
+    corner = range(corner_first, corner_first + 40)
+    reset_first = start_two + 1000
+    reset_designated = [reset_first + RESET_PERIOD * k + 2 for k in range(32)]
+    adapt_first = reset_designated[-1] + 60
+    burst = range(adapt_first, adapt_first + 16)
+    lone = adapt_first + 40
+    final_first = adapt_first + 300
+    last_two = final_first + 60
+
+    # Pause in the traffic for the writes that must not meet a symbol
+    pause_cycles = {}
+    for name, g in (("zero 3", corner_first - 2), ("restore 3", corner.stop + 1),
+                    ("adapt on", adapt_first - 10), ("adapt off", lone + 5)):
+        pause_cycles[name] = timeline.time(g) + 12
+        timeline.pause(pause_cycles[name])
+
+    # Samples at full scale stand far above the threshold of their link
+    # segment, and the others of that link stay below it
+    special = {}
+    for g in write_sweep + read_sweep + clear_sweep:
+        special[(4, g)] = FULL_SCALE
+    for g in reset_designated:
+        special[(0, g)] = FULL_SCALE
+    for g in list(burst) + [lone]:
+        special[(2, g)] = FULL_SCALE
+    for g in range(start_two - 4, last_two):
+        for link in range(model.LINKS):
+            value = special.get((link, g)) or heard(case, link, g, CORNER_OFF if (link == 3 and g in corner) else (0, 0))
+            put(case, link, g, timeline.time(g, phase=STANDARD_PHASES[link]), value)
+    case.note(timeline.origin, "sweeps")
+    block = case.preview(timeline.time(last_two) + 100)
+    reads = {slot.position[0] * model.FRAME + slot.position[1]: slot for slot in block.reads if slot.read_cycle > silence}
+
+    def address_edge(g):
+        return reads[g].read_cycle + 1
+
+    def output_edge(g):
+        return reads[g].read_cycle + model.LATENCY + 1
+
+    epoch = 0
+
+    # Threshold write swept across the address edge of a symbol at full scale
+    def write_trial(g, start):
+        write = case.write(model.ERASE_THRESHOLD + 4, FAR_THRESHOLD, at=start, exact=True)
+        case.write(model.ERASE_THRESHOLD + 4, model.THRESHOLD_RESET)
+        case.read(model.ERASE_COUNT + 4, edge=(write, epoch, 4, reads[g].n, -17, 1, 0))
+        case.write(model.ERASE_COUNT + 4, 0)
+
+    advance(case, address_edge(write_sweep[0]) - 40)
+    covered = sweep(case, write_sweep, WRITE_POSITIONS, lambda g: address_edge(g), write_trial)
+    case.summary.append("threshold writes at %s edges from the address edge" % covered)
+
+    # Count reads swept across the counting edge
+    advance(case, address_edge(read_sweep[0] - 20))
+    case.note(case.cursor, "count edge")
+    case.write(model.ERASE_THRESHOLD + 4, 0xFFFC0000 | FAR_THRESHOLD)
+    case.read(model.ERASE_THRESHOLD + 4, check=[FAR_THRESHOLD])
+    case.write(model.ERASE_COUNT + 4, 0xFFFFFFFF)
+
+    def read_trial(g, start):
+        case.read(model.ERASE_COUNT + 4, at=start, exact=True, edge=(len(case.accesses), epoch, 4, reads[g].n, -4, 0, 1))
+        case.write(model.ERASE_COUNT + 4, 0)
+
+    covered = sweep(case, read_sweep, READ_POSITIONS, lambda g: output_edge(g) - 4, read_trial)
+    case.summary.append("count reads at %s edges from the counting edge" % covered)
+
+    # Count clears swept across the counting edge
+    def clear_trial(g, start):
+        clear = case.write(model.ERASE_COUNT + 4, 0, at=start, exact=True)
+        case.read(model.ERASE_COUNT + 4, edge=(clear, epoch, 4, reads[g].n, -5, 1, 0))
+
+    covered = sweep(case, clear_sweep, CLEAR_POSITIONS, lambda g: output_edge(g) - 4, clear_trial)
+    case.summary.append("count clears at %s edges from the counting edge" % covered)
+
+    # Erase every d1 of link 3, whose samples sit near a region corner
+    case.write(model.ERASE_THRESHOLD + 3, 0, anchor=pause_cycles["zero 3"] + 14)
+    case.note(pause_cycles["zero 3"], "link 3 erased")
+    case.write(model.ERASE_THRESHOLD + 3, model.THRESHOLD_RESET, anchor=pause_cycles["restore 3"] + 14)
+
+    # Reset the register port in each core cycle of a count clear and of a
+    # threshold write
+    advance(case, timeline.time(reset_first - 10))
+    case.note(case.cursor, "cfg resets")
+    case.write(model.ERASE_THRESHOLD + 0, FAR_THRESHOLD)
+    either = {}
+    old = HIGH_THRESHOLD
+    case.write(model.ERASE_THRESHOLD + 1, old)
+    for k, g in enumerate(reset_designated):
+        advance(case, timeline.time(g + 4))
+        clear = case.write(model.ERASE_COUNT + 0, 0, maybe=True, spacing=SPACING * 2)
+        case.cfg_reset(trigger=TRIGGER_REQUEST, access=clear, length_ns=80.0, delay_ns=CORE_NS * k)
+        either[case.read(model.ERASE_COUNT + 0, after_reset_start=True, asap=True)] = [0, 1]
+        case.write(model.ERASE_COUNT + 0, 0)
+        new = 2 * HIGH_THRESHOLD + k
+        write = case.write(model.ERASE_THRESHOLD + 1, new, maybe=True, spacing=SPACING * 2)
+        case.cfg_reset(trigger=TRIGGER_REQUEST, access=write, length_ns=80.0, delay_ns=CORE_NS * k)
+        either[case.read(model.ERASE_THRESHOLD + 1, after_reset_start=True, asap=True)] = sorted({old, new})
+        old = HIGH_THRESHOLD + 1 + k
+        case.write(model.ERASE_THRESHOLD + 1, old)
+
+    # A burst of erasures on link 2 and one more later while every lane adapts
+    advance(case, timeline.time(adapt_first - 30))
+    case.write(model.ERASE_THRESHOLD + 2, FAR_THRESHOLD)
+    case.write(model.ADAPT_ENABLE, 0x3F, anchor=pause_cycles["adapt on"] + 14)
+    case.note(pause_cycles["adapt on"], "burst on 2")
+    case.write(model.ADAPT_ENABLE, 0, anchor=pause_cycles["adapt off"] + 14)
+    case.note(pause_cycles["adapt off"], "tap reads")
+    advance(case, pause_cycles["adapt off"] + 120)
+    word_first = reads[lone].n
+    for lane in range(model.LINKS):
+        for k in range(model.DELAYS):
+            for tap in model.WORD_MAP[(word_first + k) % model.WORDS]:
+                case.read(model.tap_address(lane, *tap))
+
+    # A register-port reset alone, with an access in its first cycle after
+    advance(case, timeline.time(final_first))
+    idle = case.cursor
+    case.cfg_reset(cycle=idle, length_ns=80.0)
+    case.note(idle, "cfg reset")
+    case.read(model.ERASE_THRESHOLD + 0, at=idle, after_reset_start=True, asap=True, spacing=SPACING * 2)
+    case.read(model.ERASE_THRESHOLD + 1)
+    case.read(model.ERASE_COUNT + 4)
+
+    # A core reset that meets a threshold write before its acknowledge
+    advance(case, clear_of_outputs(case.cursor, [slot.read_cycle + model.LATENCY for slot in reads.values()]))
+    one = case.cursor
+    write = case.write(model.ERASE_THRESHOLD + 5, 1234, at=one, model_after_reset=len(case.resets))
+    case.core_reset(trigger=TRIGGER_REQUEST, access=write, offset=1, length_ns=150.0)
+    case.note(one, "core reset 1")
+    advance(case, one + 120)
+    for addr in (model.ERASE_THRESHOLD + 5, model.ERASE_THRESHOLD + 0, model.ERASE_COUNT + 0,
+                 model.ERASE_COUNT + 4, model.LINK_ENABLE):
+        case.read(addr)
+
+    # Session 3: links 0 and 1 come back after the core reset
+    case.load_taps((0, 1), case.channel.taps)
+    case.write(model.LINK_ENABLE, 0x03)
+    start_three = frame_start(frame_two + 12)
+    timeline = Timeline(case.cursor + 60, start_three - 4)
+    inert = [start_three + 8, start_three + 20]
+    pause_write = timeline.time(start_three + 30) + 12
+    timeline.pause(pause_write)
+    last_three = start_three + 110
+    for g in range(start_three - 4, last_three):
+        for link in (0, 1):
+            value = FULL_SCALE if link == 0 and g in inert else heard(case, link, g)
+            put(case, link, g, timeline.time(g, phase=STANDARD_PHASES[link]), value)
+    case.note(timeline.origin, "inert drop")
+    advance(case, timeline.time(start_three + 24))
+    case.read(model.ERASE_COUNT + 0)
+    case.read(model.ERASE_THRESHOLD + 0)
+    case.write(model.ERASE_THRESHOLD + 0, 40, anchor=pause_write + 14)
+    case.note(pause_write, "link 0 erased")
+    advance(case, timeline.time(start_three + 60))
+    loose = {case.read(model.ERASE_COUNT + 0)}
+
+    # A core reset that meets a count clear before its acknowledge
+    advance(case, clear_of_outputs(timeline.time(start_three + 80),
+                                   [timeline.time(g, phase=STANDARD_PHASES[1]) + 3 + model.LATENCY
+                                    for g in range(start_three, last_three)]))
+    two = case.cursor
+    clear = case.write(model.ERASE_COUNT + 0, 0, at=two, model_after_reset=len(case.resets))
+    case.core_reset(trigger=TRIGGER_REQUEST, access=clear, offset=1, length_ns=150.0)
+    case.note(two, "core reset 2")
+    case.read(model.ERASE_COUNT + 0, after_reset_start=True, asap=True, check=[0])
+    case.read(model.ERASE_THRESHOLD + 0, check=[model.THRESHOLD_RESET])
+    case.end = timeline.time(last_three) + 60
+    block = case.build()
+
+    # Hold the controlled samples to their planned L1 errors
+    records = {(r["epoch"], r["link"], case.symbol_of(r)): r for r in block.outputs}
+    planned = {(link, g): model.l1_error(value) for (link, g), value in designated.items()}
+    planned.update({(5, g): error for g, error in strong_targets.items()})
+    for (link, g), error in sorted(planned.items()):
+        record = records[(0, link, g)]
+        threshold = controlled[link][0]
+        if record["l1"] != error or record["threshold"] != threshold or record["erased"] != (error > threshold):
+            raise ValueError("erase: link %d symbol %d has L1 %d against %d and erased %s, planned L1 %d" % (
+                link, g, record["l1"], record["threshold"], record["erased"], error))
+    erased = {(r["link"], case.symbol_of(r)) for r in block.outputs if r["epoch"] == 0 and r["erased"] and r["time"] < silence}
+    wanted = {key for key, error in planned.items() if error > controlled[key[0]][0]}
+    if erased != wanted:
+        raise ValueError("erase: session 1 erases %s, planned %s" % (sorted(erased - wanted), sorted(wanted - erased)))
+
+    # Only the planned symbols may exceed the thresholds of the later segments
+    for link, threshold, first_g, last_g, marked in (
+            (4, FAR_THRESHOLD, start_two, clear_sweep[-1] + 8, set(write_sweep + read_sweep + clear_sweep)),
+            (0, FAR_THRESHOLD, reset_first, reset_designated[-1] + 30, set(reset_designated)),
+            (1, HIGH_THRESHOLD, reset_first, reset_designated[-1] + 30, set()),
+            (2, FAR_THRESHOLD, adapt_first - 20, lone + 60, set(burst) | {lone})):
+        for g in range(first_g, last_g):
+            record = records.get((0, link, g))
+            if record is not None and (record["l1"] > threshold) != (g in marked):
+                raise ValueError("erase: link %d symbol %d has L1 %d against %d" % (link, g, record["l1"], threshold))
+
+    # Every read is checked, and only the reads that meet a reset take either of two values
+    for entry in case.accesses:
+        if entry["we"] or entry["edge"]:
+            continue
+        check = entry["check"]
+        if check == "none" or check is None:
+            raise ValueError("erase: read %d of %02x has no value" % (entry["index"], entry["addr"]))
+        wanted = either.get(entry["index"])
+        if wanted is not None and check != wanted:
+            raise ValueError("erase: read %d of %02x gives %s, not %s" % (entry["index"], entry["addr"], check, wanted))
+        if wanted is None and not isinstance(check, tuple) and len(check) != 1 and entry["index"] not in loose:
+            raise ValueError("erase: read %d of %02x gives %s" % (entry["index"], entry["addr"], check))
+
+    counted = [0] * model.LINKS
+    for erasure in block.erasures:
+        counted[erasure["link"]] += 1
+    largest = 0
+    for entry in case.accesses:
+        if not entry["we"] and not entry["edge"] and model.ERASE_COUNT <= entry["addr"] < model.ERASE_COUNT + 6:
+            largest = max([largest] + list(entry["check"][1:] if isinstance(entry["check"], tuple) else entry["check"]))
+    case.summary.append("erasures per link %s, largest count read %d" % (counted, largest))
+    return case
+
+
 CASE_BUILDERS = [
     case_workload, case_lms, case_skew, case_overflow, case_tags, case_silent,
     case_enable, case_regport, case_reset_core, case_reset_cfg, case_reset_min,
+    case_erase,
 ]
 
 
diff --git a/tb/xic_tb.sv b/tb/xic_tb.sv
index 480be33..d8ab1a1 100644
--- a/tb/xic_tb.sv
+++ b/tb/xic_tb.sv
@@ -17,6 +17,7 @@ module xic_tb;
   localparam int FLAG_RANGE = 4;
   localparam int FLAG_ASAP = 8;
   localparam int FLAG_AFTER_RESET = 16;
+  localparam int FLAG_EDGE = 32;
   localparam int FLAG_TIMED = 64;
 
   localparam real CFG_PERIOD = 20.0;
@@ -72,6 +73,7 @@ module xic_tb;
 
   // case files
   string test = "workload";
+  string cases = "build/final/src/tests/cases";
   logic [31:0] info_mem [0:15];
   logic [63:0] arrival_mem [0:MAX_ARRIVALS-1];
   logic [287:0] access_mem [0:MAX_ACCESSES-1];
@@ -105,6 +107,11 @@ module xic_tb;
   int ack_slowest = 0;
   int request_cycle = 0;
   logic reset_released [0:MAX_RESETS-1];
+  int current_access = -1;
+  int take_cycle [0:MAX_ACCESSES-1];
+  logic [31:0] edge_data [0:MAX_ACCESSES-1];
+  logic edge_seen [0:MAX_ACCESSES-1];
+  int output_edge [longint];
   logic req_risen [0:MAX_ACCESSES-1];
   logic ack_risen [0:MAX_ACCESSES-1];
   realtime req_time [0:MAX_ACCESSES-1];
@@ -122,6 +129,8 @@ module xic_tb;
   // Load the case
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    // The final revision's cases are generated in its copy of the sources
+    if (!$value$plusargs("cases=%s", cases)) cases = "build/final/src/tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.52;
     for (int index = 0; index < MAX_RESETS; index++) reset_released[index] = 1'b0;
     for (int index = 0; index < MAX_ACCESSES; index++) begin
@@ -129,8 +138,11 @@ module xic_tb;
       ack_risen[index] = 1'b0;
       req_time[index] = 0;
       ack_time[index] = 0;
+      take_cycle[index] = -1;
+      edge_data[index] = '0;
+      edge_seen[index] = 1'b0;
     end
-    $readmemh({"tests/cases/", test, "/info.hex"}, info_mem);
+    $readmemh({cases, "/", test, "/info.hex"}, info_mem);
     arrival_count = info_mem[0];
     access_count = info_mem[1];
     reset_count = info_mem[2];
@@ -151,12 +163,12 @@ module xic_tb;
       $finish;
     end
 
-    if (arrival_count > 0) $readmemh({"tests/cases/", test, "/arrivals.hex"}, arrival_mem);
-    if (access_count > 0) $readmemh({"tests/cases/", test, "/accesses.hex"}, access_mem);
-    if (reset_count > 0) $readmemh({"tests/cases/", test, "/resets.hex"}, reset_mem);
-    if (output_count > 0) $readmemh({"tests/cases/", test, "/outputs.hex"}, output_mem);
-    if (note_count > 0) $readmemh({"tests/cases/", test, "/notes.hex"}, note_mem);
-    if (join_count > 0) $readmemh({"tests/cases/", test, "/joins.hex"}, join_mem);
+    if (arrival_count > 0) $readmemh({cases, "/", test, "/arrivals.hex"}, arrival_mem);
+    if (access_count > 0) $readmemh({cases, "/", test, "/accesses.hex"}, access_mem);
+    if (reset_count > 0) $readmemh({cases, "/", test, "/resets.hex"}, reset_mem);
+    if (output_count > 0) $readmemh({cases, "/", test, "/outputs.hex"}, output_mem);
+    if (note_count > 0) $readmemh({cases, "/", test, "/notes.hex"}, note_mem);
+    if (join_count > 0) $readmemh({cases, "/", test, "/joins.hex"}, join_mem);
     $display("bench: test %s, core clock %0.2f ns, %0d samples, %0d accesses, %0d resets, %0d outputs, %0d cycles",
              test, period_ns, arrival_count, access_count, reset_count, output_count, end_cycle);
     ready = 1;
@@ -257,7 +269,11 @@ module xic_tb;
     option[1] = entry[95:64];
     option[2] = entry[63:32];
     option[3] = entry[31:0];
-    if ((flags & FLAG_SET) != 0) begin
+    if ((flags & FLAG_EDGE) != 0) begin
+      // Judge at the end, once the symbol that the outcome depends on has come out
+      edge_data[index] = value;
+      edge_seen[index] = 1'b1;
+    end else if ((flags & FLAG_SET) != 0) begin
       for (int number = 0; number < count; number++) begin
         if (value == option[number]) found = 1'b1;
       end
@@ -313,6 +329,7 @@ module xic_tb;
       end
 
       // request
+      current_access = index;
       cfg_addr = entry[223:216];
       cfg_we = (flags & FLAG_WRITE) != 0;
       cfg_wdata = entry[207:176];
@@ -371,6 +388,59 @@ module xic_tb;
     master_done = 1;
   end
 
+  // Note the clk_cfg edge that takes each request
+  always @(posedge clk_cfg) begin
+    if (rst_cfg_n == 1'b1 && cfg_req == 1'b1 && cfg_ack == 1'b0 && current_access >= 0) begin
+      if (take_cycle[current_access] < 0) take_cycle[current_access] = cycle;
+    end
+  end
+
+  // Judge a read whose outcome depends on the order of its access edge and another edge
+  // The access edge is the fourth or fifth clk_core edge after the clk_cfg edge that
+  // takes the request of the reference access. The other edge is found from the
+  // decoder output of the reference symbol, and early is the value for an access
+  // edge at or before it.
+  task automatic judge_edge(input int index);
+    automatic logic [287:0] entry = access_mem[index];
+    automatic logic [31:0] early = entry[127:96];
+    automatic logic [31:0] late = entry[95:64];
+    automatic longint key = longint'(entry[63:32]);
+    automatic int reference = int'(entry[31:16]);
+    automatic int offset = int'($signed(entry[15:0]));
+    automatic int bound;
+    automatic int fourth;
+    automatic logic [31:0] from_fourth;
+    automatic logic [31:0] from_fifth;
+    if (!edge_seen[index]) begin
+      fail($sformatf("access %0d to %02h gave no read data to judge", index, entry[223:216]));
+      return;
+    end
+    if (take_cycle[reference] < 0) begin
+      fail($sformatf("access %0d: request of access %0d was never taken", index, reference));
+      return;
+    end
+    if (!output_edge.exists(key)) begin
+      fail($sformatf("access %0d: link %0d symbol %0d (epoch %0d) never came out", index,
+                     entry[55:52], entry[51:32], entry[63:56]));
+      return;
+    end
+    bound = output_edge[key] + offset;
+    fourth = take_cycle[reference] + 4;
+    from_fourth = (fourth <= bound) ? early : late;
+    from_fifth = (fourth + 1 <= bound) ? early : late;
+    if (edge_data[index] != from_fourth && edge_data[index] != from_fifth) begin
+      fail($sformatf("access %0d read %02h gave %08h, expected %08h (access edge %0d or %0d, edge %0d)",
+                     index, entry[223:216], edge_data[index], from_fourth, fourth, fourth + 1, bound));
+    end else if (from_fourth != from_fifth) begin
+      $display("bench: access %0d read %02h gave %08h inside the window (access edge %0d or %0d, edge %0d), as from the %s edge",
+               index, entry[223:216], edge_data[index], fourth, fourth + 1, bound,
+               edge_data[index] == from_fourth ? "fourth" : "fifth");
+    end else begin
+      $display("bench: access %0d read %02h gave %08h (access edge %0d or %0d, edge %0d)",
+               index, entry[223:216], edge_data[index], fourth, fourth + 1, bound);
+    end
+  endtask
+
   // Resets in mid-traffic and mid-transfer
   initial begin
     wait (ready == 1);
@@ -513,6 +583,7 @@ module xic_tb;
                              describe(entry[23:12], entry[11:0], entry[31:24], entry[39:32]),
                              describe(dcd_i[link], dcd_q[link], dcd_sym[link], dcd_tag[link])));
             end
+            output_edge[{24'(epoch), 4'(link), 20'(n)}] = cycle;
             if (group_cycle.exists(key)) begin
               if (group_cycle[key] != cycle)
                 fail($sformatf("link %0d symbol %0d came out at cycle %0d, other links at %0d", link, n,
@@ -616,6 +687,9 @@ module xic_tb;
       if (link_head[link] != link_length[link])
         fail($sformatf("link %0d: %0d expected outputs left", link, link_length[link] - link_head[link]));
     end
+    for (int index = 0; index < access_count; index++) begin
+      if ((int'(access_mem[index][255:240]) & FLAG_EDGE) != 0) judge_edge(index);
+    end
     for (int window = 0; window < join_count; window++) begin
       $display("bench: join window %0d, links %b, out %b, cycles %0d to %0d: %0d aligned outputs, %0d short of links, %0d with a link out",
                window, join_mem[window][LINKS-1:0], join_mem[window][8 +: LINKS], join_mem[window][95:64],
