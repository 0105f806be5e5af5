from collections import deque
from dataclasses import dataclass, field

# FORMATS
FLOOR = -(1 << 22) + 1
CEILING = (1 << 22) - 1
DEAD = 0x400000
DEAD_WORD = 0x0040_0000
AGE_LIMIT = 500
FRAME_MASK = 511
WORD_MASK = 0xFFFF_FFFF

# TIMING
PACE = 3                # score_ready low after a taken beat
START_DELAY = 5         # P = L + 5
PASS_LENGTH = 266       # E = P + 266
WRITE_DELAY = 7         # arc i's group token is written in P + i + 7
TEST_DELAY = 3          # entry popped in t, its word pushed in t + 3
CLEAR_LENGTH = 512

# QUEUES
CONF_DEPTH = 48
DET_DEPTH = 8

# REGISTER ADDRESSES
CTRL = 0x000
BEAM = 0x001
STATUS = 0x002
ARC_COUNT = 0x004
ARC_ADDR = 0x00C
ARC_DATA0 = 0x00D
ARC_DATA1 = 0x00E
ARC_DATA2 = 0x00F
THRESH = 0x010
THRESH_LAST = 0x02F

STICKY_BITS = ("lost_write", "det_overflow", "conf_overflow", "frame_error")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(x):
    return FLOOR if x < FLOOR else CEILING if x > CEILING else x


def saturate17(x):
    return -65536 if x < -65536 else 65535 if x > 65535 else x


def arc_word(source, dest, phone, weight, final=0, entry=0, keyword=0):
    return ((source & 0xFF) | (dest & 0xFF) << 8 | (phone & 0x7F) << 16
            | (weight & 0xFFFF) << 23 | (final & 1) << 39 | (entry & 1) << 40
            | (keyword & 7) << 41)


def frame_beats(scores):
    """Pack 128 acoustic scores into 32 (score_last, score_data) beats."""
    assert len(scores) == 128
    beats = []
    for beat in range(32):
        data = 0
        for slot in range(4):
            data |= (scores[4 * beat + slot] & 0xFFFF) << (16 * slot)
        beats.append((int(beat == 31), data))
    return beats


def token_word(score, start):
    return (start & FRAME_MASK) << 23 | (score & 0x7FFFFF)


@dataclass
class Config:
    kw_lanes: int = 4
    beam: int = 0x0800
    frame_report: bool = False
    run: bool = False
    arc_counts: list = field(default_factory=lambda: [0, 0, 0, 0])
    arcs: list = field(default_factory=list)
    thresholds: dict = field(default_factory=dict)
    eco: bool = False             # build with CTRL[2] end_exempt
    end_exempt: bool = False


@dataclass(frozen=True)
class Arc:
    source: int
    dest: int
    phone: int
    weight: int
    final: int
    entry: int
    keyword: int

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0x7F,
                   signed(word >> 23, 16), (word >> 39) & 1, (word >> 40) & 1,
                   (word >> 41) & 7)


@dataclass
class PassResult:
    best: int
    any_candidate: bool
    filler: int
    finals: list                  # (arc index, lane, keyword, score, start)


