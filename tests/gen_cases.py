#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected road packets to tests/cases/."""

import argparse
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cdu_model as m  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# seed flags, as the testbench reads them
AUTO = 0x01
LOST_FIGURE = 0x02
MEASURE = 0x04

# record flags
REC_ALT = 0x01
REC_LOOSE = 0x02
REC_RANGE = 0x04
REC_SET = 0x08

# control operations
OP_READY_LOW = 1
OP_CORE_RESET = 2
OP_READY_RANDOM = 3
OP_END = 4
OP_NOTE = 5
OP_READY_LOW_AFTER = 7
OP_RESET_AFTER_SEED = 8

WORKLOAD_LAG = 118
ROADS_HELD = 45


class Missed(Exception):
    """A case that misses its aim, or a search that runs out"""


def aim(held, text):
    if not held:
        raise Missed(text)


def search(start, good, what, tries=2000):
    """First value from start on at which good() holds"""
    for value in range(start, start + tries):
        if good(value):
            return value
    raise Missed(f"{what}: nothing found in {tries} steps from {start}")


def cycle_of(bx):
    return m.bx_edge_cycle(bx)


def arrivals(run, first, second, slack=0.5):
    """Arrival cycles of hits sent at two clk_bx edges, with the edges where
    they are and moved by `slack` ns either way. A core reset that follows a
    seed's acceptance is placed by the model at the early pacing, which can
    be an edge away from the seed port's, and its read phase with it, so no
    spacing is aimed at after one."""
    edges = m.phase_edges(run.stim)
    after_seed = [m.phase_edge(cycle * m.CORE_NS + offset + length)
                  for k, (cycle, offset, length) in enumerate(run.stim.core_resets) if k in run.seed_resets]
    aim(not any(edge <= cycle_of(first) for edge in after_seed),
        f"{run.name}: a spacing aimed at after a core reset that follows a seed")
    return {(m.arrival_cycle(first, edges, m.EARLY, shift), m.arrival_cycle(second, edges, m.EARLY, shift))
            for shift in (-slack, 0.0, slack)}


def arrival_spacing(run, first, second):
    """Core cycles between the arrivals of hits sent at two clk_bx edges, or
    None when either arrival moves with its clk_bx edge, so that it would
    rest on a clk_bx edge and a core edge that nearly meet. Words are read
    from the FIFO only in the read phase, so the spacing is even."""
    found = arrivals(run, first, second)
    if len(found) != 1:
        return None
    a, b = found.pop()
    return b - a


def crossing_spacing(first, second, slack=0.5):
    """Core cycles between the first core edges after the FIFO writes of
    hits sent at two clk_bx edges, before the read phase, or None when
    either edge moves with its clk_bx edge moved by `slack` ns. Where this
    equals the arrival spacing, the spacing holds for any crossing latency
    of whole core cycles; where it is odd, the phase makes the arrival
    spacing and a latency one cycle longer or shorter moves it by two."""
    found = set()
    for shift in (-slack, 0.0, slack):
        found.add(tuple(m.core_edge_after((bx + 1) * m.BX_NS + m.BX_PHASE_NS + shift) for bx in (first, second)))
    if len(found) != 1:
        return None
    a, b = found.pop()
    return b - a


def pair_at(run, start, spacing, what, tries=300):
    """First clk_bx edge from `start` on, with a gap in crossings, at which
    hits sent at that edge and `gap` edges later arrive `spacing` cycles
    apart, preferring a pair whose spacing is the same before the phase"""
    near = spacing * m.CORE_NS / m.BX_NS
    found = [(send, gap) for send in range(start, start + tries) for gap in sorted({math.floor(near), math.ceil(near)})
             if arrival_spacing(run, send, send + gap) == spacing]
    aim(bool(found), f"{what}: nothing found in {tries} steps from {start}")
    steady = [(send, gap) for send, gap in found if crossing_spacing(send, send + gap) == spacing]
    return (steady or found)[0]


class Run:
    def __init__(self, name, folder=""):
        self.name = name
        self.folder = os.path.join(folder, name)
        self.stim = m.Stimulus()
        self.ctrl = []
        self.alternatives = {}     # seed index -> list of extra answers
        self.loose = set()
        self.ranges = {}           # seed index -> (min, max)
        self.labels = {}           # seed index -> case label
        self.expect_fail = {}      # seed index -> answer that the requirement asks for
        self.auto = None
        self.case = ""
        self.number_free_after = None
        self.used = set()
        self.seed_resets = []       # core resets placed by the testbench after a seed
        self.cut = set()            # seeds whose packet a core reset may cut
        self.meant = []             # (first cycle, last cycle, note) that a case sets out to make
        self.silent = set()         # (crossing edge, partition) at which hit() sends nothing

    # stimulus functions
    def hit(self, bx, part, layer, tube, time, tot, bad_parity=False):
        if (bx, part) in self.silent:
            return
        self.word(bx, part, m.hit_word(layer, tube, time, tot, bad_parity))

    def word(self, bx, part, word):
        if (bx, part) in self.used:
            raise ValueError(f"{self.name}: two hits for partition {part} at crossing edge {bx}")
        self.used.add((bx, part))
        self.stim.hits.append((bx, part, word))

    def seed(self, cycle, word, flags=0):
        self.stim.seeds.append((cycle, word, flags))
        index = len(self.stim.seeds) - 1
        self.labels[index] = self.case
        return index

    def read(self, cycle, target, addr):
        return self.seed(cycle, m.seed_config(2, target, addr))

    def write(self, cycle, target, addr, data):
        return self.seed(cycle, m.seed_config(1, target, addr, data))

    def road(self, cycle, bx, tag=0, road=0):
        return self.seed(cycle, m.seed_road(bx, tag, road))

    def quiet(self, margin=50):
        """Cycle by which every seed so far is answered, at the late pacing."""
        times = m.seed_times(self.stim, m.LATE)
        return (times[-1] + 40 + margin) if times else margin

    def control(self, cycle, op, arg=0):
        self.ctrl.append((cycle, op, arg))

    def reset_after_seed(self, index, edges, length_ns):
        """Core reset `edges` edges after the acceptance of seed `index`. The
        model places it 2 ns after the core edge `edges` edges after the
        accepting one, at the early pacing of the seeds, which also sets the
        read phase after it."""
        accepted = m.seed_times(self.stim, m.EARLY)[index] - m.EARLY.seed_decode
        cycle = accepted + edges
        self.stim.core_resets.append((cycle, m.CORE_PHASE_NS + 2.0, float(length_ns)))
        self.seed_resets.append(len(self.stim.core_resets) - 1)
        self.cut.add(index)
        self.control(self.stim.seeds[index][0], OP_RESET_AFTER_SEED, length_ns << 24 | edges << 16 | index)

    def track(self, part, send, crossing, column, drifts, tots, layers=(0, 1, 2, 3), tubes=None, gap=1):
        """Hits of one track, sent one per crossing from `send`."""
        for k, layer in enumerate(layers):
            tube = column if tubes is None else tubes[k]
            time = (32 * crossing + drifts[k]) & 0xFFFF
            self.hit(send + k * gap, part, layer, tube, time, tots[k])


def clear_of_idle(run, bx, margin=60):
    """True when hits at crossing edge bx come well away from every
    partition's idle clear, which empties the after-pulse state"""
    for part in range(4):
        sent = [b for b, p, _ in run.stim.hits if p == part and b < bx]
        if sent and abs(cycle_of(bx) - cycle_of(max(sent)) - m.IDLE_LIMIT) < margin:
            return False
    return True


def track_drifts(rng, margin=None):
    """Drifts of four layers whose pairs mean-time into their crossing."""
    max_drift = 960
    out = []
    for _ in range(2):
        extra = margin if margin is not None else rng.randint(8, 40)
        first = rng.randint(extra + 20, max_drift - 20)
        out += [first, max_drift + extra - first]
    return out


# model runs

def run_model(run, timing):
    design = m.Design(timing)
    answers = design.run(run.stim)
    return design, answers


def answer_record(run, index, answer, design):
    """Expected record of one answer."""
    kind = answer[0]
    seed = run.stim.seeds[index][1]
    if kind == "road":
        road = answer[3]
        head = m.header(seed, m.ANSWER_ROAD, road)
        entries = road["entries"] + road["dropped"]
        return {"header": head, "mask": 0xFFFFFFFF, "entries": entries, "flags": 0}
    if kind == "write":
        return {"header": m.header(seed, m.ANSWER_WRITE), "mask": 0xFFFFFFFF, "entries": [], "flags": 0}
    if kind == "error":
        return {"header": m.header(seed, m.ANSWER_ERROR), "mask": 0xFFFFFFFF, "entries": [], "flags": 0}
    value = answer[3]
    if isinstance(value, tuple) and value[0] == "range":
        return {"header": m.header(seed, m.ANSWER_READ), "mask": 0xFFFF0000, "entries": [],
                "flags": REC_RANGE, "range": (value[1], value[2]), "value": value}
    if isinstance(value, tuple):
        allowed = value[1][-8:]
        return {"header": m.header(seed, m.ANSWER_READ), "mask": 0xFFFF0000, "entries": allowed,
                "flags": REC_SET}
    return {"header": m.header(seed, m.ANSWER_READ, rdata=value), "mask": 0xFFFFFFFF, "entries": [],
            "flags": 0, "value": value}


NUMBER_MASK = 0xFFFFFFFF & ~(0xF << 26)


def same_record(a, b, entry_mask=0xFFFFFFFF):
    if a["flags"] & REC_SET and b["flags"] & REC_SET:
        return a["header"] == b["header"] and set(a["entries"]) == set(b["entries"])
    if a["header"] != b["header"] or a["mask"] != b["mask"] or a["flags"] != b["flags"]:
        return False
    split_a = [[w & entry_mask for w in a["entries"] if w >> 30 == p] for p in range(4)]
    split_b = [[w & entry_mask for w in b["entries"] if w >> 30 == p] for p in range(4)]
    return split_a == split_b


def build(run, problems, ranges):
    # A reset edge that meets a clk_core edge races the testbench's own checks.
    for cycle, offset, length in run.stim.core_resets:
        for at in (cycle * m.CORE_NS + offset, cycle * m.CORE_NS + offset + length):
            lead = (at - m.CORE_PHASE_NS) % m.CORE_NS
            aim(0.2 <= lead <= m.CORE_NS - 0.2, f"{run.name}: a core reset edge at {at:.2f} ns meets a clk_core edge")
    early_design, early = run_model(run, m.EARLY)
    late_design, late = run_model(run, m.LATE)
    early = [a for a in early if a[0] != "reset"]
    late = [a for a in late if a[0] != "reset"]
    if len(early) != len(run.stim.seeds) or len(late) != len(run.stim.seeds):
        problems.append(f"{run.name}: {len(early)} answers for {len(run.stim.seeds)} seeds")
    records = []
    for index in range(len(run.stim.seeds)):
        if run.stim.seeds[index][2] & AUTO:
            continue
        first = answer_record(run, index, early[index], early_design)
        second = answer_record(run, index, late[index], late_design)
        if first["flags"] & REC_RANGE:
            if first != second:
                problems.append(f"{run.name}: seed {index} ({run.labels[index]}) read range depends on timing")
        elif index in run.ranges:
            low, high = run.ranges[index]
            first["flags"] |= REC_RANGE
            first["range"] = (low, high)
            first["mask"] &= 0xFFFF0000
        elif "value" in first and "value" in second and first["value"] != second["value"]:
            low, high = sorted((first["value"], second["value"]))
            first["flags"] |= REC_RANGE
            first["range"] = (low, high)
            first["mask"] &= 0xFFFF0000
            ranges.append(f"{run.name}: seed {index} ({run.labels[index]}) reads {low} to {high}, as the timing goes")
        elif not same_record(first, second) and index not in run.cut and index not in run.expect_fail:
            if same_record(first, second, NUMBER_MASK):
                first["entry_mask"] = NUMBER_MASK
            elif index in run.alternatives:
                pass
            else:
                problems.append(f"{run.name}: seed {index} ({run.labels[index]}) answer depends on timing")
                second["flags"] |= 0
                first["alt"] = second
        if index in run.loose:
            first["flags"] |= REC_LOOSE
        if run.number_free_after is not None and run.stim.seeds[index][0] >= run.number_free_after:
            first["entry_mask"] = NUMBER_MASK
        for extra in run.alternatives.get(index, []):
            first.setdefault("alts", []).append(extra(first))
        if index in run.expect_fail:
            wanted = run.expect_fail[index](first)
            wanted["model"] = first
            first = wanted
        records.append(first)
    for cycle, text in early_design.notes + late_design.notes:
        if "partners several" in text:
            continue
        if any(low <= cycle <= high and note in text for low, high, note in run.meant):
            continue
        problems.append(f"{run.name}: note at cycle {cycle}: {text}")
    return records, early_design


# file writers

def header_line(path):
    rel = os.path.relpath(path, os.path.join(OUT, "..", ".."))
    return f"// generated by {COMMAND}; do not edit ({rel})\n"


def write_lines(path, lines):
    with open(path, "w") as f:
        f.write(header_line(path))
        for line in lines:
            f.write(line + "\n")


def record_lines(rec, alt_follows=False):
    flags = rec["flags"] | (REC_ALT if alt_follows else 0)
    low, high = rec.get("range", (0, 0))
    entries = rec["entries"]
    lines = [f"a5{flags:02x}{len(entries):04x}{high:04x}{low:04x}",
             f"{rec['header'] & 0xFFFFFFFF:016x}",
             f"{rec['mask']:016x}",
             f"{rec.get('entry_mask', 0xFFFFFFFF):016x}"]
    lines += [f"{w:016x}" for w in entries]
    return lines


