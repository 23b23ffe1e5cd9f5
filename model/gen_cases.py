import argparse
import math
import os
import random

import djt_model as m

PERIOD_PS = 893
HALF_PS = PERIOD_PS // 2
CFG_PERIOD_PS = 10000
CFG_PHASE_PS = 3217
FIRST_CHECKED_EDGE = 3
FIRST_CHECKED_CFG_EDGE = 2
CASES_DIR = os.environ.get("DJT_CASES_DIR", os.path.join(m.ROOT, "tests", "cases"))

J = m.jets_per_tile()
JETS = 8 * J
BURST_BEATS = 2 * J
TO_READ = BURST_BEATS + 2
TO_RESULT = TO_READ + m.LATENCY


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.clk = []
        self.cfg = []
        self.track_driven = set()
        self.jet_driven = set()
        self.figures = 0
        self.notes = []
        self.either = {}
        self.steps = set()
        self.witness = 0
        self.judged_if_later = set()
        self.snapshots = None

    # clk domain

    def edge(self, n):
        while len(self.clk) < n:
            self.clk.append(m.ClkIn())
        return self.clk[n - 1]

    def time(self, n):
        self.edge(n)
        return sum(PERIOD_PS + self.clk[i].pause for i in range(n))

    def edge_after(self, time):
        n = 1
        while self.time(n) <= time:
            n += 1
        return n

    def pause(self, n, ps):
        self.edge(n).pause += ps

    def beat(self, n, beat, first=0, bx=None):
        entry = self.edge(n)
        entry.trk_beat = beat
        entry.trk_first = first
        entry.trk_bx = self.rng.randrange(8) if bx is None else bx
        self.track_driven.add(n)

    def crossing(self, start, bx, beats, length=m.BEATS):
        for b in range(length):
            self.beat(start + b, beats[b], first=int(b == 0), bx=bx if b == 0 else None)

    def burst(self, first, bx, jets):
        for b in range(BURST_BEATS):
            entry = self.edge(first + b)
            entry.jet_beat = tuple(jets[4 * b:4 * b + 4])
            if b == 0:
                entry.jet_first = 1
                entry.jet_bx = bx
            self.jet_driven.add(first + b)

    def jet_pulse(self, n, bx):
        entry = self.edge(n)
        entry.jet_first = 1
        entry.jet_bx = bx
        self.jet_driven.add(n)

    def core_reset(self, start, length):
        for n in range(start, start + length):
            self.edge(n).rst_n = 0
        return start + length

    # cfg domain

    def cfg_edge(self, k):
        while len(self.cfg) < k:
            self.cfg.append(m.CfgIn())
        return self.cfg[k - 1]

    @staticmethod
    def cfg_time(k):
        return CFG_PHASE_PS + (k - 1) * CFG_PERIOD_PS

    @staticmethod
    def cfg_edge_after(time):
        return max(1, math.floor((time - CFG_PHASE_PS) / CFG_PERIOD_PS) + 2)

    def shift_in(self, k, bits):
        for i, bit in enumerate(bits):
            entry = self.cfg_edge(k + i)
            entry.shift = 1
            entry.cfg_in = bit
        return k + len(bits)

    def load(self, k, config):
        return self.shift_in(k, m.ring_bits(m.config_to_ring(config)))

    def update(self, k, shift=0, cfg_in=0):
        entry = self.cfg_edge(k)
        entry.update = 1
        entry.shift = shift
        entry.cfg_in = cfg_in

    def ring_reset(self, start, length):
        for k in range(start, start + length):
            self.cfg_edge(k).rst_n = 0
        return start + length

    def clk_for_cfg(self, k):
        """first clk edge after cfg edge k"""
        return self.edge_after(self.cfg_time(k))

    def cfg_for_clk(self, n):
        """first cfg edge after clk edge n"""
        return self.cfg_edge_after(self.time(n))

    # finish

    def finish(self):
        last = self.time(len(self.clk))
        while self.cfg_time(len(self.cfg)) < last + CFG_PERIOD_PS:
            self.cfg_edge(len(self.cfg) + 1)
        noise = [random_beat(self.rng) for _ in range(6)]
        jet_noise = [tuple(self.rng.getrandbits(40) for _ in range(4)) for _ in range(5)]
        for n, entry in enumerate(self.clk, 1):
            if n not in self.track_driven:
                entry.trk_beat = noise[n % len(noise)]
                entry.trk_bx = self.rng.randrange(8)
            if n not in self.jet_driven:
                entry.jet_beat = jet_noise[n % len(jet_noise)]
                entry.jet_bx = self.rng.randrange(8)
        for k, entry in enumerate(self.cfg, 1):
            if not entry.shift:
                entry.cfg_in = self.rng.getrandbits(1)
        block = m.Block(J, PERIOD_PS, CFG_PERIOD_PS, CFG_PHASE_PS)
        self.model = block.run(self.clk, self.cfg)
        split = {}
        for burst in self.model["core"].accepted:
            if burst.first in self.either:
                tracks, jets, before, after = self.either[burst.first]
                split[burst.read] = tuple(m.crossing_result(tracks, jets, config) for config in (before, after))
        self.either_results = {read + m.LATENCY: pair for read, pair in split.items()}
        allowed = [f"read start at edge {read} " for read in split] + [f"drop counted at edge {n} " for n in self.steps]
        problems = [text for text in self.model["problems"] if not any(text.startswith(head) for head in allowed)]
        if problems:
            raise SystemExit(f"{self.name}: " + "; ".join(problems[:6]))
        taken = [shake.get("snapshot") for shake in self.model["handshakes"]]
        if self.snapshots is not None and taken != self.snapshots:
            raise SystemExit(f"{self.name}: snapshots {taken}, meant {self.snapshots}")
        return self.model

    def results(self):
        """(edge, tag, data, alternative), where a crossing read inside an update window may take either setting"""
        outputs = []
        for n, out in enumerate(self.model["outputs"], 1):
            if not out[0]:
                continue
            if n in self.either_results:
                before, after = self.either_results[n]
                assert out[2] in (before, after)
                outputs.append((n, out[1], before, None if after == before else after))
            else:
                outputs.append((n, out[1], out[2], None))
        return outputs


# stimulus building blocks

def random_beat(rng):
    return (rng.getrandbits(8), tuple(rng.getrandbits(64) for _ in range(m.LANES)))


def clamp(value, low, high):
    return max(low, min(high, value))


def random_d0(rng, config, eta):
    eta_bin = min(abs(eta), 2047) // 256
    prompt = config["prompt_d0"][eta_bin]
    displaced = config["displaced_d0"][eta_bin]
    pick = rng.random()
    if pick < 0.38:
        size = displaced if rng.random() < 0.1 else rng.randint(displaced, min(displaced + 500, 2047))
    elif pick < 0.66:
        size = prompt if rng.random() < 0.1 else rng.randint(0, prompt)
    elif pick < 0.8:
        size = rng.randint(min(prompt + 1, 2047), max(displaced - 1, prompt + 1, 0))
    elif pick < 0.86:
        return rng.choice([-2048, 2047, -2047])
    else:
        return rng.randint(-2048, 2047)
    size = clamp(size, 0, 2047)
    return -size if rng.random() < 0.5 else size


def random_pt(rng):
    pick = rng.random()
    if pick < 0.65:
        return rng.randint(1, 1200)
    if pick < 0.85:
        return rng.randint(0, 16383)
    return rng.randint(0, 60)


