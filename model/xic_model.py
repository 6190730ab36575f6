# Mokpo-XIC reference model

import heapq
from collections import deque

LINKS = 6
SLOTS = 5
DELAYS = 4
WORDS = 10
SLOT_CYCLES = 13
LATENCY = 16
MAX_STORED = 257
FULL_WAIT = 12
START_DELAY = 2
FRAME = 256
STEP_SHIFT_RESET = 0x00444444

LINK_ENABLE = 0xC0
ADAPT_ENABLE = 0xC1
STEP_SHIFT = 0xC2
LINK_STATE = 0xC3
SYMBOL_COUNT = 0xC4
READ_POSITION = 0xC5
ALIGN_STATUS = 0xC8

# Tap pairs of each word, in the order the slot uses them
WORD_MAP = [
    ((0, 0), (1, 0)),
    ((1, 1), (2, 1)),
    ((3, 1), (4, 1)),
    ((4, 0), (0, 1)),
    ((2, 0), (3, 0)),
    ((0, 2), (1, 2)),
    ((2, 2), (3, 2)),
    ((4, 2), (0, 3)),
    ((1, 3), (2, 3)),
    ((3, 3), (4, 3)),
]
TAP_WORD = {}
for _word, _pair in enumerate(WORD_MAP):
    for _half, _tap in enumerate(_pair):
        TAP_WORD[_tap] = (_word, _half)

# Words written by the LMS at port cycle 9, one slot after their symbol
EARLY_WORDS = (5, 6, 7)


class ModelError(Exception):
    pass


class AmbiguousCase(ModelError):
    pass


def interferer(lane, slot):
    return slot if slot < lane else slot + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def slice_index(value):
    return min(15, max(0, (value + 1024) >> 7))


def sample_level(index):
    return 128 * index - 960


def remod_level(index):
    return 2 * index - 15


def round_interference(acc):
    return (acc + 128) >> 8


def complex_product(tap, decision):
    hr, hi = tap
    lr, li = decision
    return hr * lr - hi * li, hr * li + hi * lr


def lms_step(error, decision, mu):
    er, ei = error
    lr, li = decision
    product = (er * lr + ei * li, ei * lr - er * li)
    if mu == 0:
        return product
    half = 1 << (mu - 1)
    return tuple((p + half) >> mu for p in product)


def tap_pack(tap):
    return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)


def tap_unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def tap_address(lane, slot, k):
    return lane * 32 + slot * 4 + k


def decode_tap_address(addr):
    lane, rest = divmod(addr, 32)
    slot, k = divmod(rest, 4)
    if lane < LINKS and slot < SLOTS:
        return lane, slot, k
    return None


def frame_later(a, b):
    return 1 <= (a - b) % 256 <= 127


def frame_tag(frame, position):
    return frame % 256 if position == 1 else position


def cancel_symbol(samples, taps, history_levels):
    """Run both iterations for the joined links of one symbol.

    samples maps each joined link to its (i, q), taps maps each of those
    lanes to {(slot, k): (re, im) or None}, and history_levels maps it to
    {(slot, k): (Lr, Li)} for k = 1 to 3. Masked links are absent.
    """
    def index_pair(value):
        return slice_index(value[0]), slice_index(value[1])

    def levels(index):
        return remod_level(index[0]), remod_level(index[1])

    def accumulate(lane, first):
        acc_r = 0
        acc_i = 0
        for (slot, k), tap in taps[lane].items():
            if k == 0:
                link = interferer(lane, slot)
                decision = first.get(link, (0, 0))
            else:
                decision = history_levels[lane].get((slot, k), (0, 0))
            if decision == (0, 0):
                continue
            if tap is None:
                raise ModelError("lane %d uses undefined tap h(%d,%d)" % (lane, slot, k))
            pr, pi = complex_product(tap, decision)
            acc_r += pr
            acc_i += pi
        return acc_r, acc_i

    lanes = sorted(samples)
    d0 = {link: index_pair(samples[link]) for link in samples}
    d0_levels = {link: levels(d0[link]) for link in d0}
    result = {}
    for lane in lanes:
        a1 = accumulate(lane, d0_levels)
        y = samples[lane]
        c1 = (y[0] - round_interference(a1[0]), y[1] - round_interference(a1[1]))
        result[lane] = {"d0": d0[lane], "c1": c1, "d1": index_pair(c1)}
    d1_levels = {lane: levels(result[lane]["d1"]) for lane in lanes}
    for lane in lanes:
        a2 = accumulate(lane, d1_levels)
        y = samples[lane]
        c2 = (y[0] - round_interference(a2[0]), y[1] - round_interference(a2[1]))
        d = index_pair(c2)
        error = (saturate(c2[0] - sample_level(d[0]), 12),
                 saturate(c2[1] - sample_level(d[1]), 12))
        result[lane].update({"c2": c2, "d": d, "error": error})
    return result


class Variant:
    """Implementation freedom that a case must not depend on."""

    def __init__(self, name, readable=3, deliver=64, arrival_shift=0,
                 landing=0.5, maybe=True, reset_pick=0.0, off_arrivals=False):
        self.name = name
        self.readable = readable
        self.deliver = deliver
        self.arrival_shift = arrival_shift
        self.landing = landing
        self.maybe = maybe
        self.reset_pick = reset_pick
        self.off_arrivals = off_arrivals


VARIANTS = [
    Variant("nominal"),
    Variant("early", landing=0.0, maybe=False, reset_pick=0.0, off_arrivals=True),
    Variant("late", readable=4, deliver=63, landing=1.0, reset_pick=1.0),
    Variant("shifted", arrival_shift=1, deliver=65, landing=0.25, maybe=False, reset_pick=0.5),
]


class Access:
    """One register-port access as the model sees it."""

    def __init__(self, index, start, we, addr, wdata=0, landing=(3, 24),
                 anchor=None, maybe=False, after_reset=None, window=None):
        self.index = index
        self.start = start
        self.we = we
        self.addr = addr
        self.wdata = wdata & 0xFFFFFFFF
        self.landing = landing
        self.anchor = anchor
        self.maybe = maybe
        self.after_reset = after_reset
        self.window = window


