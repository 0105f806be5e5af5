from model.kws_model import (
    ARC_ADDR, ARC_COUNT, ARC_DATA0, ARC_DATA1, ARC_DATA2, BEAM, CEILING, CTRL, DEAD_WORD,
    STATUS, THRESH, Config, KwsModel, arc_word, frame_beats, run_trace, saturate17, token_word,
)

FRAME_END_0 = 124 + 271          # frames at full pace: L = 124, E = L + 271


# HELPERS
def scores(**phones):
    values = [0] * 128
    for name, value in phones.items():
        values[int(name[1:])] = value
    return values


def stream(frames, start=0):
    beats = []
    for frame in frames:
        pairs = frame_beats(frame) if len(frame) == 128 else frame
        beats.extend((0, last, data) for last, data in pairs)
    if beats:
        beats[0] = (start,) + beats[0][1:]
    return beats


def received(trace):
    return [(p["cycle"], p["det_data"]) for p in trace if p["det_valid"] and p["det_ready"]]


def events(model, name):
    return [(cycle, details) for cycle, event, details in model.events if event == name]


def filler_only(frame_report=True, run=True, **extra):
    arcs = [[arc_word(0, 0, 3, 100, entry=1)]]
    return Config(run=run, frame_report=frame_report, arc_counts=[1, 0, 0, 0], arcs=arcs, **extra)


def word_detection(lane, keyword, duration, path):
    return 1 << 31 | (lane - 1) << 29 | keyword << 26 | duration << 17 | (path & 0x1FFFF)


def frame_end(frame, filler):
    return (frame & 511) << 22 | (filler & 0x7FFFFF) >> 1


# PASS TIMING
def test_frame_end_word_at_l_plus_272():
    model = KwsModel(filler_only())
    frame = scores(p3=50)
    trace, taken = run_trace(None, stream([frame, frame]), 1, [], 700, model=model)

    # x = 0 + 100 + 50 - 0 = 150, word = 150 >> 1
    assert taken[31] == 124
    assert trace[FRAME_END_0]["det_valid"] == 0
    assert trace[124 + 272]["det_valid"] == 1
    assert received(trace)[0] == (396, frame_end(0, 150))

    # second frame's last beat held until E + 1, so its word comes 272 later
    assert taken[63] == 396
    assert all(p["score_ready"] == 0 for p in trace[253:396])
    # pass 1: S = 150, N = 150, x = 150 + 150 - 150
    assert received(trace)[1] == (396 + 272, frame_end(1, 150))
    starts = events(model, "pass_start")
    assert [cycle for cycle, _ in starts] == [129, 401]


def test_pacing_and_ready_independent_of_valid():
    model = KwsModel(filler_only())
    beats = [(0, 0, 0), (10, 0, 0), (11, 0, 0)]
    trace, taken = run_trace(None, beats, 1, [], 20, model=model)
    assert taken == [0, 10, 14]
    ready = [p["score_ready"] for p in trace]
    assert ready[:5] == [1, 0, 0, 0, 1]
    assert ready[5:11] == [1] * 6           # no valid, ready stays high
    assert ready[11:15] == [0, 0, 0, 1]


def test_last_beat_hold_busy_window():
    model = KwsModel(filler_only())
    frame = scores()
    trace, taken = run_trace(None, stream([frame, frame]), 1, [], 130, model=model)
    assert taken[31] == 124 and taken[32] == 128
    busy = [model.pass_busy(cycle) for cycle in (124, 125, 395, 396)]
    assert busy == [False, True, True, False]
    assert model.status["busy"] == 1


# DETECTION PATH
def detection_config(threshold):
    lane0 = [arc_word(0, 0, 5, 0, entry=1)]
    lane1 = [arc_word(0, 1, 1, -50, entry=1), arc_word(1, 2, 2, 10, final=1, keyword=6)]
    return Config(run=True, frame_report=True, arc_counts=[1, 2, 0, 0], arcs=[lane0, lane1],
                  thresholds={(1, 6): threshold})


DETECTION_SCORES = scores(p1=200, p2=-100, p5=30)