def write_run(run, records, xtab=None):
    folder = os.path.join(OUT, run.folder)
    os.makedirs(folder, exist_ok=True)

    hits = []
    for bx, part, word in sorted(run.stim.hits, key=lambda h: (h[0], h[1])):
        hits.append(f"{bx:06x}0{part:01x}{word:08x}")
    for bx, edges in run.stim.bx_resets:
        hits.append(f"{bx:06x}1{0:01x}{edges:08x}")
    hits.sort(key=lambda line: (int(line[:6], 16), line[6]))
    hits.append("f" * 16)
    write_lines(os.path.join(folder, "hits.hex"), hits)

    seeds = [f"{cycle:06x}{flags:02x}{word:08x}" for cycle, word, flags in run.stim.seeds]
    seeds.append("f" * 16)
    write_lines(os.path.join(folder, "seeds.hex"), seeds)

    ctrl = []
    for k, (cycle, offset, length) in enumerate(run.stim.core_resets):
        if k not in run.seed_resets:
            ctrl.append((cycle, OP_CORE_RESET, int(round(offset * 10)) << 16 | int(round(length * 10))))
    ctrl += run.ctrl
    ctrl.append((run.stim.end_cycle, OP_END, 0))
    ctrl.sort(key=lambda c: c[0])
    write_lines(os.path.join(folder, "ctrl.hex"), [f"{c:06x}{op:02x}{arg:08x}" for c, op, arg in ctrl])

    lines = []
    for rec in records:
        alts = ([rec["alt"]] if "alt" in rec else []) + rec.get("alts", [])
        lines += record_lines(rec, bool(alts))
        for k, alt in enumerate(alts):
            lines += record_lines(alt, k + 1 < len(alts))
    lines.append("f" * 16)
    write_lines(os.path.join(folder, "expect.hex"), lines)

    if xtab is not None:
        index = []
        lines = []
        for bx in range(2048):
            rec = xtab.get(bx)
            if rec is None:
                index.append("ffffffff")
                continue
            index.append(f"{len(lines):08x}")
            lines += record_lines(rec)
        lines.append("f" * 16)
        write_lines(os.path.join(folder, "xindex.hex"), index)
        write_lines(os.path.join(folder, "xtab.hex"), lines)


# shared traffic

def tracks_and_noise(run, rng, first_bx, last_bx, parts=(0, 1, 2, 3), offset=0, tot_low=70,
                     swap=False, deltas=None):
    """One hit per crossing in every partition: a track every eight
    crossings on one of eight columns, and lone hits between them. With
    `swap`, odd periods send the lone hits first, so that track hits and
    lone hits take turns in every lane entry. Within the `deltas` span of
    crossings a delta-ray group replaces the track, with 48 quiet crossings
    on either side so that no track hit is pending beside a group."""
    lifetime = (m.DEFAULT_WAIT + 2) * m.CORE_NS
    aim(deltas is None or 48 * m.BX_NS > lifetime,
        f"{run.name}: 48 quiet crossings are shorter than a lane entry's {lifetime:.0f} ns")
    for part in range(4):
        if part not in parts:
            continue
        column = 0
        for period, send in enumerate(range(first_bx + 2 * part, last_bx - 8, 8)):
            crossing = (send - 40 + offset) & 0x7FF
            track_at, lone_at = (send + 4, send) if swap and period % 2 else (send, send + 4)
            if deltas is not None and deltas[0] <= send < deltas[1]:
                delta_group(run, rng, part, send, track_at, lone_at, crossing, period, offset)
                continue
            if deltas is not None and (deltas[0] - 48 <= send < deltas[0] or deltas[1] <= send < deltas[1] + 48):
                continue
            drifts = track_drifts(rng)
            tots = [rng.randint(tot_low, 250) for _ in range(4)]
            run.track(part, track_at, crossing, 4 * column, drifts, tots)
            column = (column + 1) % 8
            for k in range(4):
                layer = (k & 1) * 2
                tube = 4 * rng.randrange(8) + 2
                time = (32 * (send + 4 + k - 30 + offset) + rng.randrange(32)) & 0xFFFF
                run.hit(lone_at + k, part, layer, tube, time, rng.randint(8, 250))


def delta_group(run, rng, part, send, group_at, lone_at, crossing, period, offset):
    """A primary P with a delta ray D beside it in layer 0, a hit N in
    layer 1 that partners only D, and M in layer 2 behind N. P has no
    partner, D is a delta ray, and N opens a cluster whose first partner
    is D, with M joining it. The drifts vary little, so that groups on one
    column, 32 crossings apart, stay more than T_max apart."""
    column = 8 * (period % 4)
    extra = rng.randint(8, 20)
    d_drift = 300 + rng.randint(0, 20)
    n_drift = 960 + 2 * extra - d_drift
    base = 32 * crossing
    hits = [(0, column, base + d_drift - rng.randint(0, 40), rng.randint(64, 250)),
            (0, column + 1, base + d_drift, rng.randint(8, 63)),
            (1, column + 2, base + n_drift, rng.randint(64, 250)),
            (2, column + 2, base + n_drift - rng.randint(0, 150), rng.randint(64, 250))]
    for k, (layer, tube, time, tot) in enumerate(hits):
        run.hit(group_at + k, part, layer, tube, time & 0xFFFF, tot)
    # Three lone hits, not four, so that the group's hits move on by one
    # lane each period.
    for k, (layer, tube) in enumerate(((3, column + 5), (0, column + 5), (3, column + 7))):
        time = (32 * (send + 4 + k - 30 + offset) + rng.randrange(32)) & 0xFFFF
        run.hit(lone_at + k, part, layer, tube, time, rng.randint(8, 250))


# runs

def workload(rng):
    run = Run("workload")
    run.case = "workload"
    start, stop = 20, 1620
    tracks_and_noise(run, rng, start, stop, swap=True, deltas=(700, 900))

    # sustained seeds, then seeds with register reads mixed in
    first = cycle_of(start + 150)
    for i in range(420):
        run.seed(first, m.seed_road(WORKLOAD_LAG, i & 63, i), AUTO | MEASURE)
    mixed = first + 420 * 8 + 40
    run.case = "R1 reads mixed in"
    for i in range(150):
        if i % 6 == 5:
            part = rng.randrange(4)
            addr = rng.choice([0x01, 0x02, 0x03, 0x04, 0x20 + rng.randrange(32)])
            run.read(mixed, part, addr)
        else:
            run.seed(mixed, m.seed_road(WORKLOAD_LAG, i & 63, 1000 + i), AUTO)

    # counters once the traffic has drained
    run.case = "workload counters"
    # The drain and the idle tail are set in time, so that the workload
    # keeps its length and its hit-free share at every core period.
    done = cycle_of(stop) + m.cycles(6090.0)
    for part in range(4):
        run.seed(done, m.seed_config(2, part, 0x15), LOST_FIGURE)
        for addr in (0x10, 0x11, 0x12, 0x13, 0x14, 0x16):
            run.read(done, part, addr)
    for addr in (0x12, 0x13, 0x14):
        run.read(done, 4, addr)
    run.stim.end_cycle = done + m.cycles(3480.0)
    return run


def workload_table(run, problems):
    """Expected slot content for every crossing that an automatic seed can name."""
    tables = []
    for timing in (m.EARLY, m.LATE):
        design = m.Design(timing)
        stim = m.Stimulus(hits=run.stim.hits, seeds=[s for s in run.stim.seeds if not s[2] & AUTO],
                          end_cycle=run.stim.end_cycle)
        design.run(stim)
        table = {}
        for bx_wall in range(0, m.bx_at_cycle(run.stim.end_cycle) + 40):
            crossing = (bx_wall - WORKLOAD_LAG) & 0x7FF
            views = []
            for when in (cycle_of(bx_wall) - 6, cycle_of(bx_wall + 4) + 20):
                views.append(slot_at(design.top.slot_log[crossing & 63], crossing, when))
            table[crossing] = views
        tables.append(table)
    xtab = {}
    for crossing in tables[0]:
        views = tables[0][crossing] + tables[1][crossing]
        road = views[0]
        if any(v != road for v in views):
            problems.append(f"workload: crossing {crossing} changes inside its seed window")
            rec_flags = REC_LOOSE
        else:
            rec_flags = 0
        head = m.header(0, m.ANSWER_ROAD, road)
        xtab[crossing] = {"header": head, "mask": 0xFFFFFFFF, "flags": rec_flags,
                          "entries": road["entries"] + road["dropped"]}
    return xtab


def slot_at(log, crossing, cycle):
    state = None
    for when, content in log:
        if when > cycle:
            break
        state = content
    if state is None or state["bx"] != crossing:
        return {"stale": True, "count": 0, "overflow": False, "entries": [], "dropped": []}
    return {"stale": False, "count": state["count"], "overflow": state["overflow"],
            "entries": list(state["entries"]), "dropped": list(state["dropped"])}


def config(rng):
    run = Run("config")
    c = 40

    run.case = "defaults"
    addrs = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x07, 0x0F] + list(range(0x10, 0x18)) + list(range(0x20, 0x40)) + [0x40, 0xFF]
    for part in range(4):
        for addr in addrs:
            run.read(c, part, addr)
    for addr in [0x00, 0x0F] + list(range(0x10, 0x17)) + [0x20, 0xFF]:
        run.read(c, 4, addr)

    run.case = "write and read back"
    c = run.quiet()
    for part in range(4):
        for addr in (0x01, 0x02, 0x03, 0x04, 0x05):
            for value in (0xFFFF, rng.randrange(0x10000), 0):
                run.write(c, part, addr, value)
                run.read(c, part, addr)
        for addr in range(0x20, 0x40):
            run.write(c, part, addr, rng.randrange(0x10000))
        for addr in range(0x20, 0x40):
            run.read(c, part, addr)
        for addr in (0x07, 0x0F, 0x17, 0x1F, 0x40, 0x80, 0xFF):
            run.write(c, part, addr, 0xFFFF)
            run.read(c, part, addr)
    for addr in (0x00, 0x16, 0x20, 0xFF):
        run.write(c, 4, addr, 0xFFFF)
        run.read(c, 4, addr)
    for part in range(4):
        for addr in range(0x20, 0x40):
            run.write(c, part, addr, 8)
        for addr, value in ((0x01, 512), (0x02, 960), (0x03, 64), (0x04, m.DEFAULT_WAIT), (0x05, 0)):
            run.write(c, part, addr, value)

    # counters made to move: parity errors, after-pulses, lone hits, a delta ray
    run.case = "counters"
    base = m.bx_at_cycle(run.quiet()) + 10
    for part in range(4):
        send = base + 3 * part
        run.hit(send, part, 0, 3, 32 * (send - 20), 100, bad_parity=True)
        run.hit(send + 12, part, 1, 9, 32 * (send - 20) + 5, 100)
        run.hit(send + 13, part, 1, 9, 32 * (send - 20) + 40, 100)
        run.hit(send + 24, part, 2, 20, 32 * (send - 10), 200)
        run.hit(send + 25, part, 2, 21, 32 * (send - 10) + 10, 20)
        run.hit(send + 26, part, 3, 20, 32 * (send - 10) + 300, 200)
    c2 = cycle_of(base + 200)
    for part in range(4):
        for addr in range(0x10, 0x17):
            run.read(c2, part, addr)
        for addr in range(0x10, 0x17):
            run.write(c2, part, addr, rng.randrange(0x10000))
            run.read(c2, part, addr)

    # History bank: ten hits on one tube with no dead time, then every slot,
    # in every partition. A ring that skipped a slot would read one never
    # written.
    run.case = "bank read-back"
    base = m.bx_at_cycle(run.quiet()) + 70
    for part in range(4):
        run.write(cycle_of(base - 60), part, 0x01, 0)
    for part in range(4):
        for k in range(10):
            run.hit(base + k, part, 2, 7, (32 * (base - 20 + k) + 3 * k) & 0xFFFF, 16 + 8 * k)
    c3 = cycle_of(base + 80)
    for part in range(4):
        for slot in range(8):
            run.write(c3, part, 0x05, 2 << 8 | 7 << 3 | slot)
            run.read(c3, part, 0x06)
        run.write(c3, part, 0x01, 512)

    # error answers
    run.case = "error answers"
    c4 = run.quiet()
    for target in (5, 6, 7):
        run.read(c4, target, 0x10)
        run.write(c4, target, 0x01, 0x55)
    for k in range(3):
        run.seed(c4, 3 << 30 | rng.randrange(1 << 30))
    run.read(c4, 4, 0x15)
    run.write(c4, 4, 0x15, 0)
    run.read(c4, 4, 0x15)

    # top counters after roads
    run.case = "top counters"
    c5 = run.quiet()
    for k in range(5):
        run.road(c5, 100 + k, k, k)
    c5 = run.quiet()
    for addr in range(0x10, 0x16):
        run.read(c5, 4, addr)
    for addr in range(0x10, 0x16):
        run.write(c5, 4, addr, 0xFFFF)
        run.read(c5, 4, addr)
    run.stim.end_cycle = run.quiet()
    return run


