import os
import re
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LANES = 8
BEATS = 28
RANKS = 4
JETS_PER_BEAT = 4
TABLE_DEPTH = 4
BURST_SPACING = 28
READ_DELAY = 3
LATENCY = 47
RESET_HOLD = 34
SHIFT_HOLD = 2
COUNTER_MAX = 65535
SUM_MAX = 65535
RING_BITS = 278
STATUS_BITS = 33
BINS = 8
RANKED_BITS = 77
FAKE_BIT = 53


def jets_per_tile(path=None):
    path = path or os.environ.get("DJT_PARAMS") or os.path.join(ROOT, "rtl", "djt_params.vh")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"`define\s+DJT_JETS_PER_TILE\s+\(?\s*(?:\d*'[dD])?(\d+)", text)
    if not match:
        raise ValueError(f"no DJT_JETS_PER_TILE in {path}")
    return int(match.group(1))


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# words

def pack_track(pt, eta, phi, d0, quality, reserved=0, fake=0):
    """reserved fills bits 63 to 53, whose lowest is the fake flag, and fake sets bit 53"""
    return ((pt & 0x3FFF)
            | (eta & 0xFFF) << 14
            | (phi & 0x7FF) << 26
            | (d0 & 0xFFF) << 37
            | (quality & 0xF) << 49
            | (reserved & 0x7FF) << 53
            | (fake & 1) << FAKE_BIT)


def unpack_track(word):
    return {"pt": field(word, 0, 14),
            "eta": signed(field(word, 14, 12), 12),
            "phi": field(word, 26, 11),
            "d0": signed(field(word, 37, 12), 12),
            "quality": field(word, 49, 4)}


def pack_jet(pt, eta, phi, valid=1):
    return (pt & 0xFFFF) | (eta & 0xFFF) << 16 | (phi & 0x7FF) << 28 | (valid & 1) << 39


def unpack_jet(word):
    return {"pt": field(word, 0, 16),
            "eta": signed(field(word, 16, 12), 12),
            "phi": field(word, 28, 11),
            "valid": field(word, 39, 1)}


def pack_ranked(index, jet, n_displaced, n_prompt, displaced_pt):
    return (1
            | index << 1
            | jet["pt"] << 6
            | (jet["eta"] & 0xFFF) << 22
            | jet["phi"] << 34
            | n_displaced << 45
            | n_prompt << 53
            | displaced_pt << 61)


def unpack_ranked(word):
    return {"valid": field(word, 0, 1), "index": field(word, 1, 5), "pt": field(word, 6, 16),
            "eta": signed(field(word, 22, 12), 12), "phi": field(word, 34, 11),
            "n_displaced": field(word, 45, 8), "n_prompt": field(word, 53, 8),
            "displaced_pt": field(word, 61, 16)}


def ranked_list(data):
    return [unpack_ranked(field(data, RANKED_BITS * r, RANKED_BITS)) for r in range(RANKS)]


# configuration

SCALARS = [("fraction_num", 33, 8, 1),
           ("fraction_den", 41, 8, 4),
           ("min_displaced", 49, 8, 2),
           ("veto_num", 57, 8, 1),
           ("veto_den", 65, 8, 2),
           ("cone_r2", 73, 25, 65536),
           ("quality_min", 98, 4, 1)]
PROMPT_BASE = 102
DISPLACED_BASE = 190
THRESHOLD_BITS = 11


def default_config():
    config = {name: default for name, _, _, default in SCALARS}
    config["prompt_d0"] = [24] * BINS
    config["displaced_d0"] = [64] * BINS
    return config


def config_to_ring(config, status=0):
    ring = status & ((1 << STATUS_BITS) - 1)
    for name, lsb, width, _ in SCALARS:
        assert 0 <= config[name] < (1 << width), name
        ring |= config[name] << lsb
    for b in range(BINS):
        assert 0 <= config["prompt_d0"][b] < 2048 and 0 <= config["displaced_d0"][b] < 2048
        ring |= config["prompt_d0"][b] << (PROMPT_BASE + THRESHOLD_BITS * b)
        ring |= config["displaced_d0"][b] << (DISPLACED_BASE + THRESHOLD_BITS * b)
    return ring