# DECODE LANES AND BEAM LOOP
class Decoder:
    def __init__(self, lanes):
        self.lanes = lanes
        self.arc_words = [[0] * 256 for _ in range(lanes)]
        self.arcs = [[Arc.decode(0)] * 256 for _ in range(lanes)]
        self.tokens = [[[DEAD_WORD] * 256 for _ in range(2)] for _ in range(lanes)]

    def write_arc(self, lane, index, word):
        word &= (1 << 48) - 1
        self.arc_words[lane][index] = word
        self.arcs[lane][index] = Arc.decode(word)

    def clear_tokens(self):
        for banks in self.tokens:
            for bank in banks:
                bank[:] = [DEAD_WORD] * 256

    def run_pass(self, frame, seed, norm, beam, counts, scores, end_exempt):
        frame9 = frame & FRAME_MASK
        current = frame & 1
        lanes = range(self.lanes)
        counts = [min(counts[lane], 256) for lane in lanes]
        best = threshold = FLOOR
        any_candidate = False
        filler_token = None
        filler_candidate = None
        finals = []
        group_score = [None] * self.lanes
        group_start = [0] * self.lanes

        for index in range(max(counts, default=0)):
            row = []

            # candidates
            for lane in lanes:
                if index >= counts[lane]:
                    continue
                arc = self.arcs[lane][index]
                if arc.entry:
                    source, start = seed, frame9
                else:
                    word = self.tokens[lane][current ^ 1][arc.source]
                    if word & 0x7FFFFF == DEAD:
                        row.append((lane, arc, False, 0, 0, 0))
                        continue
                    source, start = signed(word, 23), word >> 23
                    if lane and (frame9 - start) & FRAME_MASK > AGE_LIMIT:
                        row.append((lane, arc, False, 0, 0, 0))
                        continue
                x = source + arc.weight + scores[arc.phone] - norm
                row.append((lane, arc, True, clamp(x), clamp(x - beam), start))

            # prune against T of earlier arcs, then best and threshold
            survivors = []
            winner = None
            for lane, arc, valid, score, less_beam, start in row:
                if not valid:
                    survivors.append(False)
                    continue
                any_candidate = True
                pruned = score < threshold and not (end_exempt and lane and arc.final)
                survivors.append(not pruned)
                if winner is None or score > winner[0]:
                    winner = (score, less_beam)
                if lane == 0 and (filler_candidate is None or score > filler_candidate):
                    filler_candidate = score
            if winner is not None and winner[0] > best:
                best, threshold = winner

            # accumulate and write back
            for (lane, arc, valid, score, less_beam, start), alive in zip(row, survivors):
                if alive and (group_score[lane] is None or score > group_score[lane]):
                    group_score[lane] = score
                    group_start[lane] = start
                last = index + 1 >= counts[lane] or self.arcs[lane][index + 1].dest != arc.dest
                if not last:
                    continue
                token = group_score[lane]
                if token is None:
                    self.tokens[lane][current][arc.dest] = DEAD_WORD
                else:
                    self.tokens[lane][current][arc.dest] = token_word(token, group_start[lane])
                    if lane == 0 and (filler_token is None or token > filler_token):
                        filler_token = token
                    if lane and arc.final:
                        finals.append((index, lane, arc.keyword, token, group_start[lane]))
                group_score[lane] = None

        if filler_token is not None:
            filler = filler_token
        elif filler_candidate is not None:
            filler = filler_candidate
        else:
            filler = 0
        return PassResult(best, any_candidate, filler, finals)


# SCORE INTAKE
class ScoreIntake:
    def __init__(self):
        self.beat = 0
        self.decoded = False
        self.resync = False
        self.ready_from = 0
        self.scores = []
        self.first_cycle = 0
        self.clear_mark = 0

    def ready(self, cycle, pass_busy):
        if cycle < self.ready_from:
            return False
        if self.beat == 31 and self.decoded and not self.resync and pass_busy:
            return False
        return True

    def take(self, cycle, last, data, decode, clear_mark):
        """Returns 'frame', 'error', 'resync', 'resynced' or None."""
        self.ready_from = cycle + 1 + PACE

        if self.resync:
            if last:
                self.resync = False
                self.beat = 0
                return "resynced"
            return None

        if self.beat == 0:
            self.decoded = decode
            self.scores = []
            self.first_cycle = cycle
            self.clear_mark = clear_mark
        if self.decoded:
            self.scores.extend(signed(data >> (16 * slot), 16) for slot in range(4))

        if last and self.beat < 31:
            self.beat = 0
            return "error"
        if self.beat == 31 and not last:
            self.beat = 0
            self.resync = True
            return "resync"
        if self.beat == 31:
            self.beat = 0
            return "frame"
        self.beat += 1
        return None


# CONFIDENCE UNIT
@dataclass
class Batch:
    count: int
    first_pop: int
    frame: int
    filler: int
    total: int
    thresholds: dict


