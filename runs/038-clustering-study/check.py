"""Random frames: the octant lemma and the partition of the prototype against the reference."""
import random
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster  # noqa: E402
from cluster import Frame, count_phase, ingest, search  # noqa: E402
from make_cases import record  # noqa: E402
from pianette import BINNING, CORE_MIN, EPSILON  # noqa: E402
from frames import cfg  # noqa: E402
from proposal import same  # noqa: E402
import octant  # noqa: E402


def random_frame(rng):
    shift = rng.choice((7, 7, 8, 9))
    eps = (rng.randrange(1, 128), rng.randrange(1, 128), rng.randrange(0, 40))
    core_min = rng.choice((1, 1, 2, 3, 5, 9, 18))
    spread = rng.choice((300, 800, 2000, 6000))
    centres = [(rng.randrange(0, 48 << shift), rng.randrange(0, 48 << shift)) for _ in range(rng.randrange(1, 20))]
    records = []
    for _ in range(512):
        cr, ca = rng.choice(centres)
        r = min(max(cr + rng.randrange(-spread, spread), 0), 0xFFFF)
        a = min(max(ca + rng.randrange(-spread, spread), 0), 0xFFFF)
        records.append(record(r, a, rng.randrange(-6000, 6000) & 0xFFFF))
    settings = [(BINNING, shift | (shift << 8)), (EPSILON, eps[0] | (eps[1] << 8) | (eps[2] << 16)),
                (CORE_MIN, core_min)]
    return records, settings


def lemma(records, settings):
    frame = Frame(records, cfg(settings), None)
    ingest(frame)
    count_phase(frame)
    results = [search(frame, i) for i in range(frame.count)]
    lists = [set(r["neighbor"][l] for l in range(18) if r["match"][l]) for r in results]
    bad = pairs = 0
    for r in results:
        classes = octant.octants(frame, r)
        lanes = [l for l in range(18) if r["match"][l]]
        for x in lanes:
            for y in lanes:
                if x < y and classes[x] == classes[y]:
                    pairs += 1
                    a, b = r["neighbor"][x], r["neighbor"][y]
                    if b not in lists[a] or a not in lists[b]:
                        bad += 1
    return bad, pairs


if __name__ == "__main__":
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 100
    worst = (0, None)
    failures = 0
    pairs_total = 0
    fmax = tmax = 0
    for k in range(count):
        records, settings = random_frame(rng)
        bad, pairs = lemma(records, settings)
        pairs_total += pairs
        ref = cluster.cluster_frame(records, cfg(settings))
        cycles, totals, groups, table, frame = octant.label(records, settings)
        reference = {i: lab for i, lab in enumerate(ref["labels"]) if lab is not None}
        ok = same(groups, reference)
        res = octant.resolve_final(table, frame.count)[0]
        total = ref["cycles"]["count"] + cycles + res + ref["cycles"]["centroid"]
        if bad or not ok:
            failures += 1
            print("FAIL", k, bad, ok, settings)
        fmax = max(fmax, totals["steps"]); tmax = max(tmax, totals["stale"])
        if total > worst[0]:
            worst = (total, (k, cycles, res, totals["steps"], ref["cluster_count"]))
    print("frames %d, same-class lane pairs %d, failures %d, worst total %d %s, max F %d, max T %d"
          % (count, pairs_total, failures, worst[0], worst[1], fmax, tmax))