def random_track(rng, config, jets, near=0.8, boundary=0.12):
    radius = math.isqrt(config["cone_r2"])
    pick = rng.random()
    if jets and pick < near:
        jet = m.unpack_jet(rng.choice(jets))
        if rng.random() < boundary / near:
            deta = rng.randint(-radius, radius)
            dphi = math.isqrt(config["cone_r2"] - deta * deta) + rng.choice([0, 0, 1])
            dphi = -dphi if rng.random() < 0.5 else dphi
        else:
            reach = int(radius * 1.15) + 1
            deta = rng.randint(-reach, reach)
            dphi = rng.randint(-reach, reach)
        eta = clamp(jet["eta"] + deta, -2048, 2047)
        phi = clamp(jet["phi"] + dphi, 0, 2047)
    else:
        eta = rng.randint(-2048, 2047)
        phi = rng.randint(0, 2047)
    quality = rng.randint(config["quality_min"], 15) if rng.random() < 0.85 else rng.randint(0, 15)
    return m.pack_track(random_pt(rng), eta, phi, random_d0(rng, config, eta), quality, rng.getrandbits(11))


def random_jets(rng, valid=1.0, pt_low=800, pt_high=65535):
    jets = []
    for _ in range(JETS):
        if jets and rng.random() < 0.1:
            pt = m.unpack_jet(rng.choice(jets))["pt"]
        else:
            pt = rng.randint(pt_low, pt_high)
        jets.append(m.pack_jet(pt, rng.randint(-2000, 2000), rng.randint(0, 2047), int(rng.random() < valid)))
    return jets


def random_crossing(rng, config, jets, valid=0.9, near=0.8):
    beats = []
    for _ in range(m.BEATS):
        mask = 0
        for k in range(m.LANES):
            mask |= int(rng.random() < valid) << k
        beats.append((mask, tuple(random_track(rng, config, jets, near) for _ in range(m.LANES))))
    return beats


def full_beats(words):
    """224 words into 28 beats with every lane valid"""
    return [(0xFF, tuple(words[8 * b:8 * b + 8])) for b in range(m.BEATS)]


def far_track(rng, quality=1):
    """a track that no jet of a directed crossing reaches"""
    return m.pack_track(rng.randint(0, 16383), rng.randint(1900, 2047), rng.randint(0, 2047), 0, quality,
                        rng.getrandbits(11))


def passing_jets(beats, jets, config):
    tracks = m.beat_tracks(beats)
    count = 0
    for word in jets:
        jet = m.unpack_jet(word)
        if m.jet_passes(jet, m.jet_sums(tracks, jet, config), config):
            count += 1
    return count


def differs(beats, jets, first, second):
    tracks = m.beat_tracks(beats)
    return m.crossing_result(tracks, jets, first) != m.crossing_result(tracks, jets, second)


def random_config(rng):
    config = m.default_config()
    config["fraction_num"] = rng.randint(1, 60)
    config["fraction_den"] = rng.randint(config["fraction_num"] * 2, 255)
    config["min_displaced"] = rng.randint(1, 4)
    config["veto_num"] = rng.randint(100, 255)
    config["veto_den"] = rng.randint(100, 255)
    config["cone_r2"] = rng.randint(30000, 250000)
    config["quality_min"] = rng.randint(2, 6)
    config["prompt_d0"] = [rng.randint(8, 400) for _ in range(m.BINS)]
    config["displaced_d0"] = [p + rng.randint(1, 300) for p in config["prompt_d0"]]
    return config


def distinct_crossing(rng, first, second, tries=60, **options):
    """a random crossing whose result differs between two configurations"""
    for _ in range(tries):
        jets = random_jets(rng)
        beats = random_crossing(rng, first, jets, **options)
        if differs(beats, jets, first, second) and passing_jets(beats, jets, first):
            return beats, jets
    raise SystemExit("no crossing tells the two configurations apart")


def start_traffic(sc):
    """core and ring resets at the start of every run"""
    sc.core_reset(1, 4)
    sc.ring_reset(1, 2)
    return 5 + m.RESET_HOLD, 3 + m.SHIFT_HOLD


def traffic(sc, start, count, delay, config, tags=None, spacing=m.BEATS, other=None):
    """crossings every `spacing` edges, each burst `delay` edges after its first beat"""
    starts = []
    for i in range(count):
        s = start + i * spacing
        tag = (tags[i] if tags else i) % 8
        if other is None:
            jets = random_jets(sc.rng)
            beats = random_crossing(sc.rng, config, jets)
        else:
            beats, jets = distinct_crossing(sc.rng, config, other)
        sc.crossing(s, tag, beats)
        sc.burst(s + delay, tag, jets)
        starts.append(s)
    return starts


def status_read(sc, k, count=m.STATUS_BITS):
    """two updates, then the status bits are shifted out"""
    sc.update(k)
    sc.update(k + 10)
    return sc.shift_in(k + 11, [sc.rng.getrandbits(1) for _ in range(count)])


def pause_until_cfg(sc, n, k):
    """stop clk after edge n until cfg edge k has passed"""
    gap = sc.cfg_time(k) + CFG_PERIOD_PS - sc.time(n)
    if gap > 0:
        sc.pause(n + 1, gap)
    return n + 1


# runs

def run_workload():
    sc = Scenario("workload", 11)
    sc.figures = 1
    config = m.default_config()
    start, _ = start_traffic(sc)
    count = 100
    shares = []
    for i in range(count):
        jets = random_jets(sc.rng)
        words = [random_track(sc.rng, config, jets, near=0.92) for _ in range(m.BEATS * m.LANES)]
        beats = full_beats(words)
        shares.append(passing_jets(beats, jets, config) / JETS)
        s = start + i * m.BEATS
        sc.crossing(s, i % 8, beats)
        sc.burst(s + 5, i % 8, jets)
    sc.edge(start + count * m.BEATS + TO_RESULT + 12)
    sc.notes.append(f"passing share {sum(shares) / len(shares):.2f}")
    return sc


def run_core_reset():
    sc = Scenario("core_reset", 21)
    start, k = start_traffic(sc)
    defaults = m.default_config()
    settings = random_config(sc.rng)
    loaded = sc.load(k + 1, settings)

    # reset with a merge wave in flight
    starts = traffic(sc, start, 6, 30, defaults)
    sc.jet_pulse(starts[1] + 3, 6)
    victim = starts[3] + 30 + TO_RESULT
    release = sc.core_reset(victim - 6, 3)
    hold_end = release + m.RESET_HOLD
    for n in (release, release + 2, release + 20):
        sc.edge(n).trk_first = 1
        sc.edge(n).trk_bx = 5
        sc.jet_pulse(n, 5)
    sc.edge(hold_end - 1).trk_first = 1
    sc.edge(hold_end - 1).trk_bx = 6
    sc.jet_pulse(hold_end - 1, 6)
    starts = traffic(sc, hold_end, 2, 0, defaults, tags=[7, 0])
    sc.jet_pulse(hold_end + 2 * m.BEATS, 5)
    starts = traffic(sc, hold_end + 2 * m.BEATS, 3, m.BEATS, defaults, tags=[1, 2, 4])
    n = starts[-1] + m.BEATS + TO_RESULT + 6

    # settings in use, then a reset returns them to defaults
    n = pause_until_cfg(sc, n, loaded)
    k = sc.cfg_for_clk(n + 2)
    sc.update(k)
    n = sc.clk_for_cfg(k + 10) + 4
    starts = traffic(sc, n, 4, 3, settings, other=defaults)
    release = sc.core_reset(starts[-1] + 3 + TO_READ + 20, 3)
    starts = traffic(sc, release + m.RESET_HOLD, 4, 4, defaults, other=settings)

    # an update during a long reset is applied after it
    n = sc.core_reset(starts[-1] + 4 + TO_RESULT + 3, 160)
    sc.update(sc.cfg_for_clk(n - 100))
    first = sc.clk_for_cfg(sc.cfg_for_clk(n + m.RESET_HOLD) + 9) + 2
    starts = traffic(sc, first, 4, 6, settings, other=defaults)
    sc.jet_pulse(starts[-1] + 60, 6)
    bad = starts[-1] + 90
    sc.crossing(bad, 1, random_crossing(sc.rng, settings, []), length=9)
    sc.crossing(bad + 9, 2, random_crossing(sc.rng, settings, []))
    n = bad + 9 + 40

    # counters since the last reset
    k = status_read(sc, sc.cfg_for_clk(n))
    pause_until_cfg(sc, sc.clk_for_cfg(sc.cfg_for_clk(n) + 20), k)
    return sc


