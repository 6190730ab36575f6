diff --git a/model/xic_model.py b/model/xic_model.py
index 4625144..04937b6 100644
--- a/model/xic_model.py
+++ b/model/xic_model.py
@@ -22,6 +22,13 @@ LINK_STATE = 0xC3
 SYMBOL_COUNT = 0xC4
 READ_POSITION = 0xC5
 ALIGN_STATUS = 0xC8
+ERASE_THRESHOLD = 0xD0
+ERASE_COUNT = 0xD8
+
+# Final drop
+THRESHOLD_RESET = 0x3FFFF
+COUNT_LIMIT = 0xFFFFFF
+COUNT_EDGE = 12
 
 # Tap pairs of each word, in the order the slot uses them
 WORD_MAP = [
@@ -85,6 +92,14 @@ def round_interference(acc):
     return (acc + 128) >> 8
 
 
+def axis_error(value):
+    return abs(value - sample_level(slice_index(value)))
+
+
+def l1_error(value):
+    return axis_error(value[0]) + axis_error(value[1])
+
+
 def complex_product(tap, decision):
     hr, hi = tap
     lr, li = decision
@@ -129,12 +144,14 @@ def frame_tag(frame, position):
     return frame % 256 if position == 1 else position
 
 
-def cancel_symbol(samples, taps, history_levels):
+def cancel_symbol(samples, taps, history_levels, thresholds=None):
     """Run both iterations for the joined links of one symbol.
 
     samples maps each joined link to its (i, q), taps maps each of those
     lanes to {(slot, k): (re, im) or None}, and history_levels maps it to
     {(slot, k): (Lr, Li)} for k = 1 to 3. Masked links are absent.
+    thresholds maps each joined link to its threshold copy, and None leaves
+    every d1 in place.
     """
     def index_pair(value):
         return slice_index(value[0]), slice_index(value[1])
@@ -168,8 +185,13 @@ def cancel_symbol(samples, taps, history_levels):
         a1 = accumulate(lane, d0_levels)
         y = samples[lane]
         c1 = (y[0] - round_interference(a1[0]), y[1] - round_interference(a1[1]))
-        result[lane] = {"d0": d0[lane], "c1": c1, "d1": index_pair(c1)}
-    d1_levels = {lane: levels(result[lane]["d1"]) for lane in lanes}
+        result[lane] = {"d0": d0[lane], "c1": c1, "d1": index_pair(c1), "l1": l1_error(c1), "erased": False}
+
+    # Erase unreliable d1, which iteration 2 then takes as masked
+    if thresholds is not None:
+        for lane in lanes:
+            result[lane]["erased"] = result[lane]["l1"] > thresholds[lane]
+    d1_levels = {lane: levels(result[lane]["d1"]) for lane in lanes if not result[lane]["erased"]}
     for lane in lanes:
         a2 = accumulate(lane, d1_levels)
         y = samples[lane]
@@ -208,7 +230,7 @@ class Access:
     """One register-port access as the model sees it."""
 
     def __init__(self, index, start, we, addr, wdata=0, landing=(3, 24),
-                 anchor=None, maybe=False, after_reset=None, window=None):
+                 anchor=None, maybe=False, after_reset=None, window=None, exact=False):
         self.index = index
         self.start = start
         self.we = we
@@ -219,6 +241,7 @@ class Access:
         self.maybe = maybe
         self.after_reset = after_reset
         self.window = window
+        self.exact = exact
 
 
 class CoreReset:
@@ -308,7 +331,7 @@ class Link:
 
 
 class Slot:
-    def __init__(self, n, read_cycle, joined, samples, tags, enabled, adapt, steps, position):
+    def __init__(self, n, read_cycle, joined, samples, tags, enabled, adapt, steps, position, thresholds):
         self.n = n
         self.read_cycle = read_cycle
         self.joined = joined
@@ -318,6 +341,7 @@ class Slot:
         self.adapt = adapt
         self.steps = steps
         self.position = position
+        self.thresholds = thresholds
         self.words_now = {}
         self.words_prev = {}
 
@@ -358,6 +382,7 @@ class Block:
         self.snapshots = []
         self.epoch = 0
         self.log = []
+        self.erasures = []
         self._power_on()
 
     def _power_on(self):