class CoreReset:
    def __init__(self, low, high, length):
        self.low = low
        self.high = high
        self.length = length


class Link:
    def __init__(self):
        self.state = "off"
        self.buffer = deque()
        self.frame = None
        self.reached = None
        self.joining = None
        self.tag_zero = None
        self.last = None
        self.arrived = deque(maxlen=8)
        self.stored = 0
        self.taken = 0
        self.stored_edges = deque(maxlen=8)
        self.taken_edges = deque(maxlen=8)
        self.marks = [(-1, False)]
        self.tag_errors = 0
        self.overflows = 0
        self.overdue = 0

    def clear(self):
        self.buffer.clear()
        self.stored = 0
        self.taken = 0
        self.stored_edges.clear()
        self.taken_edges.clear()
        self.tag_zero = None

    def store(self, sample):
        self.buffer.append(sample)
        self.stored += 1
        self.stored_edges.append(sample[0] + 1)

    def take(self, decide):
        self.taken += 1
        self.taken_edges.append(decide + 2)
        return self.buffer.popleft()

    def count_after(self, edge):
        # A sample counts from the edge after it is presented, and a read's
        # word from the second edge after its decision
        stored = self.stored - sum(1 for e in self.stored_edges if e > edge)
        taken = self.taken - sum(1 for e in self.taken_edges if e > edge)
        return stored - taken

    def last_before(self, edge):
        for t in reversed(self.arrived):
            if t <= edge:
                return t
        return None

    def restart(self, t):
        self.clear()
        self.state = "hunt"
        self.frame = None
        self.reached = None
        self.joining = None
        self.mark(t + 1, False)

    def mark(self, edge, pending):
        # Record from which edge the read decision sees the link in lag or open
        while len(self.marks) > 1 and self.marks[-1][0] >= edge:
            self.marks.pop()
        self.marks.append((edge, pending))
        if len(self.marks) > 8:
            del self.marks[:-8]

    def pending(self, edge):
        for first, value in reversed(self.marks):
            if first <= edge:
                return value
        return False

    def stored_before(self, edge):
        count = len(self.buffer)
        while count and self.buffer[count - 1][0] >= edge:
            count -= 1
        return count


class Slot:
    def __init__(self, n, read_cycle, joined, samples, tags, enabled, adapt, steps, position):
        self.n = n
        self.read_cycle = read_cycle
        self.joined = joined
        self.samples = samples
        self.tags = tags
        self.enabled = enabled
        self.adapt = adapt
        self.steps = steps
        self.position = position
        self.words_now = {}
        self.words_prev = {}


class Update:
    def __init__(self, lane, word, n, delta, computed):
        self.lane = lane
        self.word = word
        self.n = n
        self.delta = delta
        self.computed = computed
        self.cancelled = False