def errors(rng):
    run = Run("errors")

    # parity: the pair's second word is dropped, so the first has no partner
    run.case = "parity"
    base = 30
    run.hit(base, 0, 0, 4, 32 * 100 + 500, 120)
    run.hit(base + 1, 0, 1, 4, 32 * 100 + 480, 120, bad_parity=True)
    run.track(1, base, 100 + 2, 8, [500, 480, 470, 510], [120] * 4)
    run.hit(base + 5, 1, 1, 8, 32 * 102 + 400, 120, bad_parity=True)
    c = cycle_of(base + 80)
    run.road(c, 100, 1, 1)
    run.road(c, 102, 2, 2)
    for part in (0, 1):
        run.read(c, part, 0x11)
        run.read(c, part, 0x10)

    # Stale seeds: never filed, and swept after the newest moved on. The
    # sweep visits one slot per cycle, so the seeds after the newest moves
    # on wait a whole round of 64 cycles for it.
    run.case = "stale"
    run.road(c + 40, 101, 3, 3)
    run.road(c + 40, 102 + 64, 4, 4)
    base = 130
    run.track(2, base, 102 + 70, 4, [500, 480, 470, 510], [120] * 4)
    run.road(cycle_of(base + 70) + m.SLOTS, 102, 5, 5)
    run.road(cycle_of(base + 70) + m.SLOTS, 102 + 70, 6, 6)

    # 14, 15, 16 and 20 words in one slot
    run.case = "slot fill"
    base = 300
    for crossing, per_part in ((300, (4, 5, 5, 0)), (302, (5, 5, 5, 0)), (304, (4, 4, 4, 4)), (306, (5, 5, 5, 5))):
        for part in range(4):
            count = per_part[part]
            if count == 0:
                continue
            send = base + (crossing - 300) * 3 + part * 30
            run.track(part, send, crossing, 4 + (crossing - 300) * 3, [500, 480, 470, 510], [120] * 4)
            if count == 5:
                col = 4 + (crossing - 300) * 3
                run.hit(send + 5, part, 3, col + 1, 32 * crossing + 700, 120)
    c = cycle_of(base + 200)
    for k, crossing in enumerate((300, 302, 304, 306)):
        run.road(c, crossing, 10 + k, crossing)
    run.read(c, 4, 0x14)
    run.read(c, 4, 0x12)

    # reserved kind
    run.case = "reserved kind"
    run.seed(c + 60, 3 << 30 | 0x12345)
    run.seed(c + 60, 3 << 30 | 0x3FFFFFFF)

    # back-pressure: road_ready toggles at random under a stream of seeds
    run.case = "back-pressure"
    c2 = c + 200
    run.control(c2, OP_READY_RANDOM, 600)
    for k in range(60):
        crossing = (300, 302, 304, 306, 301)[k % 5]
        run.road(c2, crossing, k & 63, 2000 + k)
    run.stim.end_cycle = c2 + 1500
    return run


def filters(rng):
    run = Run("filter")

    # R2: one tube 1.6 to 1.8 us apart, then 2060 crossings later
    run.case = "R2 short gap"
    base = 30
    for k, gap in enumerate((0, 66, 70, 72)):
        send = base + sum((0, 66, 70, 72)[:k + 1])
        crossing = send - 30
        run.track(0, send, crossing, 12, [400, 580], [120, 120], layers=(0, 1))
        run.road(cycle_of(send + 80), crossing, k, k)
    last = base + 208
    run.case = "R2 long gap"
    for k in range(22):
        send = last + 100 * (k + 1)
        run.hit(send, 0, 0, 30 - (k % 4) * 2, (32 * (send - 30)) & 0xFFFF, 100)
    send = last + 2060
    crossing = (send - 30) & 0x7FF
    run.track(0, send, crossing, 12, [400, 580], [120, 120], layers=(0, 1))
    run.road(cycle_of(send + 80), crossing, 9, 9)
    c = cycle_of(send + 120)
    run.read(c, 0, 0x12)
    run.write(c, 0, 0x12, 0)

    # Every tube of every partition: a hit and, nine crossings later and so
    # past the arrival stage's forwarding, its after-pulse, whose leading
    # time keeps the arrivals in time order. Then a hit 2,308 crossings
    # later whose leading time is 200 bins after the first modulo 2^16: the
    # sweep must have cleared the newest hit, so it is no after-pulse. In
    # between, the tubes of layers 0 and 2 with bit 1 of their number set
    # are hit in turn, one every crossing, so that they stay fresh while
    # their neighbours two tubes away go stale.
    run.case = "every tube swept"
    start = send + 150
    final = start + 2048 + 260
    for part in range(4):
        for key in range(127):
            layer, tube = key >> 5, key & 31
            time = (32 * (start + 2 * key - 20)) & 0xFFFF
            run.hit(start + 2 * key, part, layer, tube, time, 100)
            run.hit(start + 2 * key + 9, part, layer, tube, (time + 300) & 0xFFFF, 100)
            run.hit(final + 2 * key, part, layer, tube, (time + 200) & 0xFFFF, 100)
        for k, send in enumerate(range(start + 300, final - 50)):
            layer = 2 * (k & 1)
            tube = 4 * (k >> 1 & 7) + 2 + (k >> 4 & 1)
            run.hit(send, part, layer, tube, (32 * (send - 20)) & 0xFFFF, 100)
    c = cycle_of(final + 300)
    for part in range(4):
        run.read(c, part, 0x12)
        run.write(c, part, 0x12, 0)

    # The sweep clears a stale tube while the tubes beside it stay fresh.
    # For bit b of the tube number, the tubes with b clear are hit late in
    # one group of 64 crossings and the others in the next group; hits on
    # tube 127 in the group after that make the first set two groups
    # behind and leave the second fresh. A hit 300 bins after each first
    # one must then pass. T_max is cut to 2 bins so that no pair partners.
    run.case = "sweep beside fresh tubes"
    c = cycle_of(final + 320)
    for part in range(4):
        run.write(c, part, 0x02, 2)
    base = final + 400
    group = (base >> 6) + 1
    for bit in range(4):
        stale = [k for k in range(127) if not k >> bit & 1]
        fresh = [k for k in range(127) if k >> bit & 1]
        for part in range(4):
            for i, key in enumerate(stale):
                time = (2048 * group + 1748 + 4 * i) & 0xFFFF
                run.hit(base + i, part, key >> 5, key & 31, time, 100)
                run.hit(base + 300 + 2 * i, part, key >> 5, key & 31, (time + 300) & 0xFFFF, 100)
            for i, key in enumerate(fresh):
                time = (2048 * (group + 1) + 1000 + 4 * i) & 0xFFFF
                run.hit(base + 70 + i, part, key >> 5, key & 31, time, 100)
            for j in range(120):
                time = (2048 * (group + 2) + 1000 + 4 * j) & 0xFFFF
                run.hit(base + 150 + j, part, 3, 31, time, 100)
        base += 460
        group += 4
    c = cycle_of(base)
    for part in range(4):
        run.read(c, part, 0x12)
        run.write(c, part, 0x02, 960)

    # R3: the 0/390/410 ns train, and a tube ringing every crossing
    run.case = "R3 train"
    base = base + 100
    crossing = base - 30
    t = 32 * crossing + 100
    run.hit(base, 1, 0, 5, t, 100)
    run.hit(base + 1, 1, 1, 5, t + 300, 100)
    run.hit(base + 2, 1, 0, 5, t + 499, 100)
    run.hit(base + 3, 1, 0, 5, t + 525, 100)
    clu = m.mean_timer(t, t + 300, 960)
    run.road(cycle_of(base + 80), clu, 20, 20)
    run.case = "R3 ringing"
    base2 = base + 40
    crossing2 = base2 - 30
    t2 = 32 * crossing2 + 50
    run.hit(base2, 1, 2, 17, t2 + 700, 100)
    for k in range(12):
        run.hit(base2 + 1 + k, 1, 3, 17, t2 + 32 * k, 100)
    clu2 = m.mean_timer(t2 + 700, t2, 960)
    c = cycle_of(base2 + 90)
    run.road(c, clu2, 21, 21)
    run.read(c, 1, 0x12)

    # R4: a burst in one layer fills the lanes beyond one layer's share
    run.case = "R4 one-layer burst"
    base = base2 + 150
    for k in range(60):
        tube = k % 32
        run.hit(base + k, 2, 1, tube, (32 * (base + k - 20)) & 0xFFFF, 200)
    c = cycle_of(base + 140)
    for addr in (0x10, 0x14, 0x15, 0x16):
        run.read(c, 2, addr)

    # R5: partner with long drift and long ToT arrives Tmax + 60 ns late
    run.case = "R5 late-trailing pair"
    base = base + 200
    crossing = base - 2
    run.hit(base, 3, 0, 22, 32 * crossing + 58, 30)
    run.hit(base + 37, 3, 1, 22, 32 * crossing + 922, 192)
    run.road(cycle_of(base + 120), crossing, 30, 30)
    c = cycle_of(base + 130)
    run.read(c, 3, 0x16)
    run.read(c, 3, 0x14)

    # lanes full: a retire wait of 255 cycles holds 82 hits at one per
    # crossing (89 at 8.70 ns), beyond the 48 entries
    run.case = "lanes full"
    aim(255 * m.CORE_NS / m.BX_NS > m.LANE_ENTRIES + 20, f"{run.name}: a wait of 255 cycles does not fill the lanes")
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x04, 255)
    base = m.bx_at_cycle(run.quiet()) + 10
    for part in range(4):
        for k in range(150 - 20 * part):
            layer = (k // 32) % 2 * 2
            run.hit(base + k, part, layer, k % 32, (32 * (base + k - 20)) & 0xFFFF, 200)
    c = cycle_of(base + 260)
    for part in range(4):
        for addr in (0x10, 0x14, 0x15):
            run.read(c, part, addr)
        run.write(c, part, 0x04, m.DEFAULT_WAIT)

    # Partners that arrive after the first hit has retired, four cycles or
    # more beyond the RETIRE_WAIT + 2 cycles that an entry stays (47
    # crossings, 146 cycles against 141), so every lane entry is passed
    # through and no hit finds a partner. The gap is odd, so that the
    # second hits fall between the first.
    run.case = "partner after retirement"
    gap = math.ceil((m.DEFAULT_WAIT + 6) * m.CORE_NS / m.BX_NS)
    gap += 1 - gap % 2
    base = search(m.bx_at_cycle(run.quiet()) + 60, lambda b: clear_of_idle(run, b), f"{run.name}: a start clear of the idle clear")
    shortest = min(b - a for k in range(48) for a, b in arrivals(run, base + 2 * k, base + 2 * k + gap))
    aim(shortest - 1 >= m.DEFAULT_WAIT + 2, f"{run.name}: partners {shortest} cycles after the first hit")
    for part in range(4):
        for k in range(48):
            time = (32 * (base - 20) + 992 * k) & 0xFFFF
            run.hit(base + 2 * k, part, 0, k % 32, time, 100)
            run.hit(base + 2 * k + gap, part, 1, k % 32, (time + 10) & 0xFFFF, 100)
    c = cycle_of(base + 200)
    for part in range(4):
        for addr in (0x14, 0x16):
            run.read(c, part, addr)

    # Delta rays through every lane entry: in each group a low hit, a high
    # hit beside it and a second low hit beside that, all in layer 1. The
    # first low hit is made a delta ray by a later hit, the second by a
    # pending one. Every second group adds a lone hit in layer 3, so that
    # groups of three and four hits take each role through every entry of
    # every lane.
    run.case = "delta rays in every entry"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x13, 0)
        run.write(c, part, 0x14, 0)
    base = m.bx_at_cycle(run.quiet()) + 10
    for part in range(4):
        send = base
        for j in range(64):
            tube = 1 + 3 * (j % 10)
            time = 32 * (base - 20) + 2000 * j
            for k, (offset, tot) in enumerate(((-1, 20), (0, 200), (1, 20))):
                run.hit(send + k, part, 1, tube + offset, (time + 10 * k) & 0xFFFF, tot)
            send += 3
            if j % 2:
                run.hit(send, part, 3, 31, (time + 500) & 0xFFFF, 100)
                send += 1
    c = cycle_of(send + 60)
    for part in range(4):
        for addr in (0x13, 0x14):
            run.read(c, part, addr)

    # History reads of layer 3 while a tube of layer 3 rings every crossing,
    # so that register reads wait for the arrival reads on port B: every
    # after-pulse must still be found, and each read gives a word of its
    # tube
    run.case = "bank reads under traffic"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x12, 0)
    base = m.bx_at_cycle(run.quiet()) + 10
    for part in range(4):
        for k in range(8):
            run.hit(base + 20 * k, part, 3, 5, (32 * (base - 20) + 640 * k) & 0xFFFF, 100 + k)
    ring = base + 200
    for part in range(4):
        for k in range(240):
            run.hit(ring + k, part, 3, 20, (32 * (ring - 20) + 10 * k) & 0xFFFF, 100)
    c = cycle_of(ring + 2)
    for round_ in range(4):
        for part in range(4):
            run.write(c, part, 0x05, 3 << 8 | 5 << 3 | (2 * round_ + part) % 8)
            run.read(c, part, 0x06)
    c = cycle_of(ring + 300)
    for part in range(4):
        run.read(c, part, 0x12)

    # A delta ray made by a hit that arrives 1 to 4 cycles before the
    # pending hit's wait runs out, so that the match meets the pending hit
    # as it retires, at waits from one below the reset value to two above
    # it. Arrivals 43 to 46 crossings apart give those spacings. Spacings
    # are even, so the odd waits are met 1 and 3 cycles before they run out
    # and the even ones 2 and 4, and a pair starts up to three crossings
    # late where no gap gives a spacing in range.
    run.case = "delta at retirement"
    for wait in range(m.DEFAULT_WAIT - 1, m.DEFAULT_WAIT + 3):
        gaps = range(math.floor((wait - 5) * m.CORE_NS / m.BX_NS), math.ceil(wait * m.CORE_NS / m.BX_NS) + 1)
        c = run.quiet()
        for part in range(4):
            run.write(c, part, 0x04, wait)
            run.write(c, part, 0x13, 0)
            run.write(c, part, 0x14, 0)
        base = m.bx_at_cycle(run.quiet()) + 10
        send = base
        sent = set()
        for j in range(16):
            for first in range(send, send + 4):
                meets = [gap for gap in gaps if {first, first + gap}.isdisjoint(sent)
                         and all(wait - 4 <= b - a < wait for a, b in arrivals(run, first, first + gap))]
                if meets:
                    break
            else:
                raise Missed(f"{run.name}: no gap of {list(gaps)} crossings meets a wait of {wait} as it ends")
            gap = meets[0]
            sent |= {first, first + gap}
            tube = (2 * j) % 30
            time = (32 * (base - 20) + 1500 * j) & 0xFFFF
            for part in range(4):
                run.hit(first, part, 2, tube, time, 20)
                run.hit(first + gap, part, 2, tube + 1, (time + 30) & 0xFFFF, 200)
            send = first + 3
        c = cycle_of(max(sent) + 60)
        for part in range(4):
            for addr in (0x13, 0x14):
                run.read(c, part, addr)

    # The compare window's edge: a hit is compared with one that arrived
    # RETIRE_WAIT or RETIRE_WAIT + 1 cycles before it, and not with one that
    # arrived RETIRE_WAIT + 2 cycles before. Pairs 45 crossings apart (140
    # cycles at 8.00 ns, an even spacing as every spacing now is) meet at
    # waits of that spacing, one less and two less, which take in the reset
    # value and both parities. Pairs start three or more
    # crossings apart, only where their spacing does not depend on the
    # crossing's latency and preferably on a lane entry still to be met, with
    # a lone hit after every third, until the first hits have met every lane
    # entry in both roles: the low hit that the
    # later one makes a delta ray, and the high hit that makes the later one
    # a delta ray. Both roles are judged as the first hit retires.
    run.case = "compare window edge"
    gap = round((m.DEFAULT_WAIT + 2) * m.CORE_NS / m.BX_NS)
    spacing = 2 * round(gap * m.BX_NS / m.CORE_NS / 2)
    aim(spacing - 2 <= m.DEFAULT_WAIT <= spacing,
        f"{run.name}: pairs {spacing} cycles apart miss the reset value of the wait")
    for wait in (spacing - 1, spacing - 2, spacing):
        c = run.quiet()
        for part in range(4):
            run.write(c, part, 0x04, wait)
            run.write(c, part, 0x13, 0)
            run.write(c, part, 0x14, 0)
        base = m.bx_at_cycle(run.quiet()) + 10
        first = cycle_of(base)
        sent = set()
        met = (set(), set())
        send = base
        pairs = 0
        while min(len(met[0]), len(met[1])) < m.LANE_ENTRIES and pairs < 240:
            skips = 0
            while True:
                send = search(send, lambda s: s not in sent and s + gap not in sent
                              and arrival_spacing(run, s, s + gap) == spacing, f"{run.name}: pairs {spacing} cycles apart", 200)
                entry = sum(1 for x in sent if x < send) % m.LANE_ENTRIES
                if entry in met[0] and entry in met[1] and skips < 3:
                    skips += 1
                    send += 1
                    continue
                break
            role = pairs % 2
            if entry in met[role] and entry not in met[1 - role]:
                role = 1 - role
            met[role].add(entry)
            tube = 2 * (pairs % 15)
            time = 32 * (base - 20) + 560 * pairs
            tots = ((20, 200), (200, 20))[role]
            sent |= {send, send + gap}
            for part in range(4):
                run.hit(send, part, 2, tube, time & 0xFFFF, tots[0])
                run.hit(send + gap, part, 2, tube + 1, (time + 30) & 0xFFFF, tots[1])
            if pairs % 3 == 2 and send + 1 not in sent:
                sent.add(send + 1)
                for part in range(4):
                    run.hit(send + 1, part, 0, 31, (time + 300) & 0xFFFF, 100)
            pairs += 1
            send += 3
        aim(min(len(met[0]), len(met[1])) == m.LANE_ENTRIES,
            f"{run.name}: compare window edge at a wait of {wait} meets {len(met[0])} and {len(met[1])} lane entries")
        c = cycle_of(max(sent) + 60)
        run.meant.append((first, c, "edge of the compare window"))
        for part in range(4):
            for addr in (0x13, 0x14):
                run.read(c, part, addr)

    # The sweep leaves a tube alone while its newest hit lies in the latest
    # arrival's period or up to sixteen periods ahead of it, and clears it
    # two to fifteen periods behind. In each phase a tube is hit in period P,
    # a word on another tube arrives in period P + age (modulo 32), and
    # after 100 quiet crossings, past a whole sweep, the tube is hit 257 bins
    # after its first hit: an after-pulse unless the sweep cleared it. The
    # first phase is the late word of the period before, as a hit word sent
    # after its trailing edge brings it.
    run.case = "sweep across a late word"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x12, 0)
    base = max(m.bx_at_cycle(run.quiet()), max(bx for bx, _, _ in run.stim.hits)) + 450
    first = cycle_of(base)
    for phase, age in enumerate((31, 1, 2, 15, 16)):
        period = 9 + 3 * phase
        time = 2048 * period + 206
        late = 2048 * ((period + age) % 32) + 1968
        for part in range(4):
            run.hit(base, part, 0, 6 + 4 * phase, time, 100)
            run.hit(base + 2, part, 3, 6 + 4 * phase, late, 100)
            run.hit(base + 100, part, 0, 6 + 4 * phase, time + 257, 100)
        base += 130
    c = cycle_of(base)
    run.meant.append((first, c, "may be swept"))
    for part in range(4):
        run.read(c, part, 0x12)

    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x04, m.DEFAULT_WAIT)

    # Every lane entry in turn holds the opening hit of a pair and, in a
    # later group, a lone hit. One partition at a time gets a group of five
    # hits every ten crossings: the pair's first hit T0, a second pair U0
    # and U1 two crossings earlier on layers 2 and 3, the first pair's
    # second hit T1, and a lone hit. Five and the 48 lane entries share no
    # factor, so over 48 groups each kind of hit takes every entry, whatever
    # entry the block starts at. T1 partners T0 while U1's own flags, with
    # U0's time, are still held, so an entry that took that time for T0's
    # partner would file the pair 13 crossings early. The lone hit's time
    # lies where a wrong partner would mean-time it into T's crossing. A
    # column is used again only once its last hit has left the lanes, and
    # columns stand three tubes apart, so that no pair partners or joins
    # another.
    run.case = "pairs and lone hits in every lane entry"
    aim(56 * m.BX_NS > (m.DEFAULT_WAIT + 2 + m.latest_arrival(m.LATE)) * m.CORE_NS,
        f"{run.name}: a column is used again while its last hit is pending")
    base = max(m.bx_at_cycle(run.quiet()), max(bx for bx, _, _ in run.stim.hits)) + 100
    first = cycle_of(base)
    for part in range(4):
        for group in range(m.LANE_ENTRIES):
            send = base + 10 * group
            crossing = (send - 40) & 0x7FF
            column = 3 * (group % 6)
            other = 18 + 3 * (group % 5)
            run.hit(send, part, 0, column, (32 * crossing + 100) & 0xFFFF, 200)
            run.hit(send + 1, part, 2, other, (32 * (crossing - 2) + 100) & 0xFFFF, 200)
            run.hit(send + 2, part, 3, other, (32 * (crossing - 2) + 880) & 0xFFFF, 200)
            run.hit(send + 3, part, 1, column, (32 * crossing + 880) & 0xFFFF, 200)
            if group & 1:
                lone_layer, lone_tube = 3, 2 + (group >> 1) % 12
            else:
                lone_layer, lone_tube = 0, 18 + (group >> 1) % 12
            run.hit(send + 4, part, lone_layer, lone_tube, (32 * crossing + 500) & 0xFFFF, 200)
            run.road(cycle_of(send + 80), crossing, group & 63, 4 * part + group)
        base += 10 * m.LANE_ENTRIES + 100
    run.meant.append((first, cycle_of(base), "pairs and lone hits in every lane entry"))

    # A lane's entry count must hold when a hit enters the lane in the cycle
    # in which its oldest hit leaves. At a wait of 183 cycles a hit leaves
    # in the cycle in which the hit sent 59 crossings (184 cycles) after it
    # arrives, and with 24 hits from one to the other both go to the same
    # lane. Lone hits on 24 crossings in a row give every lane six entries,
    # and the same crossings 59 later each enter a lane as its oldest hit
    # leaves, six times in every lane of every partition. 22 more hits then
    # fill 46 of the 48 entries, and none may be lost. A lane that counted
    # those six hits twice would stand full with six entries, and at least
    # four hits would be lost. Even tubes of layers 0 and 2 keep every hit
    # alone.
    run.case = "entry and retirement in one cycle"

    # The wait is written as soon as the last hits have left the lanes, so
    # that the case adds few cycles to this long run.
    drained = max(160, m.DEFAULT_WAIT + 2 + m.latest_arrival(m.LATE) + m.LATE.retire_extra + 10)
    c = max(run.stim.seeds[-1][0], cycle_of(max(bx for bx, _, _ in run.stim.hits)) + drained)

    # The 24 spacings must all come out equal, and the same before the read
    # phase so that they hold for any crossing latency, which needs a gap
    # whose length in core cycles is nearly whole and even (59 crossings
    # and 184 cycles at 8.002 ns, so the wait is odd). The 46 hits of the
    # second group must all be pending at once, so the wait must cover 45
    # crossings.
    start = m.bx_at_cycle(run.quiet(0))
    for gap in sorted(range(46, 80), key=lambda g: (abs(g - 53), g)):
        spacing = round(gap * m.BX_NS / m.CORE_NS)
        wait = spacing - 1
        if spacing % 2 or wait > 255 or 45 * m.BX_NS >= wait * m.CORE_NS:
            continue
        try:
            base = search(start, lambda b: all(arrival_spacing(run, send, send + gap) == spacing == crossing_spacing(send, send + gap, 0.0)
                                        for send in range(b, b + 24)),
                          "", 300)
            break
        except Missed:
            continue
    else:
        raise Missed(f"{run.name}: no gap gives 24 crossings in a row at one spacing")
    for part in range(4):
        run.write(c, part, 0x04, wait)
        run.write(c, part, 0x15, 0)
    sends = list(range(base, base + 24)) + list(range(base + gap, base + gap + 46))
    for part in range(4):
        for k, send in enumerate(sends):
            run.hit(send, part, 2 * (k & 1), 2 * (k >> 1 & 15), (32 * (send - 20) + 100) & 0xFFFF, 100)
    c = cycle_of(sends[-1] + 4)
    for part in range(4):
        run.read(c, part, 0x15)

    overdue(run)
    run.stim.end_cycle = run.quiet()
    return run


