#!/usr/bin/env python3
import random
import sys
from contextlib import contextmanager
from dataclasses import dataclass, field, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

import model.kws_model as kws_model  # noqa: E402
from model.kws_model import (ARC_ADDR, ARC_COUNT, ARC_DATA0, ARC_DATA1, ARC_DATA2, BEAM, CTRL,  # noqa: E402
                              STATUS, STICKY_BITS, THRESH, Config, KwsModel, arc_word, run_trace)

CASES = ROOT / "tests" / "cases"

KW_LANES = 4
KEYWORD_LANES = range(1, KW_LANES + 1)

# TIMING SEEN BY THE BENCH
PASS_START = 5          # after the last beat
PASS_LENGTH = 266
WRITE_SPACING = 12      # clk cycles between mid-run writes, a ring transaction is 11.5
FINISH_LIMIT = 280
FRAME_LIMIT = 300
CHECK_AFTER = 400       # STATUS read this long after a checked frame's last beat
CHECK_QUIET = (300, 700)
FORMAT = 0x4B575301


# CASE DESCRIPTION
@dataclass
class Frame:
    earliest: int           # first beat, cycles from cycle 0
    template: int
    beats: int = 32
    stride: int = 0         # beat b is offered from earliest + b * stride
    no_last: bool = False   # beat 31 goes without score_last
    check: bool = False     # the bench reads STATUS after this frame's pass


@dataclass
class Case:
    name: str
    cfg: Config
    templates: list = field(default_factory=list)      # lists of 128 scores
    frames: list = field(default_factory=list)
    ready: list = field(default_factory=lambda: [(0, 1)])   # (cycle, det_ready) changes
    writes: list = field(default_factory=list)         # (cycle, addr, data) reaching the core
    ring_reset: int = 0                                # cycle in which ring_rst_n falls, 0 for none


def template(case, scores):
    case.templates.append([int(s) for s in scores])
    return len(case.templates) - 1


def noise(rng, mean, spread, count=128):
    return [max(-32768, min(32767, int(rng.gauss(mean, spread)))) for _ in range(count)]


# GRAPHS
def filler_loop(phones, entry_weight=-200, loop_weight=-100, self_weight=0, size=None):
    """Phone loop: every state is entered from the seed, from itself and from the others."""
    arcs = []
    count = len(phones)
    for dest, phone in enumerate(phones):
        group = [arc_word(0, dest, phone, entry_weight, entry=1)]
        sources = [dest] + [q for q in range(count) if q != dest]
        for source in sources:
            weight = self_weight if source == dest else loop_weight
            group.append(arc_word(source, dest, phone, weight))
        arcs.append(group)
    if size is not None:
        # trim the cross arcs evenly until the lane holds size arcs
        while sum(map(len, arcs)) > size:
            longest = max(range(count), key=lambda d: (len(arcs[d]), -d))
            arcs[longest].pop()
    return [word for group in arcs for word in group]


def keyword_lane(keywords, rng, size=None, entry_weight=-300, self_weight=-50, step_weight=-50,
                 first_state=1):
    """Left-to-right keyword models. keywords: list of (keyword number, phones).

    Returns the arc words sorted by destination and the final state of each keyword.
    """
    groups = []
    finals = {}
    state = first_state
    for number, phones in keywords:
        states = list(range(state, state + len(phones)))
        state += len(phones)
        for position, (dest, phone) in enumerate(zip(states, phones)):
            final = int(position == len(phones) - 1)
            group = []
            if position == 0:
                group.append(dict(source=0, entry=1, weight=entry_weight))
            else:
                group.append(dict(source=states[position - 1], entry=0, weight=step_weight))
            group.append(dict(source=dest, entry=0, weight=self_weight))
            groups.append(dict(dest=dest, phone=phone, final=final, keyword=number, arcs=group,
                               previous=states[:position]))
        finals[number] = states[-1]
    if size is not None:
        total = sum(len(g["arcs"]) for g in groups)
        spare = [g for g in groups if g["previous"]]
        turn = 0
        while total < size and spare:
            g = spare[turn % len(spare)]
            turn += 1
            source = rng.choice(g["previous"])
            g["arcs"].append(dict(source=source, entry=0, weight=rng.randrange(-2500, -900)))
            total += 1
    words = []
    for g in groups:
        for a in g["arcs"]:
            words.append(arc_word(a["source"], g["dest"], g["phone"], a["weight"], final=g["final"],
                                  entry=a["entry"], keyword=g["keyword"]))
    if size is not None:
        assert len(words) == size, (len(words), size)
    return words, finals


def make_config(arcs, counts=None, beam=0x0800, thresholds=None, frame_report=True, run=True):
    arcs = list(arcs) + [[]] * (KW_LANES + 1 - len(arcs))
    counts = [len(a) for a in arcs] if counts is None else list(counts) + [0] * (KW_LANES + 1 - len(counts))
    return Config(kw_lanes=KW_LANES, beam=beam, frame_report=frame_report, run=run,
                  arc_counts=list(counts), arcs=[list(a) for a in arcs],
                  thresholds=dict(thresholds or {}))


# RING PROGRAMMING
def setup_writes(case):
    """Ring writes that load a case's configuration, run bit last."""
    cfg = case.cfg
    report = int(bool(cfg.frame_report)) << 1 | int(bool(cfg.end_exempt)) << 2
    writes = [(CTRL, report)]
    for lane, words in enumerate(cfg.arcs):
        if not words:
            continue
        writes.append((ARC_ADDR, lane << 8))
        for word in words:
            writes += [(ARC_DATA0, word & 0xFFFF), (ARC_DATA1, word >> 16 & 0xFFFF),
                       (ARC_DATA2, word >> 32 & 0xFFFF)]
    for lane in range(KW_LANES + 1):
        writes.append((ARC_COUNT + lane, cfg.arc_counts[lane] & 0x1FF))
    for lane in KEYWORD_LANES:
        for keyword in range(8):
            writes.append((THRESH + 8 * (lane - 1) + keyword, cfg.thresholds.get((lane, keyword), 0) & 0xFFFF))
    writes.append((BEAM, cfg.beam & 0xFFFF))
    writes.append((CTRL, report | int(bool(cfg.run))))
    return writes


# MODEL RUN
def beats_of(case):
    beats = []
    for frame in case.frames:
        scores = case.templates[frame.template]
        for beat in range(frame.beats):
            data = 0
            for slot in range(4):
                data |= (scores[(4 * beat + slot) % 128] & 0xFFFF) << (16 * slot)
            last = int(beat == frame.beats - 1 and not frame.no_last)
            beats.append((frame.earliest + beat * frame.stride, last, data))
    return beats


def ready_of(case, ncycles):
    values = []
    changes = sorted(case.ready)
    value = changes[0][1]
    index = 0
    for cycle in range(ncycles):
        while index < len(changes) and changes[index][0] <= cycle:
            value = changes[index][1]
            index += 1
        values.append(value)
    return values