def test_single_path_detection_word():
    # pass 0: filler 30, entry 150 -> B = 150, S0 = 30, H[1] = 30, C1 = 150
    # pass 1: final from token (150, start 0): K = 150 + 10 - 100 - 150 = -90
    #   filler -90 -> S1 = -90, P = K + C1 - H[0] = 60, R = K - S1 = 0, d = 1
    model = KwsModel(detection_config(0))
    trace, _ = run_trace(None, stream([DETECTION_SCORES] * 2), 1, [], 700, model=model)
    assert received(trace) == [
        (396, frame_end(0, 30)),
        (668, frame_end(1, -90)),
        (672, word_detection(1, 6, 1, 60)),
    ]
    assert frame_end(1, -90) == 0x7FFFD3
    assert word_detection(1, 6, 1, 60) == 0x9802003C


def test_threshold_boundary_and_duration_scaling():
    model = KwsModel(detection_config(1))
    trace, _ = run_trace(None, stream([DETECTION_SCORES] * 2), 1, [], 700, model=model)
    assert [word for _, word in received(trace)] == [frame_end(0, 30), frame_end(1, -90)]
    assert events(model, "conf_test")[0][1]["ratio"] == 0

    # K = -1000, S = 0: -1000 >= -400 * d holds from d = 3
    model = KwsModel(age_config(-400))
    model, trace = run_frames(None, [scores()] * 5, model=model)
    words = [word for _, word in received(trace)]
    assert words == [word_detection(1, 0, 3, -1000), word_detection(1, 0, 4, -1000)]
    tests = [details["duration"] for _, details in events(model, "conf_test")]
    assert tests == [1, 2, 3, 4]


def test_zero_duration_dropped_and_slot_kept():
    lane1 = [arc_word(0, 1, 0, 0, entry=1, final=1, keyword=2),
             arc_word(0, 2, 0, 0, entry=1),
             arc_word(2, 3, 0, 0, final=1, keyword=3)]
    cfg = Config(run=True, arc_counts=[0, 3, 0, 0], arcs=[[], lane1],
                 thresholds={(1, 2): -32768, (1, 3): -32768})
    model = KwsModel(cfg)
    trace, _ = run_trace(None, stream([scores()] * 2), 1, [], 700, model=model)
    # pass 1 queue: (kw 2, d 0) as j = 0, (kw 3, d 1) as j = 1 pushed in E + 5
    assert received(trace) == [(667 + 5 + 1, 0x8C020000)]
    tests = [details["duration"] for _, details in events(model, "conf_test")]
    assert tests == [0, 0, 1]


def test_keyword_score_saturates_to_17_bits():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(1, 1, 0, 30000),                  # loop keeps 30000 after N
             arc_word(0, 1, 0, 30000, entry=1),
             arc_word(1, 2, 0, 0, final=1, keyword=0)]
    cfg = Config(run=True, beam=40000, arc_counts=[1, 3, 0, 0], arcs=[lane0, lane1])
    model, trace = run_frames(cfg, [scores()] * 4)
    # N = 30000 from pass 0 on, so C_k = 30000 k; K = 0, H[0] = 0, S_k = -30000 k
    words = [word for _, word in received(trace)]
    assert words == [word_detection(1, 0, 1, 30000), word_detection(1, 0, 2, 60000),
                     word_detection(1, 0, 3, 65535)]
    assert saturate17(-70000) == -65536 and saturate17(-65536) == -65536


# BEAM AND PRUNE
def run_frames(cfg, frames, ncycles=None, model=None):
    model = model or KwsModel(cfg)
    ncycles = ncycles or 150 + 272 * len(frames)
    trace, _ = run_trace(None, stream(frames), 1, [], ncycles, model=model)
    return model, trace


def test_prune_is_strict_and_dead_groups():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(9, 0, 0, 0),                     # dead source
             arc_word(0, 2, 0, -100, entry=1),         # c = T = -100, kept
             arc_word(0, 3, 0, -101, entry=1),         # pruned
             arc_word(0, 4, 0, -101, entry=1),
             arc_word(0, 4, 0, -150, entry=1),         # group all pruned
             arc_word(0, 5, 0, -200, entry=1),
             arc_word(0, 5, 0, -50, entry=1)]          # group keeps -50
    cfg = Config(run=True, beam=100, arc_counts=[1, 7, 0, 0], arcs=[lane0, lane1])
    model, _ = run_frames(cfg, [scores()])
    assert model.read_token(1, 2) == token_word(-100, 0)
    assert model.read_token(1, 3) == DEAD_WORD
    assert model.read_token(1, 4) == DEAD_WORD
    assert model.read_token(1, 5) == token_word(-50, 0)