def clusters(rng):
    run = Run("clusters")

    # R6: track A on four layers and pair B fifteen tubes away, interleaved
    run.case = "R6 interleaved tracks"
    base = 30
    cross_a, cross_b = 200, 202
    a = [32 * cross_a + d for d in (300, 680, 350, 630)]
    b = [32 * cross_b + d for d in (200, 790)]
    order = [("a", 0), ("b", 0), ("a", 1), ("b", 1), ("a", 2), ("a", 3)]
    for k, (name, layer) in enumerate(order):
        if name == "a":
            run.hit(base + k, 0, layer, 6, a[layer], 120)
        else:
            run.hit(base + k, 0, layer, 21, b[layer], 120)
    c = cycle_of(base + 80)
    run.road(c, cross_a, 1, 1)
    run.road(c, cross_b, 2, 2)

    # R7: drift spread over more than twenty crossings, found by the collision
    run.case = "R7 drift spread"
    base = 200
    crossing = 400
    drifts = [100, 900, 150, 850]
    for layer in range(4):
        run.hit(base + layer * 8, 1, layer, 14, 32 * crossing + drifts[layer], 150)
    c = cycle_of(base + 100)
    run.road(c, crossing, 3, 3)
    run.road(c, crossing + 3, 4, 4)
    run.road(c, crossing + 28, 5, 5)

    # a diagonal track joins through the widened tube range
    run.case = "diagonal tracks"
    base = 300
    run.track(3, base, 600, 0, [300, 680, 350, 630], [120] * 4, tubes=(5, 6, 7, 8))
    run.track(3, base + 6, 604, 0, [300, 680, 350, 630], [120] * 4, tubes=(27, 26, 25, 24))
    c = cycle_of(base + 80)
    run.road(c, 600, 8, 8)
    run.road(c, 604, 9, 9)

    # a cluster stays open for a join 30 crossings later and closes
    # after 80 quiet crossings
    run.case = "cluster timeout"
    base = 450
    crossing = 650
    run.hit(base, 0, 0, 10, 32 * crossing + 300, 120)
    run.hit(base + 1, 0, 1, 10, 32 * crossing + 680, 120)
    run.hit(base + 30, 0, 2, 10, 32 * crossing + 700, 120)
    run.hit(base + 31, 0, 3, 10, 32 * crossing + 720, 120)
    run.hit(base + 110, 0, 0, 11, 32 * crossing + 900, 120)
    run.hit(base + 111, 0, 1, 11, 32 * crossing + 1000, 120)
    c = cycle_of(base + 200)
    run.road(c, crossing, 10, 10)
    run.road(c, m.mean_timer(32 * crossing + 900, 32 * crossing + 1000, 960), 11, 11)

    # C1: mean-timer pair across the wrap of the leading time, T_max 1024
    run.case = "C1 time wrap"
    base = 800
    run.write(cycle_of(base - 30), 2, 0x02, 1024)
    run.hit(base, 2, 0, 9, 65500, 100)
    run.hit(base + 2, 2, 1, 9, 100, 100)
    run.hit(base + 3, 2, 2, 9, 400, 100)
    c = cycle_of(base + 80)
    run.road(c, 2033, 6, 6)
    run.road(c, 2046, 7, 7)
    run.write(c, 2, 0x02, 960)

    # In every partition and with each of the four cluster registers taking
    # the cluster: a pair opens it with 0 to 3 other clusters open, a second
    # pair joins 30 crossings later at the edge of the widened tube range,
    # and a late pair within T_max of the first hit finds it closed by its
    # timer. The first other cluster lies three tubes beyond the range.
    run.case = "cluster registers"
    start = 1000
    for register in range(4):
        first = start + 250 * register
        for part in range(4):
            x = first - 30 + 15 * part
            for other in range(register):
                tube = (15, 22, 28)[other]
                run.hit(first + 2 * other, part, 0, tube, 32 * x + 600 + 40 * other, 120)
                run.hit(first + 2 * other + 1, part, 1, tube, 32 * x + 700 + 40 * other, 120)
            edge = 12 if (register + part) % 2 == 0 else 8
            run.hit(first + 6, part, 0, 10, 32 * x + 300, 120)
            run.hit(first + 7, part, 1, 10, 32 * x + 680, 120)
            run.hit(first + 36, part, 2, edge, 32 * x + 700, 120)
            run.hit(first + 37, part, 3, edge, 32 * x + 720, 120)
            run.hit(first + 147, part, 0, 11, 32 * x + 900, 120)
            run.hit(first + 148, part, 1, 11, 32 * x + 1000, 120)
        c = cycle_of(first + 210)
        for part in range(4):
            x = first - 30 + 15 * part
            run.road(c, x, 16 + register, part)
            run.road(c, x + 5, 20 + register, part)
            run.road(c, m.mean_timer(32 * x + 900, 32 * x + 1000, 960), 24 + register, part)
    c = cycle_of(start + 1000)
    for part in range(4):
        for addr in (0x14, 0x16):
            run.read(c, part, addr)

    # The cluster timer in each cluster register: a pair opens a cluster,
    # and a second pair two tubes away retires RETIRE_WAIT + 2 cycles after
    # the first pair's last hit, after the cluster has closed, so it opens a
    # cluster of its own. Then the same with the second pair RETIRE_WAIT + 1
    # cycles after, which still joins. Arrivals keep to the read phase, so
    # both spacings are even only at waits of opposite parity: 144 cycles
    # at a wait of 142, and 142 at a wait of 141, just above the reset
    # value. Each spacing comes from a gap of 45 or 46 crossings, and the
    # search takes the first pair whose arrivals fall on the phase that
    # gives it, preferring one whose spacing is the same before the phase.
    # At 8.002 ns the 144 cycles are, and the 142 can't be.
    run.case = "cluster timer"
    join_wait = m.DEFAULT_WAIT + 2 + (m.DEFAULT_WAIT + 1) % 2
    first = m.bx_at_cycle(run.quiet()) + 10
    start = cycle_of(first)
    for wait, spacing in ((join_wait + 1, join_wait + 3), (join_wait, join_wait + 1)):
        c = max(run.quiet(), cycle_of(first - 60))
        for part in range(4):
            run.write(c, part, 0x04, wait)
        first = max(first, m.bx_at_cycle(c) + 40)
        for register in range(4):
            first, gap = pair_at(run, first + 6, spacing, f"{run.name}: a second pair {spacing} cycles after the first")
            first -= 6
            aim(7 + 2 * gap < 110, f"{run.name}: the second pair is filed after its seed")
            for part in range(4):
                x = first - 30 + 15 * part
                for other in range(register):
                    tube = (20, 24, 28)[other]
                    run.hit(first + other - 4, part, 0, tube, 32 * x + 600 + 40 * other, 120)
                    run.hit(first + other - 1, part, 1, tube, 32 * x + 700 + 40 * other, 120)
                run.hit(first + 5, part, 0, 10, 32 * x + 300, 120)
                run.hit(first + 6, part, 1, 10, 32 * x + 680, 120)
                run.hit(first + 6 + gap, part, 2, 12, 32 * x + 700, 120)
                run.hit(first + 7 + gap, part, 3, 12, 32 * x + 720, 120)
            c = cycle_of(first + 120)
            for part in range(4):
                x = first - 30 + 15 * part
                run.road(c, m.mean_timer(32 * x + 300, 32 * x + 680, 960), 28 + register, part)
                run.road(c, m.mean_timer(32 * x + 700, 32 * x + 720, 960), 32 + register, part)
            first += 250
    run.meant.append((start, cycle_of(first), "closing edge"))
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x04, m.DEFAULT_WAIT)
    run.stim.end_cycle = run.quiet()
    return run


