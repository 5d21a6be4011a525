"""Reference model of Parsnip-CDU: partition filter, cluster builder, top
filing and road extraction.

The model steps in core cycles. Where the interface leaves a latency open
(hit crossing, lane retirement, cluster path, seed decode) it takes the
values of a Timing object, so a caller can run one stimulus under an early
and a late timing and treat any difference in the results as a case that
the stimulus must avoid or accept both ways.
"""

from dataclasses import dataclass, field
import heapq
import json
import math
import os

DESIGN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "designs", "cdu_top.json")


class ClockError(Exception):
    pass


def design_period(path=DESIGN, port="clk_core"):
    """A clock's period_ns from the design description, which the clocks file sets"""
    try:
        clocks = {c.get("port"): c for c in json.load(open(path)).get("clocks", [])}
        period = float(clocks[port]["period_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ClockError(f"{path}: no period_ns for {port} ({error})")
    if not 1.0 < period < 100.0:
        raise ClockError(f"{path}: {port} period_ns {period} is out of range")
    return period


# clk_bx and its phase in the testbench; the core clock's first rising edge
# comes half a period after time zero
BX_NS = 24.95
BX_PHASE_NS = 3.1
CORE_NS = design_period()
CORE_PHASE_NS = CORE_NS / 2

# RETIRE_WAIT's reset value, 1,112 ns at 8.00 ns
DEFAULT_WAIT = 139

TUBES = 128
LANE_ENTRIES = 48
OPEN_CLUSTERS = 4
CLUSTER_HITS = 8
SLOTS = 64
SLOT_ENTRIES = 16
ROAD_ENTRIES = 14
IDLE_LIMIT = 1024
SWEEP_ROUND = 2 * TUBES + 8

PART_DEFAULTS = {0x01: 512, 0x02: 960, 0x03: 64, 0x04: DEFAULT_WAIT, 0x05: 0}
PART_WIDTHS = {0x01: 11, 0x02: 11, 0x03: 11, 0x04: 8, 0x05: 10}
PART_COUNTERS = {
    0x10: "HITS_RECEIVED", 0x11: "PARITY_ERRORS", 0x12: "AFTERPULSES",
    0x13: "DELTA_RAYS", 0x14: "NO_PARTNER", 0x15: "HITS_LOST",
    0x16: "SURVIVORS",
}
TOP_COUNTERS = {
    0x10: "SEEDS_ACCEPTED", 0x11: "STALE_ANSWERS", 0x12: "WORDS_FILED",
    0x13: "WORDS_OLD", 0x14: "WORDS_OVERFLOW", 0x15: "CONFIG_ERRORS",
}

ANSWER_ROAD, ANSWER_WRITE, ANSWER_READ, ANSWER_ERROR = 0, 1, 2, 3


# word formats

# Hit words carry odd parity: the 32 bits of a good word XOR to 1. Release
# 1.0 checks even parity, which PARITY = "even" models.
PARITY = "odd"


def parity_good(word):
    ones = bin(word & 0xFFFFFFFF).count("1") & 1
    return ones == (1 if PARITY == "odd" else 0)


def hit_word(layer, tube, time, tot, bad_parity=False):
    word = (layer & 3) << 29 | (tube & 31) << 24 | (time & 0xFFFF) << 8 | (tot & 0xFF)
    if parity_good(word) == bad_parity:
        word |= 1 << 31
    return word


def seed_road(bx, tag=0, road=0):
    return (tag & 63) << 24 | (bx & 2047) << 13 | (road & 0x1FFF)


def seed_config(kind, target, addr, data=0):
    return (kind & 3) << 30 | (target & 7) << 27 | (addr & 0xFF) << 19 | (data & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed11(value):
    value &= 0x7FF
    return value - 0x800 if value & 0x400 else value


def mean_timer(time_a, time_b, max_drift):
    t0 = (time_a + ((signed16(time_b - time_a) - max_drift) >> 1)) & 0xFFFF
    return t0 >> 5


def cluster_word(part, number, layer, tube, time, clu_bx, code, index):
    drift = (time - 32 * clu_bx) & 0x7FF
    return ((part & 3) << 30 | (number & 15) << 26 | (layer & 3) << 24
            | (tube & 31) << 19 | drift << 8 | (code & 31) << 3 | (index & 7))


# timing

@dataclass
class Timing:
    """Latencies in core cycles that the interface leaves open."""
    name: str = "early"
    hit_cdc: int = 0          # beyond the crossing's own latency, before the read phase
    retire_extra: int = 0     # beyond RETIRE_WAIT + 2
    cluster_path: int = 2     # survivor to the filer
    seed_decode: int = 3      # offer to descriptor read or register access
    config_extra: int = 2     # register bus, beyond the decode
    bx_reset_sync: int = 2    # BX edges ignored after rst_bx_n rises
    core_handshake_bx: int = 6  # BX edges after a core reset that drop hits
    bx_handshake_bx: int = 5  # the same after those that a BX reset ignores
    road_gap: int = 8         # cycles from one road seed's acceptance to the next
    config_gap: int = 8       # the same after a register access
    release_ready: int = 4    # seed_ready after rst_core_n rises


def handshake_edges(core_ns, bx_ns=BX_NS):
    """clk_bx edges whose hits the clear handshake drops, counted after a
    core reset's reference edge and after a BX reset's first edge.

    The chain from the request to the last dropped hit is counted in clk_bx
    edges, apart from the core side's answer to the pointer's zero: it
    sees the zero two core edges later and drops the request at the next,
    within three core periods. A late timing adds an edge at every
    synchronizer and a whole core period on every crossing path, so that
    answer takes up to five core periods."""
    first_edge = math.ceil(3 * core_ns / bx_ns)
    late = math.ceil(5 * core_ns / bx_ns)
    return {
        # pointer already at zero: opens on the answer, drop taken at the next edge
        "core_early": 6,
        "bx_early": 5,
        # every synchronizer at its first edge, pointer moved since the last clear
        "core_simulation": (8, 8 + first_edge),
        "bx_simulation": (7, 7 + first_edge - 1),
        # every synchronizer an edge late and every path at its bound
        "core_late": 12 + late,
        "bx_late": 12 + late,
    }


def timings(core_ns):
    edges = handshake_edges(core_ns)
    early = Timing(core_handshake_bx=edges["core_early"], bx_handshake_bx=edges["bx_early"])
    # The late crossing is six cycles behind the early one, an even count so
    # that both keep the read phase and give every spacing alike.
    late = Timing(name="late", hit_cdc=6, retire_extra=3, cluster_path=14,
                  seed_decode=10, config_extra=14, core_handshake_bx=edges["core_late"],
                  bx_handshake_bx=edges["bx_late"], road_gap=9, config_gap=28, release_ready=8)
    return early, late


EARLY, LATE = timings(CORE_NS)


def set_core_period(core_ns):
    """Runs the model at the core period of one testbench run, which its
    plusargs give; the default is the design's clock"""
    global CORE_NS, CORE_PHASE_NS, EARLY, LATE
    CORE_NS = core_ns
    CORE_PHASE_NS = core_ns / 2
    EARLY, LATE = timings(core_ns)


def cycles(ns):
    """Core cycles nearest to a time"""
    return round(ns / CORE_NS)


def seed_times(stim, timing):
    """Cycle at which each seed is decoded, with each seed waiting for the
    one before it and for the end of any core reset."""
    windows = []
    for cycle, offset, length in stim.core_resets:
        windows.append((cycle, cycle + math.ceil((offset + length) / CORE_NS) + timing.release_ready))
    times = []
    free = 0
    for cycle, word, flags in stim.seeds:
        start = max(cycle, free)
        for low, high in windows:
            if low <= start < high:
                start = high
        times.append(start + timing.seed_decode)
        gap = timing.road_gap if word >> 30 == 0 else timing.config_gap
        free = start + gap
    return times


# The testbench asserts rst_core_n at 60 ns and releases it at the eighth
# falling core edge after that.
BENCH_RESET_NS = 60.0
BENCH_RESET_EDGES = 8


def core_edge_after(ns):
    """First core edge strictly after a time, as a flop sees a signal that
    changes with its clock"""
    return (round(ns * 1000) - round(CORE_PHASE_NS * 1000)) // round(CORE_NS * 1000) + 1


def bench_release_ns():
    first = math.floor(BENCH_RESET_NS / CORE_NS) + 1
    return (first + BENCH_RESET_EDGES - 1) * CORE_NS


def phase_edge(release_ns):
    """Core edge at which a partition's core reset synchronizer releases,
    the second after rst_core_n rises. The read phase is held low there and
    toggles from the next edge, so the hit FIFO is read at the edges 2, 4,
    6, ... after it."""
    return core_edge_after(release_ns) + 1


def phase_edges(stim):
    """The phase edge of the testbench's own reset and of each core reset"""
    edges = [phase_edge(bench_release_ns())]
    for cycle, offset, length in stim.core_resets:
        edges.append(phase_edge(cycle * CORE_NS + offset + length))
    return sorted(edges)


def on_phase(cycle, edges):
    """First arrival cycle from `cycle` on that the read phase allows. A
    word arrives two edges before the edge that reads it, so arrivals keep
    the parity of the phase edge of the latest core reset."""
    reference = max([e for e in edges if e <= cycle], default=edges[0])
    return cycle + ((cycle - reference) & 1)


def arrival_cycle(bx, edges, timing, shift_ns=0.0):
    """Arrival cycle of the hit that the port register takes at clk_bx edge
    bx. It is written into the FIFO at the next clk_bx edge, the write
    pointer's synchronizer takes it at the two core edges after that, and
    the word is read at the next edge of the read phase, two edges after
    its arrival cycle."""
    written = (bx + 1) * BX_NS + BX_PHASE_NS + shift_ns
    return on_phase(core_edge_after(written) + timing.hit_cdc, edges)


def latest_arrival(timing):
    """Most core cycles from bx_edge_cycle(bx) to the hit's arrival"""
    return math.ceil(BX_NS / CORE_NS) + timing.hit_cdc + 1


def bx_edge_cycle(bx):
    """First core edge at or after the clk_bx edge of index bx."""
    t = bx * BX_NS + BX_PHASE_NS
    return math.ceil((t - CORE_PHASE_NS) / CORE_NS)


def bx_at_cycle(cycle):
    """Index of the last clk_bx edge before core edge `cycle`."""
    t = cycle * CORE_NS + CORE_PHASE_NS
    return math.floor((t - BX_PHASE_NS) / BX_NS)


def reset_windows(stim, timing):
    """Crossing edges whose hits the resets drop, as [first, last] of each
    BX reset and of each core reset. Either reset closes reading, and it
    opens again only after a whole clear handshake from the later release,
    so a BX reset during a core reset's window moves its end. A reset whose
    first edge lies in a window that the case states itself is left to that
    window."""
    bx_windows = []
    for bx, edges in stim.bx_resets:
        if any(low <= bx <= high for low, high, part in stim.stated_drops):
            continue
        bx_windows.append((bx, bx + edges + timing.bx_reset_sync + timing.bx_handshake_bx))
    core_windows = []
    for cycle, offset, length in stim.core_resets:
        first = bx_at_cycle(cycle) - 1
        if any(low <= first <= high for low, high, part in stim.stated_drops):
            continue
        stop = cycle + math.ceil((offset + length) / CORE_NS) + 1
        last = bx_at_cycle(stop) + timing.core_handshake_bx
        for bx, edges in stim.bx_resets:
            if bx <= last and bx + edges >= first:
                last = max(last, bx + edges + timing.bx_reset_sync + timing.bx_handshake_bx)
        core_windows.append((first, last))
    return bx_windows, core_windows


# partition

@dataclass
class Newest:
    time: int
    stale_since: int = None
    maybe_cleared: bool = False


@dataclass
class Entry:
    arrival: int
    order: int
    layer: int
    tube: int
    time: int
    code: int
    threshold: int
    wait: int
    due: int
    partnered: bool = False
    delta: bool = False
    first_partner: int = None
    ambiguous: bool = False


@dataclass
class Cluster:
    number: int
    first_time: int
    tube_low: int
    tube_high: int
    count: int
    last_join: int
    clu_bx: int


class Partition:
    def __init__(self, index, timing, notes):
        self.index = index
        self.timing = timing
        self.notes = notes
        self.reset()

    def reset(self):
        self.regs = dict(PART_DEFAULTS)
        self.threshold = [8] * 32
        self.counters = {name: 0 for name in PART_COUNTERS.values()}
        self.newest = [None] * TUBES
        self.latest_time = None
        self.last_arrival = None
        self.pending = []
        self.order = 0
        self.clusters = []
        self.opened = 0
        self.history = [[] for _ in range(TUBES)]

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def note(self, cycle, text):
        self.notes.append((cycle, f"part{self.index}: {text}"))

    def read(self, addr):
        if addr in self.regs and addr != 0x05:
            return self.regs[addr]
        if addr == 0x05:
            return self.regs[0x05]
        if addr in PART_COUNTERS:
            return self.counters[PART_COUNTERS[addr]]
        if 0x20 <= addr <= 0x3F:
            return self.threshold[addr - 0x20]
        if addr == 0x06:
            bank = self.regs[0x05]
            layer, tube, slot = bank >> 8 & 3, bank >> 3 & 31, bank & 7
            return ("bank", layer * 32 + tube, slot)
        return 0

    def write(self, addr, data):
        if addr in PART_WIDTHS:
            self.regs[addr] = data & ((1 << PART_WIDTHS[addr]) - 1)
        elif addr in PART_COUNTERS:
            self.counters[PART_COUNTERS[addr]] = 0
        elif 0x20 <= addr <= 0x3F:
            self.threshold[addr - 0x20] = data & 31

    # after-pulse state ages out through the sweep and the idle clear
    def age_out(self, cycle):
        if self.last_arrival is not None and cycle - self.last_arrival >= IDLE_LIMIT:
            if any(n is not None for n in self.newest):
                if abs(cycle - self.last_arrival - IDLE_LIMIT) < 40:
                    self.note(cycle, "idle clear near an arrival")
            self.newest = [None] * TUBES

    def arrive(self, cycle, word, emit):
        self.age_out(cycle)
        self.count("HITS_RECEIVED")
        if not parity_good(word):
            self.count("PARITY_ERRORS")
            return
        layer = word >> 29 & 3
        tube = word >> 24 & 31
        time = word >> 8 & 0xFFFF
        code = word >> 3 & 31
        key = layer * 32 + tube
        self.last_arrival = cycle

        # The sweep clears a newest hit whose leading-time bits [15:11] lie two
        # to fifteen periods behind the latest arrival's, modulo 32. Between
        # arrivals that test is fixed, so each tube keeps the cycle from which
        # it has held. Once it has held for a whole round the tube is cleared;
        # a shorter spell leaves the tube cleared or not, and an after-pulse
        # test that depends on it is open.
        newest = self.newest[key]
        if newest is not None and newest.stale_since is not None and cycle - newest.stale_since > SWEEP_ROUND:
            newest = None
        afterpulse = newest is not None and (time - newest.time) & 0xFFFF < self.regs[0x01]
        if afterpulse and (newest.stale_since is not None or newest.maybe_cleared):
            self.note(cycle, f"tube {key} may be swept, after-pulse test open")
        if not afterpulse:
            self.newest[key] = Newest(time)
        self.latest_time = time
        for other in range(TUBES):
            entry = self.newest[other]
            if entry is None:
                continue
            stale = 2 <= ((time >> 11) - (entry.time >> 11)) & 31 <= 15
            if stale and entry.stale_since is None:
                entry.stale_since = cycle
            elif not stale and entry.stale_since is not None:
                if cycle - entry.stale_since > SWEEP_ROUND:
                    self.newest[other] = None
                else:
                    entry.stale_since = None
                    entry.maybe_cleared = True
        if afterpulse:
            self.count("AFTERPULSES")
            return
        self.history[key].append((time & 0x7FF) << 5 | code)

        # An entry that an older one holds past its own due cycle stays in
        # its lane, so it is compared for certain.
        wait = self.regs[0x04]
        held = self.held(cycle)
        live = [e for e in self.pending if cycle - e.arrival <= e.wait + 1 or e.order in held]
        for e in self.pending:
            if (cycle - e.arrival in (e.wait + 1, e.wait + 2) and e.order not in held
                    and self.pair_matters(e, layer, tube, time)):
                self.note(cycle, f"hit {key} meets an entry at the edge of the compare window")
        if len(self.pending) >= LANE_ENTRIES:
            self.count("HITS_LOST")
            return

        due = cycle + wait + 2 + self.timing.retire_extra
        entry = Entry(cycle, self.order, layer, tube, time, code, self.threshold[tube], wait, due)
        self.order += 1
        max_drift = self.regs[0x02]
        window = self.regs[0x03]
        partners = []
        for e in live:
            dt = abs(signed16(time - e.time))
            if abs(e.layer - layer) == 1 and abs(e.tube - tube) <= 1 and dt <= max_drift:
                partners.append(e)
                e.partnered = True
                if e.first_partner is None:
                    e.first_partner = time
            if e.layer == layer and abs(e.tube - tube) == 1 and abs(signed16(time - e.time)) <= window:
                if e.code >= e.threshold and code < entry.threshold:
                    entry.delta = True
                if code >= entry.threshold and e.code < e.threshold:
                    e.delta = True
        if partners:
            entry.partnered = True
            entry.first_partner = partners[0].time
            if len({p.time for p in partners}) > 1:
                entry.ambiguous = True
                self.note(cycle, f"hit {key} partners several pending hits")
        self.pending.append(entry)

    def pair_matters(self, e, layer, tube, time):
        dt = abs(signed16(time - e.time))
        partner = abs(e.layer - layer) == 1 and abs(e.tube - tube) <= 1 and dt <= self.regs[0x02] + 8
        delta = e.layer == layer and abs(e.tube - tube) == 1 and dt <= self.regs[0x03] + 8
        return partner or delta

    def held(self, cycle):
        """Orders of the pending entries that an older entry keeps in their
        lanes at this cycle. Both are judged by the interface's RETIRE_WAIT
        + 2, without the timing's extra cycles, which delay every entry
        alike."""
        for k, e in enumerate(self.pending):
            if cycle < e.arrival + e.wait + 2:
                return {later.order for later in self.pending[k + 1:]}
        return set()

    def step(self, cycle, emit):
        """Retire entries and age clusters at this cycle. Each entry keeps
        the wait in force at its entry, and none leaves before an older one."""
        ready = []
        while len(ready) < len(self.pending) and cycle >= self.pending[len(ready)].due:
            ready.append(self.pending[len(ready)])
        if ready:
            self.pending = self.pending[len(ready):]
        for e in ready:
            if e.delta:
                self.count("DELTA_RAYS")
            elif not e.partnered:
                self.count("NO_PARTNER")
            else:
                self.survivor(cycle, e, emit)
        self.close_idle(cycle)

    def close_idle(self, cycle):
        wait = self.regs[0x04]
        kept = []
        for c in self.clusters:
            if cycle - c.last_join >= wait + 2:
                continue
            kept.append(c)
        self.clusters = kept

    def accepts(self, c, e):
        return c.tube_low - 2 <= e.tube <= c.tube_high + 2 and abs(signed16(e.time - c.first_time)) <= self.regs[0x02]

    def survivor(self, cycle, e, emit):
        self.close_idle(cycle)
        wait = self.regs[0x04]
        max_drift = self.regs[0x02]
        # A cluster at its closing edge matters only if the survivor could
        # join it, or if the survivor opens a cluster while four are open
        # and another is the oldest, which would be closed early instead.
        joins = [self.accepts(c, e) for c in self.clusters]
        full = len(self.clusters) == OPEN_CLUSTERS and not any(joins)
        for k, c in enumerate(self.clusters):
            if cycle - c.last_join in (wait + 1, wait + 2) and (joins[k] or (full and k > 0)):
                self.note(cycle, "survivor at a cluster's closing edge")
        self.count("SURVIVORS")
        for c in self.clusters:
            if self.accepts(c, e):
                index = c.count
                c.count += 1
                c.tube_low = min(c.tube_low, e.tube)
                c.tube_high = max(c.tube_high, e.tube)
                c.last_join = cycle
                emit(cycle, c.clu_bx, cluster_word(0, c.number, e.layer, e.tube, e.time, c.clu_bx, e.code, index))
                if c.count == CLUSTER_HITS:
                    self.clusters.remove(c)
                return
        if len(self.clusters) == OPEN_CLUSTERS:
            self.clusters.pop(0)
        clu_bx = mean_timer(e.time, e.first_partner, max_drift)
        c = Cluster(self.opened & 15, e.time, e.tube, e.tube, 1, cycle, clu_bx)
        self.opened += 1
        self.clusters.append(c)
        emit(cycle, clu_bx, cluster_word(0, c.number, e.layer, e.tube, e.time, clu_bx, e.code, 0))


# top

class Top:
    def __init__(self, timing, notes):
        self.timing = timing
        self.notes = notes
        self.reset()

    def reset(self):
        self.counters = {name: 0 for name in TOP_COUNTERS.values()}
        self.newest = None
        self.slots = [None] * SLOTS      # dict(bx, count, overflow, entries)
        self.last_filed = None
        self.slot_log = [[] for _ in range(SLOTS)]
        self.swept = [None] * SLOTS

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def sweep(self, cycle):
        if self.last_filed is not None and cycle - self.last_filed >= IDLE_LIMIT:
            self.slots = [None] * SLOTS
            self.newest = None
            self.last_filed = None
            for s in range(SLOTS):
                self.slot_log[s].append((cycle, None))
        if self.newest is None:
            return
        for s in range(SLOTS):
            slot = self.slots[s]
            if slot is not None and 64 <= (self.newest - slot["bx"]) & 0x7FF <= 1023:
                self.swept[s] = (cycle, slot["bx"])
                self.slots[s] = None
                self.slot_log[s].append((cycle, None))

    def file(self, cycle, clu_bx, word):
        if self.newest is None:
            self.newest = clu_bx
        behind = (self.newest - clu_bx) & 0x7FF
        if 64 <= behind <= 1023:
            self.count("WORDS_OLD")
            return
        if behind >= 1024:
            self.newest = clu_bx
        self.sweep(cycle)
        s = clu_bx & 63
        slot = self.slots[s]
        if slot is not None and slot["bx"] == clu_bx:
            if slot["count"] < SLOT_ENTRIES:
                slot["entries"].append(word)
                slot["count"] += 1
                self.count("WORDS_FILED")
                self.last_filed = cycle
            else:
                slot["overflow"] = True
                slot["dropped"].append(word)
                self.count("WORDS_OVERFLOW")
        elif slot is None or signed11(slot["bx"] - clu_bx) < 0:
            self.slots[s] = {"bx": clu_bx, "count": 1, "overflow": False, "entries": [word], "dropped": []}
            self.count("WORDS_FILED")
            self.last_filed = cycle
        else:
            self.count("WORDS_OLD")
            return
        self.slot_log[s].append((cycle, dict(self.slots[s], entries=list(self.slots[s]["entries"]),
                                             dropped=list(self.slots[s]["dropped"]))))

    def road(self, cycle, bx):
        # The RTL's sweep visits one slot per cycle, so it clears a stale
        # slot up to a round of 64 cycles after the model does. A slot that
        # a newer word has restarted since is stale for the old crossing
        # whenever the sweep comes.
        swept = self.swept[bx & 63]
        if swept is not None and swept[1] == bx and cycle - swept[0] < SLOTS and self.slots[bx & 63] is None:
            self.notes.append((cycle, f"top: seed for crossing {bx} meets the sweep's round"))
        slot = self.slots[bx & 63]
        if slot is None or slot["bx"] != bx:
            self.count("STALE_ANSWERS")
            return {"stale": True, "count": 0, "overflow": False, "entries": [], "dropped": []}
        return {"stale": False, "count": slot["count"], "overflow": slot["overflow"],
                "entries": list(slot["entries"]), "dropped": list(slot["dropped"])}


# whole design

@dataclass
class Stimulus:
    hits: list = field(default_factory=list)        # (bx, part, word)
    seeds: list = field(default_factory=list)       # (cycle, word, flags)
    bx_resets: list = field(default_factory=list)   # (bx, edges)
    core_resets: list = field(default_factory=list)  # (cycle, offset_ns, length_ns)
    stated_drops: list = field(default_factory=list)  # (first, last, part), at both timings
    end_cycle: int = 0


class Design:
    """Runs a stimulus and returns the answers in seed order."""

    def __init__(self, timing=EARLY):
        self.timing = timing
        self.notes = []
        self.parts = [Partition(p, timing, self.notes) for p in range(4)]
        self.top = Top(timing, self.notes)
        self.answers = []
        self.in_flight = []
        self.word_log = []

    def run(self, stim, auto_seed=None):
        t = self.timing
        events = []

        # hits at their arrival cycle, unless a reset drops them
        bx_reset_windows, core_windows = reset_windows(stim, t)
        phases = phase_edges(stim)
        for bx, part, word in stim.hits:
            if any(lo <= bx <= hi for lo, hi in bx_reset_windows):
                continue
            if any(lo <= bx <= hi and p == part for lo, hi, p in stim.stated_drops):
                continue
            dropped = False
            for first, last in core_windows:
                if first <= bx <= last:
                    dropped = True
            if dropped:
                continue
            events.append((arrival_cycle(bx, phases, t), 1, part, word))
        for cycle, offset, length in stim.core_resets:
            events.append((cycle, 0, -1, None))
        for index, when in enumerate(seed_times(stim, t)):
            events.append((when, 3, index, stim.seeds[index][1]))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        pending_words = []
        end = max([e[0] for e in events] + [stim.end_cycle]) + 600
        ei = 0
        config_busy_until = -1
        for cycle in range(0, end):
            while ei < len(events) and events[ei][0] <= cycle:
                when, kind, index, word = events[ei]
                ei += 1
                if kind == 0:
                    for p in self.parts:
                        p.reset()
                    self.top.reset()
                    pending_words = []
                    self.answers.append(("reset", cycle))
                elif kind == 1:
                    self.parts[index].arrive(cycle, word, None)
                elif kind == 3:
                    self.seed(cycle, word, stim.seeds[index][2], index)

            for p in self.parts:
                def emit(c, clu_bx, w, part=p.index):
                    heapq.heappush(pending_words, (c + t.cluster_path, part, len(self.word_log), clu_bx,
                                                   w | part << 30))
                    self.word_log.append((c, part, clu_bx, w | part << 30))
                p.step(cycle, emit)
            while pending_words and pending_words[0][0] <= cycle:
                _, part, _, clu_bx, w = heapq.heappop(pending_words)
                self.top.file(cycle, clu_bx, w)
            self.top.sweep(cycle)
        return self.answers

    def seed(self, cycle, word, flags, index):
        kind = word >> 30 & 3
        if kind == 0:
            bx = word >> 13 & 2047
            self.top.count("SEEDS_ACCEPTED")
            if flags & 1:
                self.answers.append(("auto", index, word, None, cycle))
                return
            road = self.top.road(cycle, bx)
            self.answers.append(("road", index, word, road, cycle))
            return
        target = word >> 27 & 7
        addr = word >> 19 & 0xFF
        data = word & 0xFFFF
        if kind == 3 or target > 4:
            self.top.count("CONFIG_ERRORS")
            self.answers.append(("error", index, word, None, cycle))
            return
        if kind == 1:
            if target == 4:
                if addr in TOP_COUNTERS:
                    self.top.counters[TOP_COUNTERS[addr]] = 0
            else:
                self.parts[target].write(addr, data)
            self.answers.append(("write", index, word, None, cycle))
            return
        if target == 4:
            value = self.top.counters[TOP_COUNTERS[addr]] if addr in TOP_COUNTERS else 0
        else:
            value = self.parts[target].read(addr)
            if isinstance(value, tuple) and value[0] == "bank":
                value = self.bank_value(target, value[1], value[2])
        self.answers.append(("read", index, word, value, cycle))

    def bank_value(self, part, key, slot):
        history = self.parts[part].history[key]
        return ("bank", list(history))


def header(seed, answer, road=None, rdata=0):
    """Road packet header as a 64-bit integer."""
    value = seed << 32 | answer << 30 | (rdata & 0xFFFF)
    if road is not None and answer == ANSWER_ROAD:
        count = road["count"]
        stale = 1 if road["stale"] else 0
        truncated = 1 if count > ROAD_ENTRIES else 0
        overflow = 1 if road["overflow"] else 0
        carried = min(count, ROAD_ENTRIES)
        value |= stale << 29 | truncated << 28 | overflow << 27 | count << 22 | carried << 18
    return value