def test_prune_uses_threshold_of_earlier_arcs_only():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane2 = [arc_word(0, 0, 0, -5000, entry=1),        # arc 0 never pruned
             arc_word(0, 1, 0, -100, entry=1)]         # judged against T = -100
    lane3 = [arc_word(9, 0, 0, 0),
             arc_word(0, 1, 0, 500, entry=1),          # raises T to 400 in the same arc
             arc_word(9, 2, 0, 0)]
    lane2.append(arc_word(0, 2, 0, 300, entry=1))      # 300 < 400, pruned
    cfg = Config(run=True, beam=100, arc_counts=[1, 0, 3, 3], arcs=[lane0, [], lane2, lane3])
    model, _ = run_frames(cfg, [scores()])
    assert model.read_token(2, 0) == token_word(-5000, 0)
    assert model.read_token(2, 1) == token_word(-100, 0)
    assert model.read_token(2, 2) == DEAD_WORD
    assert events(model, "pass_end")[0][1]["best"] == 500


def test_all_pruned_destination_overwrites_live_token():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(9, 3, 0, 0), arc_word(0, 4, 7, 0, entry=1), arc_word(0, 4, 7, -10, entry=1)]
    cfg = Config(run=True, beam=100, arc_counts=[1, 3, 0, 0], arcs=[lane0, lane1])
    model = KwsModel(cfg)
    run_frames(cfg, [scores(p7=-50)] * 2, ncycles=130 + 272 * 2, model=model)
    # passes 0 and 1: -50 kept against T = -100
    assert model.read_token(1, 4, bank=0) == token_word(-50, 0)
    assert model.read_token(1, 4, bank=1) == token_word(-50, 1)
    beats = stream([scores(p7=-150)], start=model.cycle)
    run_trace(None, beats, 1, [], 400, model=model)
    assert model.frame == 3
    assert model.read_token(1, 4, bank=0) == DEAD_WORD


def test_winner_tie_takes_lowest_lane_threshold():
    lane1 = [arc_word(0, 0, 0, 1000)]
    lane2 = [arc_word(0, 0, 0, 5000)]
    lane3 = [arc_word(9, 5, 0, 0), arc_word(0, 1, 0, -1500)]
    cfg = Config(run=True, beam=3000, arc_counts=[0, 1, 1, 2], arcs=[[], lane1, lane2, lane3])
    model = KwsModel(cfg)
    # preload pass 0's previous bank near the ceiling (white box)
    for lane in (1, 2, 3):
        model.decoder.tokens[lane][1][0] = token_word(CEILING - 10, 0)
    run_frames(cfg, [scores()], model=model)
    # both clamp to the ceiling, lane 1 wins: T = CEILING + 990 - 3000
    # lane 3: CEILING - 1510 >= CEILING - 2010, kept (lane 2 would give T = CEILING)
    assert model.read_token(1, 0) == token_word(CEILING, 0)
    assert model.read_token(2, 0) == token_word(CEILING, 0)
    assert model.read_token(3, 1) == token_word(CEILING - 1510, 0)


def test_group_tie_keeps_first_start():
    lane1 = [arc_word(1, 1, 0, 0),                       # loop first
             arc_word(0, 1, 0, 0, entry=1),              # equal score, later start
             arc_word(1, 2, 0, 0, final=1, keyword=1)]
    cfg = Config(run=True, arc_counts=[0, 3, 0, 0], arcs=[[], lane1],
                 thresholds={(1, 1): -32768})
    model, trace = run_frames(cfg, [scores()] * 3)
    # pass 2 sees state 1 with start 0 from pass 1: d = 2; pass 1 gave d = 1
    words = [word for _, word in received(trace)]
    assert words == [word_detection(1, 1, 1, 0), word_detection(1, 1, 2, 0)]


def test_short_graph_and_count_above_256():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(0, 1, 0, 0, entry=1), arc_word(0, 1, 0, -20, entry=1),
             arc_word(0, 1, 0, 300, entry=1)]          # past ARC_COUNT, never fetched
    lane2 = [0] * 255 + [arc_word(0, 9, 0, 0, entry=1)]
    cfg = Config(run=True, frame_report=True, arc_counts=[1, 2, 300, 0],
                 arcs=[lane0, lane1, lane2])
    model, trace = run_frames(cfg, [scores()] * 2)
    # arc 2 fetched would make B = 300 and S1 = -300
    assert [word for _, word in received(trace)] == [frame_end(0, 0), frame_end(1, 0)]
    assert model.read_token(1, 1) == token_word(0, 1)
    assert model.read_token(2, 9) == token_word(0, 1)
    assert events(model, "pass_end")[0][1]["best"] == 0