def ring_to_config(ring):
    config = {name: field(ring, lsb, width) for name, lsb, width, _ in SCALARS}
    config["prompt_d0"] = [field(ring, PROMPT_BASE + THRESHOLD_BITS * b, THRESHOLD_BITS) for b in range(BINS)]
    config["displaced_d0"] = [field(ring, DISPLACED_BASE + THRESHOLD_BITS * b, THRESHOLD_BITS) for b in range(BINS)]
    return config


DEFAULT_RING = config_to_ring(default_config())


def status_word(update_lost, drop_count, bad_count):
    return (update_lost & 1) | (drop_count & 0xFFFF) << 1 | (bad_count & 0xFFFF) << 17


def ring_bits(ring):
    return [(ring >> i) & 1 for i in range(RING_BITS)]


# result of a crossing

def classify(track, config):
    abs_eta = min(abs(track["eta"]), 2047)
    eta_bin = abs_eta // 256
    abs_d0 = min(abs(track["d0"]), 2047)
    prompt = abs_d0 <= config["prompt_d0"][eta_bin]
    displaced = not prompt and abs_d0 >= config["displaced_d0"][eta_bin]
    return prompt, displaced


def track_used(valid, word, config):
    return valid and field(word, 49, 4) >= config["quality_min"] and not field(word, FAKE_BIT, 1)


def jet_sums(tracks, jet, config):
    n_prompt = n_displaced = prompt_pt = displaced_pt = 0
    for valid, word in tracks:
        if not track_used(valid, word, config):
            continue
        track = unpack_track(word)
        deta = track["eta"] - jet["eta"]
        dphi = track["phi"] - jet["phi"]
        if deta * deta + dphi * dphi > config["cone_r2"]:
            continue
        prompt, displaced = classify(track, config)
        if prompt:
            n_prompt += 1
            prompt_pt = min(prompt_pt + track["pt"], SUM_MAX)
        if displaced:
            n_displaced += 1
            displaced_pt = min(displaced_pt + track["pt"], SUM_MAX)
    return n_prompt, n_displaced, prompt_pt, displaced_pt


def jet_passes(jet, sums, config):
    n_prompt, n_displaced, prompt_pt, _ = sums
    return (jet["valid"] == 1
            and n_displaced >= max(config["min_displaced"], 1)
            and n_displaced * config["fraction_den"] >= config["fraction_num"] * (n_displaced + n_prompt)
            and prompt_pt * config["veto_den"] <= config["veto_num"] * jet["pt"])


def crossing_result(tracks, jets, config):
    """tracks: (valid, word) for every beat and lane; jets: the 8J jet words of the burst"""
    passing = []
    for index, word in enumerate(jets):
        jet = unpack_jet(word)
        sums = jet_sums(tracks, jet, config)
        if jet_passes(jet, sums, config):
            passing.append((jet["pt"], index, pack_ranked(index, jet, sums[1], sums[0], sums[3])))
    passing.sort(key=lambda entry: (-entry[0], entry[1]))
    data = 0
    for rank, entry in enumerate(passing[:RANKS]):
        data |= entry[2] << (RANKED_BITS * rank)
    return data


def beat_tracks(beats):
    tracks = []
    for valid, lanes in beats:
        for k in range(LANES):
            tracks.append(((valid >> k) & 1, lanes[k]))
    return tracks


# core domain

class ClkIn:
    __slots__ = ("rst_n", "trk_first", "trk_bx", "trk_beat", "jet_first", "jet_bx", "jet_beat", "pause")

    def __init__(self):
        self.rst_n = 1
        self.trk_first = 0
        self.trk_bx = 0
        self.trk_beat = (0, (0,) * LANES)
        self.jet_first = 0
        self.jet_bx = 0
        self.jet_beat = (0,) * JETS_PER_BEAT
        self.pause = 0


class Crossing:
    def __init__(self, start, bx):
        self.start = start
        self.bx = bx
        self.beats = []
        self.state = "open"
        self.bursts = []


class Burst:
    def __init__(self, first, bx, crossing):
        self.first = first
        self.bx = bx
        self.crossing = crossing
        self.jets = []
        self.read = None
        self.config = None
        self.dropped = False