class RingResetModel(KwsModel):
    def __init__(self, cfg, cycle):
        super().__init__(cfg)
        self.ring_reset_cycle = cycle

    def step(self, **ports):
        if self.cycle == self.ring_reset_cycle:
            self.ring_reset()
        super().step(**ports)


def simulate(case, ncycles):
    model = RingResetModel(case.cfg, case.ring_reset) if case.ring_reset else KwsModel(case.cfg)
    beats = beats_of(case)
    trace, taken = run_trace(case.cfg, beats, ready_of(case, ncycles), case.writes, ncycles, model=model)
    return model, trace, taken


def settle(case, margin=40):
    """Runs the case long enough for every frame to be decoded and every word to leave."""
    beats = beats_of(case)
    guess = max(b[0] for b in beats) + 300 * len(case.frames) + 600 * len(case.writes) + 3000
    model, trace, taken = simulate(case, guess)
    if None in taken:
        raise SystemExit(f"{case.name}: beat {taken.index(None)} never taken in {guess} cycles")
    last = max(taken)
    for cycle, name, _ in model.events:
        last = max(last, cycle)
    for port in trace:
        if port["det_valid"]:
            last = max(last, port["cycle"])
    ncycles = last + margin
    model, trace, taken = simulate(case, ncycles)
    if trace[-1]["det_valid"] or model.status["busy"]:
        raise SystemExit(f"{case.name}: not idle at the end")
    if model.intake.beat or model.intake.resync:
        raise SystemExit(f"{case.name}: the intake ends inside a frame")
    return model, trace, taken


def pass_windows(case):
    """(start, end) of every pass the model runs, from a run without the case's writes."""
    writes, case.writes = case.writes, []
    model, _, taken = settle(case)
    case.writes = writes
    passes = []
    for cycle, name, details in model.events:
        if name == "pass_start":
            passes.append((cycle, details["end"]))
    return passes, taken


def sticky_at(model, cycle):
    """Sticky STATUS bits as the model holds them at the start of a cycle.

    Within one cycle a STATUS write clears first and new causes set after it.
    """
    by_cycle = {}
    for when, name, details in model.events:
        if when < cycle:
            by_cycle.setdefault(when, []).append((name, details))
    state = dict.fromkeys(STICKY_BITS, 0)
    for when in sorted(by_cycle):
        for name, details in by_cycle[when]:
            if name == "write" and details["action"] == "status":
                for bit, sticky in enumerate(STICKY_BITS):
                    if details["data"] >> bit & 1:
                        state[sticky] = 0
        for name, details in by_cycle[when]:
            if name in ("conf_overflow", "det_overflow", "frame_error"):
                state[name] = 1
            elif name == "write" and details["action"] == "lost":
                state["lost_write"] = 1
    return sum(state[name] << bit for bit, name in enumerate(STICKY_BITS))


def sticky_changes(model):
    """Cycles in which a sticky bit may change."""
    return [when for when, name, details in model.events
            if name in ("conf_overflow", "det_overflow", "frame_error")
            or (name == "write" and details["action"] in ("lost", "status"))]


def first_beats(case, taken):
    firsts, lasts = [], []
    index = 0
    for frame in case.frames:
        firsts.append(taken[index])
        lasts.append(taken[index + frame.beats - 1])
        index += frame.beats
    return firsts, lasts


# FILES
def hexline(value, digits):
    return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}"


def write_case(case, model, trace, taken):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    ncycles = len(trace)

    # expected ports: score_ready against the pacing baseline, det_valid, det_data
    takes = set(taken)
    expect = []
    key = None
    for port in trace:
        t = port["cycle"]
        baseline = int(not ({t - 1, t - 2, t - 3} & takes))
        data = port["det_data"] if port["det_valid"] else 0
        now = (port["score_ready"] ^ baseline, port["det_valid"], data)
        if now != key:
            expect.append((t,) + now)
            key = now
    dets = [(p["cycle"], p["det_data"]) for p in trace if p["det_valid"] and p["det_ready"]]

    # frames, with the number of the pass that decodes each
    starts = [(c, d) for c, n, d in model.events if n == "pass_start"]
    taken_frames = [(c, d) for c, n, d in model.events if n == "frame_taken"]
    decoded = {}
    for cycle, details in taken_frames:
        start = next((d for c, d in starts if c == cycle + PASS_START), None)
        if start is not None:
            decoded[details["first"]] = start["frame"] & 511
    firsts, lasts = first_beats(case, taken)

    sticky = sum(model.status[name] << bit for bit, name in
                 enumerate(("lost_write", "det_overflow", "conf_overflow", "frame_error")))
    setup = setup_writes(case)
    meta = [ncycles, len(case.frames), len(case.templates), len(case.writes), len(case.ready),
            len(expect), len(setup), sticky, len(dets), KW_LANES, case.ring_reset, FORMAT]

    def put(name, lines):
        (folder / name).write_text("\n".join(lines or ["0"]) + "\n")

    put("meta.hex", [hexline(v, 8) for v in meta])
    put("setup.hex", [hexline(addr << 16 | data, 8) for addr, data in setup])
    put("templates.hex", [hexline(sum((scores[4 * b + s] & 0xFFFF) << (16 * s) for s in range(4)), 16)
                          for scores in case.templates for b in range(32)])
    frame_lines = []
    for frame, first in zip(case.frames, firsts):
        number = decoded.get(first)
        flags = (int(frame.no_last) << 24) | ((1 << 16) if number is not None else 0) | (number or 0)
        if frame.check:
            when = lasts[len(frame_lines)] + CHECK_AFTER
            near = [c for c in sticky_changes(model) if when - CHECK_QUIET[0] <= c <= when + CHECK_QUIET[1] - CHECK_AFTER]
            if near:
                raise SystemExit(f"{case.name}: a sticky bit changes in cycle {near[0]}, near the check in {when}")
            flags |= 1 << 25 | sticky_at(model, when) << 28
        frame_lines.append(hexline(frame.earliest, 8) + hexline(frame.template << 16 | frame.beats << 8 | frame.stride, 8)
                           + hexline(flags, 8))
    put("frames.hex", frame_lines)
    put("ready.hex", [hexline(c, 8) + hexline(v, 2) for c, v in sorted(case.ready)])
    put("writes.hex", [hexline(c, 8) + hexline(a, 4) + hexline(d, 4) for c, a, d in sorted(case.writes)])
    put("expect.hex", [hexline(c, 8) + hexline(x << 1 | v, 2) + hexline(d, 8) for c, x, v, d in expect])
    put("dets.hex", [hexline(c, 8) + hexline(w, 8) for c, w in dets])
    return expect, dets, firsts, lasts