def run_ring_reset():
    sc = Scenario("ring_reset", 31)
    start, k = start_traffic(sc)
    defaults = m.default_config()
    settings = random_config(sc.rng)
    loaded = sc.load(k + 1, settings)
    n = pause_until_cfg(sc, start, loaded)
    k = sc.cfg_for_clk(n + 2)
    sc.update(k)
    n = sc.clk_for_cfg(k + 10) + 4

    # ring reset while the core runs on its settings
    starts = traffic(sc, n, 8, 2, settings, other=defaults)
    k = sc.cfg_for_clk(starts[2])
    for i in range(3):
        entry = sc.cfg_edge(k + i)
        entry.update = 1
        entry.shift = 1
    f = sc.ring_reset(k, 3)
    sc.shift_in(f, [1, 1])
    loaded = sc.load(f + 2, settings)

    # the core falls back to defaults while the ring holds the settings
    release = sc.core_reset(starts[-1] + 2 + TO_RESULT + 3, 3)
    pause_until_cfg(sc, release + 1, loaded)
    starts = traffic(sc, release + m.RESET_HOLD, 8, 3, defaults, other=settings)

    # a second ring reset that falls between two edges, with cfg_update sampled at the first
    k = sc.cfg_for_clk(starts[3])
    f = sc.ring_reset(k, 2)
    sc.update(k)
    sc.shift_in(f + 2, [sc.rng.getrandbits(1) for _ in range(100)])

    # ring reset on the edge after an update, once the core has copied the holding register
    later = random_config(sc.rng)
    loaded = sc.load(f + 110, later)
    n = pause_until_cfg(sc, starts[-1] + 3 + TO_RESULT + 8, loaded)
    k = sc.cfg_for_clk(n + 1)
    sc.update(k)
    sc.ring_reset(k + 1, 2)
    sc.shift_in(k + 5, [sc.rng.getrandbits(1) for _ in range(40)])
    starts = traffic(sc, sc.clk_for_cfg(k + 12), 4, 5, later, other=defaults)

    # counters for the snapshot
    n = starts[-1] + m.BEATS + 4
    sc.jet_pulse(n, 6)
    sc.crossing(n + 4, 7, random_crossing(sc.rng, later, []), length=12)
    sc.crossing(n + 16, 1, random_crossing(sc.rng, later, []))
    sc.jet_pulse(n + 20, 5)
    n = max(n + 20 + 16, starts[-1] + 5 + TO_RESULT + 8)

    # ring reset between request and acknowledge. clk stops so that the ring still sees the
    # acknowledge when its reset ends, and the ring holds the core's own settings so that no copy shows
    loaded = sc.load(sc.cfg_for_clk(n), later)
    n = pause_until_cfg(sc, n, loaded)
    k = sc.cfg_for_clk(n + 1)
    sc.update(k)
    sc.ring_reset(k + 1, 1)
    pause_until_cfg(sc, sc.clk_for_cfg(k) + 6, k + 3)

    # the held status reads zero, the next update returns the counters
    k += 20
    sc.update(k)
    k = sc.shift_in(k + 1, [sc.rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    sc.update(k + 2)
    k = sc.shift_in(k + 3, [sc.rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    sc.edge(sc.clk_for_cfg(k) + 4)
    return sc


def run_ring():
    sc = Scenario("ring", 41)
    start, k = start_traffic(sc)
    defaults = m.default_config()
    first = random_config(sc.rng)
    second = random_config(sc.rng)
    second["cone_r2"] = (1 << 24) + sc.rng.randint(0, 3000000)
    loaded = sc.load(k + 1, first)

    # counters to read back, then traffic up to the first update
    sc.jet_pulse(start + 2, 3)
    sc.jet_pulse(start + 5, 4)
    sc.crossing(start + 10, 1, random_crossing(sc.rng, defaults, []), length=12)
    starts = traffic(sc, start + 22, 5, 1, defaults)
    n = pause_until_cfg(sc, starts[-1] + TO_RESULT + 4, loaded - 1)
    s = n + 2
    beats, jets = distinct_crossing(sc.rng, defaults, first)
    sc.crossing(s, 5, beats)
    sc.burst(s + 1, 5, jets)
    k = sc.cfg_edge_after(sc.time(s + 1 + TO_READ) + PERIOD_PS)
    assert k >= loaded
    sc.update(k)
    after = sc.clk_for_cfg(k + 10)
    starts = traffic(sc, after - 1, 3, 1, first, tags=[6, 7, 0], other=defaults)

    # immediate shifting, a lost update while busy and one with shift
    bits = m.ring_bits(m.config_to_ring(second))
    sc.shift_in(k + 1, bits[:1])
    sc.update(k + 2)
    sc.shift_in(k + 3, bits[1:20])
    sc.update(k + 22, shift=1, cfg_in=bits[20])
    loaded = sc.shift_in(k + 23, bits[21:])
    sc.jet_pulse(starts[-1] + 60, 2)
    n = pause_until_cfg(sc, starts[-1] + TO_RESULT + 4, loaded - 1)

    # second settings between two crossings
    s = n + 2
    beats, jets = distinct_crossing(sc.rng, first, second)
    sc.crossing(s, 1, beats)
    sc.burst(s + 4, 1, jets)
    k = sc.cfg_edge_after(sc.time(s + 4 + TO_READ) + PERIOD_PS)
    assert k >= loaded
    sc.update(k)
    after = sc.clk_for_cfg(k + 10)
    starts = traffic(sc, after, 3, 4, second, tags=[2, 3, 4], other=first)

    # status of both updates
    n = sc.shift_in(k + 1, [sc.rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    k = max(n + 2, sc.cfg_for_clk(starts[-1] + TO_RESULT + 4))
    sc.update(k)
    sc.shift_in(k + 1, [sc.rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    sc.edge(sc.clk_for_cfg(k + 10) + 4)
    return sc


def run_gap():
    sc = Scenario("gap", 51)
    start, k = start_traffic(sc)
    defaults = m.default_config()
    settings = random_config(sc.rng)
    loaded = sc.load(k + 1, settings)
    plan = [(0, 0), (28, 111), (56, 111), (84, 111), (112, 111), (300, 0), (328, 84)]
    for i, (offset, delay) in enumerate(plan):
        beats, jets = distinct_crossing(sc.rng, defaults, settings)
        sc.crossing(start + offset, i, beats)
        sc.burst(start + offset + delay, i, jets)
    n = start + 328 + 84 + TO_RESULT + 30

    # settings change between a read and its result
    n = pause_until_cfg(sc, n, loaded)
    s = n + 4
    delays = [0, 0, 111, 111]
    configs = [defaults, defaults, settings, settings]
    for i, delay in enumerate(delays):
        other = settings if configs[i] is defaults else defaults
        beats, jets = distinct_crossing(sc.rng, configs[i], other)
        sc.crossing(s + i * m.BEATS, 3 + i, beats)
        sc.burst(s + i * m.BEATS + delay, 3 + i, jets)
    k = sc.cfg_edge_after(sc.time(s + m.BEATS + TO_READ) + PERIOD_PS)
    sc.update(k)
    sc.edge(s + 3 * m.BEATS + 111 + TO_RESULT + 40)
    return sc


def tile_crossing(rng, winners, decisive=None, shift=(0, 0)):
    """jets on a grid, winners get displaced tracks and one small prompt track, the rest none"""
    jets = []
    spots = []
    for i in range(JETS):
        eta = -1700 + (i % 8) * 420 + shift[0]
        phi = 120 + (i // 8) * 500 + shift[1]
        spots.append((eta, phi))
        pt = winners.get(i, rng.randint(100, 5000))
        jets.append(m.pack_jet(pt, eta, phi))
    words = []
    decisive_words = []
    for i in winners:
        eta, phi = spots[i]
        words.append(m.pack_track(rng.randint(10, 300), eta + rng.randint(-100, 100), phi + rng.randint(-100, 100),
                                  rng.choice([100, -300, 900]), rng.randint(1, 15), rng.getrandbits(10) << 1))
        words.append(m.pack_track(rng.randint(1, 50), eta + 5, phi, 3, 1))
        last = m.pack_track(rng.randint(10, 300), eta - 7, phi + 9, -150, 2)
        if decisive is None:
            words.append(last)
        else:
            decisive_words.append(last)
    return jets, words, decisive_words


def place(rng, words, pinned):
    """words into 28 beats at random places, pinned words at given beats"""
    taken = dict(pinned)
    free = [(b, k) for b in range(m.BEATS) for k in range(m.LANES) if (b, k) not in taken]
    rng.shuffle(free)
    for word, slot in zip(words, free):
        taken[slot] = word
    beats = []
    for b in range(m.BEATS):
        lanes = []
        mask = 0
        for k in range(m.LANES):
            if (b, k) in taken:
                lanes.append(taken[(b, k)])
                mask |= 1 << k
            else:
                lanes.append(far_track(rng))
                mask |= rng.getrandbits(1) << k
        beats.append((mask, tuple(lanes)))
    return beats


def run_tiles():
    sc = Scenario("tiles", 61)
    start, _ = start_traffic(sc)
    config = m.default_config()
    rng = sc.rng
    plans = []

    # one winner per tile in turn, in scrambled pT order
    tiles = list(range(8))
    for _ in range(4):
        rng.shuffle(tiles)
        for group in (tiles[:4], tiles[4:]):
            plans.append(({t * J + rng.randrange(J): rng.randint(6000, 65000) for t in group}, None, (0, 0)))

    # ties within a tile and across tiles, and a fifth winner that drops out
    plans.append(({0: 30000, J - 1: 30000, J: 30000, 5 * J: 30000, 8 * J - 1: 30000}, None, (0, 0)))
    plans.append(({J + 1: 40000, 3 * J: 40000, 6 * J: 41000, J: 40000, 5 * J - 1: 39999}, None, (0, 0)))

    # beat 27 decides the jets of one crossing, beat 0 those of the next, on grids far apart
    for _ in range(4):
        rng.shuffle(tiles)
        plans.append(({t * J + rng.randrange(J): rng.randint(6000, 65000) for t in tiles[:4]}, 27, (0, 0)))
        plans.append(({t * J + rng.randrange(J): rng.randint(6000, 65000) for t in tiles[4:]}, 0, (210, 250)))

    for i, (winners, decisive, shift) in enumerate(plans):
        jets, words, decisive_words = tile_crossing(rng, winners, decisive, shift)
        pinned = {}
        if decisive is not None:
            lanes = list(range(m.LANES))
            rng.shuffle(lanes)
            for lane in lanes:
                pinned[(decisive, lane)] = decisive_words.pop() if decisive_words else far_track(rng)
        beats = place(rng, words, pinned)
        assert passing_jets(beats, jets, config) == len(winners), i
        if decisive is not None:
            trimmed = [(0, lanes) if b == decisive else (mask, lanes) for b, (mask, lanes) in enumerate(beats)]
            assert passing_jets(trimmed, jets, config) == 0, i
            neighbour = plans[i + 1 if decisive == 27 else i - 1]
            other_jets = tile_crossing(random.Random(0), neighbour[0], 0, neighbour[2])[0]
            edge_beat = m.beat_tracks([beats[decisive]])
            for word in other_jets:
                assert m.jet_sums(edge_beat, m.unpack_jet(word), config) == (0, 0, 0, 0)
        s = start + i * m.BEATS
        sc.crossing(s, i % 8, beats)
        sc.burst(s + 7, i % 8, jets)
    sc.edge(start + len(plans) * m.BEATS + 7 + TO_RESULT + 10)
    return sc


def run_errors():
    sc = Scenario("errors", 71)
    start, _ = start_traffic(sc)
    config = m.default_config()
    rng = sc.rng

    def crossing(s, tag, length=m.BEATS):
        jets = random_jets(rng)
        beats = random_crossing(rng, config, jets)
        sc.crossing(s, tag, beats, length)
        return jets, beats

    # same edge, jet_first inside an accepted burst, 27 and 28 edges apart
    a = start
    sc.burst(a, 1, crossing(a, 1)[0])
    sc.jet_pulse(a + 2, 1)
    sc.jet_pulse(a + 27, 1)
    sc.burst(a + 28, 2, crossing(a + 28, 2)[0])

    # latest legal burst, an evicted tag, a repeated tag
    b = a + 56
    kept = {}
    for i, tag in enumerate([3, 4, 5, 6]):
        kept[tag] = crossing(b + i * m.BEATS, tag)
    sc.burst(b + 111, 3, kept[3][0])
    crossing(b + 112, 0)
    crossing(b + 140, 7)
    sc.burst(b + 140, 4, kept[4][0])
    jets, beats = crossing(b + 168, 0)
    sc.burst(b + 170, 0, jets)
    old = sc.clk[b + 112 - 1:b + 112 + m.BEATS - 1]
    assert m.crossing_result(m.beat_tracks([e.trk_beat for e in old]), jets, config) \
        != m.crossing_result(m.beat_tracks(beats), jets, config)

    # early and unknown tags
    sc.burst(b + 200, 2, random_jets(rng))
    jets = crossing(b + 203, 2)[0]
    sc.burst(b + 230, 2, jets)
    sc.burst(b + 260, 5, random_jets(rng))

    # bad crossings before their bursts, an older good entry with the same tag
    c = b + 300
    crossing(c, 6)
    crossing(c + 28, 6, length=10)
    crossing(c + 38, 4, length=27)
    crossing(c + 65, 1)
    sc.burst(c + 40, 6, random_jets(rng))
    sc.burst(c + 70, 4, random_jets(rng))

    # bad after the burst was accepted and read
    d = c + 100
    crossing(d, 7)
    sc.burst(d + 2, 7, random_jets(rng))
    jets = crossing(d + 20, 3)[0]
    sc.burst(d + 30, 3, jets)
    e = d + 20 + m.BEATS
    jets = crossing(e, 5)[0]
    sc.burst(e + 10, 5, jets)
    n = e + 10 + TO_RESULT + 20

    # counters
    k = status_read(sc, sc.cfg_for_clk(n))
    pause_until_cfg(sc, sc.clk_for_cfg(sc.cfg_for_clk(n) + 20), k)
    sc.expect = {"drop": 8, "bad": 3, "results": 7}
    return sc


def margin_crossing(seed):
    """default settings, two jets in slot 1 that miss a cut by the least step"""
    rng = random.Random(seed)
    defaults = m.default_config()
    jets = [m.pack_jet(rng.randint(100, 60000), rng.randint(-600, 600), rng.randint(0, 2047), 0)
            for _ in range(JETS)]

    # prompt sum 16 from the first beat alone, one over the veto at pT 31
    veto = J + 1
    jets[veto] = m.pack_jet(31, -1000, 300)
    first = m.pack_track(16, -1000, 300, 7, 3)
    words = [m.pack_track(rng.randint(40, 900), -1000 + i, 301, 100 + i, 2) for i in range(2)]

    # 16 displaced and 49 prompt tracks, one short of the fraction 1/4
    fraction = 3 * J + 1
    jets[fraction] = m.pack_jet(9000, 1000, 1500)
    words += [m.pack_track(rng.randint(1, 3000), 1000 + i, 1500 - i, -(80 + i), 4) for i in range(16)]
    words += [m.pack_track(1, 1000 - i, 1500 + i % 7, i % 25, 1) for i in range(49)]
    while len(words) < m.BEATS * m.LANES - 1:
        words.append(far_track(rng, quality=rng.randint(1, 15)))
    rng.shuffle(words)
    beats = full_beats([first] + words)

    tracks = m.beat_tracks(beats)
    assert m.jet_sums(tracks, m.unpack_jet(jets[veto]), defaults)[:3] == (1, 2, 16)
    assert m.jet_sums(tracks, m.unpack_jet(jets[fraction]), defaults)[:2] == (49, 16)
    assert m.crossing_result(tracks, jets, defaults) == 0
    return beats, jets


def run_minor():
    margin_beats, margin_jets = margin_crossing(83)
    sc = Scenario("minor", 81)
    start, k = start_traffic(sc)
    defaults = m.default_config()
    rng = sc.rng

    settings = m.default_config()
    settings.update(fraction_num=3, fraction_den=7, min_displaced=0, veto_num=255, veto_den=1,
                    cone_r2=4194304 + rng.randint(0, 3000000), quality_min=9)
    settings["prompt_d0"] = [2047, 500, 120, 300, 40, 700, 1000, 2046]
    settings["displaced_d0"] = [2047, 200, 121, 100, 900, 650, 1100, 2047]
    loaded = sc.load(k + 1, settings)

    # quality at the default cut, and a saturated displaced sum
    jets = random_jets(rng, pt_high=60000)
    jets[3] = m.pack_jet(65000, 300, 700)
    target = m.unpack_jet(jets[3])
    words = [m.pack_track(16383, target["eta"] + i, target["phi"], 500, 1) for i in range(8)]
    words += [m.pack_track(9000, target["eta"], target["phi"] + 3, 100 + i, 0) for i in range(8)]
    while len(words) < m.BEATS * m.LANES:
        word = random_track(rng, defaults, jets)
        if m.jet_sums([(1, word)], target, defaults) == (0, 0, 0, 0):
            words.append(word)
    rng.shuffle(words)
    beats = full_beats(words)
    ranks = m.ranked_list(m.crossing_result(m.beat_tracks(beats), jets, defaults))
    assert any(r["index"] == 3 and r["displaced_pt"] == 65535 and r["n_displaced"] == 8 for r in ranks)
    sc.crossing(start, 0, beats)
    sc.burst(start, 0, jets)
    starts = traffic(sc, start + m.BEATS, 4, 0, defaults, tags=[1, 2, 3, 4])
    margin = starts[-1] + m.BEATS
    sc.crossing(margin, 5, margin_beats)
    sc.burst(margin, 5, margin_jets)
    n = pause_until_cfg(sc, margin + TO_RESULT + 4, loaded)
    k = sc.cfg_for_clk(n + 1)
    sc.update(k)
    s = sc.clk_for_cfg(k + 10)

    # eta and d0 at -2048, a saturated prompt sum against the veto, overlapping thresholds
    jets = [m.pack_jet(rng.randint(100, 60000), rng.randint(-2000, 2000), rng.randint(0, 2047), 0)
            for _ in range(JETS)]
    jets[0] = m.pack_jet(300, -2048, 0)
    jets[J + 1] = m.pack_jet(257, 0, 1000)
    jets[4 * J] = m.pack_jet(60000, 2047, 2047)
    jets[7 * J + 1] = m.pack_jet(255, -1000, 400)
    words = [m.pack_track(rng.randint(1, 16383), -2048, rng.randint(0, 40), -2048, 9) for _ in range(40)]
    words += [m.pack_track(16383, rng.randint(-80, 80), 1000 + rng.randint(-80, 80), rng.choice([0, 130]), 9)
              for _ in range(5)]
    for b in range(6):
        for d0 in (100, 150, 200, 250, 650, 700, 899, 900):
            words.append(m.pack_track(rng.randint(1, 3000), 768 + 256 * (b % 2) + rng.randint(0, 255),
                                      rng.randint(0, 2047), -d0, rng.randint(8, 15)))
    words += [random_track(rng, settings, jets) for _ in range(224 - len(words))]
    rng.shuffle(words)
    beats = full_beats(words)
    ranks = m.ranked_list(m.crossing_result(m.beat_tracks(beats), jets, settings))
    assert [r["index"] for r in ranks if r["valid"]][:2] == [4 * J, 0], ranks
    sc.crossing(s, 5, beats)
    sc.burst(s + 2, 5, jets)

    # empty jets
    empty = [m.pack_jet(rng.randint(100, 60000), 1900, 30 + 60 * i) for i in range(JETS)]
    far = [m.pack_track(rng.randint(1, 16383), -1900, 2000, rng.randint(-2048, 2047), 15) for _ in range(224)]
    sc.crossing(s + m.BEATS, 6, full_beats(far))
    sc.burst(s + m.BEATS + 2, 6, empty)
    starts = traffic(sc, s + 2 * m.BEATS, 5, 2, settings, tags=[7, 0, 1, 2, 3], other=defaults)
    sc.edge(starts[-1] + 2 + TO_RESULT + 10)
    return sc


def split_crossing(rng, before, after):
    """a crossing with a third result when its tracks are classified under the earlier settings and cut under the later"""
    mixed = dict(before)
    for name in ("fraction_num", "fraction_den", "min_displaced", "veto_num", "veto_den"):
        mixed[name] = after[name]
    for _ in range(400):
        jets = random_jets(rng, pt_low=200, pt_high=4000)
        beats = random_crossing(rng, before, jets)
        tracks = m.beat_tracks(beats)
        results = [m.crossing_result(tracks, jets, config) for config in (before, after, mixed)]
        if len(set(results)) == 3:
            return beats, jets
    raise SystemExit("no crossing tells the mixed settings apart")


def handover_settings():
    settings = m.default_config()
    settings.update(fraction_num=2, fraction_den=5, min_displaced=3, veto_num=3, veto_den=4)
    settings["prompt_d0"] = [40] * m.BINS
    settings["displaced_d0"] = [90] * m.BINS
    return settings


def run_handover():
    sc = Scenario("handover", 97)
    start, k = start_traffic(sc)
    rng = sc.rng
    before = m.default_config()
    after = handover_settings()
    loaded = sc.load(k + 1, after)
    s = pause_until_cfg(sc, start, loaded)

    # back-to-back crossings read before, inside and after the update window
    count = 7
    starts = [s + 4 + i * m.BEATS for i in range(count)]
    update = sc.cfg_for_clk(starts[1] + TO_READ + 12)
    low = sc.cfg_time(update) - PERIOD_PS
    high = sc.cfg_time(update) + 8 * CFG_PERIOD_PS + 12 * PERIOD_PS
    for i, first in enumerate(starts):
        beats, jets = split_crossing(rng, before, after)
        sc.crossing(first, i, beats)
        sc.burst(first, i, jets)
        if low <= sc.time(first + TO_READ) <= high:
            sc.either[first] = (m.beat_tracks(beats), jets, before, after)
    sc.update(update)
    assert starts[0] not in sc.either and starts[-1] not in sc.either
    sc.notes.append(f"{len(sc.either)} crossings read inside the update window")

    # A burst dropped one edge after the first read inside the window counts after the copy whenever that
    # crossing shows the later settings, so the held status must then leave it out.
    witness = min(sc.either)
    step = witness + TO_READ + 1
    sc.jet_pulse(step, rng.randrange(8))
    sc.steps.add(step)
    sc.witness = witness + TO_RESULT

    # held status out through the next update
    last = starts[-1] + TO_RESULT + 10
    later = max(sc.cfg_for_clk(last), update + 8)
    sc.update(later)
    end = sc.shift_in(later + 1, [rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    sc.judged_if_later = set(range(later, end + 1))
    assert sc.time(sc.witness) < sc.cfg_time(later)
    sc.edge(sc.clk_for_cfg(later) + 8 * CFG_PERIOD_PS // PERIOD_PS + 20)
    return sc


# radii squared with many lattice points (products of primes 4k+1), from 5 up to 4350
CONE_RADII = [25, 100, 425, 1625, 5525, 19825, 67405, 229970, 644725, 1698385, 3626740, 6255405, 8978125,
              12257401, 16028909, 18925250]


def cone_points(r2):
    """offsets (|deta|, |dphi|) on, just inside and just outside the circle, with d2 - r2"""
    points = set()
    for a in range(min(math.isqrt(r2), 4095) + 1):
        b = math.isqrt(r2 - a * a)
        points.update([(a, b), (a, b + 1), (a + 1, b)])
    for b in range(min(math.isqrt(r2), 2047) + 1):
        a = math.isqrt(r2 - b * b)
        points.update([(a, b), (a + 1, b), (a, b + 1)])
    points = [(a, b, a * a + b * b - r2) for a, b in points if a <= 4095 and b <= 2047]
    return {"on": [p for p in points if p[2] == 0],
            "near": sorted([p for p in points if p[2] > 0], key=lambda p: p[2]),
            "inside": sorted([p for p in points if p[2] < 0], key=lambda p: -p[2])}


def boundary_offset(rng, points):
    pick = rng.random()
    if pick < 0.35 and points["on"]:
        a, b, _ = rng.choice(points["on"])
    elif pick < 0.75:
        near = points["near"]
        a, b, _ = near[min(int(rng.expovariate(1.0) * 6), len(near) - 1)]
    elif pick < 0.85:
        a, b, _ = rng.choice(points["near"])
    else:
        inside = points["inside"]
        a, b, _ = inside[min(int(rng.expovariate(1.0) * 6), len(inside) - 1)]
    return rng.choice([a, -a]), rng.choice([b, -b])


def boundary_crossing(rng, points, targets):
    """every jet on one spot, only the targets valid, every track near the circle around the spot"""
    sample = [boundary_offset(rng, points) for _ in range(200)]
    spots = []
    for deta, dphi in rng.sample(sample, 24):
        spots.append((rng.randint(max(-2048, -2048 - deta), min(2047, 2047 - deta)),
                      rng.randint(max(0, -dphi), min(2047, 2047 - dphi))))

    def fits(spot, offset):
        return -2048 <= spot[0] + offset[0] <= 2047 and 0 <= spot[1] + offset[1] <= 2047

    spot = max(spots, key=lambda spot: sum(fits(spot, offset) for offset in sample))
    fitting = [offset for offset in sample if fits(spot, offset)]
    target_pt = rng.sample(range(1000, 65536), len(targets))
    jets = []
    for i in range(JETS):
        valid = int(i in targets)
        pt = target_pt[targets.index(i)] if valid else rng.randint(1000, 65535)
        jets.append(m.pack_jet(pt, spot[0], spot[1], valid))
    beats = []
    for _ in range(m.BEATS):
        lanes = []
        for _ in range(m.LANES):
            offset = boundary_offset(rng, points)
            if not fits(spot, offset):
                offset = rng.choice(fitting)
            d0 = rng.randint(0, 24) if rng.random() < 0.5 else rng.randint(64, 2047)
            lanes.append(m.pack_track(rng.randint(1, 255), spot[0] + offset[0], spot[1] + offset[1],
                                      rng.choice([d0, -d0]), rng.randint(1, 15), rng.getrandbits(10) << 1))
        beats.append((0xFF, tuple(lanes)))
    return beats, jets


def cone_sweep(sc, n, k):
    """four valid jets to a crossing, each jet valid twice under every radius"""
    rng = sc.rng
    tag = 0
    for r2 in CONE_RADII:
        config = m.default_config()
        config.update(cone_r2=r2, min_displaced=1, fraction_num=0, veto_num=255, veto_den=1)
        points = cone_points(r2)
        loaded = sc.load(k + 1, config)
        n = pause_until_cfg(sc, n, loaded)
        k = sc.cfg_for_clk(n + 1)
        sc.update(k)
        s = sc.clk_for_cfg(k + 10)
        order = []
        for _ in range(2):
            jets = list(range(JETS))
            rng.shuffle(jets)
            order += [jets[i:i + 4] for i in range(0, JETS, 4)]
        for i, targets in enumerate(order):
            beats, jets = boundary_crossing(rng, points, targets)
            sc.crossing(s + i * m.BEATS, tag, beats)
            sc.burst(s + i * m.BEATS + 1, tag, jets)
            tag = (tag + 1) % 8
        n = s + len(order) * m.BEATS + 1 + TO_RESULT + 4
        k = sc.cfg_for_clk(n)
    sc.edge(n)


def run_mixed():
    sc = Scenario("mixed", 91)
    start, k = start_traffic(sc)
    rng = sc.rng
    configs = []
    wide = random_config(rng)
    wide.update(cone_r2=(1 << 25) - 1 - rng.randint(0, 4000000), fraction_num=1, fraction_den=3,
                veto_num=255, veto_den=40)
    configs.append(wide)
    narrow = random_config(rng)
    narrow.update(cone_r2=rng.randint(400, 1200), min_displaced=1, quality_min=0)
    configs.append(narrow)
    clean = random_config(rng)
    clean.update(veto_num=0, fraction_num=255, fraction_den=255, min_displaced=1, cone_r2=rng.randint(60000, 90000))
    clean["prompt_d0"] = [0] * m.BINS
    clean["displaced_d0"] = [rng.randint(1, 2047) for _ in range(m.BINS)]
    configs.append(clean)
    odd = random_config(rng)
    odd.update(quality_min=15, fraction_num=rng.randint(100, 200), fraction_den=rng.randint(200, 255),
               veto_num=rng.randint(1, 40), veto_den=rng.randint(1, 8), cone_r2=rng.randint(1 << 20, 1 << 23))
    configs.append(odd)

    n = start
    previous = m.default_config()
    for config in configs:
        loaded = sc.load(k + 1, config)
        n = pause_until_cfg(sc, n, loaded)
        k = sc.cfg_for_clk(n + 1)
        sc.update(k)
        s = sc.clk_for_cfg(k + 10)
        delays = [rng.choice([0, 3, 9, 20, 27])]
        for _ in range(7):
            delays.append(clamp(delays[-1] + rng.choice([0, 0, 5, 30, 60]), 0, 111))
        for i, delay in enumerate(delays):
            beats, jets = distinct_crossing(rng, config, previous, tries=200, near=0.9)
            tag = rng.randrange(8) if i == 0 else (tags[-1] + 1) % 8
            tags = [tag] if i == 0 else tags + [tag]
            sc.crossing(s + i * m.BEATS, tag, beats)
            sc.burst(s + i * m.BEATS + delay, tag, jets)
        n = s + len(delays) * m.BEATS + max(delays) + TO_RESULT + 4
        k = sc.cfg_for_clk(n)
        previous = config

    # tracks on and next to the cone boundary under many radii
    cone_sweep(sc, n, k)
    return sc


# fake flag

# (fake, inside a cone, passing the quality cut, lane valid)
FLAG_KINDS = [(1, 1, 1, 1), (1, 1, 0, 1), (1, 0, 1, 1), (1, 0, 0, 1),
              (0, 1, 1, 1), (0, 1, 0, 1), (1, 1, 1, 0), (0, 1, 1, 0)]


def flagged_track(rng, config, spots, kind, target):
    fake, inside, passing, valid = kind
    radius = math.isqrt(config["cone_r2"])
    if inside:
        eta, phi = spots[target]
        while True:
            deta, dphi = rng.randint(-radius, radius), rng.randint(-radius, radius)
            if 10 * (deta * deta + dphi * dphi) <= 9 * config["cone_r2"]:
                break
        eta, phi = eta + deta, phi + dphi
    else:
        while True:
            eta, phi = rng.randint(-2048, 2047), rng.randint(0, 2047)
            if all((eta - a) ** 2 + (phi - b) ** 2 > (radius + 20) ** 2 for a, b in spots.values()):
                break
    eta_bin = min(abs(eta), 2047) // 256
    if rng.random() < 0.75:
        d0, pt = rng.randint(config["displaced_d0"][eta_bin], 2047), rng.randint(1, 500)
    else:
        d0, pt = rng.randint(0, config["prompt_d0"][eta_bin]), rng.randint(1, 60)
    low = config["quality_min"]
    quality = rng.randint(low, 15) if passing else rng.randint(0, low - 1)
    word = m.pack_track(pt, eta, phi, rng.choice([d0, -d0]), quality, rng.getrandbits(10) << 1, fake)
    return valid, word


def flag_crossing(rng, config, turn):
    """four valid jets far apart, the kinds of FLAG_KINDS turned through the lanes of beats 0 and 27"""
    targets = rng.sample(range(JETS), 4)
    etas = [-1536, -512, 512, 1536]
    rng.shuffle(etas)
    spots = {i: (eta + rng.randint(-100, 100), rng.randint(300, 1700)) for i, eta in zip(targets, etas)}
    jet_pt = rng.sample(range(20000, 65536), 4)
    jets = []
    for i in range(JETS):
        if i in spots:
            jets.append(m.pack_jet(jet_pt[targets.index(i)], *spots[i]))
        else:
            jets.append(m.pack_jet(rng.randint(100, 65535), rng.randint(-2000, 2000), rng.randint(0, 2047), 0))

    slots = {}
    for beat, offset in ((0, 0), (m.BEATS - 1, 3)):
        for k in range(m.LANES):
            slots[(beat, k)] = flagged_track(rng, config, spots, FLAG_KINDS[(k + turn + offset) % 8],
                                             rng.choice(targets))
    middle = [(b, k) for b in range(1, m.BEATS - 1) for k in range(m.LANES)]
    rng.shuffle(middle)
    for target in targets:
        for _ in range(3):
            slots[middle.pop()] = flagged_track(rng, config, spots, (0, 1, 1, 1), target)
    for slot in middle:
        if rng.random() < 0.5:
            slots[slot] = flagged_track(rng, config, spots, rng.choice(FLAG_KINDS), rng.choice(targets))
        else:
            slots[slot] = flagged_track(rng, config, spots, (rng.getrandbits(1), 0, rng.random() < 0.8,
                                                             rng.getrandbits(1)), None)
    beats = []
    for b in range(m.BEATS):
        mask = sum(slots[(b, k)][0] << k for k in range(m.LANES))
        beats.append((mask, tuple(slots[(b, k)][1] for k in range(m.LANES))))
    return beats, jets


def flags_cleared(beats):
    return [(mask, tuple(lane & ~(1 << m.FAKE_BIT) for lane in lanes)) for mask, lanes in beats]


def flag_sensitive(beats, jets, config):
    """(beat, lane, fake) of the tracks of beats 0 and 27 whose flag alone changes the result"""
    result = m.crossing_result(m.beat_tracks(beats), jets, config)
    found = set()
    for b in (0, m.BEATS - 1):
        mask, lanes = beats[b]
        for k in range(m.LANES):
            flipped = list(beats)
            flipped[b] = (mask, lanes[:k] + (lanes[k] ^ 1 << m.FAKE_BIT,) + lanes[k + 1:])
            if m.crossing_result(m.beat_tracks(flipped), jets, config) != result:
                found.add((b, k, lanes[k] >> m.FAKE_BIT & 1))
    return found


def run_fake():
    sc = Scenario("fake", 101)
    sc.figures = 1
    start, k = start_traffic(sc)
    rng = sc.rng
    before = m.default_config()
    after = handover_settings()
    loaded = sc.load(k + 1, after)
    s = pause_until_cfg(sc, start, loaded)
    directed = 8
    count = 32
    starts = [s + i * m.BEATS for i in range(count)]

    # directed crossings, each of the four valid jets passing
    sensitive = set()
    for i in range(directed):
        beats, jets = flag_crossing(rng, before, i)
        tracks = m.beat_tracks(beats)
        assert passing_jets(beats, jets, before) == 4
        assert sum(r["valid"] for r in m.ranked_list(m.crossing_result(tracks, jets, before))) == 4
        assert m.crossing_result(tracks, jets, before) != m.crossing_result(m.beat_tracks(flags_cleared(beats)), jets, before)
        sensitive |= flag_sensitive(beats, jets, before)
        sc.crossing(starts[i], i % 8, beats)
        sc.burst(starts[i], i % 8, jets)
    missing = {(b, lane, fake) for b in (0, m.BEATS - 1) for lane in range(m.LANES) for fake in (0, 1)} - sensitive
    assert not missing, sorted(missing)

    # Sustained traffic, every lane valid and about half of the tracks fake. An update lands among the reads.
    # Each crossing that may be in flight at the copy gives a third result under the earlier thresholds and the
    # later cuts, and those read inside the update window may take either setting.
    update = sc.cfg_for_clk(starts[directed + 3] + TO_READ + 12)
    low = sc.cfg_time(update) - PERIOD_PS
    high = sc.cfg_time(update) + 8 * CFG_PERIOD_PS + 12 * PERIOD_PS
    sc.update(update)
    for i in range(directed, count):
        read = sc.time(starts[i] + TO_READ)
        if low - 2 * m.BEATS * PERIOD_PS <= read <= high:
            beats, jets = split_crossing(rng, before, after)
            if read >= low:
                sc.either[starts[i]] = (m.beat_tracks(beats), jets, before, after)
        else:
            config = before if read < low else after
            jets = random_jets(rng)
            beats = full_beats([random_track(rng, config, jets, near=0.92) for _ in range(m.BEATS * m.LANES)])
        sc.crossing(starts[i], i % 8, beats)
        sc.burst(starts[i], i % 8, jets)
    assert starts[directed] + TO_READ < sc.edge_after(low) and starts[-1] not in sc.either
    sc.notes.append(f"{len(sc.either)} crossings read inside the update window")
    sc.edge(starts[-1] + TO_RESULT + 12)
    return sc


# core reset inside an update handshake

# (|d0|, quality) of the tracks on each of four jets, and the settings that let all four pass
LOOSE_CUTS = [[(100, 3), (120, 5)], [(300, 2), (90, 1)], [(150, 4)], [(200, 6), (110, 0)]]
LOW_THRESHOLDS = [[(100, 3), (70, 2)], [(400, 1), (80, 7)], [(50, 3), (45, 2)], [(60, 4), (41, 9)]]


def loose_cuts():
    settings = m.default_config()
    settings.update(min_displaced=1, quality_min=0)
    return settings


def low_thresholds():
    settings = m.default_config()
    settings["prompt_d0"] = [10] * m.BINS
    settings["displaced_d0"] = [40] * m.BINS
    return settings


def rank_crossing(rng, groups):
    """four valid jets far apart with the tracks of groups on them, far tracks elsewhere"""
    jets = [m.pack_jet(rng.randint(100, 65535), rng.randint(-2000, 2000), rng.randint(0, 2047), 0)
            for _ in range(JETS)]
    words = []
    for target, eta, pt, group in zip(rng.sample(range(JETS), 4), (-1200, -400, 400, 1200),
                                      rng.sample(range(2000, 65536), 4), groups):
        phi = rng.randint(300, 1700)
        jets[target] = m.pack_jet(pt, eta, phi)
        for d0, quality in group:
            words.append(m.pack_track(rng.randint(1, 500), eta + rng.randint(-40, 40), phi + rng.randint(-40, 40),
                                      rng.choice([d0, -d0]), quality))
    return place(rng, words, {}), jets


def valid_ranks(beats, jets, config):
    return sum(r["valid"] for r in m.ranked_list(m.crossing_result(m.beat_tracks(beats), jets, config)))


def count_up(sc, n, drops, bads, tags):
    """jet_first with no crossing of its tag, crossings closed early, then a whole one"""
    for i in range(drops):
        sc.jet_pulse(n + 3 * i, tags[0])
    n += 3 * drops + 2
    for i in range(bads):
        sc.crossing(n, tags[1 + i % 2], random_crossing(sc.rng, m.default_config(), []), length=9 + 3 * i)
        n += 9 + 3 * i
    sc.crossing(n, tags[3], random_crossing(sc.rng, m.default_config(), []))
    return n + m.BEATS


def run_handshake_reset():
    sc = Scenario("handshake_reset", 111)
    start, k = start_traffic(sc)
    rng = sc.rng
    defaults = m.default_config()
    first, second = loose_cuts(), low_thresholds()
    crossings = []
    for groups, own, other in ((LOOSE_CUTS, first, second), (LOW_THRESHOLDS, second, first)):
        beats, jets = rank_crossing(rng, groups)
        assert [valid_ranks(beats, jets, config) for config in (own, defaults, other)] == [4, 2, 2]
        crossings.append((beats, jets))
    loaded = sc.load(k + 1, first)
    n = count_up(sc, start + 2, 3, 1, [4, 5, 6, 7])
    n = pause_until_cfg(sc, n + 8, loaded)

    # a long reset from between A + 1 and A + 2, after the copy
    k = sc.cfg_for_clk(n + 2)
    sc.update(k)
    first_reset = sc.clk_for_cfg(k + 1) + 4
    assert sc.cfg_time(k + 1) < sc.time(first_reset) - HALF_PS < sc.cfg_time(k + 2)
    release = sc.core_reset(first_reset, 60)
    loaded = sc.load(k + 1, second)
    s = max(release + m.RESET_HOLD, sc.clk_for_cfg(k + 9)) + 2
    sc.crossing(s, 1, crossings[0][0])
    sc.burst(s, 1, crossings[0][1])
    n = count_up(sc, s + TO_RESULT + 4, 5, 2, [5, 6, 7, 2])
    n = pause_until_cfg(sc, n + 8, loaded)

    # A short reset four edges after the copy, well before the ring can see the acknowledge. The shifts that
    # follow the update read out the status held from the first reset's handshake.
    k = sc.cfg_for_clk(n + 2)
    sc.update(k)
    copy = sc.edge_after(sc.cfg_time(k) + 3 * PERIOD_PS - 1)
    second_reset = copy + 4
    assert sc.time(second_reset) < sc.cfg_time(k + 1)
    release = sc.core_reset(second_reset, 4)
    loaded = sc.load(k + 1, second)
    s = max(release + m.RESET_HOLD, sc.clk_for_cfg(k + 9)) + 2
    sc.crossing(s, 3, crossings[1][0])
    sc.burst(s, 3, crossings[1][1])
    n = pause_until_cfg(sc, s + TO_RESULT + 4, loaded)

    # status held from the second reset's handshake
    k = sc.cfg_for_clk(n + 2)
    sc.update(k)
    sc.shift_in(k + 1, [rng.getrandbits(1) for _ in range(m.STATUS_BITS)])
    sc.edge(sc.clk_for_cfg(k + 12) + 4)
    sc.snapshots = [(3, 1), (5, 2), (0, 0)]
    return sc


RUNS = [run_workload, run_core_reset, run_ring_reset, run_ring, run_gap, run_tiles, run_errors, run_minor, run_mixed,
        run_handover, run_fake, run_handshake_reset]


# files

def hex_lines(values, width):
    digits = (width + 3) // 4
    return [format(value, f"0{digits}x") for value in values]


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("// generated by model/gen_cases.py from the reference model, do not edit\n")
        handle.write("\n".join(lines) + "\n")


def emit(sc, folder):
    model = sc.model
    beats, beat_index = [], {}
    jet_beats, jet_index = [], {}
    clk_words = []
    for entry in sc.clk:
        if entry.trk_beat not in beat_index:
            beat_index[entry.trk_beat] = len(beats)
            beats.append(entry.trk_beat)
        if entry.jet_beat not in jet_index:
            jet_index[entry.jet_beat] = len(jet_beats)
            jet_beats.append(entry.jet_beat)
        word = (entry.rst_n
                | entry.trk_first << 1
                | entry.trk_bx << 2
                | entry.jet_first << 5
                | entry.jet_bx << 6
                | beat_index[entry.trk_beat] << 9
                | jet_index[entry.jet_beat] << 23
                | entry.pause << 36)
        assert beat_index[entry.trk_beat] < (1 << 14) and jet_index[entry.jet_beat] < (1 << 12)
        assert entry.trk_bx < 8 and entry.jet_bx < 8
        assert entry.pause < (1 << 28)
        clk_words.append(word)
    cfg_words = []
    for k, (entry, out) in enumerate(zip(sc.cfg, model["cfg_out"]), 1):
        cfg_words.append(entry.rst_n | entry.cfg_in << 1 | entry.shift << 2 | entry.update << 3
                         | out << 4 | int(k >= FIRST_CHECKED_CFG_EDGE) << 5 | int(k in sc.judged_if_later) << 6)
    results = sc.results()

    # A witness whose two results agree cannot tell the copy's place.
    split = {n for n, _, _, alternative in results if alternative is not None}
    witness = sc.witness if sc.witness in split else 0
    if sc.witness and not witness:
        sc.notes.append("the witness crossing gives one result under both settings")
    result_words = []
    for n, bx, data, alternative in results:
        if alternative is None:
            result_words.append(data | bx << 308 | n << 312)
        else:
            result_words += [data | bx << 308 | 1 << 311 | n << 312, alternative | bx << 308 | n << 312]
    track_words = []
    for valid, lanes in beats:
        word = valid << 512
        for k, lane in enumerate(lanes):
            word |= lane << (64 * k)
        track_words.append(word)
    jet_words = []
    for words in jet_beats:
        word = 0
        for i, jet in enumerate(words):
            word |= jet << (40 * i)
        jet_words.append(word)
    head = [J, len(clk_words), len(cfg_words), len(result_words), PERIOD_PS, CFG_PHASE_PS, CFG_PERIOD_PS,
            sc.figures, FIRST_CHECKED_EDGE, len(track_words), len(jet_words), witness]
    files = {"head": hex_lines(head, 32), "clk": hex_lines(clk_words, 64), "cfg": hex_lines(cfg_words, 8),
             "res": hex_lines(result_words, 344) or ["0" * 86], "trk": hex_lines(track_words, 520),
             "jet": hex_lines(jet_words, 160)}
    for kind, lines in files.items():
        write(folder, f"{sc.name}.{kind}.hex", lines)
    accepted = len(model["core"].accepted)
    drops = sum(1 for kind, _, _ in model["core"].events if kind == "drop")
    bads = sum(1 for kind, _, _ in model["core"].events if kind == "bad")
    end = max(sc.time(len(sc.clk)), sc.cfg_time(len(sc.cfg)))
    print(f"{sc.name}: {len(clk_words)} clk edges, {end / 1000:.0f} ns, {len(results)} results, "
          f"{accepted} accepted, {drops} dropped, {bads} bad, {len(model['handshakes'])} updates "
          + " ".join(sc.notes))


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("runs", nargs="*", help="runs to write, all if none")
    options = parser.parse_args()
    os.makedirs(CASES_DIR, exist_ok=True)
    for run in RUNS:
        sc = run()
        if options.runs and sc.name not in options.runs:
            continue
        sc.finish()
        emit(sc, CASES_DIR)


if __name__ == "__main__":
    main()