class Core:
    def __init__(self, jets_per_tile):
        self.jets_per_tile = jets_per_tile
        self.burst_beats = 2 * jets_per_tile
        self.held = True
        self.active_from = None
        self.events = []
        self.accepted = []
        self._clear()

    def _clear(self):
        self.shadow = default_config()
        self.drop_count = 0
        self.bad_count = 0
        self.table = deque(maxlen=TABLE_DEPTH)
        self.current = None
        self.loading = None
        self.last_accept = None
        self.reads = {}
        self.results = {}

    def active(self, edge):
        return not self.held and edge >= self.active_from

    def _count(self, kind, edge, until=None):
        if kind == "drop":
            self.drop_count = min(self.drop_count + 1, COUNTER_MAX)
        else:
            self.bad_count = min(self.bad_count + 1, COUNTER_MAX)
        self.events.append((kind, edge, edge + 12 if until is None else until))

    def edge(self, n, inputs, kept=False):
        if not inputs.rst_n:
            shadow = self.shadow
            self._clear()
            if kept:
                self.shadow = shadow
            self.held = True
            return (0, 0, 0)
        if self.held:
            self.held = False
            self.active_from = n + RESET_HOLD

        output = (0, 0, 0)
        burst = self.results.pop(n, None)
        if burst is not None and burst.crossing.state == "done" and not burst.dropped:
            data = crossing_result(beat_tracks(burst.crossing.beats), burst.jets, burst.config)
            output = (1, burst.bx, data)

        if n < self.active_from:
            return output

        # track crossings
        if self.current is not None and not inputs.trk_first:
            self.current.beats.append(inputs.trk_beat)
            if len(self.current.beats) == BEATS:
                self.current.state = "done"
                self.current = None
        if inputs.trk_first:
            if self.current is not None:
                self.current.state = "bad"
                self._count("bad", n)
                for waiting in self.current.bursts:
                    if not waiting.dropped:
                        waiting.dropped = True
                        until = (waiting.read if waiting.read is not None else n + 12) + LATENCY + 4
                        self._count("drop", n, until)
            self.current = Crossing(n, inputs.trk_bx)
            self.current.beats.append(inputs.trk_beat)
            self.table.append(self.current)

        # jet bursts
        if inputs.jet_first:
            spaced = self.last_accept is None or n - self.last_accept >= BURST_SPACING
            crossing = None
            for entry in reversed(self.table):
                if entry.bx == inputs.jet_bx:
                    crossing = entry
                    break
            if spaced and crossing is not None and crossing.state != "bad":
                self.last_accept = n
                self.loading = Burst(n, inputs.jet_bx, crossing)
                crossing.bursts.append(self.loading)
                self.accepted.append(self.loading)
            else:
                self._count("drop", n)
        if self.loading is not None:
            self.loading.jets.extend(inputs.jet_beat)
            if len(self.loading.jets) == JETS_PER_BEAT * self.burst_beats:
                self.loading.read = n + READ_DELAY
                self.reads[self.loading.read] = self.loading
                self.loading = None

        # read start
        burst = self.reads.pop(n, None)
        if burst is not None:
            burst.config = dict(self.shadow)
            self.results[n + LATENCY] = burst
        return output

    def copy(self, holding):
        self.shadow = ring_to_config(holding << STATUS_BITS)
        return self.drop_count, self.bad_count


# configuration ring

class CfgIn:
    __slots__ = ("rst_n", "cfg_in", "shift", "update")

    def __init__(self):
        self.rst_n = 1
        self.cfg_in = 0
        self.shift = 0
        self.update = 0


class Ring:
    def __init__(self):
        self.ring = DEFAULT_RING
        self.holding = None
        self.lost = 0
        self.held = 0
        self.in_reset = True
        self.active_from = None
        self.busy_from = None
        self.busy_until = None

    def edge(self, k, inputs):
        """returns 'accept', 'lost' or None"""
        if not inputs.rst_n:
            self.ring = DEFAULT_RING
            self.lost = 0
            self.held = 0
            self.in_reset = True
            self.reset_edge = k
            return "reset"
        if self.in_reset:
            self.in_reset = False
            self.active_from = k + SHIFT_HOLD
        if k < self.active_from:
            return None
        outcome = None
        busy = self.busy_until is not None and k < self.busy_until
        if inputs.update and (inputs.shift or busy):
            self.lost = 1
            outcome = "lost"
        elif inputs.update:
            self.holding = self.ring >> STATUS_BITS
            status = self.held << 1 | self.lost
            self.ring = (self.ring >> STATUS_BITS << STATUS_BITS) | status
            self.lost = 0
            outcome = "accept"
        if inputs.shift:
            self.ring = (self.ring >> 1) | (inputs.cfg_in & 1) << (RING_BITS - 1)
        return outcome

    @property
    def cfg_out(self):
        return self.ring & 1