class ConfidenceUnit:
    def __init__(self):
        self.entries = deque()
        self.batches = deque()
        self.pipe_until = -1

    def idle(self, cycle):
        return not self.entries and cycle > self.pipe_until

    def push(self, held, entries):
        """Pushes in lane order against the count held at the start of the cycle."""
        accepted = 0
        dropped = []
        for entry in entries:
            if held + accepted < CONF_DEPTH:
                self.entries.append(entry)
                accepted += 1
            else:
                dropped.append(entry)
        return dropped

    def pop(self, cycle):
        if not self.batches or cycle < self.batches[0].first_pop or not self.entries:
            return None
        batch = self.batches[0]
        entry = self.entries.popleft()
        batch.count -= 1
        if batch.count == 0:
            self.batches.popleft()
        self.pipe_until = cycle + TEST_DELAY
        return entry, batch

    @staticmethod
    def test(entry, batch, history):
        lane, keyword, score, start = entry
        duration = (batch.frame - start) & FRAME_MASK
        if duration == 0:
            return duration, None, None, None
        path = signed(score + batch.total - history[start], 32)
        ratio = score - batch.filler
        limit = batch.thresholds.get((lane, keyword), 0) * duration
        if ratio < limit:
            return duration, path, ratio, None
        word = (1 << 31 | (lane - 1 & 3) << 29 | (keyword & 7) << 26 | duration << 17
                | (saturate17(path) & 0x1FFFF))
        return duration, path, ratio, word


# DETECTION QUEUE
class DetectionQueue:
    def __init__(self):
        self.words = deque()

    def clock(self, pop, pushes):
        held = len(self.words)
        if pop and held:
            self.words.popleft()
        accepted = 0
        dropped = []
        for word in pushes:
            if held + accepted < DET_DEPTH:
                self.words.append(word)
                accepted += 1
            else:
                dropped.append(word)
        return dropped


# DMA PIPELINE
class DmaPipeline:
    def __init__(self):
        self.reset()
        self.stage1_data = 0
        self.stage2_data = 0

    def reset(self):
        self.stage1_valid = 0
        self.stage2_valid = 0

    def clock(self, valid, data):
        self.stage2_valid, self.stage2_data = self.stage1_valid, self.stage1_data
        self.stage1_valid, self.stage1_data = int(bool(valid)), data


@dataclass
class PendingPass:
    last_cycle: int
    start_cycle: int
    end_cycle: int
    scores: list
    clear_mark: int
    started: bool = False
    context: tuple = ()