def summary(case, model, trace, taken):
    tests = [d for _, n, d in model.events if n == "conf_test"]
    hits = [d for d in tests if d["word"] is not None]
    passes = [d for _, n, d in model.events if n == "pass_end"]
    drops = [d for _, n, d in model.events if n == "pass_drop"]
    status = {k: v for k, v in model.status.items() if v and k not in ("ready",)}
    print(f"{case.name}: {len(trace)} cycles, {len(case.frames)} frames, {len(passes)} passes, "
          f"{len(drops)} dropped, {len(tests)} tests, {len(hits)} detections, status {status}")
    for d in hits[:4]:
        print(f"    lane {d['lane']} keyword {d['keyword']} duration {d['duration']} path {d['path']} ratio {d['ratio']}")


def port_figures(case, trace, taken, model):
    """frame_cycles and finish_cycles as the bench measures them at the ports."""
    firsts, _ = first_beats(case, taken)
    frame_cycles = max((b - a for a, b in zip(firsts, firsts[1:])), default=0)
    lasts = [(cycle - PASS_START, details["frame"] & 511) for cycle, name, details in model.events
             if name == "pass_start"]
    finish = 0
    for t, port in enumerate(trace):
        fresh = port["det_valid"] and (t == 0 or not trace[t - 1]["det_valid"]
                                       or trace[t - 1]["det_ready"])
        if fresh and not port["det_data"] >> 31:
            while lasts and lasts[0][1] != port["det_data"] >> 22 & 511:
                lasts.pop(0)
            finish = max(finish, t - lasts.pop(0)[0])
    return frame_cycles, finish


# SCORE FRAMES
def scores(rng, high=(), base=-2500, spread=300, filler=(), filler_mean=-400, filler_spread=300, value=900):
    """128 scores: low noise, filler phones near filler_mean, phones in high at value."""
    s = noise(rng, base, spread)
    for phone in filler:
        s[phone] = int(rng.gauss(filler_mean, filler_spread))
    for phone in high:
        s[phone] = int(rng.gauss(value, 80))
    return s


def on_grid(case, templates, period, start=0):
    for index, t in enumerate(templates):
        case.frames.append(Frame(start + index * period, t))


def writes_in_pass(case, start_cycle, writes, offset=40):
    """Mid-run writes timed to reach the core inside the pass that starts at start_cycle."""
    for index, (addr, data) in enumerate(writes):
        cycle = start_cycle + offset + WRITE_SPACING * index
        assert cycle + 40 < start_cycle + PASS_LENGTH, "writes overrun the pass"
        case.writes.append((cycle, addr, data))


FILLER = tuple(range(16))


# WORKLOAD
def build_workload():
    """Four full lanes, keywords that detect, frames on time, late and early."""
    rng = random.Random(11)
    lanes = [filler_loop(FILLER, size=256)]
    phones = {}
    for lane in KEYWORD_LANES:
        keywords = []
        for number in range(8):
            keywords.append((number, rng.sample(range(16, 128), rng.randrange(4, 7))))
            phones[(lane, number)] = keywords[-1][1]
        words, _ = keyword_lane(keywords, rng, size=256)
        lanes.append(words)
    thresholds = {(lane, k): rng.randrange(150, 450) for lane in KEYWORD_LANES for k in range(8)}
    case = Case("workload", make_config(lanes, beam=0x0800, thresholds=thresholds))

    script = []
    while len(script) < 60:
        for _ in range(rng.randrange(2, 5)):
            script.append(scores(rng, filler=FILLER))
        lane, number = rng.randrange(1, KW_LANES + 1), rng.randrange(8)
        keyword = phones[(lane, number)]
        if rng.random() < 0.25:
            keyword = keyword[:len(keyword) - 2]        # near miss
        for phone in keyword:
            for _ in range(rng.randrange(1, 3)):
                script.append(scores(rng, high=[phone], filler=FILLER, filler_mean=-700))
    script = script[:60]

    # frames on a grid of 280 cycles, late ones sent slowly, early ones offered ahead of the grid
    period = 280
    kinds = ["on"] * 60
    for index in range(4, 56, 7):
        kinds[index] = "late"
        kinds[index + 1] = "early"
    for index in rng.sample([i for i in range(2, 58) if kinds[i] == "on" and kinds[i - 1] == "on"], 8):
        kinds[index] = "early"
    for index, s in enumerate(script):
        frame = Frame(index * period, template(case, s))
        if kinds[index] == "late":
            frame.stride = rng.choice([6, 7, 8])
        elif kinds[index] == "early" and index:
            frame.earliest -= 12
        case.frames.append(frame)

    # det_ready low in short bursts well inside passes
    passes, _ = pass_windows(case)
    ready = [(0, 1)]
    for start, end in passes:
        if rng.random() < 0.4:
            low = start + rng.randrange(30, 120)
            ready += [(low, 0), (low + rng.randrange(3, 40), 1)]
    case.ready = ready
    return case


# R1 START-FRAME ALIASING
def build_r1():
    """A keyword path held in a self-loop for over 512 frames, and finals at durations 0 and 1."""
    rng = random.Random(21)
    filler = filler_loop([0, 1])
    lane1 = [
        arc_word(0, 1, 10, -3000, entry=1), arc_word(1, 1, 10, 0),                 # kw 0 held in state 1
        arc_word(1, 2, 11, 0, final=1, keyword=0),
        arc_word(0, 3, 12, 0, final=1, entry=1, keyword=1),                         # duration 0
        arc_word(0, 4, 13, 0, entry=1),
        arc_word(4, 5, 14, 0, final=1, keyword=2),                                  # duration 1
    ]
    lane2 = [
        arc_word(0, 1, 20, -3000, entry=1), arc_word(1, 1, 20, 0),
        arc_word(1, 2, 21, 0, final=1, keyword=5),
    ]
    thresholds = {(1, 0): 1, (1, 1): -100, (1, 2): -100, (2, 5): 1}
    case = Case("r1_history", make_config([filler, lane1, lane2, []], beam=6000, thresholds=thresholds))
    hits = {
        11: {100, 400, 498, 499, 500, 501, 502, 505, 515, 530},
        21: {200, 509, 512, 513, 520},
        12: {60, 300},
        13: {50, 519},
        14: {51, 520},
    }
    count = 535
    plain = []
    for variant in range(4):
        s = scores(rng, base=-3000, spread=200, filler=[0, 1], filler_mean=-1000, filler_spread=100)
        s[10] = s[20] = 500
        plain.append(s)
    plain = [template(case, s) for s in plain]
    for index in range(count):
        high = [p for p, frames in hits.items() if index in frames]
        if not high:
            case.frames.append(Frame(0, plain[index % 4]))
            continue
        s = list(case.templates[plain[index % 4]])
        for phone in high:
            s[phone] = 2000
        case.frames.append(Frame(0, template(case, s)))
    return case