def filing(rng):
    run = Run("filing")

    # R8: a slot filed at crossing X is stale for the seed 2048 crossings later
    run.case = "R8 tag alias"
    base = 30
    first = 100
    run.track(0, base, first, 10, [400, 580], [120, 120], layers=(0, 1))
    run.road(cycle_of(base + 70), first, 1, 1)
    for k in range(1, 8):
        send = base + 290 * k
        crossing = (first + 290 * k) & 0x7FF
        run.track(1, send, crossing, 10, [400, 580], [120, 120], layers=(0, 1))
        run.road(cycle_of(send + 70), crossing, 1 + k, 1 + k)
    send = base + 2048
    run.track(1, send, (first + 2048 + 5) & 0x7FF, 10, [400, 580], [120, 120], layers=(0, 1))
    run.road(cycle_of(send + 70), first, 9, 9)

    # R8: a late cluster for crossing N leaves slot N+64 intact
    run.case = "R8 late cluster"
    base = send + 200
    late = 500
    run.track(2, base, late + 64, 5, [400, 580], [120, 120], layers=(0, 1))
    run.track(3, base + 12, late, 5, [400, 580], [120, 120], layers=(0, 1))
    c = cycle_of(base + 80)
    run.road(c, late + 64, 10, 10)
    run.road(c, late, 11, 11)
    run.read(c, 4, 0x13)
    run.write(c, 4, 0x13, 0)

    # C3: 1200 quiet crossings, then a tube hit 2050 crossings after its last hit
    run.case = "C3 quiet period"
    base = base + 400
    q = 700
    run.track(3, base, q, 25, [400, 580], [120, 120], layers=(0, 1))
    run.road(cycle_of(base + 70), q, 12, 12)
    run.track(2, base + 1200, q + 1200, 25, [400, 580], [120, 120], layers=(0, 1))
    run.road(cycle_of(base + 1270), (q + 1200) & 0x7FF, 13, 13)
    run.track(3, base + 2050, (q + 2050) & 0x7FF, 25, [400, 580], [120, 120], layers=(0, 1))
    c = cycle_of(base + 2120)
    run.road(c, (q + 2050) & 0x7FF, 14, 14)
    run.read(c, 3, 0x12)
    run.read(c, 4, 0x13)

    # C4: road_ready low while a read-ahead descriptor's slot restarts for N+64
    run.case = "C4 restart under a held slot"
    base = base + 2400
    n = 1000
    run.track(0, base, n, 3, [400, 580, 450, 530], [120] * 4)
    run.track(1, base + 2, n + 1, 20, [400, 580], [120, 120], layers=(0, 1))
    s = cycle_of(base + 70)
    a = run.road(s, n + 1, 20, 20)
    b = run.road(s + 1, n, 21, 21)
    run.control(0, OP_READY_LOW_AFTER, 400 << 16 | b)
    send = base + 70 + 20
    run.track(2, send, n + 64, 30, [400, 580], [120, 120], layers=(0, 1))
    restart = cycle_of(send + 1) + m.latest_arrival(m.LATE) + m.DEFAULT_WAIT + 2 + m.LATE.retire_extra + m.LATE.cluster_path
    aim(restart < s + 400, f"{run.name}: N + 64 restarts its slot at cycle {restart}, after road_ready rises")
    run.alternatives[b] = [lambda rec: {"header": m.header(0, m.ANSWER_ROAD, {"stale": True, "count": 0, "overflow": False}),
                                        "mask": 0xFFFFFFFF, "entries": [], "flags": 0}]
    c = s + 600
    run.road(c, n + 64, 22, 22)
    run.road(c, n, 23, 23)
    del a

    slot_hold(run)
    run.stim.end_cycle = run.quiet()
    return run


def latency(rng):
    run = Run("latency")
    base = 30
    run.track(0, base, 100, 3, [400, 580, 450, 530], [120] * 4)
    run.track(1, base + 4, 102, 7, [400, 580, 450, 530], [120] * 4)

    # C5: A at 0, B at 8, road_ready low from 9 to 99, then more seeds
    run.case = "C5 stall before acceptance"
    s = cycle_of(base + 80)
    run.road(s, 100, 1, 1)
    run.road(s + 8, 102, 2, 2)
    run.control(s + 9, OP_READY_LOW, 91)
    for k in range(12):
        run.road(s + 9, (100, 102, 101)[k % 3], 3 + k, 3 + k)

    # stalls of every length from one to twelve cycles between seeds
    run.case = "short stalls"
    c = s + 300
    for k in range(1, 13):
        run.control(c + 20 * k, OP_READY_LOW, k)
    for k in range(30):
        run.road(c, (100, 102)[k & 1], k & 63, 100 + k)
    run.stim.end_cycle = c + 700
    return run


def resets(rng):
    run = Run("resets")
    start, stop = 20, 900
    bxr, bx_edges = 600, 3
    run.silent |= {(bx, part) for bx in bx_reset_open(bxr, bx_edges) for part in range(4)}
    tracks_and_noise(run, rng, start, stop)
    run.write(cycle_of(start), 0, 0x01, 300)
    run.write(cycle_of(start), 4, 0x10, 0)

    # core reset alone in mid-traffic, a seed held from the first cycle after;
    # which hits a reset drops is open, and with them the cluster numbers
    run.case = "core reset"
    r = cycle_of(300)
    run.number_free_after = r
    run.stim.core_resets.append((r, 3.3, 40.0))
    run.read(r, 0, 0x01)
    run.read(r, 4, 0x10)
    after = 300 + 30
    for bx in range(after + 150, after + 200, 2):
        crossing = (bx - 40) & 0x7FF
        if crossing % 2 == 0:
            run.road(cycle_of(bx + 118 - 40) if False else cycle_of(bx), (bx - 118) & 0x7FF, 1, bx)

    # BX reset alone in mid-traffic; seeds and roads carry on. The
    # partitions are silent where the end of its clear handshake is open.
    run.case = "BX reset"
    run.stim.bx_resets.append((bxr, bx_edges))
    for bx in range(bxr - 60, bxr + 200, 5):
        run.road(cycle_of(bx), (bx - 118) & 0x7FF, 2, bx)
    run.read(cycle_of(bxr + 10), 0, 0x01)
    run.stim.end_cycle = cycle_of(stop) + 600
    return run


def bx_reset_open(bx, edges):
    """Crossing edges after a BX reset whose hits may be kept or dropped, as
    its clear handshake ends early or late, and two more."""
    early = bx + edges + m.EARLY.bx_reset_sync + m.EARLY.bx_handshake_bx
    late = bx + edges + m.LATE.bx_reset_sync + m.LATE.bx_handshake_bx
    return range(early + 1, late + 3)


