"""Bit-exact reference model of the tracker unit (u_tracker)."""

TRACKS = 64
MAX_CLUSTERS = 128
VAR_MAX = (1 << 21) - 1
COST_MAX = 32767
BIRTH_P22 = 16384

MEM_STATE = 13
MEM_COVARIANCE = 14
MEM_GATE = 15

# Phase cycle counts of the RTL schedule
INIT_CYCLES = 65
ENGINE_CYCLES = 464
GATE_EMPTY = 2
GATE_TAIL = 12
GROUP_FLOOR = 16
HELD_EXTRA = 3
SCAN_WIDTH = 16
RESCAN_FIXED = 7
PROPOSE_FREE = 2
PROPOSE_HELD = 5
HANDOVER = 1

# Frame cycles from a rescan taken at 128 clusters to the trailer's transfer
DEADLINE_MARGIN = 489


def assign_deadline(lanes):
    """Frame cycle, counted from the last transfer, from which no rescan starts."""
    return 5000 + 8192 // lanes - DEADLINE_MARGIN


# SEC-DED

DATA_POSITIONS = [p for p in range(3, 64) if p & (p - 1)]
assert len(DATA_POSITIONS) == 57


def secded_encode(data):
    word = 0
    for i, p in enumerate(DATA_POSITIONS):
        if (data >> i) & 1:
            word |= 1 << p
    syndrome = 0
    for p in DATA_POSITIONS:
        if (word >> p) & 1:
            syndrome ^= p
    for j in range(6):
        if (syndrome >> j) & 1:
            word |= 1 << (1 << j)
    if bin(word).count("1") & 1:
        word |= 1
    return word


def secded_decode(word):
    """Return (data, corrected, uncorrectable)."""
    syndrome = 0
    for p in range(1, 64):
        if (word >> p) & 1:
            syndrome ^= p
    parity = bin(word).count("1") & 1
    corrected = False
    uncorrectable = False
    if parity:
        word ^= 1 << syndrome
        corrected = True
    elif syndrome:
        uncorrectable = True
    data = 0
    for i, p in enumerate(DATA_POSITIONS):
        if (word >> p) & 1:
            data |= 1 << i
    return data, corrected, uncorrectable


# Small helpers

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def bitlength(value):
    return value.bit_length()


def parity_ok(word):
    return bin(word).count("1") % 2 == 0


# Covariance floats

def u14_unpack(field):
    e = field >> 10
    m = field & 0x3FF
    if e == 0:
        return m
    return (1024 + m) << (e - 1)


def u14_pack(value):
    if value < 1024:
        return value
    e = bitlength(value) - 10
    m = (value >> (e - 1)) - 1024
    return (e << 10) | m


def s12_mantissa(field):
    """Signed mantissa M and shift x, with value M << x."""
    sign = field >> 11
    e = (field >> 7) & 0xF
    m = field & 0x7F
    if e == 0:
        magnitude, shift = m, 0
    else:
        magnitude, shift = 128 + m, e - 1
    return (-magnitude if sign else magnitude), shift


def s12_unpack(field):
    mantissa, shift = s12_mantissa(field)
    return mantissa << shift if mantissa >= 0 else -((-mantissa) << shift)


