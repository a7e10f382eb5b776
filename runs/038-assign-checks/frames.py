"""Cost matrices for the checks: random frames and adversarial constructions."""

import random

TRACKS = 64


def empty(n):
    return [[None] * n for _ in range(TRACKS)]


def chain(order=None, n=128, with_extra=True):
    """Round r (1..64) is won by track order[r-1] with cluster r-1, whose head it shares with
    track order[r], and order[r]'s list holds every cluster taken so far between that head and
    cluster r, so it reads floor(r / 2) words in round r."""
    order = list(range(TRACKS)) if order is None else order
    costs = empty(n)
    # winner of round k+1 (track order[k]) takes cluster k at cost 100 k + 50
    for k in range(TRACKS):
        t = order[k]
        costs[t][k] = 100 * k + 50
        if k >= 1:
            # its initial head: cluster k-1 at 100 (k-1) + 100, above the winner's 100 (k-1) + 50
            costs[t][k - 1] = 100 * k
            # taken clusters 0 .. k-2 between head and its own cluster k
            for j in range(k - 1):
                costs[t][j] = 100 * k + 1 + j % 49
    if with_extra:
        # clusters nobody takes, in nobody's 64 lowest
        for t in range(TRACKS):
            for c in range(TRACKS, n):
                costs[t][c] = 20000 + c
    return costs


def alike(n, key):
    costs = empty(n)
    for t in range(TRACKS):
        for c in range(n):
            costs[t][c] = key(t, c)
    return costs


def random_frame(rng):
    n = rng.randrange(1, 129)
    density = rng.choice((0.05, 0.2, 0.5, 0.9, 1.0))
    spread = rng.choice((4, 64, 1000, 30000))
    live = sorted(rng.sample(range(TRACKS), rng.randrange(1, 65)))
    costs = empty(n)
    for t in range(TRACKS):
        for c in range(n):
            if rng.random() < density:
                costs[t][c] = rng.randrange(spread)
    return n, costs, live


def FRAMES(random_count=400):
    rng = random.Random(2026)
    frames = []
    for number in range(random_count):
        n, costs, live = random_frame(rng)
        frames.append(("random%03d" % number, n, costs, live))
    frames.append(("alike_equal", 128, alike(128, lambda t, c: 7), None))
    frames.append(("alike_by_cluster", 128, alike(128, lambda t, c: c), None))
    frames.append(("alike_scrambled", 128, alike(128, lambda t, c: (37 * c) % 128), None))
    frames.append(("alike_reversed_tracks", 128, alike(128, lambda t, c: 64 * c + 63 - t), None))
    frames.append(("alike_tracks_first", 128, alike(128, lambda t, c: 128 * (63 - t) + c), None))
    frames.append(("alike_64_clusters", 64, alike(64, lambda t, c: c), None))
    frames.append(("one_cluster", 1, alike(1, lambda t, c: 5), None))
    frames.append(("no_clusters_in_gate", 128, alike(128, lambda t, c: None), None))
    frames.append(("chain", 128, chain(), None))
    frames.append(("chain_reversed", 128, chain(list(range(63, -1, -1))), None))
    frames.append(("chain_64", 64, chain(with_extra=False), None))
    for number in range(20):
        order = list(range(TRACKS))
        rng.shuffle(order)
        frames.append(("chain_shuffled%02d" % number, 128, chain(order), None))
    return frames
