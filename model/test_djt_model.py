import sys
import traceback

import djt_model as m

J = 3
cases = []


def case(function):
    cases.append(function)
    return function


def one_beat(word, valid=1):
    return (valid, (word,) + (0,) * (m.LANES - 1))


def idle_beat():
    return (0, (0,) * m.LANES)


def crossing_tracks(words):
    return [(1, word) for word in words]


@case
def track_fields_round_trip():
    word = m.pack_track(pt=16383, eta=-2048, phi=2047, d0=-1, quality=15, reserved=0x7FF)
    assert m.unpack_track(word) == {"pt": 16383, "eta": -2048, "phi": 2047, "d0": -1, "quality": 15}
    assert word >> 53 == 0x7FF


@case
def default_ring_bits():
    ring = m.DEFAULT_RING
    ones = [i for i in range(m.RING_BITS) if ring >> i & 1]
    expected = [33, 43, 50, 57, 66, 89, 98]
    for b in range(8):
        expected += [102 + 11 * b + 3, 102 + 11 * b + 4, 190 + 11 * b + 6]
    assert ones == sorted(expected), ones


@case
def eta_and_d0_at_minus_2048():
    config = m.default_config()
    config["prompt_d0"] = [100, 100, 100, 100, 100, 100, 100, 2047]
    config["displaced_d0"] = [200] * 8
    track = m.unpack_track(m.pack_track(10, -2048, 0, -2048, 1))
    assert m.classify(track, config) == (True, False)
    config["prompt_d0"][7] = 2046
    config["displaced_d0"][7] = 2047
    assert m.classify(track, config) == (False, True)


@case
def bin_edges():
    config = m.default_config()
    config["prompt_d0"] = [0, 10, 20, 30, 40, 50, 60, 70]
    assert m.classify(m.unpack_track(m.pack_track(1, 255, 0, 5, 1)), config) == (False, False)
    assert m.classify(m.unpack_track(m.pack_track(1, -256, 0, 10, 1)), config) == (True, False)
    assert m.classify(m.unpack_track(m.pack_track(1, 1792, 0, 70, 1)), config) == (True, False)


@case
def overlapping_thresholds_are_exclusive():
    config = m.default_config()
    config["prompt_d0"] = [300] * 8
    config["displaced_d0"] = [100] * 8
    assert m.classify(m.unpack_track(m.pack_track(1, 0, 0, 200, 1)), config) == (True, False)
    assert m.classify(m.unpack_track(m.pack_track(1, 0, 0, 301, 1)), config) == (False, True)


@case
def two_displaced_one_prompt_passes():
    config = m.default_config()
    jet = m.pack_jet(pt=1000, eta=0, phi=100)
    tracks = crossing_tracks([m.pack_track(300, 10, 100, 100, 1),
                              m.pack_track(200, -10, 110, -70, 2),
                              m.pack_track(500, 0, 90, 3, 1),
                              m.pack_track(900, 0, 400, 3, 1)])
    assert m.jet_sums(tracks, m.unpack_jet(jet), config) == (1, 2, 500, 500)
    data = m.crossing_result(tracks, [jet] + [0] * 23, config)
    ranks = m.ranked_list(data)
    assert ranks[0] == {"valid": 1, "index": 0, "pt": 1000, "eta": 0, "phi": 100,
                        "n_displaced": 2, "n_prompt": 1, "displaced_pt": 500}
    assert data >> 77 == 0


@case
def cone_boundary_is_inclusive():
    config = m.default_config()
    config["cone_r2"] = 25
    jet = m.unpack_jet(m.pack_jet(100, -5, 7))
    inside = crossing_tracks([m.pack_track(1, -2, 11, 100, 1)])
    outside = crossing_tracks([m.pack_track(1, -2, 12, 100, 1)])
    assert m.jet_sums(inside, jet, config)[1] == 1
    assert m.jet_sums(outside, jet, config)[1] == 0