class Block:
    def __init__(self, arrivals, accesses, resets, variant, end_cycle):
        self.variant = variant
        self.end_cycle = end_cycle
        self.arrivals = {}
        for cycle, link, i, q, tag in arrivals:
            t = cycle + variant.arrival_shift
            self.arrivals.setdefault(t, []).append((link, signed(i, 12), signed(q, 12), tag))
        self.accesses = accesses
        self.resets = []
        for reset in resets:
            start = reset.low + round((reset.high - reset.low) * variant.reset_pick)
            self.resets.append((start, start + reset.length))
        self.events = []
        self.queued = set()
        self.landings = {}
        self.windows = []
        self.read_values = {access.index: set() for access in accesses if not access.we}
        self.resolved_starts = {}
        self.anchors = {}
        self.outputs = []
        self.reads = []
        self.tap_writes = []
        self.snapshots = []
        self.epoch = 0
        self.log = []
        self._power_on()

    def _power_on(self):
        self.links = [Link() for _ in range(LINKS)]
        self.link_enable = 0
        self.adapt_enable = 0
        self.step_shift = STEP_SHIFT_RESET
        self.symbol_count = 0
        self.frame = 0
        self.position = 0
        self.previous_read = None
        self.first_read = 0
        self.zero_marks = [(-1, False)]
        self.join_after = -1
        self.suspects = []
        self.reopening = []
        self.slots = []
        self.pending = []
        self.pending_tap = None
        self.memory = [[[None, None] for _ in range(WORDS)] for _ in range(LINKS)]
        self.captured = [[None] * WORDS for _ in range(LINKS)]
        self.decisions = {}
        self.lane_clear = [(0, False, set())] * LINKS

    # event queue

    def _at(self, cycle):
        if cycle not in self.queued:
            self.queued.add(cycle)
            heapq.heappush(self.events, cycle)

    def run(self):
        readable = self.variant.readable
        silent = self.variant.deliver + 1
        for cycle in self.arrivals:
            for offset in (0, 1, 2, readable - 1, readable, readable + 1, readable + 2, FULL_WAIT,
                           FULL_WAIT + 2, FULL_WAIT + readable, silent, silent + readable):
                self._at(cycle + offset)
        for access in self.accesses:
            if access.start is not None:
                self._schedule_access(access, access.start)
            else:
                self.anchors.setdefault(access.anchor, []).append(access)
                self._at(access.anchor)
        for start, end in self.resets:
            self._at(start)
            self._at(end)
            self._at(end + 3)
        self._at(self.end_cycle)
        while self.events:
            t = heapq.heappop(self.events)
            if t > self.end_cycle:
                break
            self.step(t)
        return self

    def _schedule_access(self, access, start):
        self.resolved_starts[access.index] = start
        if access.maybe and not self.variant.maybe:
            return
        low, high = access.landing
        land = start + low + round((high - low) * self.variant.landing)
        if access.after_reset is not None:
            reset_start, reset_end = self.resets[access.after_reset]
            land = max(land, reset_end + 3 + low + round((high - low) * self.variant.landing))
        self.landings.setdefault(land, []).append(access)
        self._at(land)
        if not access.we:
            if access.window is not None:
                window = (start + access.window[0], start + access.window[1])
            else:
                window = (start + low, start + high + SLOT_CYCLES)
            if access.after_reset is not None:
                reset_start, reset_end = self.resets[access.after_reset]
                window = (max(window[0], reset_end + 3), max(window[1], reset_end + 3 + high + SLOT_CYCLES))
            self.windows.append((window[0], window[1], access))
            self._at(window[0])
            self._at(window[1])

    # one cycle

    def in_reset(self, t):
        return any(start <= t < end + 3 for start, end in self.resets)

    def step(self, t):
        self.now = t
        for start, end in self.resets:
            if start == t:
                self._core_reset(t, end)
        if t in self.anchors:
            for access in self.anchors.pop(t):
                last = max([slot.read_cycle for slot in self.all_reads_before(t)], default=t)
                self._schedule_access(access, max(last + 16, t + 1))
        if self.in_reset(t):
            # Hold requests that meet the reset until the core is ready
            for access in self.landings.pop(t, []):
                end = max(e for s, e in self.resets if s <= t < e + 3)
                land = end + 3 + access.landing[0]
                self.landings.setdefault(land, []).append(access)
                self._at(land)
            self._sample_windows(t)
            return
        for slot in list(self.slots):
            if slot.read_cycle + 15 == t:
                self._finish_slot(slot)
        for slot in self.slots:
            self._slot_port(slot, t)
        for access in self.landings.pop(t, []):
            self._land(access, t)
        if self.pending_tap is not None and self._port_free(t, self.pending_tap):
            self._tap_access(self.pending_tap, t)
            self.pending_tap = None
        for link, i, q, tag in self.arrivals.get(t, []):
            self._arrive(link, i, q, tag, t)
        if not self._any_run():
            self._apply_enables(t, at_read=False)
        self._read_logic(t)
        self._reopen(t)
        self._release_lag(t)
        self._settle(t)
        self._sample_windows(t)
        self.slots = [slot for slot in self.slots if slot.read_cycle + 16 > t]

    def all_reads_before(self, t):
        return [r for r in self.reads if r.read_cycle <= t]

    def _core_reset(self, t, end):
        kept = []
        for record in self.outputs:
            if record["epoch"] == self.epoch and record["time"] >= t:
                continue
            kept.append(record)
        self.outputs = kept
        self.epoch += 1
        self.log.append((t, "core reset"))
        self._power_on()

    # register port

    def _land(self, access, t):
        if access.we:
            self.log.append((t, "write %02x %08x" % (access.addr, access.wdata)))
        tap = decode_tap_address(access.addr)
        if tap is not None:
            if self._port_free(t, access):
                self._tap_access(access, t)
            else:
                self.pending_tap = access
                for slot in self.slots:
                    self._at(slot.read_cycle + 15)
            return
        if not access.we:
            return
        data = access.wdata
        if access.addr == LINK_ENABLE:
            self.link_enable = data & 0x3F
        elif access.addr == ADAPT_ENABLE:
            self.adapt_enable = data & 0x3F
        elif access.addr == STEP_SHIFT:
            self.step_shift = data & 0x00FFFFFF
        elif ALIGN_STATUS <= access.addr < ALIGN_STATUS + LINKS:
            link = self.links[access.addr - ALIGN_STATUS]
            link.tag_errors = 0
            link.overflows = 0
            link.overdue = 0

    def _port_free(self, t, access):
        lane = decode_tap_address(access.addr)[0]
        if self.links[lane].state == "off":
            return True
        for slot in self.slots:
            if slot.read_cycle + 2 <= t <= slot.read_cycle + 14:
                return False
        return True

    def _tap_access(self, access, t):
        lane, slot, k = decode_tap_address(access.addr)
        word, half = TAP_WORD[(slot, k)]
        if not access.we:
            return
        self.memory[lane][word][half] = tap_unpack(access.wdata)
        self.tap_writes.append(("port", lane, word, None, t))
        for update in self.pending:
            if update.lane == lane and update.word == word and update.computed < t:
                update.cancelled = True
                self.log.append((t, "cancel update of symbol %d lane %d word %d" % (update.n, lane, word)))
        self.log.append((t, "tap write lane %d word %d" % (lane, word)))

    def register_value(self, addr):
        tap = decode_tap_address(addr)
        if tap is not None:
            lane, slot, k = tap
            word, half = TAP_WORD[(slot, k)]
            value = self.memory[lane][word][half]
            return None if value is None else tap_pack(value)
        if addr == LINK_ENABLE:
            return self.link_enable
        if addr == ADAPT_ENABLE:
            return self.adapt_enable
        if addr == STEP_SHIFT:
            return self.step_shift
        if addr == LINK_STATE:
            running = sum(1 << l for l, link in enumerate(self.links) if link.state == "run")
            return running | ((1 << 8) if running else 0)
        if addr == SYMBOL_COUNT:
            return self.symbol_count & 0xFFFFFFFF
        if addr == READ_POSITION:
            return self.position | (self.frame << 8)
        if ALIGN_STATUS <= addr < ALIGN_STATUS + LINKS:
            link = self.links[addr - ALIGN_STATUS]
            return link.tag_errors | (link.overflows << 16) | (link.overdue << 24)
        return 0

    def _sample_windows(self, t):
        for low, high, access in self.windows:
            if low <= t <= high:
                self.read_values[access.index].add(self.register_value(access.addr))

    # alignment

    def _any_run(self):
        return any(link.state == "run" for link in self.links)

    def _delivering(self, link, t):
        return link.last is not None and t - link.last <= self.variant.deliver

    def _has_word(self, link, t):
        return bool(link.buffer) and link.buffer[0][0] + self.variant.readable <= t

    def _to_lag(self, link, edge):
        link.clear()
        link.state = "lag"
        link.joining = None
        link.mark(edge, True)

    def _running(self, decide):
        # A link that joined from lag after this decision is not in this read
        return [link for link in self.links
                if link.state == "run" and (link.joining is None or link.joining <= decide)]

    def _joins_from_lag(self, link, t):
        # The read position gives the frame of the tag 0 once the read at
        # position 255, or the start, was decided before it
        if link.frame is None or not self._any_run():
            return False
        if self.position != 0 or (link.frame + 1) % 256 != self.frame:
            return False
        return self.join_after < t

    def _zero_at(self, edge):
        for first, value in reversed(self.zero_marks):
            if first <= edge:
                return value
        return False

    def _mark_zero(self, edge, value):
        self.zero_marks.append((edge, value))
        if len(self.zero_marks) > 8:
            del self.zero_marks[:-8]

    def _wait_over(self, edge):
        for link in self._running(edge):
            last = link.last_before(edge)
            if last is not None and last <= edge - FULL_WAIT and link.count_after(edge) >= MAX_STORED:
                return True
        return False

    def _release_lag(self, t):
        # Send the links still in lag to hunt two edges after the wait at position 0 ends
        edge = t - 2
        if not self._zero_at(edge) or not self._wait_over(edge):
            return
        for index, link in enumerate(self.links):
            if link.state != "lag" or (link.tag_zero is not None and link.tag_zero < t):
                continue
            if link.tag_zero == t:
                # A tag 0 at this edge opens the link from hunt
                link.tag_zero = None
                link.frame = None
                link.state = "open"
                link.mark(t, False)
                link.mark(t + 1, True)
            else:
                link.clear()
                link.frame = None
                link.state = "hunt"
                link.mark(t, False)
            self.log.append((t, "link %d from lag to hunt" % index))

    def _settle(self, t):
        # Decide tag 0s in lag and full-buffer arrivals once every read
        # decided before them is known
        settled = t - self.variant.readable + 1
        for index, link in enumerate(self.links):
            if link.state != "lag" or link.tag_zero is None or link.tag_zero > settled:
                continue
            arrival = link.tag_zero
            link.tag_zero = None
            # A link in lag never holds the read decided at the edge of its tag 0
            link.mark(arrival, False)
            if self._joins_from_lag(link, arrival):
                link.state = "run"
                link.joining = arrival
            else:
                link.state = "open"
                link.mark(arrival + 1, True)
        kept = []
        for index, arrival in self.suspects:
            link = self.links[index]
            if arrival > settled:
                kept.append((index, arrival))
                continue
            if not link.buffer or link.buffer[-1][0] != arrival or link.count_after(arrival) < MAX_STORED:
                continue
            if arrival + 1 in link.taken_edges:
                # The read decided one edge before takes a word, so the sample waits in the input register
                link.stored_edges[-1] = arrival + 2
                self.log.append((arrival, "hold link %d" % index))
                continue
            link.overflows = min(link.overflows + 1, 0xFF)
            link.restart(arrival)
            self.log.append((arrival, "overflow link %d" % index))
        self.suspects = kept

    def _check_wait(self, link, edge):
        if link.frame == self.frame and self.position == 0:
            return
        if not frame_later(link.frame, self.frame):
            self._to_lag(link, edge)

    def _arrive(self, index, i, q, tag, t):
        link = self.links[index]
        if link.state != "off" or self.variant.off_arrivals:
            link.last = t
            link.arrived.append(t)
        if link.state == "off":
            return
        if link.state in ("hunt", "lag"):
            if tag == 0:
                link.store((t, tag, i, q))
                if link.state == "lag":
                    link.tag_zero = t
                    self._at(t + self.variant.readable - 1)
                else:
                    link.state = "open"
                    link.mark(t + 1, True)
            return
        if link.state == "open":
            link.store((t, tag, i, q))
            link.frame = tag
            link.reached = t
            link.state = "wait"
            # The read at position 0 still waits for a link in its first cycle in wait
            link.mark(t + 2, False)
            if self._any_run():
                self._check_wait(link, t + 1)
            return
        if (link.state == "wait" and tag == 0 and len(link.buffer) == MAX_STORED - 1
                and not self._any_run()):
            # Store it for now, since a start at this edge still counts the link in wait
            link.store((t, tag, i, q))
            self.reopening.append(index)
            return
        if len(link.buffer) >= MAX_STORED:
            if link.state in ("run", "wait"):
                # A read decided up to the edge before can still take a word
                link.store((t, tag, i, q))
                self.suspects.append((index, t))
                self._at(t + self.variant.readable - 1)
                return
            link.overflows = min(link.overflows + 1, 0xFF)
            link.restart(t)
            self.log.append((t, "overflow link %d" % index))
            return
        link.store((t, tag, i, q))

    def _reopen(self, t):
        # Open the full waiting links on their tag 0 unless a start at this
        # edge has taken them out of wait
        for index in self.reopening:
            link = self.links[index]
            if link.state != "wait" or not link.buffer or link.buffer[-1][0] != t:
                continue
            sample = link.buffer[-1]
            link.clear()
            link.store(sample)
            link.state = "open"
            link.frame = None
            link.reached = None
            link.mark(t + 1, True)
            self.log.append((t, "re-open link %d" % index))
        self.reopening = []

    def _apply_enables(self, t, at_read):
        for index, link in enumerate(self.links):
            want = (self.link_enable >> index) & 1
            if want and link.state == "off":
                link.restart(t)
                crossing = {other for other, peer in enumerate(self.links) if peer.state != "off"}
                self.lane_clear[index] = (self.symbol_count, at_read, crossing)
                self.captured[index] = [None] * WORDS
                self.log.append((t, "enable link %d" % index))
            elif not want and link.state != "off":
                link.clear()
                link.state = "off"
                link.frame = None
                link.reached = None
                link.joining = None
                link.mark(t + 1, False)
                self.log.append((t, "disable link %d" % index))

    def _start_rule(self, t):
        # Count a link in wait from the second edge after its frame-number sample
        counted = [link for link in self.links if link.state == "wait" and link.reached <= t - 2]
        if not counted:
            return False
        if any(link.state == "wait" and link.reached == t - 1 for link in self.links):
            return False
        full = any(link.stored_before(t) >= MAX_STORED for link in counted)
        for link in self.links:
            if not full and link.state != "off" and link not in counted and self._delivering(link, t):
                return False

        # Pick the latest frame
        frames = {link.frame for link in counted}
        latest = [f for f in frames if not any(frame_later(g, f) for g in frames)]
        if len(latest) != 1:
            raise AmbiguousCase("no single latest frame among %s" % sorted(frames))
        start = latest[0]
        for g in frames:
            if g != start and not frame_later(start, g):
                raise AmbiguousCase("frames %d and %d are 128 apart" % (start, g))

        # Apply the start
        for link in counted:
            if link.frame == start:
                link.state = "run"
                self.log.append((t, "join link %d" % self.links.index(link)))
                continue
            last = link.buffer[-1] if link.buffer else None
            self._to_lag(link, t + 1)
            if last is not None and last[0] == t and last[1] == 0:
                # A tag 0 at the start edge is taken in lag, where it opens the link
                link.store(last)
                link.tag_zero = t
                self._at(t + self.variant.readable - 1)
        self.frame = start
        self.position = 0
        self.join_after = t
        self._mark_zero(t + 1, True)
        for link in self.links:
            if link.state == "wait" and link not in counted:
                self._check_wait(link, t + 1)
        self.first_read = t + START_DELAY + self.variant.readable
        self._at(self.first_read)
        self.log.append((t, "start at frame %d" % start))
        return True

    def _read_logic(self, t):
        if not self._any_run():
            self._start_rule(t)
            return

        # Judge the read at its decision edge
        decide = t - self.variant.readable
        running = self._running(decide)
        if self.previous_read is not None and t < self.previous_read + SLOT_CYCLES:
            return
        if t < self.first_read:
            return

        # Drop overdue links, and retry the read one cycle later
        dropped = False
        for index, link in enumerate(self.links):
            if link in running and not self._has_word(link, t) and not self._delivering(link, decide):
                link.overdue = min(link.overdue + 1, 0xFF)
                link.restart(decide)
                dropped = True
                self.log.append((t, "overdue link %d" % index))
        if dropped:
            if self._any_run():
                self._at(t + 1)
            else:
                # The start rule can hold from the edge after the drop, which is already past
                for edge in range(decide + 1, t + 1):
                    if self._start_rule(edge):
                        break
            return

        if not all(self._has_word(link, t) for link in running):
            return
        if self.position == 0 and not self._wait_over(decide):
            for link in self.links:
                if link.pending(decide) and self._delivering(link, decide):
                    return
        self._read(t)

    def _read(self, t):
        self._apply_enables(t, at_read=True)
        decide = t - self.variant.readable
        for index, link in enumerate(self.links):
            if link.state != "run" or link.joining is None:
                continue
            if link.joining > decide:
                link.state = "open"
                link.mark(link.joining + 1, True)
            else:
                self.log.append((t, "join link %d on tag 0" % index))
            link.joining = None
        if self.position == 0:
            for index, link in enumerate(self.links):
                if link.state == "wait" and link.frame == self.frame and link.reached <= t - self.variant.readable:
                    link.state = "run"
                    self.log.append((t, "join link %d" % index))
        expected = frame_tag(self.frame, self.position)
        joined = []
        samples = {}
        tags = {}
        for index, link in enumerate(self.links):
            if link.state != "run":
                continue
            _, tag, i, q = link.take(decide)
            if tag == expected:
                joined.append(index)
                samples[index] = (i, q)
                tags[index] = tag
            else:
                link.tag_errors = min(link.tag_errors + 1, 0xFFFF)
                link.restart(t)
                self.log.append((t, "tag error link %d (%d for %d)" % (index, tag, expected)))
        enabled = [index for index, link in enumerate(self.links) if link.state != "off"]
        slot = Slot(self.symbol_count, t, joined, samples, tags, enabled,
                    self.adapt_enable, self.step_shift, (self.frame, self.position))
        for lane in range(LINKS):
            slot.words_prev[lane] = list(self.captured[lane][5:])
        self.slots.append(slot)
        self.reads.append(slot)
        self.symbol_count += 1
        self.previous_read = t
        self.position += 1
        if self.position == FRAME:
            self.position = 0
            self.frame = (self.frame + 1) % 256
            self.join_after = decide
            self._mark_zero(decide + 2, True)
        elif self.position == 1:
            self._mark_zero(decide + 2, False)

        # Send links left waiting in a passed frame to lag
        for link in self.links:
            if link.state == "wait" and self._any_run():
                self._check_wait(link, max(link.reached + 1, t))

        for offset in (1, 2, 7, 10, 11, 12, 13, 15, SLOT_CYCLES):
            self._at(t + offset)

    # tap memory schedule of one slot

    def _slot_port(self, slot, t):
        cycle = t - slot.read_cycle - 3
        if cycle in (-1, 4, 10):
            words = {-1: range(5), 4: (5, 6, 7), 10: (8, 9)}[cycle]
            user = slot.n if cycle == -1 else slot.n + 1
            for word in words:
                self.snapshots.append((word, user, t))
        if cycle == -1:
            for lane in slot.enabled:
                for word in range(5):
                    self.captured[lane][word] = list(self.memory[lane][word])
                slot.words_now[lane] = [list(self.memory[lane][word]) for word in range(5)]
        elif cycle == 4:
            for lane in slot.enabled:
                for word in (5, 6, 7):
                    self.captured[lane][word] = list(self.memory[lane][word])
        elif cycle == 7:
            self._lms_write(slot.n - 2, lambda word: word not in EARLY_WORDS, t)
        elif cycle == 8:
            if self.pending_tap is not None:
                self._tap_access(self.pending_tap, t)
                self.pending_tap = None
        elif cycle == 9:
            self._lms_write(slot.n - 1, lambda word: word in EARLY_WORDS, t)
        elif cycle == 10:
            for lane in slot.enabled:
                for word in (8, 9):
                    self.captured[lane][word] = list(self.memory[lane][word])

    def _lms_write(self, n, selects, t):
        kept = []
        for update in self.pending:
            if update.n != n or not selects(update.word):
                kept.append(update)
                continue
            if update.cancelled:
                continue
            if self.links[update.lane].state == "off":
                raise AmbiguousCase("LMS update of lane %d written after it was disabled" % update.lane)
            pair = self.memory[update.lane][update.word]
            self.tap_writes.append(("lms", update.lane, update.word, update.n, t))
            for half in range(2):
                if pair[half] is None:
                    continue
                dr, di = update.delta[half]
                pair[half] = (saturate(pair[half][0] + dr, 16), saturate(pair[half][1] + di, 16))
        self.pending = kept

    # processing of one symbol

    def _history(self, lane, n, k, link):
        index = n - k
        if index < 0:
            return (0, 0)
        decision = self.decisions.get(index, {}).get(link)
        level = (0, 0) if decision is None else (remod_level(decision[0]), remod_level(decision[1]))
        cleared, at_read, crossing = self.lane_clear[lane]
        if index < cleared:
            # The decision of the last symbol before the enable may still sit
            # in a crossbar register that the lane shifts in at its first slot
            at_risk = index == cleared - 1 and (at_read or link in crossing)
            if at_risk and level != (0, 0):
                raise AmbiguousCase("lane %d joined at symbol %d next to its enable" % (lane, n))
            return (0, 0)
        return level

    def _finish_slot(self, slot):
        n = slot.n
        lanes = slot.joined
        taps = {}
        history = {}
        for lane in lanes:
            if lane not in slot.words_now:
                raise ModelError("lane %d has no tap read in slot %d" % (lane, n))
            table = {}
            for (s, k), (word, half) in TAP_WORD.items():
                if word < 5:
                    pair = slot.words_now[lane][word]
                else:
                    pair = slot.words_prev[lane][word - 5]
                table[(s, k)] = None if pair is None else pair[half]
            taps[lane] = table
            history[lane] = {}
            for s in range(SLOTS):
                for k in (1, 2, 3):
                    history[lane][(s, k)] = self._history(lane, n, k, interferer(lane, s))
        result = cancel_symbol(slot.samples, taps, history)
        self.decisions[n] = {lane: result[lane]["d"] for lane in lanes}
        for lane in lanes:
            r = result[lane]
            self.outputs.append({
                "epoch": self.epoch, "link": lane, "n": n, "time": slot.read_cycle + LATENCY,
                "tag": slot.tags[lane], "sym": (r["d"][0] << 4) | r["d"][1],
                "i": saturate(r["c2"][0], 12), "q": saturate(r["c2"][1], 12),
                "d0": r["d0"], "d1": r["d1"], "d": r["d"], "position": slot.position,
            })
        word = n % WORDS
        for lane in lanes:
            if not (slot.adapt >> lane) & 1:
                continue
            mu = (slot.steps >> (4 * lane)) & 0xF
            delta = []
            for s, k in WORD_MAP[word]:
                link = interferer(lane, s)
                if k == 0:
                    d = self.decisions[n].get(link)
                    level = (0, 0) if d is None else (remod_level(d[0]), remod_level(d[1]))
                else:
                    level = history[lane][(s, k)]
                delta.append(lms_step(result[lane]["error"], level, mu))
            self.pending.append(Update(lane, word, n, delta, slot.read_cycle + 15))


