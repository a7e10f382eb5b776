"""Drives model/tracker.py with a chosen cost matrix (track x cluster) instead of geometry."""

import os
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)

import tracker  # noqa: E402
from tracker import COST_MAX, MEM_GATE, MEM_STATE, TRACKS, Tracker, bits, secded_encode  # noqa: E402

GATE = 0x7FFE
CFG = {"gate": GATE, "proc_noise": 4, "meas_noise": 16, "miss_limit": 3, "confirm_hits": 2}

_matrix = {}


def _cost(track, sums):
    # the track number rides in the range position, the cluster number in the range centroid
    return _matrix[(track.pos[0], bits(sums, 63, 48))]


tracker.lane_cost = _cost


def cluster_word(c):
    sums = c << 48
    if bin(sums).count("1") & 1:
        sums |= 1
    return (sums, 0)


def run(costs, n, lanes, live=None, inject=None, log_writes=False):
    """costs[t][c]: cost, or None for out of gate. Returns (tracker, result, writes)."""
    _matrix.clear()
    for t in range(TRACKS):
        for c in range(n):
            value = costs[t][c]
            _matrix[(t, c)] = COST_MAX if value is None else value
    model = Tracker(lanes)
    live = range(TRACKS) if live is None else live
    for t in live:
        state = (1 << 56) | (t << 40)
        model.mem[MEM_STATE][t] = secded_encode(state)
        model.mem[MEM_GATE][t] = secded_encode(0)
    writes = []
    if log_writes:
        original = model._write_grid

        def logged(bank, address, word):
            writes.append((bank, address, word))
            original(bank, address, word)
        model._write_grid = logged
    result = model.frame([cluster_word(c) for c in range(n)], CFG, False, inject)
    return model, result, writes


def greedy(costs, n, live=None):
    live = set(range(TRACKS) if live is None else live)
    pairs = sorted((costs[t][c], t, c) for t in live for c in range(n)
                   if costs[t][c] is not None and costs[t][c] <= GATE and costs[t][c] < COST_MAX)
    track_done, cluster_done, result = set(), set(), {}
    for _, t, c in pairs:
        if t in track_done or c in cluster_done:
            continue
        track_done.add(t)
        cluster_done.add(c)
        result[t] = c
    return result


def model_assignment(model):
    return {t: model.target[t] for t in range(TRACKS) if model.match[t]}