@case
def veto_and_fraction_limits():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(100, 0, 0))
    assert m.jet_passes(jet, (6, 2, 50, 0), config)
    assert not m.jet_passes(jet, (7, 2, 50, 0), config)
    assert not m.jet_passes(jet, (0, 2, 51, 0), config)
    assert not m.jet_passes(jet, (0, 1, 0, 0), config)


@case
def empty_jet_never_passes():
    config = m.default_config()
    config["min_displaced"] = 0
    jet = m.unpack_jet(m.pack_jet(100, 0, 0))
    assert not m.jet_passes(jet, (0, 0, 0, 0), config)
    assert m.jet_passes(jet, (0, 1, 0, 0), config)


@case
def quality_cut():
    config = m.default_config()
    config["quality_min"] = 3
    jet = m.unpack_jet(m.pack_jet(100, 0, 0))
    tracks = crossing_tracks([m.pack_track(1, 0, 0, 100, 2), m.pack_track(1, 0, 0, 100, 3)])
    assert m.jet_sums(tracks, jet, config)[1] == 1


@case
def sums_saturate():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(100, 0, 0))
    tracks = crossing_tracks([m.pack_track(16383, 0, 0, 100, 1)] * 5)
    assert m.jet_sums(tracks, jet, config) == (0, 5, 0, 65535)


@case
def ties_go_to_lower_index():
    config = m.default_config()
    tracks = crossing_tracks([m.pack_track(10, 0, 0, 100, 1)] * 2)
    jets = [m.pack_jet(500, 0, 0)] * 6 + [0] * 18
    jets[2] = m.pack_jet(600, 0, 0)
    ranks = m.ranked_list(m.crossing_result(tracks, jets, config))
    assert [r["index"] for r in ranks] == [2, 0, 1, 3]


@case
def fake_track_is_not_used():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(1000, 0, 100))
    displaced = m.pack_track(300, 10, 100, 100, 1, fake=1)
    prompt = m.pack_track(40, -10, 90, 3, 5, fake=1)
    assert displaced >> 53 == 1 and prompt >> 53 == 1
    assert m.jet_sums(crossing_tracks([displaced, prompt]), jet, config) == (0, 0, 0, 0)


@case
def clear_fake_flag_counts():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(1000, 0, 100))
    displaced = m.pack_track(300, 10, 100, 100, 1)
    prompt = m.pack_track(40, -10, 90, 3, 5)
    assert m.jet_sums(crossing_tracks([displaced, prompt]), jet, config) == (1, 1, 40, 300)


@case
def bits_54_to_63_ignored():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(1000, 0, 100))
    displaced = m.pack_track(300, 10, 100, 100, 1, reserved=0x7FE)
    prompt = m.pack_track(40, -10, 90, 3, 5, reserved=0x7FE)
    assert displaced >> 53 == 0x7FE
    assert m.jet_sums(crossing_tracks([displaced, prompt]), jet, config) == (1, 1, 40, 300)


@case
def bit_53_alone_decides():
    config = m.default_config()
    jet = m.unpack_jet(m.pack_jet(1000, 0, 100))
    displaced = m.pack_track(300, 10, 100, 100, 1, reserved=0x7FE, fake=1)
    prompt = m.pack_track(40, -10, 90, 3, 5, reserved=0x7FF)
    assert displaced >> 53 == 0x7FF
    assert m.jet_sums(crossing_tracks([displaced, prompt]), jet, config) == (0, 0, 0, 0)


@case
def fake_track_below_quality():
    config = m.default_config()
    config["quality_min"] = 4
    jet = m.unpack_jet(m.pack_jet(1000, 0, 100))
    tracks = crossing_tracks([m.pack_track(300, 10, 100, 100, 3, fake=1), m.pack_track(200, 0, 100, 90, 3)])
    assert m.jet_sums(tracks, jet, config) == (0, 0, 0, 0)