@@ -380,6 +405,10 @@ class Block:
         self.captured = [[None] * WORDS for _ in range(LINKS)]
         self.decisions = {}
         self.lane_clear = [(0, False, set())] * LINKS
+        self.thresholds = [THRESHOLD_RESET] * LINKS
+        self.threshold_written = [None] * LINKS
+        self.erase_counts = [0] * LINKS
+        self.erased = {}
 
     # event queue
 
@@ -424,7 +453,7 @@ class Block:
             land = max(land, reset_end + 3 + low + round((high - low) * self.variant.landing))
         self.landings.setdefault(land, []).append(access)
         self._at(land)
-        if not access.we:
+        if not access.we and not access.exact:
             if access.window is not None:
                 window = (start + access.window[0], start + access.window[1])
             else:
@@ -459,8 +488,14 @@ class Block:
                 self._at(land)
             self._sample_windows(t)
             return
+
+        # Take exact reads before this edge changes anything
+        for access in self.landings.get(t, []):
+            if not access.we and access.exact:
+                self.read_values[access.index].add(self.register_value(access.addr))
+
         for slot in list(self.slots):
-            if slot.read_cycle + 15 == t:
+            if slot.read_cycle + COUNT_EDGE == t:
                 self._finish_slot(slot)
         for slot in self.slots:
             self._slot_port(slot, t)
@@ -521,6 +556,13 @@ class Block:
             link.tag_errors = 0
             link.overflows = 0
             link.overdue = 0
+        elif ERASE_THRESHOLD <= access.addr < ERASE_THRESHOLD + LINKS:
+            link = access.addr - ERASE_THRESHOLD
+            self.threshold_written[link] = (t, self.thresholds[link])
+            self.thresholds[link] = data & THRESHOLD_RESET
+        elif ERASE_COUNT <= access.addr < ERASE_COUNT + LINKS:
+            # The clear lands after the count of this edge, so it wins
+            self.erase_counts[access.addr - ERASE_COUNT] = 0
 
     def _port_free(self, t, access):
         lane = decode_tap_address(access.addr)[0]
@@ -567,8 +609,19 @@ class Block:
         if ALIGN_STATUS <= addr < ALIGN_STATUS + LINKS:
             link = self.links[addr - ALIGN_STATUS]
             return link.tag_errors | (link.overflows << 16) | (link.overdue << 24)
+        if ERASE_THRESHOLD <= addr < ERASE_THRESHOLD + LINKS:
+            return self.thresholds[addr - ERASE_THRESHOLD]
+        if ERASE_COUNT <= addr < ERASE_COUNT + LINKS:
+            return self.erase_counts[addr - ERASE_COUNT]
         return 0
 
+    def threshold_copy(self, link, edge):
+        # The copy at an address edge misses a write at that same edge
+        written = self.threshold_written[link]
+        if written is not None and written[0] == edge:
+            return written[1]
+        return self.thresholds[link]
+
     def _sample_windows(self, t):
         for low, high, access in self.windows:
             if low <= t <= high:
@@ -858,8 +911,9 @@ class Block:
                 link.restart(t)
                 self.log.append((t, "tag error link %d (%d for %d)" % (index, tag, expected)))
         enabled = [index for index, link in enumerate(self.links) if link.state != "off"]
+        thresholds = {link: self.threshold_copy(link, t) for link in joined}
         slot = Slot(self.symbol_count, t, joined, samples, tags, enabled,
-                    self.adapt_enable, self.step_shift, (self.frame, self.position))
+                    self.adapt_enable, self.step_shift, (self.frame, self.position), thresholds)
         for lane in range(LINKS):
             slot.words_prev[lane] = list(self.captured[lane][5:])
         self.slots.append(slot)
@@ -971,8 +1025,16 @@ class Block:
             for s in range(SLOTS):
                 for k in (1, 2, 3):
                     history[lane][(s, k)] = self._history(lane, n, k, interferer(lane, s))
-        result = cancel_symbol(slot.samples, taps, history)
+        result = cancel_symbol(slot.samples, taps, history, slot.thresholds)
         self.decisions[n] = {lane: result[lane]["d"] for lane in lanes}