# both domains on one timeline

# The handshake is placed at nominal edges. The core copies at the first clk edge three clk periods after
# the accepting cfg_clk edge A, or at its first edge out of reset after that, and the ring lowers its request
# at the first cfg_clk edge two cfg_clk periods after the copy, which is A + 3 at the block's clocks. A core
# reset that begins after the copy and before the ring lowers its request keeps the copied settings. Stimulus
# whose outcome depends on where the synchronisers really put these edges is refused: a read start, a counter
# change or another update inside the window, and a core reset that begins within two clk edges of the copy,
# less than a clk period before the ring lowers its request, or later in the window.
class Block:

    def __init__(self, jets_per_tile, period_ps, cfg_period_ps, cfg_phase_ps):
        self.jets_per_tile = jets_per_tile
        self.period = period_ps
        self.cfg_period = cfg_period_ps
        self.cfg_phase = cfg_phase_ps

    def clk_times(self, clk_inputs):
        times, now = [], 0
        for inputs in clk_inputs:
            now += self.period + inputs.pause
            times.append(now)
        return times

    def cfg_times(self, count):
        return [self.cfg_phase + k * self.cfg_period for k in range(count)]

    def run(self, clk_inputs, cfg_inputs):
        core = Core(self.jets_per_tile)
        ring = Ring()
        clk_time = self.clk_times(clk_inputs)
        cfg_time = self.cfg_times(len(cfg_inputs))
        outputs, cfg_out, handshakes, problems = [], [], [], []
        pending = None
        ack = None
        keeping = False
        quiet_until = 0
        i = j = 0
        while i < len(clk_inputs) or j < len(cfg_inputs):
            take_clk = j >= len(cfg_inputs) or (i < len(clk_inputs) and clk_time[i] < cfg_time[j])
            if take_clk:
                n = i + 1
                if clk_inputs[i].rst_n:
                    keeping = False
                elif i == 0 or clk_inputs[i - 1].rst_n:
                    keeping = ack is not None
                outputs.append(core.edge(n, clk_inputs[i], keeping))
                if pending is not None and clk_time[i] >= pending["time"] + 3 * self.period and core.active(n) \
                        and clk_inputs[i].rst_n:
                    before = dict(core.shadow)
                    snapshot = core.copy(pending["holding"])
                    pending.update(copy_edge=n, copy_time=clk_time[i], snapshot=snapshot,
                                   changes=core.shadow != before)
                    ack = pending
                    pending = None
                i += 1
            else:
                k = j + 1
                if ack is not None and cfg_time[j] >= ack["copy_time"] + 2 * self.cfg_period:
                    ack["lowered_time"] = cfg_time[j]
                    ring.held = ack["snapshot"][0] | ack["snapshot"][1] << 16
                    ring.busy_until = max(ack["edge"] + 8, k + 4)
                    ack = None
                previous = handshakes[-1]["edge"] if handshakes else None
                outcome = ring.edge(k, cfg_inputs[j])
                if outcome == "reset" and keeping:
                    problems.append(f"ring reset at cfg edge {k} while a core reset keeps an update")
                if outcome == "reset" and ack is not None and pending is None:
                    # the copy is already done, so the reset only withdraws the request
                    ack["withdrawn"] = k
                    ack = None
                    ring.busy_until = None
                    quiet_until = k + 12
                elif outcome == "reset" and (pending is not None
                                             or (ring.busy_until is not None and k < ring.busy_until)):
                    problems.append(f"ring reset at cfg edge {k} during a handshake")
                if cfg_inputs[j].update and k < quiet_until:
                    problems.append(f"update at cfg edge {k} too soon after a ring reset during a handshake")
                if outcome == "accept":
                    pending = {"edge": k, "time": cfg_time[j], "holding": ring.holding}
                    handshakes.append(pending)
                    ring.busy_until = 1 << 30
                if outcome == "lost" and ring.busy_until is not None and k < ring.busy_until:
                    last = handshakes[-1]["edge"]
                    if not cfg_inputs[j].shift and k > last + 2:
                        problems.append(f"update at cfg edge {k} may or may not find the ring busy")
                if outcome == "accept" and previous is not None and k < previous + 8:
                    problems.append(f"update at cfg edge {k} too close to the previous one")
                cfg_out.append(ring.cfg_out)
                j += 1
        if pending is not None or ack is not None:
            problems.append("an update never reached the core")
        problems += self._check_windows(core, clk_inputs, clk_time, cfg_inputs, cfg_time, handshakes)
        return {"outputs": outputs, "cfg_out": cfg_out, "handshakes": handshakes,
                "core": core, "ring": ring, "clk_time": clk_time, "cfg_time": cfg_time,
                "problems": problems}

    def _check_windows(self, core, clk_inputs, clk_time, cfg_inputs, cfg_time, handshakes):
        problems = []
        reads = [(burst.read, clk_time[burst.read - 1]) for burst in core.accepted
                 if burst.read is not None and burst.read <= len(clk_time)]
        for shake in handshakes:
            if "copy_edge" not in shake:
                continue
            low = shake["time"] - self.period
            high = max(shake["time"], clk_time[shake["copy_edge"] - 1]) + 8 * self.cfg_period + self.period
            for read, when in reads:
                if low <= when <= high:
                    problems.append(f"read start at edge {read} inside the update window of cfg edge {shake['edge']}")
            first = next(n for n, t in enumerate(clk_time, 1) if t >= low)
            last = next((n for n, t in enumerate(clk_time, 1) if t > high), None)
            if last is None:
                problems.append(f"clk stops inside the update window of cfg edge {shake['edge']}")
                continue
            # a withdrawn request whose copy changes nothing may see clk stop, because neither the
            # copy time nor the late acknowledge can then show at the ports
            idle = shake.get("withdrawn") is not None and not shake["changes"]
            paused = [n for n in range(first + 1, last + 1) if clk_inputs[n - 1].pause]
            if paused and not idle:
                problems.append(f"clk pauses at edge {paused[0]} inside the update window of cfg edge {shake['edge']}")
            if paused and idle:
                quiet = clk_time[paused[-1] - 1] + 8 * self.cfg_period
                for k, inputs in enumerate(cfg_inputs, 1):
                    if inputs.update and shake["time"] < cfg_time[k - 1] <= quiet:
                        problems.append(f"update at cfg edge {k} before the acknowledge of cfg edge {shake['edge']} ends")
            inside = any(low <= when <= high for _, when in reads)
            problems += self._check_resets(shake, clk_inputs, clk_time, first, last, inside)
            for kind, start, stop in core.events:
                if start <= last and stop >= first:
                    problems.append(f"{kind} counted at edge {start} inside the update window of cfg edge {shake['edge']}")
        return problems

    def _check_resets(self, shake, clk_inputs, clk_time, first, last, reads_inside):
        problems = []
        nominal = next(n for n, t in enumerate(clk_time, 1) if t >= shake["time"] + 3 * self.period)
        starts = [n for n in range(max(first, 2), last + 1) if not clk_inputs[n - 1].rst_n and clk_inputs[n - 2].rst_n]
        for n in starts:
            where = f"core reset at edge {n} inside the update window of cfg edge {shake['edge']}"

            # the reset input falls half a clk period before the edge that samples it
            asserted = clk_time[n - 1] - self.period / 2
            if shake.get("withdrawn") is not None:
                problems.append(f"{where}, whose request a ring reset withdrew")
            elif reads_inside:
                problems.append(f"{where}, which also holds a read start")
            elif abs(n - nominal) <= 2 or abs(n - shake["copy_edge"]) <= 2:
                problems.append(f"{where}, next to the copy")
            elif n > shake["copy_edge"] and asserted >= shake.get("lowered_time", clk_time[-1]) - self.period:
                problems.append(f"{where}, after the ring may have lowered its request")
        return problems