def cdc(rng):
    run = Run("cdc")

    # C6: BX reset with the FIFO empty at pointer 5
    run.case = "C6 BX reset at pointer 5"
    base = 30
    for part, count in ((0, 5), (1, 3), (2, 7), (3, 0)):
        for k in range(count):
            run.hit(base + k, part, k & 1, 4 * k + 1, (32 * (base + k) + 7) & 0xFFFF, 100)
    run.stim.bx_resets.append((base + 40, 2))
    later = base + 60
    run.track(0, later, later - 30, 12, [400, 580, 450, 530], [120] * 4)
    c = cycle_of(later + 80)
    run.road(c, later - 30, 1, 1)
    for part in range(4):
        run.read(c, part, 0x10)

    # C6: a 10 ns core reset between clk_bx edges
    run.case = "C6 short core reset"
    base = later + 150
    for part, count in ((0, 3), (1, 6), (2, 1), (3, 4)):
        for k in range(count):
            run.hit(base + k, part, k & 1, 4 * k + 1, (32 * (base + k) + 7) & 0xFFFF, 100)
    r = cycle_of(base + 30)
    run.road(r - 7, 5, 3, 3)
    run.stim.core_resets.append((r, round(m.CORE_PHASE_NS - 0.35, 1), 10.0))
    later = base + 60
    run.track(1, later, later - 30, 16, [400, 580, 450, 530], [120] * 4)
    c = cycle_of(later + 80)
    run.road(c, later - 30, 2, 2)
    for part in range(4):
        run.read(c, part, 0x10)
    run.read(c, 4, 0x12)

    # a core reset at each edge of a packet, from its acceptance to its
    # last beat; the next seed after each reset finds an empty table
    run.case = "core reset at each packet edge"
    base = m.bx_at_cycle(c) + 60
    for k in range(1, 15):
        part = k % 4
        run.track(part, base, base - 30, 4 + k, [400, 580, 450, 530], [120] * 4)
        s = cycle_of(base + 60)
        index = run.road(s, base - 30, 40 + k, k)
        run.reset_after_seed(index, k, 20)
        run.road(s + 40, base - 30, 60 + k, k)
        base += 80
    c = cycle_of(base)
    run.read(c, 4, 0x10)

    # A joint reset with a hit at every crossing edge into it and out of it,
    # up to the last edge that every handshake drops. Partitions 2 and 3
    # write their first word after the BX reset at the edge that raises
    # release 1.2's clear, which is the word that release 1.2 could replay.
    # Partition 0 sends nothing after the release until its word is written
    # at the edge that raises the fixed crossing's clear, and partition 1
    # until its word comes one edge later, so that their pointers move from
    # 0 to 1 there. The partitions are silent until two edges past the
    # latest end of the handshake, then send a burst with every fifth word
    # bad, which the counters must show exactly.
    run.case = "joint reset with traffic"
    base = m.bx_at_cycle(c + 60)
    reset_at = base + 20
    edges = 3
    joint_reset(run, reset_at, edges, 40.0)
    first, early, late = window_ends(run)
    resume = late + 3
    port_open = reset_at + edges + 2
    clear = clear_edge(edge_ns(reset_at + edges + 1))
    waits = (range(port_open, clear - 1), range(port_open, clear), (), ())
    bursts = (12, 17, 9, 14)
    for part in range(4):
        crossing_traffic(run, part, range(base, first - 3))
        crossing_traffic(run, part, [bx for bx in range(first, early + 1) if bx not in waits[part]])
        crossing_traffic(run, part, range(resume, resume + bursts[part]), bad_every=5)
    c = cycle_of(resume + 24)
    counter_reads(run, c, (0x10, 0x11))

    # A 10 ns core reset that starts 12 ns before a clk_bx edge, with a hit
    # at every edge into it. Counted from the clear above, partition 0 has
    # written 32 words when the edge that raises the fixed crossing's clear
    # comes, so the word written there takes the pointer from 0 to 1, as
    # after a joint reset. Partition 1 has written 32 by that edge, so a
    # crossing that wrote one edge too long would take it from 0 to 1 at
    # the answer's edge. Partition 2 has written 32 when the edge that raises
    # release 1.2's clear comes, one edge earlier. Partitions 2 and 3 send a
    # bad word at the edge before release 1.2's request is seen, which is
    # written and must be removed by the pointer clear alone.
    run.case = "10 ns core reset with traffic"
    first_edge = m.bx_at_cycle(c) + 110
    cycle = short_core_reset(run, first_edge, 12.0, 10.0)
    first, early, late = window_ends(run)
    resume = late + 3
    clear = clear_edge(cycle * m.CORE_NS + run.stim.core_resets[-1][1] + 10.0)
    zero_before = (clear - 1, clear, first_edge, first_edge)
    for part in range(4):
        lead = 32 - bursts[part] - (zero_before[part] - first)
        crossing_traffic(run, part, range(first - 3 - lead, first - 3))
        crossing_traffic(run, part, range(first, first_edge), bad_at=(first_edge - 1) if part >= 2 else None)
        crossing_traffic(run, part, range(first_edge, early + 1), bad_every=3)
        crossing_traffic(run, part, range(resume, resume + bursts[part] + 4), bad_every=4)
    c = cycle_of(resume + 30)
    counter_reads(run, c, (0x10, 0x11))

    # A BX reset while a word is on its way to the core side. The reset is
    # asserted half a clk_bx period after the word is written, and the
    # first clk_core edge after that is the one that would read it. A word
    # still in the FIFO at a BX reset may be dropped or delivered once, so
    # the count of the last words is a range, but none may come out as a
    # parity error.
    run.case = "BX reset with a word in flight"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x10, 0)
        run.write(c, part, 0x11, 0)
    reset_at = search(m.bx_at_cycle(run.quiet()) + 30,
                      lambda bx: 0.5 < cycle_of(bx - 1) * m.CORE_NS + m.CORE_PHASE_NS - edge_ns(bx - 1) < 3.5,
                      f"{run.name}: a core edge 0.5 to 3.5 ns after a clk_bx edge", 100)
    for part in range(4):
        crossing_traffic(run, part, range(reset_at - 12, reset_at))
    run.stim.bx_resets.append((reset_at, 2))
    c = cycle_of(bx_reset_open(reset_at, 2)[-1] + 10)
    for part in range(4):
        run.ranges[run.read(c, part, 0x10)] = (9, 12)
        run.read(c, part, 0x11)
    run.stim.end_cycle = c + 300
    return run


def exact_windows(rng):
    """The cdc run's cases with exact reset windows, which need three core
    periods to be longer than a clk_bx period and so keep a core period of
    their own"""
    run = Run("cdc", "exact_windows")
    aim(3 * m.CORE_NS > m.BX_NS, f"exact windows: three core periods of {m.CORE_NS} ns are no longer than a clk_bx period")
    # A 40 ns core reset (A), then a 10 ns core reset (B) during A's clear
    # handshake, with a hit at every crossing edge. A's request reaches the
    # BX side before B starts, so A's clear goes on. B's request rises at
    # the edge before the core side sees A's answer and is taken by the
    # clk_bx edge after that answer, which needs the answer within 1.15 ns
    # after a core edge (three core periods less one clk_bx period), so A
    # is moved along until it comes there. Partitions 0 to 2 have written
    # 32 words since their last clear when A's clear stops the writes, so
    # their pointer is at zero and they open on A's answer. B's answer then
    # rises while reading is open, and reading closes and takes a whole
    # handshake again. Partition 3 has written 29 words and opens on B's
    # answer. The fates come from the handshake's rules, and the model
    # takes them as stated windows.
    run.case = "core reset during an earlier reset's handshake"

    def first_request(a):
        cycle_a, offset_a, start_a = core_reset_time(edge_ns(a) - 12.4)
        request_a = math.floor((start_a + 40.0 - m.CORE_PHASE_NS) / m.CORE_NS) + 5
        taken = m.bx_at_cycle(request_a) + 1
        return cycle_a, offset_a, start_a, taken

    # The run's first hits keep clear of the testbench's own reset and its
    # handshake.
    def placed(a):
        """Resets and each partition's edges and dropped edges for A at
        crossing edge a"""
        cycle_a, offset_a, start_a, taken = first_request(a)
        lead = (edge_ns(taken + 2) - m.CORE_PHASE_NS) % m.CORE_NS
        aim(0.45 < lead < 0.7, f"answer {lead:.2f} ns after a core edge")
        opened = m.bx_edge_cycle(taken + 3)
        cycle_b, offset_b, start_b = core_reset_time((opened - 5) * m.CORE_NS - 10.0)
        resets = [(start_a, start_a + 40.0), (start_b, start_b + 10.0)]

        # traffic, less the edges whose words may be read before A or not
        begin = a - 45
        end = taken + 40
        fates, late = handshake_walk(resets, set(range(begin, end)), 0, begin - 1, end + 5)
        silent = {bx for bx, fate in fates.items() if fate == "open"}
        words = (32, 32, 32, 29)
        parts = []
        for part in range(4):
            before = [bx for bx in range(taken, begin, -1) if bx not in silent][:words[part]]
            edges = [bx for bx in range(before[-1], end) if bx not in silent]
            fates, late = settled_walk(resets, set(edges), 0, begin - 1, end + 5)
            dropped = [bx for bx in edges if fates[bx] == "dropped"]
            aim("open" not in fates.values() and bool(late) == (part < 3)
                and all(fates[bx] == "dropped" for bx in edges if dropped[0] <= bx <= dropped[-1]),
                f"partition {part} does not meet the handshake case: {late}")
            parts.append((edges, dropped))
        return (cycle_a, offset_a), (cycle_b, offset_b), taken, end, parts

    def holds(a):
        try:
            placed(a)
            return True
        except Missed:
            return False

    a = search(max(m.bx_at_cycle(run.quiet()) + 40, 100), holds,
               f"{run.name}: a core reset during an earlier reset's handshake", 200)
    (cycle_a, offset_a), (cycle_b, offset_b), taken, end, parts = placed(a)
    run.stim.core_resets += [(cycle_a, offset_a, 40.0), (cycle_b, offset_b, 10.0)]
    for part, (edges, dropped) in enumerate(parts):
        run.stim.stated_drops.append((min(dropped[0], m.bx_at_cycle(cycle_a) - 1), dropped[-1], part))
        crossing_traffic(run, part, [bx for bx in edges if bx <= taken])
        crossing_traffic(run, part, [bx for bx in edges if bx > taken], bad_every=4)
    c = cycle_of(end + 24)
    counter_reads(run, c, (0x10, 0x11))
    later = m.bx_at_cycle(run.quiet()) + 10
    for part in range(4):
        send = later + 5 * part
        run.track(part, send, send - 30, 20 + part, [400, 580, 450, 530], [120] * 4)
    c = cycle_of(later + 100)
    for part in range(4):
        run.road(c, later + 5 * part - 30, 8 + part, part)

    # A BX reset with a hit at every crossing edge into it and out of it.
    # The core side's copy of the BX reset releases two core edges after
    # the BX side's own, and the request rises at the edge after that. The
    # reset is moved along until the BX side's release comes within 1.15 ns
    # after a core edge, so that those two edges decide which clk_bx edge
    # takes the request. The fates come from the handshake's rules.
    run.case = "BX reset with a hit at every edge"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x10, 0)
        run.write(c, part, 0x11, 0)
    edges = 3

    def placed(bxr):
        lead = (edge_ns(bxr + edges + 1) - m.CORE_PHASE_NS) % m.CORE_NS
        aim(0.45 < lead < 0.7, f"BX release {lead:.2f} ns after a core edge")
        held = [(edge_ns(bxr) - m.BX_NS / 2, edge_ns(bxr + edges) - m.BX_NS / 2)]
        begin = bxr - 20
        end = bxr + 40
        fates, late = handshake_walk([], set(range(begin, end)), 0, begin - 1, end + 5, held)
        edges_sent = [bx for bx, fate in fates.items() if fate != "open"]
        fates, late = settled_walk([], set(edges_sent), 0, begin - 1, end + 5, held)
        dropped = [bx for bx in edges_sent if fates[bx] == "dropped"]
        aim(all(fates[bx] == "dropped" for bx in edges_sent if dropped[0] <= bx <= dropped[-1]),
            "the BX reset's window is not one run of edges")
        return end, edges_sent, dropped

    def holds(bxr):
        try:
            placed(bxr)
            return True
        except Missed:
            return False

    bxr = search(m.bx_at_cycle(run.quiet()) + 20, holds, f"{run.name}: a BX reset whose release decides the request", 200)
    end, edges_sent, dropped = placed(bxr)
    run.stim.bx_resets.append((bxr, edges))
    for part in range(4):
        run.stim.stated_drops.append((min(dropped[0], bxr), dropped[-1], part))
        crossing_traffic(run, part, [bx for bx in edges_sent if bx < bxr])
        crossing_traffic(run, part, [bx for bx in edges_sent if bx >= bxr], bad_every=5)
    c = cycle_of(end + 24)
    counter_reads(run, c, (0x10, 0x11))
    run.stim.end_cycle = c + 300
    return run


def entry_reset(rng):
    """The held-stage check's case of a BX reset that meets a word in the
    FIFO. The check holds each partition's core-side copy of the BX reset
    at 1 for ENTRY_HOLD_NS from the reset's fall, as late as the
    constraints let the copy assert after the entries, and a read-phase
    edge inside the hold reads the last hit of a track. That word is read
    before the core side sees the reset, so it must be delivered as sent:
    the road carries all four hits, HITS_RECEIVED counts four and
    PARITY_ERRORS none. Without the hold the word is dropped, which the
    interface allows too, so the case runs only in that check."""
    run = Run("cdc", "entry_reset")
    run.case = "BX reset with the core side's copy held"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x10, 0)
        run.write(c, part, 0x11, 0)
    phases = m.phase_edges(run.stim)

    # The last hit is taken at edge bxr - 2 and written at bxr - 1, half a
    # clk_bx period before the reset falls. Its read edge must lie inside
    # the hold, at least 1 ns from either end.
    def lead(bxr):
        read = m.arrival_cycle(bxr - 2, phases, m.EARLY) + 2
        return read * m.CORE_NS + m.CORE_PHASE_NS - (edge_ns(bxr) - m.BX_NS / 2)

    bxr = search(m.bx_at_cycle(run.quiet()) + 20, lambda bx: 1.0 <= lead(bx) <= ENTRY_HOLD_NS - 1.0,
                 f"{run.name}: a read-phase edge 1 to {ENTRY_HOLD_NS - 1.0:.0f} ns after a BX reset", 100)
    send = bxr - 14
    for part in range(4):
        run.track(part, send, send - 30 - part, 12, [400, 580, 450, 530], [120] * 4, gap=4)
    run.stim.bx_resets.append((bxr, 2))
    c = cycle_of(bxr + 80)
    for part in range(4):
        run.road(c, send - 30 - part, 1 + part, part)
    counter_reads(run, c, (0x10, 0x11))
    run.stim.end_cycle = c + 300
    return run


def core_reset_time(at_ns):
    """Control cycle, offset and actual start of a core reset asserted as
    near at_ns as the testbench's 0.1 ns offsets allow."""
    cycle = math.floor((at_ns - 2.0) / m.CORE_NS)
    offset = round(at_ns - cycle * m.CORE_NS, 1)
    return cycle, offset, cycle * m.CORE_NS + offset