# R2 TOKENS READ BEFORE WRITTEN
def build_r2():
    """Short lanes over a full arc memory of junk, never-written sources and a frame that prunes whole groups."""
    rng = random.Random(31)

    def junk(count):
        return [rng.getrandbits(44) for _ in range(count)]

    filler = filler_loop([0, 1, 2, 3, 4])                                          # 30 arcs
    lane1 = [
        arc_word(0, 1, 20, -200, entry=1), arc_word(200, 1, 21, 3000), arc_word(1, 1, 20, -50),
        arc_word(1, 2, 21, -50), arc_word(201, 2, 22, 4000), arc_word(2, 2, 21, -50),
        arc_word(2, 3, 22, -50, final=1, keyword=0), arc_word(3, 3, 22, -50, final=1, keyword=0),
        arc_word(250, 4, 23, 5000, final=1, keyword=1),                            # reads state 250, never written
    ]
    keywords = [(0, [30, 31, 32, 33]), (1, [34, 35, 36]), (2, [37, 38, 39, 40, 41])]
    lane1_more, _ = keyword_lane([(3, [42, 43, 44])], rng, first_state=10)
    lane1 += lane1_more
    lane1 += [arc_word(255, 20 + i, 45, 0) for i in range(37 - len(lane1))]      # groups from a dead source
    lane2, _ = keyword_lane(keywords, rng, size=255)
    lane3_words, _ = keyword_lane([(k, rng.sample(range(50, 128), 5)) for k in range(8)], rng, size=256)
    lane4, _ = keyword_lane([(k, rng.sample(range(50, 128), 4)) for k in range(3)], rng, size=100)
    arcs = [filler + junk(256 - len(filler)), lane1 + junk(256 - len(lane1)), lane2 + junk(1), lane3_words,
            lane4 + junk(156)]
    counts = [len(filler), len(lane1), 255, 300, 100]
    thresholds = {(l, k): 100 for l in KEYWORD_LANES for k in range(8)}
    case = Case("r2_short_graph", make_config(arcs, counts=counts, beam=2000, thresholds=thresholds))

    script = []
    for _ in range(2):
        script.append(scores(rng, filler=[0, 1, 2, 3, 4]))
    for phone in [30, 30, 31, 31, 32, 33, 33]:
        script.append(scores(rng, high=[phone], filler=[0, 1, 2, 3, 4], filler_mean=-700))
    for _ in range(4):
        script.append(scores(rng, filler=[0, 1, 2, 3, 4]))
    # keyword 1 of lane 2 half spoken, then a frame that prunes every arc into its states
    for phone in [34, 35]:
        script.append(scores(rng, high=[phone, 20], filler=[0, 1, 2, 3, 4], filler_mean=-700))
    pruned = scores(rng, high=[20, 21], filler=[0, 1, 2, 3, 4], filler_mean=-700)
    for phone in [34, 35, 36]:
        pruned[phone] = -9000
    script.append(pruned)
    for phone in [36, 36, 21, 22, 22]:
        script.append(scores(rng, high=[phone, 23, 45], filler=[0, 1, 2, 3, 4], filler_mean=-700))
    for phone in [37, 38, 39, 40, 41, 41]:
        script.append(scores(rng, high=[phone], filler=[0, 1, 2, 3, 4], filler_mean=-700))
    on_grid(case, [template(case, s) for s in script], 290)
    return case


# CASE A: EVERY FILLER TOKEN PRUNED
def build_a():
    rng = random.Random(41)
    filler = [arc_word(7, 0, 0, 0)]                                                # dead source, no candidate
    for dest, phone in enumerate([0, 1, 2, 3], start=1):
        filler.append(arc_word(0, dest, phone, -1500 - 100 * dest, entry=1))
        filler += [arc_word(q, dest, phone, -100) for q in range(1, 5)]
    lane1 = [
        arc_word(0, 1, 10, -100, entry=1), arc_word(1, 1, 10, -50),
        arc_word(1, 2, 11, -50, final=1, keyword=0), arc_word(2, 2, 11, -50, final=1, keyword=0),
    ]
    case = Case("a_filler_pruned", make_config([filler, lane1, [], []], beam=1000,
                                                thresholds={(1, 0): 100}))
    script = []
    for index in range(14):
        s = [int(rng.gauss(0, 30)) for _ in range(128)]
        if index in (8, 9, 10):
            s[11] = 600
            s[10] = -400
        script.append(s)
    on_grid(case, [template(case, s) for s in script], 285)
    return case


# CASE F: ARC_COUNT TO ZERO AND BACK
def build_f():
    rng = random.Random(51)
    filler = filler_loop([0, 1, 2, 3])
    lane1 = [
        arc_word(0, 1, 10, 0, entry=1), arc_word(1, 1, 10, 0),
        arc_word(1, 2, 11, 0), arc_word(2, 2, 11, 0),
        arc_word(2, 3, 12, 0, final=1, keyword=0),
    ]
    lane2 = [arc_word(0, 1, 30, 0, entry=1), arc_word(1, 2, 31, 0, final=1, keyword=3)]
    case = Case("f_arc_count", make_config([filler, lane1, lane2, []], beam=2500,
                                            thresholds={(1, 0): 0, (2, 3): 0}))
    script = []
    script.append(scores(rng, high=[10], filler=range(4), filler_mean=-600))
    for _ in range(7):
        script.append(scores(rng, high=[11], filler=range(4), filler_mean=-600))
        script[-1][10] = -30000
    # after the clear: keep a revived state-2 token alive, then offer its final phone
    for index in range(8):
        s = scores(rng, high=[11], filler=range(4), filler_mean=-600)
        s[10] = -30000
        script.append(s)
    for phone in (12, 12, 30, 31):
        s = scores(rng, high=[phone], filler=range(4), filler_mean=-600)
        s[10] = -30000
        script.append(s)
    on_grid(case, [template(case, s) for s in script], 290)
    passes, _ = pass_windows(case)
    count = len(lane1)
    writes_in_pass(case, passes[4][0], [(CTRL, 0b10), (ARC_COUNT + 1, 0), (ARC_COUNT + 1, count), (CTRL, 0b11)])
    return case


# R4: BEAM AND THRESHOLD WRITES DURING A PASS
def small_graph(rng, filler_states=8, keywords=((1, 3), (2, 2), (3, 1), (4, 2)), phone_base=16):
    filler = filler_loop(list(range(filler_states)))
    lanes = [filler]
    phones = {}
    next_phone = phone_base
    for lane, number in keywords:
        kws = []
        for k in range(number):
            length = rng.randrange(3, 6)
            kws.append((k, list(range(next_phone, next_phone + length))))
            phones[(lane, k)] = kws[-1][1]
            next_phone += length
        words, _ = keyword_lane(kws, rng)
        lanes.append(words)
    while len(lanes) < KW_LANES + 1:
        lanes.append([])
    return lanes, phones


def utter(rng, case, phones, filler_states=8, gap=2, repeat=1):
    out = []
    for _ in range(gap):
        out.append(scores(rng, filler=range(filler_states)))
    for phone in phones:
        for _ in range(repeat):
            out.append(scores(rng, high=[phone], filler=range(filler_states), filler_mean=-700))
    return out