def s12_pack(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    if magnitude < 128:
        return (sign << 11) | magnitude
    e = bitlength(magnitude) - 7
    m = (magnitude >> (e - 1)) - 128
    return (sign << 11) | (e << 7) | m


# Gate scale table, 16 / sqrt(S) = w * 2^-g

GATE_TABLE = {}
for _i in range(32, 128):
    _w = round(256 * (32 / (_i + 0.5)) ** 0.5)
    GATE_TABLE[_i] = min(255, _w)


def gate_terms(s):
    shift = 0
    while (s << shift) < (1 << 20):
        shift += 2
    index = (s << shift) >> 15
    return GATE_TABLE[index], 14 - shift // 2


def divide(a, d):
    if a >= d:
        return 1023
    return (a << 10) // d


# Track words

class Track:
    """Unpacked view of the three words of a track."""

    def __init__(self, state, covariance, gate):
        self.live = bits(state, 56, 56)
        self.pos = [bits(state, 55, 40), bits(state, 39, 24)]
        self.vel = [signed(bits(state, 23, 12), 12), signed(bits(state, 11, 0), 12)]
        self.p11 = [u14_unpack(bits(covariance, 55, 42)), u14_unpack(bits(covariance, 27, 14))]
        self.p22 = [u14_unpack(bits(covariance, 41, 28)), u14_unpack(bits(covariance, 13, 0))]
        self.p12_field = [bits(gate, 47, 36), bits(gate, 35, 24)]
        self.p12 = [s12_unpack(f) for f in self.p12_field]
        self.w = [bits(gate, 23, 16), bits(gate, 11, 4)]
        self.g = [bits(gate, 15, 12), bits(gate, 3, 0)]
        self.confirmed = bits(gate, 56, 56)
        self.hits = bits(gate, 55, 52)
        self.misses = bits(gate, 51, 48)

    def words(self):
        state = (self.live << 56) | (self.pos[0] << 40) | (self.pos[1] << 24)
        state |= ((self.vel[0] & 0xFFF) << 12) | (self.vel[1] & 0xFFF)
        covariance = (u14_pack(self.p11[0]) << 42) | (u14_pack(self.p22[0]) << 28)
        covariance |= (u14_pack(self.p11[1]) << 14) | u14_pack(self.p22[1])
        gate = (self.confirmed << 56) | (self.hits << 52) | (self.misses << 48)
        gate |= (s12_pack(self.p12[0]) << 36) | (s12_pack(self.p12[1]) << 24)
        gate |= (self.w[0] << 16) | (self.g[0] << 12) | (self.w[1] << 4) | self.g[1]
        return state, covariance, gate


def lane_cost(track, sums):
    """Cost of a pair as computed by a gating lane, 15 bits."""
    centroid = [bits(sums, 63, 48), bits(sums, 47, 32)]
    total = 0
    for axis in range(2):
        y = abs(centroid[axis] - track.pos[axis])
        z = min(511, (y * track.w[axis]) >> track.g[axis])
        total += z * z
    return min(COST_MAX, total >> 2)


def measurement_noise(extents, meas_noise):
    spans = [bits(extents, 41, 30) - bits(extents, 53, 42),
             bits(extents, 17, 6) - bits(extents, 29, 18)]
    noise = []
    for span in spans:
        span = clamp(span, 0, 63)
        noise.append(16 * (meas_noise + span * span))
    return noise


class Tracker:
    """The 64 tracks and their three memories of 64-bit stored words.

    mem maps memory numbers 13 to 15 to lists of stored words, and init_cycles
    is the length of the track initialisation.
    """

    def __init__(self, lanes=2):
        if lanes not in (1, 2, 3):
            raise ValueError("lanes must be 1, 2 or 3")
        self.lanes = lanes
        self.deadline = assign_deadline(lanes)
        self.init()

    def init(self):
        self.mem = {MEM_STATE: [0] * TRACKS, MEM_COVARIANCE: [0] * TRACKS, MEM_GATE: [0] * TRACKS}
        self.init_cycles = INIT_CYCLES

    # Memory access with injection

    def _write(self, memory, address, word):
        inject = self._inject
        if inject is not None and inject["mem"] == memory:
            if inject.get("addr") is None or inject["addr"] == address:
                if inject.get("skip", 0) > 0:
                    inject["skip"] -= 1
                else:
                    word ^= inject["mask"] & ((1 << 64) - 1)
                    self._inject = None
                    self._landed = True
        self.mem[memory][address] = word

    def _write_grid(self, bank, address, word):
        inject = self._inject
        if inject is not None and inject["mem"] == bank:
            if inject.get("addr") is None or inject["addr"] == address:
                if inject.get("skip", 0) > 0:
                    inject["skip"] -= 1
                else:
                    word ^= inject["mask"] & ((1 << 64) - 1)
                    self._inject = None
                    self._landed = True
        self.grid[(bank, address)] = word

    def _cost_field(self, t, c):
        q = c >> 2
        word = self.grid[((q + t) % 8, 4 * t + (q >> 3))]
        return (word >> (16 * (c % 4))) & 0xFFFF

    def _write_track(self, t, words):
        for memory, data in zip((MEM_STATE, MEM_COVARIANCE, MEM_GATE), words):
            self._write(memory, t, secded_encode(data))

    def _read_track(self, t):
        results = [secded_decode(self.mem[m][t]) for m in (MEM_STATE, MEM_COVARIANCE, MEM_GATE)]
        data = [r[0] for r in results]
        corrected = any(r[1] for r in results)
        uncorrectable = any(r[2] for r in results)
        return data, corrected, uncorrectable

    # Phases

    def _predict(self, cfg):
        q = cfg["proc_noise"]
        r0 = 16 * cfg["meas_noise"]
        self.live = [False] * TRACKS
        for t in range(TRACKS):
            data, corrected, uncorrectable = self._read_track(t)
            if corrected:
                self.corrected += 1
            if uncorrectable:
                self.uncorrectable += 1
                self.error_seen = True
                self._write_track(t, (0, 0, 0))
                continue
            track = Track(*data)
            if not track.live:
                self._write_track(t, (0, 0, 0))
                continue
            for axis in range(2):
                p11, p12, p22 = track.p11[axis], track.p12[axis], track.p22[axis]
                track.pos[axis] = clamp(track.pos[axis] + track.vel[axis], 0, 65535)
                track.p11[axis] = clamp(p11 + 2 * p12 + p22 + q, 0, VAR_MAX)
                track.p12[axis] = clamp(p12 + p22 + 2 * q, -VAR_MAX, VAR_MAX)
                track.p22[axis] = clamp(p22 + 4 * q, 0, VAR_MAX)
                s = max(1, track.p11[axis] + r0)
                track.w[axis], track.g[axis] = gate_terms(s)
            self._write_track(t, track.words())
            self.live[t] = True

    def _gate(self, clusters, cfg):
        gate = cfg["gate"]
        n = len(clusters)
        self.costs = {}
        groups = []
        for first in range(0, TRACKS, self.lanes):
            members = [t for t in range(first, min(first + self.lanes, TRACKS)) if self.live[t]]
            if members:
                groups.append(members)
        self.group_count = len(groups)
        self.last_group_proposals = 0
        if n == 0:
            return
        for members in groups:
            # the lanes read only the state and gate-terms words
            tracks = {}
            for t in members:
                state, _, state_bad = secded_decode(self.mem[MEM_STATE][t])
                gate_word, _, gate_bad = secded_decode(self.mem[MEM_GATE][t])
                if not (state_bad or gate_bad):
                    tracks[t] = Track(state, 0, gate_word)
            minima = {t: None for t in tracks}
            for c, (sums, _) in enumerate(clusters):
                good = parity_ok(sums)
                if not good:
                    self.parity_errors += 1
                    self.error_seen = True
                for t, track in tracks.items():
                    cost = lane_cost(track, sums) if good else COST_MAX
                    self.costs[(t, c)] = cost
                    if cost <= gate and cost < COST_MAX:
                        if minima[t] is None or cost < minima[t][0]:
                            minima[t] = (cost, c)
            # cost words, four clusters each, all lanes of the group in the same cycle
            for q in range((n + 3) // 4):
                for t in sorted(tracks):
                    word = 0
                    for c in range(4 * q, min(4 * q + 4, n)):
                        cost = self.costs[(t, c)]
                        field = cost | ((bin(cost).count("1") & 1) << 15)
                        word |= field << (16 * (c % 4))
                    self._write_grid((q + t) % 8, 4 * t + (q >> 3), word)
            # one cycle per lane, one more per proposal, three more if its cluster is held
            proposals = 0
            for t in sorted(tracks):
                if minima[t] is not None:
                    proposals += 1
                    if self.held[minima[t][1]]:
                        proposals += HELD_EXTRA
                    loser = self._propose(t, minima[t][0], minima[t][1])
                    if loser is not None:
                        self.pending[loser] = True
            self.last_group_proposals = proposals

    def _propose(self, t, cost, c):
        """Proposal of track t to cluster c, returning the track that must propose again."""
        self.target[t] = c
        entry = (t << 15) | cost
        entry |= (bin(entry).count("1") & 1) << 21
        if not self.held[c]:
            self.held[c] = True
            self._write_grid(8, c, entry)
            self.match[t] = True
            return None
        stored = self.grid[(8, c)] & 0x3FFFFF
        if not parity_ok(stored):
            # a bad table word counts as empty, so the proposer wins and nobody is displaced
            self.parity_errors += 1
            self.error_seen = True
            self._write_grid(8, c, entry)
            self.match[t] = True
            return None
        holder, holder_cost = (stored >> 15) & 0x3F, stored & 0x7FFF
        if (cost, t) < (holder_cost, holder):
            self._write_grid(8, c, entry)
            self.match[t] = True
            self.match[holder] = False
            return holder
        return t

    def _rescan(self, t, n, gate):
        """Next choice of track t, (cost, cluster) or None, as one rescan finds it."""
        field = self._cost_field(t, self.target[t])
        if parity_ok(field):
            threshold = (field & 0x7FFF, self.target[t])
        else:
            self.parity_errors += 1
            self.error_seen = True
            threshold = (COST_MAX, self.target[t])
        best = None
        # each read takes SCAN_WIDTH consecutive clusters and gives one parity pulse at most
        for first in range(0, n, SCAN_WIDTH):
            bad = False
            for c in range(first, min(first + SCAN_WIDTH, n)):
                field = self._cost_field(t, c)
                if not parity_ok(field):
                    bad = True
                    continue
                cost = field & 0x7FFF
                if cost <= gate and cost < COST_MAX and (cost, c) > threshold:
                    if best is None or (cost, c) < best:
                        best = (cost, c)
            if bad:
                self.parity_errors += 1
                self.error_seen = True
        return best

    def _assign(self, clusters, cfg, start):
        """Assign phase as the RTL schedules it, returning the cycle of assign_done.

        start is the frame cycle of assign_start. The scan takes the lowest
        pending track from cycle 1 while start + cycle is below the deadline,
        and tracks still pending at the end are the cut tracks. A rescan taken
        at cycle a hands its result to the proposal unit at a + reads +
        RESCAN_FIXED and the scan is free in the next cycle. A proposal to a
        free cluster ends two cycles after the hand-over, one to a held cluster
        five, and its loser becomes pending only then, so a rescan taken in
        between does not see it.
        """
        gate = cfg["gate"]
        n = len(clusters)
        reads = (n + SCAN_WIDTH - 1) // SCAN_WIDTH
        cycle = 1
        proposal_end = 0
        losers = []
        while True:
            for when, track in losers:
                if when <= cycle:
                    self.pending[track] = True
            losers = [(when, track) for when, track in losers if when > cycle]
            if start + cycle < self.deadline and any(self.pending):
                t = self.pending.index(True)
                self.pending[t] = False
                best = self._rescan(t, n, gate)
                handover = cycle + reads + RESCAN_FIXED
                if best is not None:
                    held = self.held[best[1]]
                    proposal_end = handover + (PROPOSE_HELD if held else PROPOSE_FREE)
                    loser = self._propose(t, best[0], best[1])
                    if loser is not None:
                        losers.append((proposal_end, loser))
                cycle = handover + 1
            elif cycle < proposal_end:
                cycle = proposal_end
            else:
                return cycle + 1

    def _update(self, clusters, cfg, frame_error):
        n = len(clusters)
        cut = any(self.pending)
        meas = cfg["meas_noise"]
        limit = max(1, cfg["miss_limit"])
        confirm = cfg["confirm_hits"]
        objects = []
        pointer = 0
        for t in range(TRACKS):
            candidate = None
            for c in range(pointer, n):
                if not self.held[c]:
                    candidate = c
                    break
            data, corrected, uncorrectable = self._read_track(t)
            if corrected:
                self.corrected += 1
            if uncorrectable:
                self.uncorrectable += 1
                self.error_seen = True
                self._write_track(t, (0, 0, 0))
                continue
            track = Track(*data)
            assigned = bool(track.live) and self.match[t]
            misses = min(15, track.misses + 1)
            miss_delete = bool(track.live) and not assigned and misses >= limit
            free_after = not track.live or miss_delete
            birth = free_after and candidate is not None and not cut
            cluster = self.target[t] if assigned else candidate
            bad = False
            if assigned or birth:
                sums, extents = clusters[cluster]
                bad = not (parity_ok(sums) and parity_ok(extents))
                if bad:
                    self.parity_errors += 1
            hold = frame_error or self.error_seen or bad or (bool(track.live) and self.pending[t])
            if bad:
                self.error_seen = True

            if hold:
                words = data if track.live else (0, 0, 0)
                status = 3
            elif assigned:
                self._kalman(track, clusters[cluster], meas)
                track.hits = min(15, track.hits + 1)
                track.misses = 0
                if track.hits >= confirm:
                    track.confirmed = 1
                words = track.words()
                status = 2 if track.confirmed else 1
            elif birth:
                sums, extents = clusters[cluster]
                noise = measurement_noise(extents, meas)
                track.live = 1
                track.pos = [bits(sums, 63, 48), bits(sums, 47, 32)]
                track.vel = [0, 0]
                track.p11 = noise
                track.p12 = [0, 0]
                track.p22 = [BIRTH_P22, BIRTH_P22]
                track.w = [0, 0]
                track.g = [0, 0]
                track.hits = 1
                track.misses = 0
                track.confirmed = 1 if confirm <= 1 else 0
                words = track.words()
                status = 2 if track.confirmed else 1
                pointer = candidate + 1
            elif miss_delete or not track.live:
                words = (0, 0, 0)
                status = None
            else:
                track.misses = misses
                words = track.words()
                status = 3
            self._write_track(t, words)
            if words[0] >> 56 & 1:
                objects.append((t << 58) | (status << 56) | (words[0] & ((1 << 56) - 1)))
        return objects

    def _kalman(self, track, cluster, meas):
        sums, extents = cluster
        centroid = [bits(sums, 63, 48), bits(sums, 47, 32)]
        noise = measurement_noise(extents, meas)
        for axis in range(2):
            pos, vel = track.pos[axis], track.vel[axis]
            p11, p12, p22 = track.p11[axis], track.p12[axis], track.p22[axis]
            r = noise[axis]
            y = centroid[axis] - pos
            d = max(1, p11 + r)
            s = max(0, bitlength(d) - 10)
            dn = d >> s
            k1 = divide(p11 >> s, dn)
            k2 = divide(abs(p12) >> s, dn)
            if p12 < 0:
                k2 = -k2
            mantissa, shift = s12_mantissa(track.p12_field[axis])
            track.pos[axis] = clamp(pos + ((k1 * y + 512) >> 10), 0, 65535)
            track.vel[axis] = clamp(vel + ((k2 * y + 512) >> 10), -2048, 2047)
            track.p11[axis] = (k1 * r) >> 10
            track.p12[axis] = (k2 * r) >> 10
            track.p22[axis] = max(0, p22 - (((k2 * mantissa) << shift) >> 10))

    def frame(self, cluster_list, cfg, frame_error, inject=None, gate_start=0):
        """Run one frame.

        inject may name a track memory (13 to 15) or a grid bank (0 to 8), whose
        tracker writes are the cost words and the cluster table. gate_start is
        the frame cycle of the gate_start pulse, counted from the frame's last
        transfer, for the assign deadline. Returns objects,
        cycles per phase, corrected and uncorrectable as pulse counts,
        parity_error as a flag (parity_errors counts pulses), and the injection
        outcome.
        """
        clusters = list(cluster_list)[:MAX_CLUSTERS]
        self._inject = dict(inject) if inject is not None else None
        self._landed = False
        self.corrected = 0
        self.uncorrectable = 0
        self.parity_errors = 0
        self.error_seen = False
        self.match = [False] * TRACKS
        self.target = [0] * TRACKS
        self.pending = [False] * TRACKS
        self.held = [False] * MAX_CLUSTERS
        self.grid = {}

        self._predict(cfg)
        self._gate(clusters, cfg)
        n = len(clusters)
        if n == 0 or self.group_count == 0:
            gate_cycles = GATE_EMPTY
        else:
            period = max(n, GROUP_FLOOR)
            gate_cycles = ((self.group_count - 1) * period + n + 2 * self.lanes + GATE_TAIL
                           + self.last_group_proposals)
        assign_cycles = self._assign(clusters, cfg, gate_start + gate_cycles + HANDOVER)
        objects = self._update(clusters, cfg, bool(frame_error))

        cycles = {
            "predict": ENGINE_CYCLES,
            "gate": gate_cycles,
            "assign": assign_cycles,
            "update": ENGINE_CYCLES,
        }
        return {
            "objects": objects,
            "cycles": cycles,
            "corrected": self.corrected,
            "uncorrectable": self.uncorrectable,
            "parity_error": self.parity_errors > 0,
            "parity_errors": self.parity_errors,
            "inject_landed": self._landed,
            "inject_left": None if self._landed or self._inject is None else dict(self._inject),
        }