def joint_reset(run, bx, edges, length_ns):
    """Both resets asserted at the falling clk_bx edge before crossing edge
    bx, the BX reset for `edges` periods and the core reset for length_ns."""
    at = bx * m.BX_NS + m.BX_PHASE_NS - m.BX_NS / 2
    cycle = math.floor((at - 2.0) / m.CORE_NS)
    run.stim.bx_resets.append((bx, edges))
    run.stim.core_resets.append((cycle, round(at - cycle * m.CORE_NS, 1), length_ns))
    return cycle


def short_core_reset(run, bx, before_ns, length_ns):
    """Core reset of length_ns that starts before_ns ahead of crossing edge bx."""
    at = bx * m.BX_NS + m.BX_PHASE_NS - before_ns
    cycle = math.floor((at - 2.0) / m.CORE_NS)
    run.stim.core_resets.append((cycle, round(at - cycle * m.CORE_NS, 1), length_ns))
    return cycle


def edge_ns(bx):
    return bx * m.BX_NS + m.BX_PHASE_NS


def clear_edge(release_ns):
    """The clk_bx edge that raises `clearing` in simulation, where every
    synchronizer resolves at its first edge, after the core side's reset
    synchronizer (of a core reset, or of the BX reset's copy) sees its
    reset released at release_ns. The request rises at the third clk_core
    edge after that and takes two clk_bx edges to become `clearing`."""
    core_edge = math.floor((release_ns - m.CORE_PHASE_NS) / m.CORE_NS) + 3
    request_ns = core_edge * m.CORE_NS + m.CORE_PHASE_NS
    return math.floor((request_ns - m.BX_PHASE_NS) / m.BX_NS) + 2


def handshake_walk(resets, hits, written, first, last, bx_resets=(), bx_shift=0.0):
    """Fate of the hit at each crossing edge from `first` to `last` under
    resets that may meet a clear handshake, from the handshake's rules with
    every synchronizer resolving at its first edge. `resets` and
    `bx_resets` hold (start_ns, release_ns) of core and BX resets, and at
    `first` reading is open, no request stands and `written` words have
    been written since the last clear. Returns the fates ("kept",
    "dropped", or "open" where the crossing's latency decides) and the
    times at which reading closes on a late answer. `bx_shift` moves the
    clk_bx edges against the rest."""
    def ps(ns):
        return round(ns * 1000)

    def core_at(k):
        return ps(m.CORE_PHASE_NS) + k * ps(m.CORE_NS)

    def bx_at(j):
        return ps(edge_ns(j) + bx_shift)

    events = [(bx_at(j), "bx", j) for j in range(first, last + 1)]
    k = m.bx_edge_cycle(first)
    while core_at(k) < bx_at(last):
        events.append((core_at(k), "core", k))
        k += 1
    for start, release in resets:
        events += [(ps(start), "reset", 0), (ps(release), "release", 0)]
    for start, release in bx_resets:
        events += [(ps(start), "bx reset", 0), (ps(release), "bx release", 0)]
    events.sort()

    # core side
    phase = "open"
    held = False
    since = None
    bx_seen = None
    opened = 0
    spans = []
    answers = []
    zeros = []
    seen_before = 0
    late = []

    # BX side
    bx_since = None
    stage = clearing = answer = zero = 0
    port = first - 1 in hits
    count = written
    writes = {}

    for t, kind, index in events:
        if kind in ("reset", "bx reset"):
            if phase == "open":
                spans.append((opened, t))
            phase = "reset"
            if kind == "reset":
                held, since = True, None
                answers, zeros, seen_before = [], [], 0
            else:
                bx_since = bx_seen = -1
                port = stage = clearing = answer = zero = count = 0
        elif kind == "release":
            held, since = False, 0
        elif kind == "bx release":
            bx_since = 0
        elif kind == "core":
            if held:
                continue

            # the core reset's synchronizer releases at the second edge,
            # and the answer is judged from the fifth
            if since is not None:
                since += 1
                if since <= 2:
                    continue
            judged = since is None or since >= 5

            # the core side's copy of the BX reset releases at the second
            # edge after the BX side's own
            if bx_seen is not None:
                judged = judged and bx_seen >= 2
                if bx_seen >= 0:
                    bx_seen += 1

            # two-flop synchronizers: each edge acts on the first stage's
            # sample of two edges before
            seen = answers[-2] if len(answers) >= 2 else 0
            pointer_zero = zeros[-2] if len(zeros) >= 2 else 0
            if phase == "open" and seen and not seen_before:
                phase = "wait"
                spans.append((opened, t))
                late.append(t / 1000)
            elif phase == "request" and seen and pointer_zero:
                phase = "open"
                opened = t
            elif phase in ("wait", "reset") and judged and not seen:
                phase = "request"
            seen_before = seen
            answers.append(answer)
            zeros.append(count % 16 == 0)
        else:
            # the BX reset's synchronizer releases at the second edge, and
            # the port takes a hit from the third
            if bx_since is not None:
                if bx_since < 0:
                    continue
                bx_since += 1
                if bx_since <= 2:
                    if bx_since == 2:
                        bx_seen = 0
                    continue

            # writes stop while clearing, the answer or the zero is up; the
            # answer holds until the zero has been up, then follows clearing
            write = port and not (clearing or answer or zero)
            if zero:
                count = 0
            elif write:
                count += 1
                writes[index - 1] = t
            next_answer = 1 if clearing or (answer and not zero) else 0
            clearing, answer, zero = stage, next_answer, answer
            stage = 1 if phase == "request" else 0
            port = index in hits
    if phase == "open":
        spans.append((opened, math.inf))

    # A word is read within nine core cycles of its write. The read phase
    # can hold it one edge longer than the eight taken before.
    fates = {}
    for j in sorted(h for h in hits if first <= h < last):
        t = writes.get(j)
        span = [s for s in spans if t is not None and s[0] < t < s[1]]
        if not span:
            fates[j] = "dropped"
        elif span[0][1] > t + 9 * ps(m.CORE_NS):
            fates[j] = "kept"
        else:
            fates[j] = "open"
    return fates, late


def settled_walk(resets, hits, written, first, last, bx_resets=(), slack=0.5):
    """handshake_walk, required to give the same fates and late answers
    with the clk_bx edges or the resets moved by `slack` ns either way, so
    that no outcome rests on two edges that nearly meet."""
    result = handshake_walk(resets, hits, written, first, last, bx_resets)
    for bx_shift in (-slack, 0.0, slack):
        for reset_shift in (-slack, 0.0, slack):
            moved = [(start + reset_shift, release + reset_shift) for start, release in resets]
            moved_bx = [(start + reset_shift, release + reset_shift) for start, release in bx_resets]
            fates, late = handshake_walk(moved, hits, written, first, last, moved_bx, bx_shift)
            if fates != result[0] or len(late) != len(result[1]):
                raise Missed(f"handshake outcome moves with clk_bx {bx_shift:+} ns, resets {reset_shift:+} ns")
    return result


def window_ends(run):
    """First crossing edge that the latest core reset drops, and the last at
    the early and at the late timing. The three edges before the first are
    left silent, since a hit there may cross before or after the reset."""
    first, early = m.reset_windows(run.stim, m.EARLY)[1][-1]
    return first, early, m.reset_windows(run.stim, m.LATE)[1][-1][1]


def crossing_traffic(run, part, edges, bad_every=None, bad_at=None):
    """A lone hit at each crossing edge, on tubes four apart in layers 0
    and 2, so that none has a partner or an earlier hit on its tube."""
    for k, bx in enumerate(edges):
        bad = (bad_every is not None and k % bad_every == bad_every - 1) or bx == bad_at
        run.hit(bx, part, 2 * (bx & 1), (4 * (bx >> 1) + part) & 31, (32 * bx + 7) & 0xFFFF, 100, bad_parity=bad)