@case
def fake_track_changes_the_ranked_word():
    config = m.default_config()
    jets = [m.pack_jet(1000, 0, 100)] + [0] * 15
    tracks = crossing_tracks([m.pack_track(300, 10, 100, 100, 1),
                              m.pack_track(200, -10, 110, -70, 2),
                              m.pack_track(150, 5, 95, 80, 7, fake=1),
                              m.pack_track(20, 0, 90, 3, 1, fake=1)])
    rank = m.ranked_list(m.crossing_result(tracks, jets, config))[0]
    assert (rank["n_displaced"], rank["n_prompt"], rank["displaced_pt"]) == (2, 0, 500)


def core_edges(events, count):
    core = m.Core(J)
    outputs = []
    for n in range(1, count + 1):
        inputs = m.ClkIn()
        inputs.rst_n = 0 if n <= 2 else 1
        for action in events.get(n, []):
            action(inputs)
        outputs.append(core.edge(n, inputs))
    return core, outputs


def start_crossing(bx):
    def action(inputs):
        inputs.trk_first = 1
        inputs.trk_bx = bx
    return action


def start_burst(bx):
    def action(inputs):
        inputs.jet_first = 1
        inputs.jet_bx = bx
    return action


@case
def result_edge_and_hold():
    events = {37: [start_crossing(1), start_burst(1)], 36: [start_crossing(2), start_burst(2)]}
    core, outputs = core_edges(events, 200)
    valid = [n for n, out in enumerate(outputs, 1) if out[0]]
    assert core.active_from == 37
    assert valid == [37 + 2 * J - 1 + 3 + 47], valid
    assert outputs[valid[0] - 1][1] == 1


@case
def burst_spacing():
    events = {40: [start_crossing(1), start_burst(1)], 67: [start_burst(1)], 68: [start_burst(1)]}
    core, outputs = core_edges(events, 200)
    assert [n for n, out in enumerate(outputs, 1) if out[0]] == [40 + 2 * J + 2 + 47, 68 + 2 * J + 2 + 47]
    assert core.drop_count == 1


@case
def early_first_closes_bad():
    events = {40: [start_crossing(1), start_burst(1)], 60: [start_crossing(2)], 88: [start_burst(1)]}
    core, outputs = core_edges(events, 200)
    assert not any(out[0] for out in outputs)
    assert core.bad_count == 1 and core.drop_count == 2


@case
def table_keeps_four():
    events = {40: [start_crossing(1)], 68: [start_crossing(2)], 96: [start_crossing(3)],
              124: [start_crossing(4)], 151: [start_burst(1)], 152: [start_crossing(5)], 180: [start_burst(1)]}
    core, outputs = core_edges(events, 300)
    assert [n for n, out in enumerate(outputs, 1) if out[0]] == [151 + 2 * J + 2 + 47]
    assert core.drop_count == 1


def track_beat(mask, words):
    def action(inputs):
        inputs.trk_beat = (mask, tuple(words) + (0,) * (m.LANES - len(words)))
    return action


def jet_beat(words):
    def action(inputs):
        inputs.jet_beat = tuple(words) + (0,) * (m.JETS_PER_BEAT - len(words))
    return action


@case
def core_leaves_out_fake_tracks():
    clean = m.pack_track(300, 10, 100, 100, 1)
    fake = m.pack_track(200, -10, 110, -70, 2, fake=1)
    events = {40: [start_crossing(3), start_burst(3), track_beat(0x03, [clean, fake]),
                   jet_beat([m.pack_jet(1000, 0, 100)])],
              41: [track_beat(0x01, [clean])]}
    _, outputs = core_edges(events, 200)
    valid = [out for out in outputs if out[0]]
    assert len(valid) == 1 and valid[0][1] == 3
    rank = m.ranked_list(valid[0][2])[0]
    assert (rank["n_displaced"], rank["displaced_pt"]) == (2, 600)


@case
def ring_update_loads_status():
    ring = m.Ring()
    inputs = m.CfgIn()
    inputs.rst_n = 0
    ring.edge(1, inputs)
    inputs = m.CfgIn()
    ring.edge(2, inputs)
    ring.held = 5 | 3 << 16
    ring.lost = 1
    inputs.update = 1
    assert ring.edge(4, inputs) == "accept"
    assert ring.ring & ((1 << 33) - 1) == m.status_word(1, 5, 3)
    assert ring.holding == m.DEFAULT_RING >> 33 and ring.lost == 0
    inputs = m.CfgIn()
    inputs.shift = 1
    inputs.cfg_in = 1
    ring.edge(5, inputs)
    assert ring.ring >> 277 == 1 and ring.cfg_out == 1