# CORE
class KwsModel:
    def __init__(self, cfg):
        if not 1 <= cfg.kw_lanes <= 4:
            raise ValueError("kw_lanes must be 1 to 4")
        self.kw_lanes = cfg.kw_lanes
        self.eco = cfg.eco
        self.decoder = Decoder(cfg.kw_lanes + 1)
        self.history = [0] * 512
        self.intake = ScoreIntake()
        self.confidence = ConfidenceUnit()
        self.detection = DetectionQueue()
        self.dma = DmaPipeline()
        self.fifo = deque()
        self.events = []
        self.cycle = 0
        self._reset_registers()
        self._reset_state()
        self.image_pending = False

        # configuration as left by the ring
        self.run = int(bool(cfg.run))
        self.frame_report = int(bool(cfg.frame_report))
        self.end_exempt = int(bool(cfg.end_exempt)) if cfg.eco else 0
        self.exempt_ring = self.end_exempt
        self.beam = cfg.beam & 0xFFFF
        for lane, count in enumerate(list(cfg.arc_counts)[:5]):
            self.arc_count[lane] = count & 0x1FF
        for lane, words in enumerate(list(cfg.arcs)[:5]):
            for index, word in enumerate(words[:256]):
                self.decoder.write_arc(lane, index, word)
        for (lane, keyword), value in cfg.thresholds.items():
            if 1 <= lane <= self.kw_lanes and 0 <= keyword <= 7:
                self.thresholds[(lane, keyword)] = signed(value, 16)

    def _reset_registers(self):
        self.run = 0
        self.frame_report = 0
        self.end_exempt = 0
        self.beam = 0x0800
        self.arc_count = [0, 0, 0, 0, 0]
        self.thresholds = {}
        self.arc_addr = 0
        self.arc_data0 = 0
        self.arc_data1 = 0

    def _reset_state(self):
        self.frame = 0
        self.seed = 0
        self.norm = 0
        self.total = 0
        self.history[0] = 0
        self.decoder.clear_tokens()
        self.clear_end = -1
        self.clear_count = 0
        self.pending = None
        self.busy_from = 0
        self.busy_until = -1
        self.conf_pushes = {}
        self.det_pushes = {}
        self.sticky = dict.fromkeys(STICKY_BITS, 0)
        self._sets = set()

    # TRANSACTION-LEVEL CONTROLS
    def core_reset(self):
        """Core half as it stands when the token clear after a core reset ends."""
        self._reset_registers()
        self._reset_state()
        self.intake = ScoreIntake()
        self.intake.resync = True
        self.confidence = ConfidenceUnit()
        self.detection = DetectionQueue()
        self.fifo.clear()
        self.image_pending = True
        self._log("core_reset")

    def image_done(self):
        self.image_pending = False
        self._log("image_done")

    def dma_reset(self):
        self.dma.reset()

    def ring_reset(self):
        """The ring node's CTRL[2] clears at once; the image that follows clears the rest."""
        self.exempt_ring = 0

    def core_write(self, addr, data):
        # CTRL[2] reaches the core through its own synchronizer, not the FIFO
        if self.eco and addr & 0x3FF == CTRL:
            self.exempt_ring = data >> 2 & 1
        self.fifo.append((addr & 0x3FF, data & 0xFFFF))

    def read_token(self, lane, state, bank=None):
        """Token word of a state, from the bank the last pass wrote unless given."""
        if bank is None:
            bank = (self.frame - 1) & 1
        return self.decoder.tokens[lane][bank][state]

    # PORTS
    def pass_busy(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        return self.busy_from <= cycle <= self.busy_until

    def clearing(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        return cycle <= self.clear_end

    def score_ready(self):
        return int(not self.clearing() and self.intake.ready(self.cycle, self.pass_busy()))

    def outputs(self):
        words = self.detection.words
        return {
            "score_ready": self.score_ready(),
            "det_valid": int(bool(words)),
            "det_data": words[0] if words else 0,
            "dma_out_valid": self.dma.stage2_valid,
            "dma_out_data": self.dma.stage2_data,
        }

    @property
    def status(self):
        state = dict(self.sticky)
        state["busy"] = int(self.pass_busy() or self.clearing())
        state["ready"] = int(not self.image_pending and not self.clearing())
        return state

    # CLOCK EDGE
    def step(self, score_valid=0, score_last=0, score_data=0, det_ready=0,
             dma_in_valid=0, dma_in_data=0):
        cycle = self.cycle
        busy = self.pass_busy(cycle)
        ready = self.score_ready()
        conf_idle = self.confidence.idle(cycle)
        run = self.run

        self.dma.clock(dma_in_valid, dma_in_data)

        pending = self.pending
        if pending is not None and pending.started and cycle == pending.end_cycle:
            self._end_pass(cycle, pending)
            self.pending = None

        # confidence queue
        held = len(self.confidence.entries)
        popped = self.confidence.pop(cycle)
        if popped is not None:
            self._test_entry(cycle, *popped)
        entries = self.conf_pushes.pop(cycle, None)
        if entries:
            for entry in self.confidence.push(held, entries):
                self._sets.add("conf_overflow")
                self._log("conf_overflow", lane=entry[0], keyword=entry[1])

        # detection queue
        words = self.det_pushes.pop(cycle, ())
        pop = bool(det_ready) and bool(self.detection.words)
        for word in self.detection.clock(pop, words):
            self._sets.add("det_overflow")
            self._log("det_overflow", word=word)

        if score_valid and ready:
            self._take_beat(cycle, score_last, score_data, run)

        pending = self.pending
        if pending is not None and not pending.started and cycle == pending.start_cycle:
            self._start_pass(cycle, pending)

        if self.fifo:
            self._pop_write(cycle, busy, conf_idle)

        for name in STICKY_BITS:
            if name in self._sets:
                self.sticky[name] = 1
        self._sets = set()
        self.cycle = cycle + 1

    # INTAKE
    def _take_beat(self, cycle, last, data, run):
        decode = bool(run) and not self.image_pending
        result = self.intake.take(cycle, bool(last), data, decode, self.clear_count)
        if result is None:
            return
        if result == "resynced":
            self._log("resync_done")
            return
        if result in ("error", "resync"):
            self._sets.add("frame_error")
            self._log("frame_error", resync=result == "resync")
            return
        if not self.intake.decoded:
            self._log("frame_discarded", first=self.intake.first_cycle)
            return
        assert self.pending is None
        start = cycle + START_DELAY
        self.pending = PendingPass(cycle, start, start + PASS_LENGTH,
                                   self.intake.scores, self.intake.clear_mark)
        self.busy_from = cycle + 1
        self.busy_until = start
        self._log("frame_taken", first=self.intake.first_cycle)

    # FRAME SEQUENCER
    def _start_pass(self, cycle, pending):
        if not self.run or pending.clear_mark != self.clear_count:
            reason = "run" if not self.run else "clear"
            self._log("pass_drop", frame=self.frame, reason=reason)
            self.pending = None
            return

        pending.started = True
        self.busy_until = pending.end_cycle
        self.end_exempt = self.exempt_ring if self.eco else 0
        result = self.decoder.run_pass(self.frame, self.seed, self.norm, self.beam,
                                       self.arc_count, pending.scores, self.end_exempt)
        for index, lane, keyword, score, start in result.finals:
            entry = (lane, keyword, score, start)
            self.conf_pushes.setdefault(cycle + index + WRITE_DELAY, []).append(entry)
        pending.context = (result, dict(self.thresholds), self.frame_report)
        self._log("pass_start", frame=self.frame, seed=self.seed, norm=self.norm,
                  end=pending.end_cycle)

    def _end_pass(self, cycle, pending):
        result, thresholds, frame_report = pending.context
        frame = self.frame
        filler = result.filler
        norm = result.best if result.any_candidate else 0
        total = self.total

        word = None
        if frame_report:
            word = (frame & FRAME_MASK) << 22 | (filler & 0x7FFFFF) >> 1
            self.det_pushes.setdefault(cycle, []).append(word)
        self.history[(frame + 1) & FRAME_MASK] = (filler + total) & WORD_MASK

        held = len(self.confidence.entries) - sum(b.count for b in self.confidence.batches)
        if held:
            self.confidence.batches.append(
                Batch(held, cycle + 1, frame & FRAME_MASK, filler, total, thresholds))

        self.seed = filler
        self.norm = norm
        self.total = (total + norm) & WORD_MASK
        self.frame = frame + 1
        self._log("pass_end", frame=frame, filler=filler, best=result.best, norm=norm,
                  total=total, entries=held, word=word)

    # CONFIDENCE
    def _test_entry(self, cycle, entry, batch):
        duration, path, ratio, word = ConfidenceUnit.test(entry, batch, self.history)
        if word is not None:
            self.det_pushes.setdefault(cycle + TEST_DELAY, []).append(word)
        self._log("conf_test", lane=entry[0], keyword=entry[1], score=entry[2],
                  start=entry[3], duration=duration, path=path, ratio=ratio, word=word)

    # CONFIG WRITES
    def _pop_write(self, cycle, busy, conf_idle):
        addr, data = self.fifo[0]
        if addr == STATUS:
            self.fifo.popleft()
            for bit, name in enumerate(STICKY_BITS):
                if data >> bit & 1:
                    self.sticky[name] = 0
            self._log("write", addr=addr, data=data, action="status")
            return

        graph = ARC_COUNT <= addr <= ARC_COUNT + 4 or addr == ARC_DATA2
        register = addr in (CTRL, BEAM, ARC_ADDR, ARC_DATA0, ARC_DATA1) or THRESH <= addr <= THRESH_LAST
        if not graph and not register:
            self.fifo.popleft()
            self._log("write", addr=addr, data=data, action="ignored")
            return
        if busy or (THRESH <= addr <= THRESH_LAST and not conf_idle):
            return

        self.fifo.popleft()
        if register:
            self._apply_register(addr, data)
            self._log("write", addr=addr, data=data, action="applied")
            return
        if self.run:
            self._sets.add("lost_write")
            self._log("write", addr=addr, data=data, action="lost")
            return

        if addr == ARC_DATA2:
            lane, index = self.arc_addr >> 8 & 7, self.arc_addr & 0xFF
            if lane < self.decoder.lanes:
                self.decoder.write_arc(lane, index, data << 32 | self.arc_data1 << 16 | self.arc_data0)
            self.arc_addr = lane << 8 | (index + 1) & 0xFF
        else:
            self.arc_count[addr - ARC_COUNT] = data & 0x1FF
        self._log("write", addr=addr, data=data, action="applied")
        self._start_clear(cycle)

    def _apply_register(self, addr, data):
        if addr == CTRL:
            self.run = data & 1
            self.frame_report = data >> 1 & 1
        elif addr == BEAM:
            self.beam = data
        elif addr == ARC_ADDR:
            self.arc_addr = data & 0x7FF
        elif addr == ARC_DATA0:
            self.arc_data0 = data
        elif addr == ARC_DATA1:
            self.arc_data1 = data
        else:
            lane, keyword = (addr - THRESH) // 8 + 1, (addr - THRESH) % 8
            if lane <= self.kw_lanes:
                self.thresholds[(lane, keyword)] = signed(data, 16)

    def _start_clear(self, cycle):
        self.clear_end = cycle + CLEAR_LENGTH
        self.clear_count += 1
        self.frame = 0
        self.seed = 0
        self.norm = 0
        self.total = 0
        self.history[0] = 0
        self.decoder.clear_tokens()
        self._log("clear_start", end=self.clear_end)

    def _log(self, name, **details):
        self.events.append((self.cycle, name, details))


# TRACE DRIVER
def _beat_fields(beat):
    if isinstance(beat, dict):
        earliest = beat.get("earliest", beat.get("cycle", 0))
        return earliest, int(bool(beat.get("last", 0))), beat.get("data", 0)
    earliest, last, data = beat
    return earliest, int(bool(last)), data


def run_trace(cfg, beats, det_ready, writes, ncycles, model=None, dma=None):
    """Drive a valid/ready source of beats (earliest, score_last, score_data).

    det_ready is a constant, a per-cycle sequence (1 past its end) or a
    function of the cycle. writes are (cycle, addr, data). dma, if given,
    is a function of the cycle returning (dma_in_valid, dma_in_data).
    Returns the per-cycle port values and the cycle each beat was taken in.
    """
    model = KwsModel(cfg) if model is None else model
    beats = [_beat_fields(beat) for beat in beats]
    writes = sorted(writes, key=lambda write: write[0])
    taken = [None] * len(beats)
    trace = []
    next_beat = 0
    next_write = 0

    for _ in range(ncycles):
        cycle = model.cycle
        while next_write < len(writes) and writes[next_write][0] <= cycle:
            model.core_write(writes[next_write][1], writes[next_write][2])
            next_write += 1

        valid, last, data = 0, 0, 0
        if next_beat < len(beats) and beats[next_beat][0] <= cycle:
            valid = 1
            _, last, data = beats[next_beat]

        if callable(det_ready):
            ready_in = int(bool(det_ready(cycle)))
        elif isinstance(det_ready, (int, bool)):
            ready_in = int(det_ready)
        else:
            ready_in = int(bool(det_ready[cycle])) if cycle < len(det_ready) else 1
        dma_valid, dma_data = dma(cycle) if dma is not None else (0, 0)

        ports = model.outputs()
        if valid and ports["score_ready"]:
            taken[next_beat] = cycle
            next_beat += 1
        ports.update(cycle=cycle, score_valid=valid, score_last=last, score_data=data,
                     det_ready=ready_in, dma_in_valid=dma_valid, dma_in_data=dma_data)
        trace.append(ports)
        model.step(score_valid=valid, score_last=last, score_data=data, det_ready=ready_in,
                   dma_in_valid=dma_valid, dma_in_data=dma_data)
    return trace, taken