def spread(rng):
    run = Run("spread")

    # C2: a long-drift, long-ToT cluster in partition 0 while partition 1
    # files crossing X+64
    run.case = "C2 spread over 64 crossings"
    x = 300
    base = 30 - x + 300
    w = lambda bx: bx - x + base  # noqa: E731
    run.hit(w(x + 31), 0, 1, 10, 32 * x + 950, 30)
    run.hit(w(x + 32), 0, 0, 10, 32 * x + 30, 255)
    run.hit(w(x + 70), 0, 2, 10, 32 * x + 1890, 255)
    run.hit(w(x + 71), 0, 3, 10, 32 * x + 1900, 255)
    run.hit(w(x + 80), 1, 0, 20, 32 * (x + 64) + 490, 10)
    run.hit(w(x + 81), 1, 1, 20, 32 * (x + 64) + 490, 10)
    # The window for X lies between the last word of X and the first of
    # X+64, and the seed's descriptor read must fall inside it at both of
    # the model's timings. At 8.00 ns that leaves cycles 472 to 485 for
    # the offer, and on the RTL the seed finds the four words from 474 to
    # 500. At 8.70 ns the timings had no common cycle, and the seed went at
    # 448, inside the RTL's window of 436 to 462.
    early, late = (filing_window(run, timing, 0, x, 1, x + 64) for timing in (m.EARLY, m.LATE))
    low = max(early[0] - m.EARLY.seed_decode, late[0] - m.LATE.seed_decode) + 1
    high = min(early[1] - m.EARLY.seed_decode, late[1] - m.LATE.seed_decode) - 1
    aim(low <= high, f"{run.name}: no seed cycle reads crossing {x} whole at both timings ({low} to {high})")
    s = run.road((low + high) // 2, x, 1, 1)
    run.road(cycle_of(w(x + 180)), x + 64, 2, 2)
    run.road(cycle_of(w(x + 180)), x + 29, 3, 3)
    c = cycle_of(w(x + 190))
    run.read(c, 4, 0x13)
    for addr in (0x10, 0x14, 0x16):
        run.read(c, 0, addr)

    def every_word(rec):
        model = rec
        if model["header"] >> 22 & 31 == 4:
            return dict(model)
        words = []
        for name, layer, tube, time, tot, index in (("a", 1, 10, 32 * x + 950, 30, 0), ("b", 0, 10, 32 * x + 30, 255, 1),
                                                  ("c", 2, 10, 32 * x + 1890, 255, 2), ("d", 3, 10, 32 * x + 1900, 255, 3)):
            words.append(m.cluster_word(0, 0, layer, tube, time, x, tot >> 3, index))
        road = {"stale": False, "count": 4, "overflow": False}
        return {"header": m.header(0, m.ANSWER_ROAD, road), "mask": 0xFFFFFFFF, "entries": words, "flags": 0}
    run.expect_fail[s] = every_word
    run.stim.end_cycle = c + 300
    return run


def filing_window(run, timing, part, crossing, later_part, later_crossing):
    """Cycles at which the last word of one crossing and the first of a later
    one are filed"""
    design = m.Design(timing)
    design.run(m.Stimulus(hits=run.stim.hits, end_cycle=run.stim.end_cycle))
    filed = [(c + timing.cluster_path, p, bx) for c, p, bx, _ in design.word_log]
    last = max(c for c, p, bx in filed if p == part and bx == crossing)
    first = min(c for c, p, bx in filed if p == later_part and bx == later_crossing)
    return last, first


def parity(rng):
    run = Run("parity")

    # Bad words in mid-traffic, each in place of a lone hit: a good word with
    # each of its 32 bits flipped in turn, then the all-zero and all-one
    # words, which are bad under odd parity. Every partition gets all 34.
    run.case = "bit flips"
    start, stop = 20, 180
    bad = []
    for k in range(32):
        good = m.hit_word(2 * (k & 1), 4 * (k % 8) + 2, 32 * (40 + 4 * k), 100)
        bad.append(good ^ 1 << k)
    bad += [0x00000000, 0xFFFFFFFF]
    for part in range(4):
        sends = list(range(start + 2 * part, stop - 8, 8))[1:]
        for k, word in enumerate(bad):
            at = sends[k // 2] + 5 + 2 * (k % 2)
            run.silent.add((at, part))
            run.word(at, part, word)
    tracks_and_noise(run, rng, start, stop)
    track_roads(run, start, stop)
    counter_reads(run, cycle_of(stop + 60), range(0x10, 0x17))

    # BX reset alone in mid-traffic. The partitions send nothing from four
    # crossings before it, since a word still in the FIFO may be dropped or
    # delivered, until two edges past the latest end of the clear handshake
    # that follows it. Bad words come at the first and the second clk_bx
    # edge after rst_bx_n rises and must not be counted. The second meets
    # the port register as the reset synchronizer releases it, and either
    # way the clear handshake drops it.
    run.case = "BX reset"
    first = m.bx_at_cycle(run.quiet()) + 10
    reset_at = first + 60
    edges = 3
    last = reset_at + 100
    run.stim.bx_resets.append((reset_at, edges))
    for part in range(4):
        run.silent |= {(bx, part) for bx in range(reset_at - 4, bx_reset_open(reset_at, edges)[-1] + 1)}
        run.word(reset_at + edges, part, m.hit_word(1, 4 * part + 1, 32 * (reset_at - 30), 100, bad_parity=True))
        run.word(reset_at + edges + 1, part, m.hit_word(1, 4 * part + 3, 32 * (reset_at - 30), 100, bad_parity=True))
    tracks_and_noise(run, rng, first, last)
    track_roads(run, first, last)
    counter_reads(run, cycle_of(last + 10), (0x10, 0x11))

    # Core reset alone in mid-traffic, 60 ns long, so that it spans two
    # clk_bx edges. It ends 12 ns before a clk_bx edge, at which a bad word
    # comes that the FIFO's clear handshake must drop without counting. The
    # partitions are silent from four crossings before the reset until the
    # latest edge at which the model may still drop a hit, and seeds stop
    # well before it. Reads of PARITY_ERRORS are offered from the first
    # cycle after it.
    run.case = "core reset"
    first = m.bx_at_cycle(run.quiet()) + 10
    reset_at = first + 60
    last = reset_at + 110
    cycle = cycle_of(reset_at)
    length = 60.0

    def offset_to(edge):
        return round(edge * m.BX_NS + m.BX_PHASE_NS - 12.0 - length - cycle * m.CORE_NS, 1)

    edge = search(m.bx_at_cycle(cycle) + 1, lambda edge: offset_to(edge) >= 2.0, f"{run.name}: a core reset edge", 10)
    offset = offset_to(edge)
    run.stim.core_resets.append((cycle, offset, length))
    stop_cycle = cycle + math.ceil((offset + length) / m.CORE_NS) + 1
    silent_end = m.bx_at_cycle(stop_cycle) + m.LATE.core_handshake_bx + 2
    for part in range(4):
        run.silent |= {(bx, part) for bx in range(m.bx_at_cycle(cycle) - 4, silent_end)}
        run.word(edge, part, m.hit_word(3, 4 * part + 3, 32 * (edge - 30), 100, bad_parity=True))
    tracks_and_noise(run, rng, first, last)
    track_roads(run, first, last, before=cycle - 60, after=silent_end)
    for part in range(4):
        run.read(cycle, part, 0x11)
    counter_reads(run, cycle_of(last + 60), range(0x10, 0x17))

    # The idle timer counts good words only. Each partition hits one tube,
    # then sends only bad words, 17 of them over 500 crossings (1,559 core
    # cycles, 1,434 at 8.70 ns), and hits the tube again 200 bins later in
    # leading time. No bad word comes within 14 crossings of the idle clear,
    # 1,024 cycles after the first hit, which the model treats as open. The idle clear has emptied the tube by then, so the second hit
    # is no after-pulse. A timer that bad words restarted would keep the
    # first hit and count an after-pulse in every partition.
    run.case = "idle timer and bad words"
    first = m.bx_at_cycle(run.quiet()) + 10
    bad_after = list(range(20, 320, 20)) + [400, 460]
    idle = m.IDLE_LIMIT * m.CORE_NS / m.BX_NS
    aim(all(abs(after - idle) > 14 for after in bad_after) and idle < 486,
        f"{run.name}: a bad word within 14 crossings of the idle clear at {idle:.0f}")
    for part in range(4):
        time = 32 * (first - 40) + 5
        run.hit(first + part, part, 1, 9 + part, time, 100)
        for k, after in enumerate(bad_after):
            run.word(first + part + after, part, m.hit_word(2, 20 + part, time + 64 * k, 100, bad_parity=True))
        run.hit(first + part + 500, part, 1, 9 + part, time + 200, 100)
    counter_reads(run, cycle_of(first + 520), (0x10, 0x11, 0x12))
    run.stim.end_cycle = run.quiet()
    return run


def slot_hold(run):
    """Road seeds back to back for one slot while a restart of it waits
    (the last case of the filing run)"""

    # The counters that the case reads start from 0, and dead time 0 lets
    # a partition repeat a tube at one leading time.
    run.case = "slot held by roads"
    c = run.quiet()
    for part in range(4):
        run.write(c, part, 0x01, 0)
        for addr in (0x10, 0x15, 0x16):
            run.write(c, part, addr, 0)
    for addr in range(0x10, 0x15):
        run.write(c, 4, addr, 0)

    # fourteen words of crossing X, all from partition 0
    base = m.bx_at_cycle(run.quiet()) + 10
    x = (base - 30) & 0x7FF
    tubes = [(layer, tube) for layer in range(4) for tube in (2, 5)] + [(layer, tube) for layer in range(3) for tube in (8, 11)]
    for k, (layer, tube) in enumerate(tubes):
        run.hit(base + k, 0, layer, tube, (32 * x + 480) & 0xFFFF, 100)

    # Road seeds for X back to back, from once the slot is complete. Each
    # road carries 14 words and holds the slot from its descriptor read to
    # its seventh store read, so the slot is held in every cycle.
    filed = (cycle_of(base + len(tubes)) + m.latest_arrival(m.LATE) + m.DEFAULT_WAIT + 2 + m.LATE.retire_extra
             + m.LATE.cluster_path)
    first = filed + 10
    roads = [run.road(first, x, k & 63, k) for k in range(ROADS_HELD)]

    # Partitions 1 to 3 send a hit at every edge from 16 cycles after the
    # first seed, filed under X + 5 to X + 7, and partition 0 sends a pair
    # of X + 64 at the tenth and eleventh edge, whose first word restarts
    # the slot of X.
    start = m.bx_at_cycle(first + 16) + 1
    for part in (1, 2, 3):
        for k in range(250):
            run.hit(start + k, part, k % 2, 4 + 3 * (k // 2 % 8), (32 * (x + 4 + part) + 480) & 0xFFFF, 100)
    for k, layer in ((9, 0), (10, 1)):
        run.hit(start + k, 0, layer, 20, (32 * (x + 64) + 480) & 0xFFFF, 100)

    # The roads carry X's 14 words until X + 64 restarts the slot, and are
    # stale from then on. The filer holds the restart back until the packet
    # under way has read its words, and the first seed that starts after
    # that is answered stale. The restart falls between the cycles at which
    # the model's two timings file it. A seed started before the earlier
    # one must carry X's words and a seed started after the later one must
    # be stale, with a packet of eight cycles taken off and added for the
    # seed's own start, which the port's credit sets. Seeds in between may
    # get either answer. The model's early timing starts the seeds eight
    # cycles apart, as the port does.
    restarts = []
    answers = []
    for timing in (m.EARLY, m.LATE):
        design = m.Design(timing)
        answers.append([a for a in design.run(run.stim) if a[0] != "reset"])
        restarts.append(min(when for when, slot in design.top.slot_log[x & 63]
                            if when >= cycle_of(base) and slot and slot["bx"] == (x + 64) & 0x7FF))
    started = m.seed_times(run.stim, m.EARLY)
    loose = [k for k, index in enumerate(roads) if restarts[0] - 8 < started[index] <= restarts[1] + 8]
    aim(loose and loose[0] > 0 and loose[-1] < ROADS_HELD - 1,
        f"{run.name}: the roads turn stale at their first or last seed ({loose})")
    full = answer_record(run, roads[0], answers[0][roads[0]], None)
    stale = answer_record(run, roads[-1], answers[0][roads[-1]], None)
    aim(full["header"] >> 22 & 31 == 14 and stale["header"] >> 29 & 1,
        f"{run.name}: the first road finds {full['header'] >> 22 & 31} words of X, or the last is not stale")
    for k in loose:
        run.alternatives[roads[k]] = [lambda rec: dict(full if rec["header"] >> 29 & 1 else stale)]

    c = cycle_of(start + 250) + 400
    counter_reads(run, c, (0x10, 0x15, 0x16))
    for addr in range(0x10, 0x15):
        index = run.read(c, 4, addr)
        if addr == 0x11:
            run.ranges[index] = (ROADS_HELD - loose[-1] - 1, ROADS_HELD - loose[0])


def overdue(run):
    """Lane entries that have been due for 256 cycles and more when they
    leave (the last case of the filter run)"""

    # The counters that the case reads start from 0 once the lanes of the
    # case before have drained, and dead time 0 lets a partition repeat a
    # tube at one leading time.
    run.case = "entries due for 256 cycles"
    c = run.quiet() + m.DEFAULT_WAIT + 200
    for part in range(4):
        run.write(c, part, 0x01, 0)
        run.write(c, part, 0x04, 255)
        for addr in (0x10, 0x14, 0x15, 0x16):
            run.write(c, part, addr, 0)

    # Every partition sends 48 hits of crossing Y, one at every edge and
    # each partition one edge after the one before, which fill the lanes.
    # The first ones wait 255 cycles, and the wait is lowered to 0 for the
    # rest, which are due at once but stay behind the first. Once those
    # retire, 192 words of Y reach a filer that takes one word of a slot in
    # a cycle, so each partition retires one hit in four cycles against one
    # entry in 3.12, and its last entries have been due for about 256
    # cycles when they leave.
    base = m.bx_at_cycle(run.quiet()) + 10
    y = (base - 30) & 0x7FF
    for part in range(4):
        for k in range(m.LANE_ENTRIES):
            run.hit(base + part + k, part, k % 2, 4 + 3 * (k // 2 % 8), (32 * y + 480) & 0xFFFF, 100)
    lowered = [run.write(cycle_of(base) + 30, part, 0x04, 0) for part in range(4)]
    phases = m.phase_edges(run.stim)
    release = m.arrival_cycle(base, phases, m.EARLY) + 255 + 2
    for timing in (m.EARLY, m.LATE):
        for part, index in enumerate(lowered):
            entered = m.arrival_cycle(base + part, phases, timing)
            decoded = m.seed_times(run.stim, timing)[index]
            aim(entered + 8 <= decoded <= release - 100,
                f"{run.name}: partition {part} lowers its wait at cycle {decoded}, its first hit enters at {entered}"
                f" ({timing.name} timing)")

    # Lone hits at every edge from 100 cycles after the first hits are due,
    # which the lanes must take while the last entries of Y drain
    probe = m.bx_at_cycle(release + 100)
    for part in range(4):
        for k in range(200):
            run.hit(probe + k, part, 0, 4 + 3 * (k % 8), (32 * (probe + k - 30)) & 0xFFFF, 100)
    counter_reads(run, cycle_of(probe + 200) + 100, (0x10, 0x14, 0x15, 0x16))


def track_roads(run, first, last, before=None, after=None):
    """Seeds for the tracks that tracks_and_noise sends, two in each period
    of eight crossings, each when its slot is complete. With `before` and
    `after`, only seeds offered before that cycle or for tracks sent after
    that crossing edge."""
    roads = []
    for part in range(4):
        for period, send in enumerate(range(first + 2 * part, last - 8, 8)):
            if (period + part) % 2:
                continue
            cycle = cycle_of(send + 78)
            if before is not None and cycle >= before and send < after:
                continue
            roads.append((cycle, (send - 40) & 0x7FF, part))
    for cycle, crossing, part in sorted(roads):
        run.road(cycle, crossing, len(run.stim.seeds) & 63, crossing)


def counter_reads(run, cycle, addrs):
    for part in range(4):
        for addr in addrs:
            run.read(cycle, part, addr)


# Each maker with the run's name and case folder, as the design descriptions' plusargs give them
RUNS = [("workload", "", workload), ("resets", "", resets), ("config", "", config), ("errors", "", errors),
        ("filter", "", filters), ("clusters", "", clusters), ("filing", "", filing), ("latency", "", latency),
        ("cdc", "", cdc), ("spread", "", spread), ("parity", "", parity), ("cdc", "exact_windows", exact_windows)]
# Cases of the held-stage check, which runs them at the period of the
# testbench run of the same name
HELD_RUNS = [("cdc", "entry_reset", entry_reset)]
# The held-stage check's hold of the core side's copy of the BX reset, the
# constraints' bound on its reset path (tb/hold/cdu_entry_reset_tb.sv)
ENTRY_HOLD_NS = 8.0
DESIGNS = [os.path.join(OUT, "..", "..", "designs", name) for name in ("cdu_top.json", "cdu_partition.json")]


def run_period(test, folder):
    """Core period that a run's plusargs give the testbench, the same in
    both design descriptions. The runs carry the bench period, which
    scripts/clock_period.py writes, and a run with a case folder of its own
    names its own period."""
    where = f"tests/cases/{folder}" if folder else "tests/cases"
    found = set()
    for path in DESIGNS:
        entries = []
        for plusargs in json.load(open(path))["bench"]["plusargs"]:
            words = plusargs.split()
            cases = [w.split("=", 1)[1] for w in words if w.startswith("+cases=")]
            if f"+test={test}" in words and cases == ([f"tests/cases/{folder}"] if folder else []):
                entries.append(plusargs)
        periods = [re.findall(r"\+period_ns=([0-9.]+)", p) for p in entries]
        aim(len(entries) == 1 and len(periods[0]) == 1,
            f"{path}: the run {test} of {where} must stand once with one +period_ns "
            f"({len(entries)} runs, {[len(p) for p in periods]} periods)")
        found.add(float(periods[0][0]))
    aim(len(found) == 1, f"the design descriptions give {sorted(found)} ns for the run {test} of {where}")
    return found.pop()


def make(maker, seed, problems, ranges):
    run = maker(random.Random(seed))
    records, design = build(run, problems, ranges)
    xtab = workload_table(run, problems) if run.name == "workload" else None
    write_run(run, records, xtab)
    print(f"{run.folder}: {len(run.stim.hits)} hits, {len(run.stim.seeds)} seeds, "
          f"{run.stim.end_cycle} cycles at {m.CORE_NS:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--parity", choices=("odd", "even"), default="odd",
                        help="parity of the hit words; release 1.0's cases are even")
    args = parser.parse_args()
    m.PARITY = args.parity

    problems = []
    ranges = []
    try:
        for test, folder, maker in RUNS:
            m.set_core_period(run_period(test, folder))
            make(maker, args.seed, problems, ranges)
        for test, folder, maker in HELD_RUNS:
            m.set_core_period(run_period(test, ""))
            make(maker, args.seed, problems, ranges)
    except Missed as missed:
        problems.append(str(missed))
    for line in ranges:
        print("range:", line)
    for line in problems:
        print("FAIL:", line)
    if problems:
        print(f"gen_cases: FAIL ({len(problems)} cases miss their aims)")
        sys.exit(1)


if __name__ == "__main__":
    main()