+
+        # Count erasures at this edge, once per symbol
+        erased = {lane for lane in lanes if result[lane]["erased"]}
+        self.erased[n] = erased
+        for lane in sorted(erased):
+            self.erase_counts[lane] = min(self.erase_counts[lane] + 1, COUNT_LIMIT)
+            self.erasures.append({"epoch": self.epoch, "link": lane, "n": n, "edge": slot.read_cycle + COUNT_EDGE,
+                                  "l1": result[lane]["l1"]})
         for lane in lanes:
             r = result[lane]
             self.outputs.append({
@@ -980,16 +1042,19 @@ class Block:
                 "tag": slot.tags[lane], "sym": (r["d"][0] << 4) | r["d"][1],
                 "i": saturate(r["c2"][0], 12), "q": saturate(r["c2"][1], 12),
                 "d0": r["d0"], "d1": r["d1"], "d": r["d"], "position": slot.position,
+                "c1": r["c1"], "l1": r["l1"], "erased": r["erased"], "threshold": slot.thresholds[lane],
             })
         word = n % WORDS
         for lane in lanes:
-            if not (slot.adapt >> lane) & 1:
+            if not (slot.adapt >> lane) & 1 or lane in erased:
                 continue
             mu = (slot.steps >> (4 * lane)) & 0xF
             delta = []
             for s, k in WORD_MAP[word]:
                 link = interferer(lane, s)
-                if k == 0:
+                if link in self.erased.get(n - k, ()):
+                    level = (0, 0)
+                elif k == 0:
                     d = self.decisions[n].get(link)
                     level = (0, 0) if d is None else (remod_level(d[0]), remod_level(d[1]))
                 else:
@@ -1110,6 +1175,181 @@ def check_start_timing():
         raise AssertionError("first read at %d, last frame number at %d" % (block.reads[0].read_cycle, last))
 
 