def first_user(block, word, t):
    users = [user for w, user, when in block.snapshots if w == word and when > t]
    return min(users) if users else None


def check_schedule():
    """Run two links through a short stream and check when tap writes are first used."""
    arrivals = []
    for g in range(250, 256 + 60):
        position = g % FRAME
        tag = (g // FRAME) % 256 if position == 1 else position
        for link, phase in ((0, 0), (1, 5)):
            arrivals.append((200 + 13 * (g - 250) + phase, link, 0x140, 0xEC0, tag))
    # Pause both links for 47 cycles after the twentieth joined symbol
    pause = 200 + 13 * (256 + 20 - 250) + 6
    arrivals = [(t + 47 if t > pause else t, link, i, q, tag) for t, link, i, q, tag in arrivals]
    accesses = [Access(0, 10, True, ADAPT_ENABLE, 0x3), Access(1, 60, True, STEP_SHIFT, 0)]
    for number, (slot, k) in enumerate(sorted(TAP_WORD)):
        accesses.append(Access(2 + number, 70 + 2 * number, True, tap_address(0, slot, k), 0x00400040))
        accesses.append(Access(42 + number, 70 + 2 * number + 1, True, tap_address(1, slot, k), 0x00400040))
    accesses.append(Access(82, 150, True, LINK_ENABLE, 0x3))
    probe = Block(arrivals, accesses, [], VARIANTS[0], pause + 600).run()
    last = max(slot.read_cycle for slot in probe.reads if slot.read_cycle < pause + 20)
    before = max(slot.n for slot in probe.reads if slot.read_cycle < pause + 20)
    for word in (0, 4, 5, 7, 8, 9):
        slot, k = WORD_MAP[word][1]
        accesses.append(Access(83 + word, last + 16, True, tap_address(0, slot, k), 0x01000100, landing=(3, 3)))
    block = Block(arrivals, accesses, [], VARIANTS[0], pause + 600).run()
    writes = [w for w in block.tap_writes if w[0] == "lms" and w[1] == 0]
    if len(writes) < 20:
        raise AssertionError("schedule check: only %d LMS writes" % len(writes))
    for _, lane, word, n, t in writes:
        user = first_user(block, word, t)
        if user is not None and user != n + 3:
            raise AssertionError("update of symbol %d, word %d first used by %d" % (n, word, user))
    checked = 0
    for kind, lane, word, n, t in block.tap_writes:
        if kind != "port" or t < last:
            continue
        checked += 1
        want = before + 1 if word < 5 else before + 2
        if first_user(block, word, t) != want:
            raise AssertionError("pause write of word %d first used by %s, expected %d" % (
                word, first_user(block, word, t), want))
    if checked != 6:
        raise AssertionError("schedule check: %d pause writes instead of 6" % checked)


def check_frame_boundary():
    """Link 0 at tag 5 of frame 2 and link 1 at tag 251 of frame 1 must both join at frame 3."""
    arrivals = []
    for link, now, phase in ((0, 2 * FRAME + 5, 6), (1, 1 * FRAME + 251, 0)):
        for g in range(now, now + 300):
            arrivals.append((100 + 13 * (g - now) + phase, link, 0, 0, frame_tag(g // FRAME, g % FRAME)))
    accesses = [Access(number, number, True, tap_address(lane, slot, k), 0)
                for number, (lane, (slot, k)) in enumerate((lane, tap) for lane in (0, 1) for tap in sorted(TAP_WORD))]
    accesses.append(Access(len(accesses), 90, True, LINK_ENABLE, 0x3))
    block = Block(arrivals, accesses, [], VARIANTS[0], 100 + 13 * 300).run()
    first = block.reads[0]
    if first.position != (3, 0) or sorted(first.joined) != [0, 1]:
        raise AssertionError("first read at %s with links %s" % (first.position, first.joined))

    # Link 1 goes to lag at the start and joins on its tag 0, 3 cycles before the read
    joining = 100 + 13 * (3 * FRAME - (1 * FRAME + 251))
    if first.read_cycle != joining + 3:
        raise AssertionError("held read at %d, tag 0 of link 1 at %d" % (first.read_cycle, joining))


def check_lead_256_start():
    """A link that trails by exactly 256 symbols in any phase joins at the first read, from lag on its
    tag 0, and stays joined without an overflow."""
    for delay in [-5] + list(range(SLOT_CYCLES + 1)):
        joined = [0, 1] if delay < SLOT_CYCLES else [1]
        arrivals = []
        first = 3 * FRAME + 200
        for link, lead, phase in ((0, 0, delay), (1, FRAME, 0)):
            for g in range(first + lead, first + lead + 2 * FRAME):
                arrivals.append((200 + 13 * (g - first - lead) + phase, link, 0, 0,
                                 frame_tag(g // FRAME, g % FRAME)))
        accesses = [Access(number, number, True, tap_address(lane, slot, k), 0)
                    for number, (lane, (slot, k)) in enumerate((lane, tap) for lane in (0, 1) for tap in sorted(TAP_WORD))]
        accesses.append(Access(len(accesses), 120, True, LINK_ENABLE, 0x3))
        block = Block(arrivals, accesses, [], VARIANTS[0], 200 + 13 * 2 * FRAME).run()
        read = block.reads[0]
        tag_zero = 200 + 13 * (5 * FRAME - first) + delay
        if read.position != (5, 0) or sorted(read.joined) != joined:
            raise AssertionError("delay %d: first read at %s with links %s" % (delay, read.position, read.joined))
        if any(text.startswith("overflow") for _, text in block.log):
            raise AssertionError("delay %d: the leading link overflows" % delay)
        if read.read_cycle != min(tag_zero, tag_zero - delay + SLOT_CYCLES - 1) + 3:
            raise AssertionError("delay %d: read at %d, tag 0 of link 0 at %d" % (delay, read.read_cycle, tag_zero))
        last = max(t for t, link, *_ in arrivals if link == 0)
        short = [slot.n for slot in block.reads if slot.read_cycle <= last and sorted(slot.joined) != joined]
        if short:
            raise AssertionError("delay %d: symbol %d read without link 0" % (delay, short[0]))


def two_link_start(streams, end):
    accesses = [Access(number, number, True, tap_address(lane, slot, k), 0)
                for number, (lane, (slot, k)) in enumerate((lane, tap) for lane in (0, 1) for tap in sorted(TAP_WORD))]
    accesses.append(Access(len(accesses), 120, True, LINK_ENABLE, 0x3))
    arrivals = sorted((t, link, 0, 0, frame_tag(g // FRAME, g % FRAME)) for link, samples in streams.items()
                      for t, g in samples)
    return Block(arrivals, accesses, [], VARIANTS[0], end).run()


def check_reopen_start():
    """Link 0 waits from its tag 0 while link 1, which missed that tag 0 and leads by 1 to 12 cycles,
    still hunts. Link 0 re-opens on its next tag 0 and both join at the first read."""
    first = 5 * FRAME
    for lead in (1, 12):
        streams = {0: [(200 + 13 * k, first + k) for k in range(FRAME + 20)],
                   1: [(213 - lead + 13 * k, first + 1 + k) for k in range(FRAME + 20)]}
        block = two_link_start(streams, 200 + 13 * (FRAME + 30))
        read = block.reads[0]
        if read.position != (6, 0) or sorted(read.joined) != [0, 1]:
            raise AssertionError("lead %d: first read at %s with links %s" % (lead, read.position, read.joined))
        if read.read_cycle != 200 + 13 * (FRAME + 1) + 7:
            raise AssertionError("lead %d: first read at %d" % (lead, read.read_cycle))
        events = [text for _, text in block.log if text.startswith(("re-open", "overflow"))]
        if events != ["re-open link 0"]:
            raise AssertionError("lead %d: events %s" % (lead, events))


def check_lag_after_start():
    """Link 0 waits with the frame before the start, full, and its tag 0 comes 2 edges before to
    2 edges after the start. It re-opens, opens from lag or joins from lag, and is in the first read."""
    origin = 4 * FRAME + 250
    for skew in range(-2, 3):
        lead = 15 + skew
        streams = {0: [(200 + 13 * (g - origin), g) for g in range(origin, 6 * FRAME + 20)],
                   1: [(200 + 13 * (g - origin) - lead, g) for g in range(5 * FRAME + 1, 6 * FRAME + 20)]}
        block = two_link_start(streams, 200 + 13 * (6 * FRAME + 30 - origin))
        read = block.reads[0]
        tag_zero = 200 + 13 * (6 * FRAME - origin)
        start = tag_zero - lead + 15
        starts = [t for t, text in block.log if text.startswith("start")]
        if read.position != (6, 0) or sorted(read.joined) != [0, 1]:
            raise AssertionError("skew %d: first read at %s with links %s" % (skew, read.position, read.joined))
        if skew >= 0 and starts != [start]:
            raise AssertionError("skew %d: start at %s, expected %d" % (skew, starts, start))
        if skew < 0 and starts != [tag_zero + 15]:
            raise AssertionError("skew %d: start at %s after the re-open" % (skew, starts))


def check_start_timing():
    """The first read comes 7 cycles after the frame-number sample of the last link."""
    arrivals = []
    for link, phase in ((0, 0), (1, 5)):
        for g in range(FRAME - 6, FRAME + 20):
            arrivals.append((200 + 13 * (g - FRAME + 6) + phase, link, 0, 0, frame_tag(g // FRAME, g % FRAME)))
    accesses = [Access(number, number, True, tap_address(lane, slot, k), 0)
                for number, (lane, (slot, k)) in enumerate((lane, tap) for lane in (0, 1) for tap in sorted(TAP_WORD))]
    accesses.append(Access(len(accesses), 120, True, LINK_ENABLE, 0x3))
    block = Block(arrivals, accesses, [], VARIANTS[0], 200 + 13 * 30).run()
    last = 200 + 13 * 7 + 5
    if block.reads[0].read_cycle != last + 7:
        raise AssertionError("first read at %d, last frame number at %d" % (block.reads[0].read_cycle, last))


def self_check(verbose=True):
    def say(text):
        if verbose:
            print("model check: " + text, flush=True)

    def expect(name, got, want):
        if got != want:
            raise AssertionError("%s: got %r, expected %r" % (name, got, want))

    say("slicer boundaries")
    for value, index in [(-5000, 0), (-1025, 0), (-1024, 0), (-897, 0), (-896, 1),
                         (-1, 7), (0, 8), (127, 8), (128, 9), (895, 14), (896, 15),
                         (2047, 15), (70000, 15)]:
        expect("slice(%d)" % value, slice_index(value), index)
    for index in range(16):
        expect("slice(level %d)" % index, slice_index(sample_level(index)), index)
        expect("slice(level %d + 63)" % index, slice_index(sample_level(index) + 63), index)
        expect("level %d" % index, sample_level(index), 64 * remod_level(index))

    say("interference rounding")
    for acc, value in [(0, 0), (127, 0), (128, 1), (383, 1), (384, 2), (-128, 0),
                       (-129, -1), (-384, -1), (-385, -2)]:
        expect("round(%d)" % acc, round_interference(acc), value)

    say("LMS step")
    expect("lms mu 4", lms_step((10, -3), (15, -1), 4), (10, -2))
    expect("lms mu 0", lms_step((10, -3), (15, -1), 0), (153, -35))
    expect("lms mu 1", lms_step((-1, 0), (1, 1), 1), (0, 1))
    expect("lms mu 1 neg", lms_step((-3, 0), (1, 1), 1), (-1, 2))

    say("tap word map and addresses")
    expect("taps mapped", sorted(TAP_WORD), [(s, k) for s in range(SLOTS) for k in range(DELAYS)])
    expect("tap address", tap_address(2, 4, 3), 0x53)
    expect("tap decode", decode_tap_address(0x53), (2, 4, 3))
    expect("unused tap address", decode_tap_address(2 * 32 + 20), None)
    expect("tap pack", tap_pack((-2, 3)), 0xFFFE0003)
    expect("tap unpack", tap_unpack(0xFFFE0003), (-2, 3))

    say("one symbol with one tap")
    # Lane 1 hears link 0 through h(1,0,0) = 0.25 (4096); link 0 sends level
    # index (12, 3), so L = (9, -9) and the interference is 64 * 0.25 * L.
    taps = {1: {(s, k): (0, 0) for s in range(SLOTS) for k in range(DELAYS)},
            0: {(s, k): (0, 0) for s in range(SLOTS) for k in range(DELAYS)}}
    taps[1][(0, 0)] = (4096, 0)
    samples = {0: (sample_level(12), sample_level(3)), 1: (sample_level(5) + 144, sample_level(10) - 144)}
    history = {1: {}, 0: {}}
    result = cancel_symbol(samples, taps, history)
    expect("lane 1 d0", result[1]["d0"], (6, 9))
    expect("lane 1 c1", result[1]["c1"], (sample_level(5), sample_level(10)))
    expect("lane 1 d", result[1]["d"], (5, 10))
    expect("lane 1 error", result[1]["error"], (0, 0))
    expect("lane 0 d", result[0]["d"], (12, 3))

    say("tap schedule offsets")
    check_schedule()

    say("two links ten symbols apart around a frame boundary")
    check_frame_boundary()

    say("start and join timing")
    check_start_timing()

    say("re-open for links that missed their tag 0")
    check_reopen_start()

    say("tag 0 around a start that sends a link to lag")
    check_lag_after_start()

    say("start with a lead of 256 symbols")
    check_lead_256_start()

    say("alignment tag rule")
    expect("tag pos 1", frame_tag(7, 1), 7)
    expect("tag pos 0", frame_tag(7, 0), 0)
    expect("frame later", (frame_later(1, 255), frame_later(255, 1), frame_later(5, 5)), (True, False, False))
    say("passed")


if __name__ == "__main__":
    self_check()