def age_config(threshold):
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(1, 1, 0, 0),                       # loop keeps start 0
             arc_word(0, 1, 0, -1000, entry=1),
             arc_word(1, 2, 0, 0, final=1, keyword=0)]
    return Config(run=True, arc_counts=[1, 3, 0, 0], arcs=[lane0, lane1],
                  thresholds={(1, 0): threshold})


def test_age_limit_500_and_501():
    model = KwsModel(age_config(-2))
    trace, _ = run_trace(None, stream([scores()] * 503), 1, [], 150 + 272 * 503, model=model)
    # K = -1000, S = N = C = 0, detect iff -1000 >= -2 * d, so d = 500 only
    end_500 = 124 + 272 * 500 + 271
    assert received(trace) == [(end_500 + 5, word_detection(1, 0, 500, -1000))]
    tests = [details["duration"] for _, details in events(model, "conf_test")]
    assert tests[498:501] == [499, 500, 1]


def test_seed_fallback_when_filler_pruned():
    lane0 = [arc_word(7, 0, 0, 0), arc_word(0, 1, 0, -300, entry=1)]
    lane1 = [arc_word(0, 5, 0, 0, entry=1)]
    cfg = Config(run=True, frame_report=True, beam=100, arc_counts=[2, 1, 0, 0],
                 arcs=[lane0, lane1])
    model, trace = run_frames(cfg, [scores()] * 2)
    # pass 0: S0 = -300 (pruned candidate); pass 1: B = -300, filler -600 pruned
    assert [word for _, word in received(trace)] == [0x003FFF6A, 0x007FFED4]
    assert model.read_token(0, 1) == DEAD_WORD


def test_seed_zero_without_filler_candidate():
    lane0 = [arc_word(7, 0, 0, 0)]
    lane1 = [arc_word(0, 5, 0, 100, entry=1)]
    cfg = Config(run=True, frame_report=True, arc_counts=[1, 1, 0, 0], arcs=[lane0, lane1])
    model, trace = run_frames(cfg, [scores()] * 2)
    assert [word for _, word in received(trace)] == [frame_end(0, 0), frame_end(1, 0)]
    # pass 1: 0 + 100 - 100 = 0 becomes B
    assert [d["norm"] for _, d in events(model, "pass_end")] == [100, 0]


# QUEUES
def test_detection_queue_overflow_even_with_pop():
    model = KwsModel(filler_only())
    frames = [scores(p3=50)] * 10
    last_end = 124 + 272 * 8 + 271                     # E of pass 8, the ninth word
    ready = [0] * last_end + [1] + [0] * 200
    trace, _ = run_trace(None, stream(frames), ready, [], last_end + 150, model=model)
    assert model.status["det_overflow"] == 1
    assert len(model.detection.words) == 7
    dropped = events(model, "det_overflow")
    assert [cycle for cycle, _ in dropped] == [last_end]
    assert [(w >> 22) & 511 for w in model.detection.words] == [1, 2, 3, 4, 5, 6, 7]

    model.core_write(STATUS, 0x0002)
    model.step()
    assert model.status["det_overflow"] == 0


def test_confidence_queue_overflow_lane_order():
    lanes = [[]]
    for lane in (1, 2, 3, 4):
        words = [arc_word(0, j, 0, 0, entry=1) for j in range(13)]
        words += [arc_word(j, 16 + j, 0, 0, final=1, keyword=j % 8) for j in range(13)]
        lanes.append(words)
    thresholds = {(lane, kw): -32768 for lane in (1, 2, 3, 4) for kw in range(8)}
    cfg = Config(run=True, arc_counts=[0, 26, 26, 26, 26], arcs=lanes, thresholds=thresholds)
    model, trace = run_frames(cfg, [scores()] * 2, ncycles=760)
    expected = [(lane, j % 8) for j in range(12) for lane in (1, 2, 3, 4)]
    got = received(trace)
    assert [(((w >> 29) & 3) + 1, (w >> 26) & 7) for _, w in got] == expected
    assert [cycle for cycle, _ in got] == [667 + 5 + j for j in range(48)]
    assert all(w == word_detection(lane, kw, 1, 0) for (_, w), (lane, kw) in zip(got, expected))
    assert model.status["conf_overflow"] == 1
    assert [(d["lane"], d["keyword"]) for _, d in events(model, "conf_overflow")] == [(1, 4), (2, 4), (3, 4), (4, 4)]