def build_r4():
    rng = random.Random(61)
    lanes, phones = small_graph(rng)
    thresholds = {(l, k): 200 for l in KEYWORD_LANES for k in range(8)}
    case = Case("r4_beam_thresh", make_config(lanes, beam=0x0800, thresholds=thresholds))
    script = []
    script += utter(rng, case, phones[(1, 0)], gap=1)
    script += utter(rng, case, phones[(2, 0)], gap=1)
    script += utter(rng, case, phones[(1, 1)], gap=1)
    script += utter(rng, case, phones[(3, 0)], gap=1)
    script += utter(rng, case, phones[(2, 1)], gap=1)
    script += utter(rng, case, phones[(1, 2)], gap=1)
    on_grid(case, [template(case, s) for s in script], 290)
    passes, _ = pass_windows(case)
    writes_in_pass(case, passes[2][0], [(BEAM, 700)])
    writes_in_pass(case, passes[6][0], [(THRESH + 8 * 1 + 0, 0x7FFF), (THRESH + 0, (-300) & 0xFFFF)])
    writes_in_pass(case, passes[11][0], [(BEAM, 0x0800), (CTRL, 0b01)])
    writes_in_pass(case, passes[16][0], [(CTRL, 0b11), (ARC_COUNT + 4, len(lanes[4])), (THRESH + 8 * 1 + 0, 200)])
    return case


# CASE C: GRAPH WRITES AFTER RUN IS CLEARED EARLY IN A PASS
def build_c():
    rng = random.Random(71)
    lanes, phones = small_graph(rng, keywords=((1, 2), (2, 1)))
    new_lane2 = [
        arc_word(0, 1, 90, -300, entry=1),
        arc_word(1, 2, 91, -50), arc_word(2, 2, 91, -50),
        arc_word(2, 3, 92, -50, final=1, keyword=6),
    ]
    thresholds = {(l, k): 150 for l in KEYWORD_LANES for k in range(8)}
    case = Case("c_graph_writes", make_config(lanes, thresholds=thresholds))
    script = utter(rng, case, phones[(1, 0)], gap=1)
    script += utter(rng, case, [90, 91, 92], gap=0)
    script += utter(rng, case, [90, 91, 91, 92], gap=2)
    script += utter(rng, case, phones[(1, 1)], gap=1)
    on_grid(case, [template(case, s) for s in script], 290)
    passes, _ = pass_windows(case)
    graph = [(CTRL, 0b10), (ARC_ADDR, 2 << 8)]
    for word in new_lane2:
        graph += [(ARC_DATA0, word & 0xFFFF), (ARC_DATA1, word >> 16 & 0xFFFF), (ARC_DATA2, word >> 32)]
    graph += [(ARC_COUNT + 2, len(new_lane2)), (CTRL, 0b11)]
    writes_in_pass(case, passes[3][0], graph, offset=20)
    return case


# CASE D: RUN CLEAR FOR MANY FRAMES
def build_d():
    rng = random.Random(81)
    lanes, phones = small_graph(rng)
    thresholds = {(l, k): 150 for l in KEYWORD_LANES for k in range(8)}
    case = Case("d_run_clear", make_config(lanes, thresholds=thresholds))
    script = utter(rng, case, phones[(2, 0)], gap=1)
    while len(script) < 13:
        script.append(scores(rng, high=[phones[(1, 0)][0]], filler=range(8)))
    script += utter(rng, case, phones[(1, 1)], gap=1)
    script += utter(rng, case, phones[(3, 0)], gap=0)
    on_grid(case, [template(case, s) for s in script], 290)
    case.frames[6].beats = 20                   # badly framed while not decoding
    passes, taken = pass_windows(case)
    firsts, _ = first_beats(case, taken)
    writes_in_pass(case, passes[2][0], [(CTRL, 0b10)])
    case.writes.append((firsts[11] + 60, CTRL, 0b11))
    return case


# RESETS
def build_cr_base():
    """Programmed away from the reset values, so that a lost register image shows."""
    rng = random.Random(91)
    lanes, phones = small_graph(rng)
    thresholds = {(l, k): rng.randrange(-100, 400) for l in KEYWORD_LANES for k in range(8)}
    case = Case("cr_base", make_config(lanes, beam=1300, thresholds=thresholds))
    script = utter(rng, case, phones[(1, 0)], gap=1)
    script += utter(rng, case, phones[(2, 1)], gap=1)
    script += utter(rng, case, phones[(3, 0)], gap=1)
    on_grid(case, [template(case, s) for s in script], 290)
    return case


def build_cr_graph2():
    """A second graph with a full lane 2, loaded while the core is reset."""
    rng = random.Random(101)
    filler = filler_loop(list(range(100, 108)))
    lane2, _ = keyword_lane([(k, rng.sample(range(20, 100), 4)) for k in range(8)], rng, size=256)
    lane1, _ = keyword_lane([(2, [10, 11, 12])], rng)
    thresholds = {(l, k): 200 for l in KEYWORD_LANES for k in range(8)}
    case = Case("cr_graph2", make_config([filler, lane1, lane2, []], beam=0x0900, thresholds=thresholds))
    # the keywords of lane 2, read back from its arcs
    first = {}
    for word in lane2:
        if word >> 40 & 1:
            first[word >> 41 & 7] = word >> 8 & 0xFF
    spoken = []
    for number in (3, 6):
        state, path = first[number], []
        while True:
            group = [w for w in lane2 if (w >> 8 & 0xFF) == state]
            path.append(group[0] >> 16 & 0x7F)
            if group[0] >> 39 & 1:
                break
            state += 1
        spoken.append(path)
    script = []
    for path in spoken + [[10, 11, 12]]:
        script += utter(rng, case, path, filler_states=0, gap=1)
    for s in script:
        for phone in range(100, 108):
            s[phone] = int(rng.gauss(-600, 200))
    on_grid(case, [template(case, s) for s in script], 300)
    return case


def build_sweep(report):
    rng = random.Random(111)
    filler = filler_loop([0, 1, 2])
    lane1 = [arc_word(0, 1, 10, 0, entry=1), arc_word(1, 2, 11, 0, final=1, keyword=4)]
    case = Case(f"sweep_fr{int(report)}", make_config([filler, lane1, [], []], beam=3000,
                                                      thresholds={(1, 4): 10}, frame_report=report))
    script = [scores(rng, high=[10], filler=[0, 1, 2]), scores(rng, high=[11], filler=[0, 1, 2])]
    on_grid(case, [template(case, s) for s in script], 290)
    return case


# STREAM
def build_det_overflow():
    rng = random.Random(121)
    filler = filler_loop([0, 1, 2, 3])
    lanes = [filler]
    for lane in KEYWORD_LANES:
        lanes.append([arc_word(0, 1, 10 + lane, -100, entry=1), arc_word(1, 2, 20 + lane, 0, final=1, keyword=lane),
                      arc_word(2, 2, 20 + lane, 0, final=1, keyword=lane)])
    case = Case("s_det_overflow", make_config(lanes, beam=4000, thresholds={}))
    script = []
    for index in range(22):
        script.append(scores(rng, high=[11, 12, 13, 14, 21, 22, 23, 24], filler=range(4), filler_mean=-900))
    on_grid(case, [template(case, s) for s in script], 285)
    passes, _ = pass_windows(case)
    case.ready = [(0, 1), (passes[3][0] + 20, 0), (passes[14][0] + 100, 1)]
    return case