+def erase_gates(t_i, t_q, threshold):
+    """Erase decision as the cycle 6 and 7 logic forms it, over numpy arrays of T."""
+    import numpy as np
+    mask = (1 << 20) - 1
+
+    def operand(t):
+        low = t & 63
+        middle = np.where((t & 64) != 0, 0xFFFC0 | low, 0xFFFC0 | (~low & 63))
+        u = np.where(t < 0, ~t & 0x1FFFF, np.where(t >= 2048, t & 0x1FFFF, middle))
+        c = np.where(t < 0, 1, np.where(t >= 2048, 0, np.where((t & 64) != 0, 0, 1)))
+        return u.astype(np.int64), c.astype(np.int64)
+
+    u_i, c_i = operand(t_i)
+    u_q, c_q = operand(t_q)
+    high = (t_i >= 2048).astype(np.int64) + (t_q >= 2048).astype(np.int64)
+    w = (127 - threshold - 2048 * high) & mask
+
+    # Reduce three operands with one row of full adders
+    total = u_i ^ u_q ^ w
+    carry = ((((u_i & u_q) | (u_i & w) | (u_q & w)) << 1) | c_i) & mask
+
+    # Group generate and propagate over bits 0 to 18, carry input in the lowest group
+    generate = total & carry
+    propagate = total ^ carry
+    groups = []
+    for low in range(0, 19, 4):
+        group_generate = np.zeros_like(total)
+        group_propagate = np.ones_like(total)
+        for bit in range(low, min(low + 4, 19)):
+            g = (generate >> bit) & 1
+            p = (propagate >> bit) & 1
+            group_generate = g | (p & group_generate)
+            group_propagate = group_propagate & p
+        if low == 0:
+            group_generate = group_generate | (group_propagate & c_q)
+        groups.append((group_generate, group_propagate))
+
+    # Resolve the carry into bit 19 and select the joined bit
+    carry_19 = np.zeros_like(total)
+    for group_generate, group_propagate in groups:
+        carry_19 = group_generate | (group_propagate & carry_19)
+    top = ((total >> 19) ^ (carry >> 19)) & 1
+    kept_if_0 = top
+    kept_if_1 = 1 - top
+    kept = np.where(carry_19 == 1, kept_if_1, kept_if_0)
+    return kept == 0
+
+
+def check_erase_rule():
+    """Hold the error table and the cycle 6 and 7 compare to the plain L1 rule."""
+    import numpy as np
+    low, high = -77824, 79871
+
+    # Every T of one axis
+    t = np.arange(low, high + 1, dtype=np.int64)
+    index = np.clip(t >> 7, 0, 15)
+    plain = np.abs(t - 128 * index - 64)
+    table = np.where(t < 0, 64 - t,
+                     np.where(t >= 2048, t - 1984,
+                              np.where((t & 64) != 0, t & 63, 64 - (t & 63))))
+    if not np.array_equal(plain, table):
+        bad = int(t[np.argmax(plain != table)])
+        raise AssertionError("error table differs from the plain rule at T = %d" % bad)
+    for value in (-1, 0, 2047, 2048, low, high):
+        c1 = value - 1024
+        if axis_error(c1) != plain[value - low]:
+            raise AssertionError("axis error of c1 = %d" % c1)
+    if int(plain.max()) * 2 != 155776:
+        raise AssertionError("largest L1 error %d" % (int(plain.max()) * 2))
+
+    # T across every region boundary and at both ends, in pairs
+    edges = {low, low + 1, -65, -64, -2, -1, 2046, 2047, 2048, 2049, 2300, 1088, high - 1, high}
+    for k in range(33):
+        edges.update(v for v in (64 * k - 1, 64 * k, 64 * k + 1) if 0 <= v <= 2047)
+    edges = np.array(sorted(edges), dtype=np.int64)
+    t_i, t_q = [a.ravel() for a in np.meshgrid(edges, edges)]
+    error = plain[t_i - low] + plain[t_q - low]
+    thresholds = list(range(301)) + [155775, 155776, THRESHOLD_RESET]
+    for threshold in thresholds:
+        erased = erase_gates(t_i, t_q, threshold)
+        wanted = error > threshold
+        if not np.array_equal(erased, wanted):
+            where = int(np.argmax(erased != wanted))
+            raise AssertionError("threshold %d, T = (%d, %d): L1 %d, compare gives erased %s" % (
+                threshold, t_i[where], t_q[where], error[where], bool(erased[where])))
+
+    # Threshold 130, T_I 2300 and T_Q on a level
+    if l1_error((2300 - 1024, 1088 - 1024)) != 316:
+        raise AssertionError("L1 error of T = (2300, 1088)")
+    return len(t_i) * len(thresholds)
+
+
+def erase_probe(accesses, symbols=40, count_start=0):
+    """Run links 0 and 1, with link 0 40 LSB off its level in I and heard by lane 1 through h(1,0,0) = 0.25."""
+    arrivals = []
+    first = FRAME - 4
+    for g in range(first, FRAME + symbols):
+        tag = frame_tag(g // FRAME, g % FRAME)
+        level = 6 + g % 4, 9 - g % 4
+        own = (5 + 3 * g) % 16, (11 + 7 * g) % 16
+        heard = 16 * remod_level(level[0]), 16 * remod_level(level[1])
+        arrivals.append((200 + 13 * (g - first), 0, (sample_level(level[0]) + 40) & 0xFFF,
+                         sample_level(level[1]) & 0xFFF, tag))
+        arrivals.append((205 + 13 * (g - first), 1, (sample_level(own[0]) + heard[0]) & 0xFFF,
+                         (sample_level(own[1]) + heard[1]) & 0xFFF, tag))
+    loads = []
+    for lane in (0, 1):
+        for slot in range(SLOTS):
+            for k in range(DELAYS):
+                value = 0x10000000 if (lane, slot, k) == (1, 0, 0) else 0
+                loads.append(Access(len(loads), len(loads), True, tap_address(lane, slot, k), value))
+    loads.append(Access(len(loads), 100, True, LINK_ENABLE, 0x3))
+    for number, access in enumerate(accesses):
+        access.index = len(loads) + number
+    block = Block(arrivals, loads + list(accesses), [], VARIANTS[0], 200 + 13 * (symbols + 12))
+    block.erase_counts[0] = count_start
+    return block.run()
+
+
+def check_erasure():
+    """Check the erasure of link 0 as lane 1 and the registers see it."""
+    def sample_c2(block, lane):
+        return [(r["n"], r["i"]) for r in block.outputs if r["link"] == lane]
+
+    kept = erase_probe([Access(0, 10, True, ERASE_THRESHOLD, 40)])
+    erased = erase_probe([Access(0, 10, True, ERASE_THRESHOLD, 39)])
+    if kept.erasures or kept.erase_counts[0] != 0:
+        raise AssertionError("L1 error equal to the threshold was erased")
+    symbols = len(kept.reads)
+    if erased.erase_counts[0] != symbols or len(erased.erasures) != symbols:
+        raise AssertionError("%d of %d symbols counted" % (erased.erase_counts[0], symbols))
+    for (n, kept_i), (_, erased_i) in zip(sample_c2(kept, 1), sample_c2(erased, 1)):
+        level = kept.decisions[n][0][0]
+        if erased_i - kept_i != 16 * remod_level(level):
+            raise AssertionError("symbol %d: lane 1 c2 %d erased, %d kept" % (n, erased_i, kept_i))
+    if [r["d"] for r in kept.outputs if r["link"] == 0] != [r["d"] for r in erased.outputs if r["link"] == 0]:
+        raise AssertionError("an erasure changed the decisions of its own lane")
+
+    # Threshold write one edge before and at the address edge
+    target = kept.reads[20]
+    for offset, wanted in ((-1, target.n), (0, target.n + 1)):
+        block = erase_probe([Access(0, target.read_cycle - 10, True, ERASE_THRESHOLD, 39,
+                                    landing=(10 + offset, 10 + offset))])
+        first = min(e["n"] for e in block.erasures)
+        if first != wanted:
+            raise AssertionError("write at address edge %+d first erases symbol %d" % (offset, first))
+
+    # Count read and clear at the counting edge
+    edge = target.read_cycle + COUNT_EDGE
+    before = sum(1 for e in erased.erasures if e["edge"] < edge)
+    probe = Access(1, edge - 10, False, ERASE_COUNT, landing=(10, 10), exact=True)
+    block = erase_probe([Access(0, 10, True, ERASE_THRESHOLD, 39), probe,
+                         Access(2, edge - 8, True, ERASE_COUNT, landing=(8, 8))])
+    read = block.read_values[probe.index]
+    if read != {before}:
+        raise AssertionError("count read at its edge gave %s, expected %d" % (read, before))
+    after = sum(1 for e in erased.erasures if e["edge"] > edge)
+    if block.erase_counts[0] != after:
+        raise AssertionError("count cleared at its edge ends at %d, expected %d" % (block.erase_counts[0], after))
+
+    # Saturate from two below the limit
+    block = erase_probe([Access(0, 10, True, ERASE_THRESHOLD, 39)], count_start=COUNT_LIMIT - 2)
+    if block.erase_counts[0] != COUNT_LIMIT or block.register_value(ERASE_COUNT) != COUNT_LIMIT:
+        raise AssertionError("count ends at %x" % block.erase_counts[0])
+
+    # Register widths and reset values
+    block = erase_probe([Access(0, 10, True, ERASE_THRESHOLD + 2, 0xFFFFFFFF),
+                         Access(1, 20, True, ERASE_THRESHOLD + 3, 0x12345678)], symbols=2)
+    values = [block.register_value(ERASE_THRESHOLD + link) for link in range(LINKS)]
+    if values != [THRESHOLD_RESET, THRESHOLD_RESET, 0x3FFFF, 0x05678, THRESHOLD_RESET, THRESHOLD_RESET]:
+        raise AssertionError("thresholds read %s" % [hex(v) for v in values])
+    if any(block.register_value(addr) for addr in (0xD6, 0xD7, 0xDE, 0xDF)):
+        raise AssertionError("unused final addresses read non-zero")
+
+
 def self_check(verbose=True):
     def say(text):
         if verbose:
@@ -1175,6 +1415,12 @@ def self_check(verbose=True):
     say("start with a lead of 256 symbols")
     check_lead_256_start()
 
+    say("erase decision against the plain L1 rule")
+    say("  %d compares" % check_erase_rule())
+
+    say("erasure, threshold edge, count edge and saturation")
+    check_erasure()
+
     say("alignment tag rule")
     expect("tag pos 1", frame_tag(7, 1), 7)
     expect("tag pos 0", frame_tag(7, 0), 0)