# CONFIG WRITES
def test_register_write_during_pass_waits():
    model = KwsModel(filler_only())
    writes = [(200, CTRL, 0x0001)]                     # frame_report off, mid pass 0
    trace, _ = run_trace(None, stream([scores(p3=50)] * 2), 1, writes, 700, model=model)
    assert received(trace) == [(396, frame_end(0, 150))]
    applied = [cycle for cycle, d in events(model, "write") if d["action"] == "applied"]
    assert applied == [396]


def test_threshold_write_waits_for_confidence():
    model = KwsModel(detection_config(0))
    writes = [(500, THRESH + 8, 0x0000), (500, BEAM, 0x0800)]   # during pass 1, one entry (J = 0)
    trace, _ = run_trace(None, stream([DETECTION_SCORES] * 2), 1, writes, 700, model=model)
    applied = [(cycle, d["addr"]) for cycle, d in events(model, "write") if d["action"] == "applied"]
    assert applied == [(667 + 5, THRESH + 8), (667 + 6, BEAM)]


def test_register_write_does_not_wait_for_confidence():
    model = KwsModel(detection_config(0))
    writes = [(500, BEAM, 0x0800)]                     # during pass 1, one entry (J = 0)
    trace, _ = run_trace(None, stream([DETECTION_SCORES] * 2), 1, writes, 700, model=model)
    applied = [cycle for cycle, d in events(model, "write") if d["action"] == "applied"]
    assert applied == [667 + 1]


def test_write_at_last_beat_counts_for_pass():
    model = KwsModel(filler_only())
    writes = [(124, CTRL, 0x0001)]                     # pass_busy(L) = 0
    trace, _ = run_trace(None, stream([scores(p3=50)]), 1, writes, 500, model=model)
    assert received(trace) == []
    assert [cycle for cycle, _ in events(model, "pass_start")] == [129]


def test_graph_write_while_running_lost():
    model = KwsModel(filler_only())
    for addr, data in ((ARC_ADDR, 0x0100), (ARC_DATA0, 0x1234), (ARC_DATA1, 0x5678),
                       (ARC_DATA2, 0x0009), (ARC_COUNT + 1, 5)):
        model.core_write(addr, data)
    for _ in range(6):
        model.step()
    assert model.status["lost_write"] == 1
    assert model.decoder.arc_words[1][0] == 0 and model.arc_count[1] == 0
    assert model.arc_addr == 0x0100 and model.score_ready() == 1

    model.core_write(CTRL, 0)
    model.core_write(ARC_DATA2, 0x0009)
    model.step()
    write_cycle = model.cycle
    model.step()
    assert model.decoder.arc_words[1][0] == 0x0009_5678_1234
    assert model.arc_addr == 0x0101
    ready = []
    for _ in range(514):
        ready.append(model.score_ready())
        model.step()
    assert ready[:512] == [0] * 512 and ready[512] == 1
    assert model.cycle - 514 == write_cycle + 1


def test_graph_write_during_pass_waits_then_dropped():
    model = KwsModel(filler_only())
    writes = [(200, ARC_COUNT, 2)]
    run_trace(None, stream([scores()]), 1, writes, 500, model=model)
    lost = [cycle for cycle, d in events(model, "write") if d["action"] == "lost"]
    assert lost == [396]
    assert model.status["lost_write"] == 1 and model.arc_count[0] == 1


def test_clear_drops_frame_started_before_it():
    model = KwsModel(filler_only())
    writes = [(10, CTRL, 0), (10, ARC_COUNT, 1), (10, CTRL, 0x0003)]
    trace, taken = run_trace(None, stream([scores(p3=50)] * 2), 1, writes, 1500, model=model)
    # CTRL at 10, ARC_COUNT at 11 (clear 12..523), CTRL at 12
    assert all(p["score_ready"] == 0 for p in trace[12:524])
    assert trace[524]["score_ready"] == 1
    last = taken[31]
    assert events(model, "pass_drop") == [(last + 5, {"frame": 0, "reason": "clear"})]
    assert not model.pass_busy(last + 6)
    second_end = taken[63] + 271
    assert received(trace) == [(second_end + 1, frame_end(0, 150))]