def build_conf_overflow():
    """Fourteen final states in every keyword lane, reached in the same cycles, more than the queue holds,
    and passes back to back so that one pass's finals arrive while the last pass's are still tested."""
    rng = random.Random(131)
    filler = filler_loop([0, 1, 2, 3])
    lanes = [filler]
    for lane in KEYWORD_LANES:
        arcs = []
        for k in range(6):
            arcs.append(arc_word(0, 1 + k, 30 + k, -10 * k, final=1, entry=1, keyword=k))       # duration 0
        for k in range(8):
            arcs.append(arc_word(0, 7 + k, 10 + k, -20 * k, entry=1))
        for k in range(8):
            arcs.append(arc_word(7 + k, 15 + k, 20 + k, 0, final=1, keyword=k))
        lanes.append(arcs)
    thresholds = {(l, k): (30000 if (l + k) % 3 == 0 else -200) for l in KEYWORD_LANES for k in range(8)}
    case = Case("s_conf_overflow", make_config(lanes, beam=5000, thresholds=thresholds))
    script = []
    for index in range(10):
        high = list(range(10, 18)) + (list(range(20, 28)) if index % 2 else []) + (list(range(30, 36)) if index > 3 else [])
        script.append(scores(rng, high=high, filler=range(4), filler_mean=-900))
    templates = [template(case, s) for s in script]
    on_grid(case, templates[:4], 320)
    for t in templates[4:]:
        case.frames.append(Frame(4 * 320, t))
    return case


def build_framing():
    rng = random.Random(141)
    lanes, phones = small_graph(rng, keywords=((1, 2),))
    case = Case("s_framing", make_config(lanes, thresholds={(1, 0): 100, (1, 1): 100}))
    script = utter(rng, case, phones[(1, 0)], gap=1) + utter(rng, case, phones[(1, 1)], gap=0)
    templates = [template(case, s) for s in script]
    period = 290
    t = 0
    plan = ["ok", "ok", "short9", "ok", "short1", "ok", "short31", "ok", "nolast", "short6", "ok", "ok"]
    index = 0
    for kind in plan:
        frame = Frame(t, templates[index % len(templates)])
        if kind.startswith("short"):
            frame.beats = int(kind[5:])
        elif kind == "nolast":
            frame.no_last = True
        case.frames.append(frame)
        index += 1
        t += period if frame.beats > 8 else 40
    for template_index in templates[index:]:
        case.frames.append(Frame(t, template_index))
        t += period
    # frame_error cleared after the frame without score_last; the resync that follows must not set it
    _, taken = pass_windows(case)
    firsts, _ = first_beats(case, taken)
    case.writes.append((firsts[8] + 200, STATUS, 0x0008))
    return case


# R9 AND R10: SUMS PAST THE LIVE RANGE
@contextmanager
def clamp_count():
    """Counts the model's sums above the ceiling, below the floor, and those whose less-beam sum alone
    falls below the floor."""
    plain = kws_model.clamp
    counts = dict(above=0, below=0, beam_only=0)
    previous = [0]

    def counted(x):
        # the sum and the sum less beam of one candidate are clamped one after the other
        if x > kws_model.CEILING:
            counts["above"] += 1
        if x < kws_model.FLOOR:
            counts["below"] += 1
            if previous[0] >= kws_model.FLOOR:
                counts["beam_only"] += 1
        previous[0] = x
        return plain(x)

    kws_model.clamp = counted
    try:
        yield counts
    finally:
        kws_model.clamp = plain


def build_floor():
    """The filler sinks by 131,070 a frame below a keyword loop that holds the best, until its sums stop at
    the floor, and the keyword is tested against it."""
    filler = [arc_word(0, 0, 0, -32768, entry=1)]
    lane1 = [arc_word(0, 1, 10, -32768, entry=1), arc_word(1, 1, 11, 32767),
             arc_word(1, 2, 12, 0, final=1, keyword=0)]
    lane2 = [arc_word(0, 1, 20, -32768, entry=1), arc_word(1, 2, 21, -32768, final=1, keyword=5)]
    case = Case("r9_floor", make_config([filler, lane1, lane2], beam=40000,
                                        thresholds={(1, 0): 32767, (2, 5): -32768}))
    script = []
    for index in range(44):
        s = [-32768] * 128
        s[11] = 32767
        if index % 6 == 5:
            s[12] = 32767
        if index % 9 == 3:
            s[20] = 32767
        script.append(s)
    on_grid(case, [template(case, s) for s in script], 290)
    return case


def build_ceiling():
    """With no filler candidate the seed stays 0, and an entry arc whose sum swings from +65,534 to -1 drives
    the normalization to alternate with growing size, until the sums stop at the ceiling and the floor."""
    lane1 = [arc_word(0, 1, 1, 32767, entry=1)]
    lane2 = [arc_word(2, 1, 4, 0, final=1, keyword=3), arc_word(0, 2, 3, 0, entry=1)]
    case = Case("r9_ceiling", make_config([[], lane1, lane2], beam=1000, thresholds={(2, 3): -32768}))
    rng = random.Random(171)
    script = []
    for index in range(140):
        s = [-32768] * 128
        s[1] = 32767 if index % 2 == 0 else -32768
        if index in (60, 127, 129, 130, 134, 137):
            s[3] = 32767
            s[4] = rng.randrange(-32768, 32768)
        script.append(s)
    on_grid(case, [template(case, s) for s in script], 280)
    return case


# SOURCES THAT ARE DEAD, BEST SET BY A LARGE RISE
def build_dead_sources():
    """Every lane has one arc, from a state no arc reaches, so no pass makes a candidate."""
    lanes = [[arc_word(9, 3, 5, 32767)]]
    for lane in KEYWORD_LANES:
        lanes.append([arc_word(9, 3, 5, 32767, final=1, keyword=lane)])
    case = Case("s_dead_sources", make_config(lanes, thresholds={(lane, lane): -32768 for lane in KEYWORD_LANES}))
    s = [-32768] * 128
    s[5] = 32767
    on_grid(case, [template(case, s)] * 6, 290)
    return case


def build_beam_winner():
    """Each keyword lane in turn sets the best with a sum far above the last pass's best, so that its
    candidate less beam is positive, and a second entry arc just below it must survive."""
    rng = random.Random(161)
    lanes = [filler_loop([0, 1, 2, 3])]
    for lane in KEYWORD_LANES:
        lanes.append([arc_word(0, 1, 10 + lane, 20000, entry=1), arc_word(0, 2, 20 + lane, 20000, entry=1),
                      arc_word(2, 3, 30 + lane, 0, final=1, keyword=lane)])
    case = Case("s_beam_winner", make_config(lanes, beam=300, thresholds={(lane, lane): 0 for lane in KEYWORD_LANES}))
    script = []
    for lane in list(KEYWORD_LANES) * 2:
        script.append(scores(rng, filler=range(4)))
        script.append(scores(rng, high=[10 + lane, 20 + lane], filler=range(4)))
        script.append(scores(rng, high=[30 + lane], filler=range(4)))
    on_grid(case, [template(case, s) for s in script], 290)
    return case