def withdrawn_update(shift_first):
    block = m.Block(J, 893, 10000, 3217)
    clk = [m.ClkIn() for _ in range(700)]
    for n in range(4):
        clk[n].rst_n = 0
    clk[49].jet_first = 1
    cfg = [m.CfgIn() for _ in range(60)]
    cfg[0].rst_n = cfg[1].rst_n = 0
    if shift_first:
        cfg[4].shift = 1
    cfg[9].update = 1
    cfg[10].rst_n = 0
    # clk stops ten edges after the update and restarts after cfg edge 14
    clk[int(93217 / 893) + 10].pause = 50000
    cfg[29].update = 1
    cfg[30].shift = 1
    cfg[44].update = 1
    cfg[45].shift = 1
    return block.run(clk, cfg)


@case
def ring_reset_drops_the_late_acknowledge():
    result = withdrawn_update(shift_first=False)
    assert not result["problems"], result["problems"]
    assert result["handshakes"][0]["snapshot"] == (1, 0) and result["handshakes"][0]["withdrawn"] == 11
    assert result["cfg_out"][30] == 0 and result["cfg_out"][45] == 1


@case
def stopped_clk_refused_when_the_copy_shows():
    result = withdrawn_update(shift_first=True)
    assert any("clk pauses" in problem for problem in result["problems"]), result["problems"]


def reset_in_handshake(start, length):
    block = m.Block(J, 893, 10000, 3217)
    clk = [m.ClkIn() for _ in range(400)]
    for n in range(4):
        clk[n].rst_n = 0
    clk[49].jet_first = 1
    for n in range(start, start + length):
        clk[n - 1].rst_n = 0
    cfg = [m.CfgIn() for _ in range(40)]
    cfg[0].rst_n = cfg[1].rst_n = 0
    cfg[4].shift = 1
    cfg[4].cfg_in = 1
    cfg[9].update = 1
    return block.run(clk, cfg)


def settings_of(result):
    return m.ring_to_config(result["handshakes"][0]["holding"] << m.STATUS_BITS)


@case
def handshake_timing():
    result = reset_in_handshake(300, 0)
    shake = result["handshakes"][0]
    assert (shake["edge"], shake["copy_edge"], shake["lowered_time"]) == (10, 108, 123217), shake
    assert settings_of(result) != m.default_config() and result["core"].shadow == settings_of(result)
    assert shake["snapshot"] == (1, 0) and not result["problems"], result["problems"]


@case
def reset_after_copy_keeps_the_update():
    for start, length in ((121, 60), (113, 4), (137, 3)):
        result = reset_in_handshake(start, length)
        assert not result["problems"], (start, result["problems"])
        assert result["core"].shadow == settings_of(result), start
        assert result["handshakes"][0]["snapshot"] == (1, 0) and result["ring"].held == 1, start
        assert result["core"].drop_count == 0


@case
def reset_before_copy_copies_after_it():
    result = reset_in_handshake(104, 4)
    shake = result["handshakes"][0]
    assert not result["problems"], result["problems"]
    assert shake["copy_edge"] == 108 + m.RESET_HOLD and shake["snapshot"] == (0, 0)
    assert result["core"].shadow == settings_of(result)


@case
def reset_with_an_open_outcome_refused():
    for start, says in ((106, "next to the copy"), (110, "next to the copy"),
                        (138, "may have lowered"), (160, "may have lowered")):
        result = reset_in_handshake(start, 4)
        assert any(says in problem for problem in result["problems"]), (start, result["problems"])


passed = failed = 0
for function in cases:
    try:
        function()
        passed += 1
    except Exception:
        failed += 1
        print(f"FAILED {function.__name__}")
        traceback.print_exc()
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