def test_run_cleared_before_pass_start_drops_frame():
    model = KwsModel(filler_only())
    writes = [(20, CTRL, 0x0002), (126, BEAM, 0x0100)]
    trace, taken = run_trace(None, stream([scores()]), 1, writes, 500, model=model)
    assert events(model, "pass_drop") == [(129, {"frame": 0, "reason": "run"})]
    applied = [cycle for cycle, d in events(model, "write") if d["action"] == "applied"]
    assert applied == [20, 130]
    assert received(trace) == []


# FRAMING
def test_framing_errors_and_resync():
    model = KwsModel(filler_only())
    good = frame_beats(scores(p3=50))
    early = [(0, 0)] * 9 + [(1, 0)]                    # last on beat 9
    late = [(0, 0)] * 32                               # no last on beat 31
    chunks = [early, good, late, good, good]           # fourth is the resync tail
    trace, taken = run_trace(None, stream(chunks), 1, [], 1600, model=model)
    assert len(events(model, "frame_error")) == 2
    assert model.status["frame_error"] == 1
    assert [cycle for cycle, _ in events(model, "resync_done")] == [taken[105]]
    starts = events(model, "pass_start")
    assert [(cycle, d["frame"]) for cycle, d in starts] == [(taken[41] + 5, 0), (taken[137] + 5, 1)]
    assert [w for _, w in received(trace)] == [frame_end(0, 150), frame_end(1, 150)]

    model.core_write(STATUS, 0x0008)
    model.step()
    assert model.status["frame_error"] == 0


def test_core_reset_resync_and_image():
    model = KwsModel(filler_only())
    model.core_reset()
    model.core_write(ARC_COUNT, 1)                     # pops at 0, clear 1..512
    model.core_write(CTRL, 0x0003)
    tail = [(0, 0)] * 4 + [(1, 0)]
    frame = frame_beats(scores(p3=50))
    trace, taken = run_trace(None, stream([tail, frame], start=1), 1, [], 1000, model=model)
    assert taken[0] == 513
    assert [cycle for cycle, _ in events(model, "resync_done")] == [taken[4]]
    assert model.status["frame_error"] == 0
    assert events(model, "pass_start") == [] and model.status["ready"] == 0

    model.image_done()
    trace, taken = run_trace(None, stream([frame], start=model.cycle), 1, [], 400, model=model)
    assert received(trace) == [(taken[31] + 272, frame_end(0, 150))]


# DMA
def test_dma_two_stages():
    model = KwsModel(Config())
    outputs = []
    for cycle in range(6):
        outputs.append((model.outputs()["dma_out_valid"], model.outputs()["dma_out_data"]))
        model.step(dma_in_valid=cycle % 2, dma_in_data=0x1000 + cycle)
    assert outputs == [(0, 0), (0, 0), (0, 0x1000), (1, 0x1001), (0, 0x1002), (1, 0x1003)]


# ECO REVISION
def test_end_exempt_only_with_eco():
    lane0 = [arc_word(0, 0, 0, 0, entry=1)]
    lane1 = [arc_word(9, 3, 0, 0),
             arc_word(0, 1, 0, -500, entry=1, final=1),    # below T = -100
             arc_word(0, 2, 0, -500, entry=1)]
    tokens = {}
    for eco in (False, True):
        cfg = Config(run=True, beam=100, arc_counts=[1, 3, 0, 0], arcs=[lane0, lane1],
                     eco=eco, end_exempt=True)
        model, _ = run_frames(cfg, [scores()])
        tokens[eco] = (model.read_token(1, 1), model.read_token(1, 2))
    assert tokens[False] == (DEAD_WORD, DEAD_WORD)
    assert tokens[True] == (token_word(-500, 0), DEAD_WORD)


def test_end_exempt_not_in_filler_lane():
    lane0 = [arc_word(0, 0, 0, 0, entry=1),
             arc_word(0, 1, 0, -500, entry=1, final=1)]
    cfg = Config(run=True, beam=100, arc_counts=[2, 0, 0, 0], arcs=[lane0], eco=True, end_exempt=True)
    model, _ = run_frames(cfg, [scores()])
    assert model.read_token(0, 1) == DEAD_WORD
