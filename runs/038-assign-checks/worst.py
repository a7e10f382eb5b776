"""Search for the longest assign phase: local search over cost matrices, scored by spec_sim."""

import random
import sys

import spec_sim
from frames import chain


def lists_of(costs, tracks, n):
    result = {}
    for t in tracks:
        pairs = sorted((costs[t][c], c) for c in range(n) if costs[t][c] is not None)
        result[t] = pairs[:64]
    return result


def score(costs, tracks, n):
    return spec_sim.simulate(lists_of(costs, tracks, n))[0]


def chain_bound(count):
    return 4 + 3 * count + 3 * sum(r // 2 for r in range(1, count))


def search(tracks, n, steps, rng, start=None, cost_range=64):
    if start is None:
        costs = [[rng.randrange(cost_range) if rng.random() < 0.7 else None for _ in range(n)]
                 for _ in range(max(tracks) + 1)]
    else:
        costs = [row[:] for row in start]
    best = score(costs, tracks, n)
    for _ in range(steps):
        t = rng.choice(tracks)
        changes = []
        for _ in range(rng.choice((1, 1, 2, 3))):
            c = rng.randrange(n)
            changes.append((t if rng.random() < 0.7 else rng.choice(tracks), c))
        saved = [(a, c, costs[a][c]) for a, c in changes]
        for a, c in changes:
            costs[a][c] = rng.randrange(cost_range) if rng.random() < 0.9 else None
        value = score(costs, tracks, n)
        if value >= best:
            best = value
        else:
            for a, c, old in saved:
                costs[a][c] = old
    return best, costs


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    for count, n, steps in ((4, 8, 20000), (6, 12, 20000), (8, 16, 20000), (12, 24, 15000)):
        found = []
        for restart in range(4):
            tracks = sorted(rng.sample(range(64), count)) if restart % 2 else list(range(count))
            best, _ = search(tracks, n, steps, rng, cost_range=4 * n)
            found.append(best)
        print("tracks %2d clusters %2d: best found %s, chain %d" % (count, n, found, chain_bound(count)))
        sys.stdout.flush()


if __name__ == "__main__":
    main()