# STATUS AFTER EVERY FRAME
def build_sticky():
    """Forty-eight final tokens fill the confidence queue in every pass, and one more from the lanes chosen
    per frame overflows it. STATUS is read after each pass and cleared. Later frames add a graph write
    while running and a badly framed frame."""
    rng = random.Random(181)
    lanes = [filler_loop([0, 1, 2, 3])]
    for lane in KEYWORD_LANES:
        arcs = [arc_word(0, 1 + i, 40, 0, final=1, entry=1, keyword=i % 8) for i in range(12)]
        arcs.append(arc_word(0, 20, 50 + lane, 0, final=1, entry=1, keyword=7))
        lanes.append(arcs)
    case = Case("s_sticky", make_config(lanes))
    plan = [(), (1,), (2,), (3,), (4,), (1, 3), (), (), ()]
    period = 1200
    for index, over in enumerate(plan):
        s = scores(rng, high=[40], filler=range(4))
        for lane in KEYWORD_LANES:
            s[50 + lane] = 900 if lane in over else -30000
        case.frames.append(Frame(index * period, template(case, s), check=True))
    case.frames[7].beats = 20
    _, taken = pass_windows(case)
    _, lasts = first_beats(case, taken)
    for last in lasts:
        case.writes.append((last + 800, STATUS, 0x000F))
    case.writes.append((lasts[5] + 1000, ARC_COUNT + 1, 13))
    return case


# THRESH WAITING BEHIND BACK-TO-BACK TESTS
def build_thresh_wait():
    """A keyword held in a final self-loop is tested after every pass while frames come back to back, so a
    THRESH write that arrives during the tests waits until a pass ends with nothing to test, and the BEAM
    and CTRL writes behind it wait too. CTRL then turns frame_report off and on again. det_ready is held
    low until the queue is full and rises in a cycle in which a word is pushed, which is still dropped."""
    rng = random.Random(191)
    filler = filler_loop(list(range(8)))
    lane1 = [arc_word(0, 1, 16, -300, entry=1), arc_word(1, 1, 16, -50),
             arc_word(1, 2, 17, -50, final=1, keyword=0), arc_word(2, 2, 17, -50, final=1, keyword=0)]
    lane3 = [arc_word(0, 1, 30, -300, entry=1), arc_word(1, 2, 31, -50, final=1, keyword=6),
             arc_word(2, 2, 31, -50, final=1, keyword=6)]
    case = Case("r4_thresh_wait", make_config([filler, lane1, [], lane3], thresholds={(1, 0): 30000, (3, 6): -200}))
    script = []
    for index in range(30):
        high = []
        if 1 <= index <= 2:
            high.append(16)
        if 3 <= index <= 12 or 18 <= index <= 24:
            high.append(17)
        if index in (5, 19):
            high.append(30)
        if 6 <= index <= 9 or 20 <= index <= 27:
            high.append(31)
        s = scores(rng, high=high, filler=range(8), filler_mean=-700 if high else -400)
        for phone in {16, 17, 30, 31} - set(high):
            s[phone] = -30000
        script.append(s)
    on_grid(case, [template(case, s) for s in script], 250)
    passes, _ = pass_windows(case)
    end = passes[5][1]
    case.writes += [(end + 3, THRESH + 0, (-100) & 0xFFFF), (end + 3 + WRITE_SPACING, BEAM, 500),
                    (end + 3 + 2 * WRITE_SPACING, CTRL, 0b01)]
    writes_in_pass(case, passes[22][0], [(CTRL, 0b11)])

    # det_ready low from pass 14 until the first push that finds the queue full
    low = passes[14][0]
    case.ready = [(0, 1), (low, 0)]
    model, _, _ = simulate(case, passes[-1][1] + 1000)
    drops = [cycle for cycle, name, _ in model.events if name == "det_overflow" and cycle > low]
    if not drops:
        raise SystemExit(f"{case.name}: the detection queue never fills")
    case.ready.append((drops[0], 1))
    return case


# ECO: END-DETECTION EXEMPTION
ECO_BEAM = 1000
ECO_PERIOD = 290
ECO_PAD = 196           # dead-source arcs that put lane 1's late final arc at index 200
SWEEP_STEPS = 64
LOUD, QUIET, FILLER_LEVEL = 900, -2500, -400


def eco_graph():
    """Every keyword lane has final arcs below T at indices 1 and 2, and lane 1 one more at index 200.

    The entry arcs at index 0 set B in every pass, so T is B less the beam from index 1 on. In the filler
    lane an entry arc flagged final falls below T, and the state it would keep feeds an arc that would
    take the filler reference and B if it lived.
    """
    filler = filler_loop([0, 1, 2, 3])
    filler += [arc_word(0, 10, 4, 0, final=1, entry=1), arc_word(10, 11, 5, 8000)]
    lanes = [filler]
    for lane in KEYWORD_LANES:
        phone = eco_phone(lane)
        arcs = [
            arc_word(0, 1, phone, 0, entry=1),
            arc_word(1, 2, phone + 1, 0, final=1, keyword=1),                   # exempt only
            arc_word(0, 3, phone + 2, 0, final=1, entry=1, keyword=2),          # exempt only, duration 0
            arc_word(3, 4, phone + 3, 1400, final=1, keyword=3),                # above T, source kept by keyword 2
        ]
        if lane == 1:
            arcs += [arc_word(250, 5, 0, 0)] * ECO_PAD
            arcs += [
                arc_word(1, 40, phone + 4, 0, final=1, keyword=4),              # exempt only, late in the pass
                arc_word(0, 41, phone, -ECO_BEAM, entry=1),                     # exactly T, kept
                arc_word(0, 42, phone, -ECO_BEAM - 1, entry=1),                 # one below T, pruned
                arc_word(41, 43, phone + 5, 2400, final=1, keyword=5),
                arc_word(42, 44, phone + 5, 2400, final=1, keyword=6),
            ]
        lanes.append(arcs)
    return lanes


def eco_phone(lane):
    return 16 + 8 * (lane - 1)


def eco_template(case):
    s = [QUIET] * 128
    for phone in range(4):
        s[phone] = FILLER_LEVEL
    for lane in KEYWORD_LANES:
        s[eco_phone(lane)] = s[eco_phone(lane) + 3] = LOUD
    return template(case, s)


def eco_case(name, frames, end_exempt, period=ECO_PERIOD):
    thresholds = {(lane, keyword): -32768 for lane in KEYWORD_LANES for keyword in range(8)}
    cfg = make_config(eco_graph(), beam=ECO_BEAM, thresholds=thresholds)
    cfg.eco = True
    cfg.end_exempt = end_exempt
    case = Case(name, cfg)
    on_grid(case, [eco_template(case)] * frames, period)
    return case


def variant(case, **changes):
    return replace(case, cfg=replace(case.cfg, **changes))


def words_of(case, **changes):
    _, trace, _ = settle(variant(case, **changes))
    return [p["det_data"] for p in trace if p["det_valid"] and p["det_ready"]]


def frame_ends(words):
    return [word for word in words if not word >> 31]


def detections(words):
    return sorted(word for word in words if word >> 31)


def build_eco_clear():
    """The bit clear: the final arcs below T are pruned, and every port follows the base revision."""
    case = eco_case("eco_clear", 8, False)
    if settle(case)[1] != settle(variant(case, eco=False))[1]:
        raise SystemExit(f"{case.name}: the bit clear differs from the base revision")
    if words_of(case, end_exempt=True) == words_of(case):
        raise SystemExit(f"{case.name}: no final arc falls below T")
    return case


def build_eco_set():
    """The bit set: the final arcs below T survive and detect, while the frame-end words, which carry the
    filler reference on the scale that B sets, stay those of the base revision."""
    case = eco_case("eco_set", 8, True)
    words, base = words_of(case), words_of(case, eco=False)
    if frame_ends(words) != frame_ends(base):
        raise SystemExit(f"{case.name}: the frame-end words move with the exemption")
    extra = list(detections(words))
    for word in detections(base):
        extra.remove(word)
    found = {((word >> 29 & 3) + 1, word >> 26 & 7) for word in extra}
    wanted = {(lane, keyword) for lane in KEYWORD_LANES for keyword in (1, 3)} | {(1, 4)}
    if found != wanted:
        raise SystemExit(f"{case.name}: exempt detections {sorted(found)}, expected {sorted(wanted)}")
    if any(word >> 26 & 7 == 6 for word in words) or not any(word >> 26 & 7 == 5 for word in base):
        raise SystemExit(f"{case.name}: the probes at T and one below T do not show T")
    return case


def build_eco_mid():
    """Writes of the bit in mid-pass: set in pass 2, cleared and set again in pass 5, cleared in pass 7.
    Each counts from the next pass start, and lane 1's final arc at index 200 comes after every landing."""
    case = eco_case("eco_mid", 10, False)
    passes, _ = pass_windows(case)
    writes_in_pass(case, passes[2][0], [(CTRL, 0b111)])
    writes_in_pass(case, passes[5][0], [(CTRL, 0b011), (CTRL, 0b111)])
    writes_in_pass(case, passes[7][0], [(CTRL, 0b011)])
    return case


def build_eco_sweep():
    """The bit toggled once in every pass, far from its start, by writes that the bench steps across the
    phases of clk."""
    case = eco_case("eco_sweep", SWEEP_STEPS + 2, False)
    passes, _ = pass_windows(case)
    for index in range(SWEEP_STEPS):
        case.writes.append((passes[index][0] + 130, CTRL, 0b011 | (index + 1) % 2 << 2))
    return case


def build_eco_ring(name, offset):
    """The bit set, then ring_rst_n alone, offset cycles from the start of the last pass."""
    case = eco_case(name, 4, True)
    passes, _ = pass_windows(case)
    case.ring_reset = passes[3][0] + offset
    return case


def build_eco_thresh_order():
    """THRESH for lane 1's keyword 1 and then CTRL with bit 2, both written in pass 2 while every pass ends
    with tests. THRESH waits in the configuration FIFO until the passes stop, and the bit does not, so the
    passes from the next start run with the exemption and the old threshold. Keyword 1 of lane 1 is the
    probe: it detects only with the exemption on, and never under the new threshold."""
    case = eco_case("eco_thresh_order", 8, False, period=250)
    passes, _ = pass_windows(case)
    if any(later[0] - earlier[0] != 272 for earlier, later in zip(passes, passes[1:])):
        raise SystemExit(f"{case.name}: the passes do not follow each other back to back")
    writes_in_pass(case, passes[2][0], [(THRESH + 1, 0x7FFF), (CTRL, 0b111)])
    probe = [word for word in detections(words_of(case)) if ((word >> 29 & 3) + 1, word >> 26 & 7) == (1, 1)]
    if not probe:
        raise SystemExit(f"{case.name}: no exempt detection under the old threshold")
    landed = eco_case("eco_thresh_landed", 8, True, period=250)
    landed.cfg.thresholds[(1, 1)] = 0x7FFF
    if any(((word >> 29 & 3) + 1, word >> 26 & 7) == (1, 1) for word in detections(words_of(landed))):
        raise SystemExit(f"{case.name}: the new threshold does not stop the probe")
    return case


BUILDERS = {
    "workload": build_workload,
    "r1_history": build_r1,
    "r2_short_graph": build_r2,
    "a_filler_pruned": build_a,
    "f_arc_count": build_f,
    "r4_beam_thresh": build_r4,
    "c_graph_writes": build_c,
    "d_run_clear": build_d,
    "cr_base": build_cr_base,
    "cr_graph2": build_cr_graph2,
    "sweep_fr0": lambda: build_sweep(False),
    "sweep_fr1": lambda: build_sweep(True),
    "s_det_overflow": build_det_overflow,
    "s_conf_overflow": build_conf_overflow,
    "s_framing": build_framing,
    "r9_floor": build_floor,
    "r9_ceiling": build_ceiling,
    "s_dead_sources": build_dead_sources,
    "s_beam_winner": build_beam_winner,
    "s_sticky": build_sticky,
    "r4_thresh_wait": build_thresh_wait,
    "eco_clear": build_eco_clear,
    "eco_set": build_eco_set,
    "eco_mid": build_eco_mid,
    "eco_sweep": build_eco_sweep,
    "eco_ring_start": lambda: build_eco_ring("eco_ring_start", -20),
    "eco_ring_mid": lambda: build_eco_ring("eco_ring_mid", 100),
    "eco_thresh_order": build_eco_thresh_order,
}

# what each saturation case must reach in the model
CLAMPS = {"r9_floor": ("below", "beam_only"), "r9_ceiling": ("above", "below", "beam_only")}


def main(names):
    names = names or list(BUILDERS)
    for name in names:
        case = BUILDERS[name]()
        with clamp_count() as counts:
            model, trace, taken = settle(case)
        missed = [kind for kind in CLAMPS.get(name, ()) if counts[kind] == 0]
        if missed:
            raise SystemExit(f"{name}: no sum {' or '.join(missed)} in the model")
        expect, dets, firsts, lasts = write_case(case, model, trace, taken)
        summary(case, model, trace, taken)
        frame_cycles, finish = port_figures(case, trace, taken, model)
        print(f"    {len(expect)} expect lines, {len(dets)} words out, frame_cycles {frame_cycles}, "
              f"finish_cycles {finish}")
        if name == "workload" and (frame_cycles > FRAME_LIMIT or finish > FINISH_LIMIT):
            raise SystemExit("the workload misses its limits in the model")


if __name__ == "__main__":
    main(sys.argv[1:])
