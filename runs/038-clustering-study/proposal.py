"""Cycle prototype of the proposed label schedule (flag bitmaps, three-segment order, streamed reads).

Functional union-find in the proposed order, checked against the reference labels, with the
cycle rule of the proposal:
  label = FILL + sum over detections of max(1, ceil(reads / 3)) + writes + 2 * find_steps
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster  # noqa: E402
from cluster import Frame, count_phase, ingest, search, resolve_phase, accumulate, centroid  # noqa: E402
from frames import frames, cfg  # noqa: E402
from current import run as run_current  # noqa: E402

FILL = 10   # search latency 7, read latency 2, last write 1


def proposal(records, settings):
    frame = Frame(records, cfg(settings), None)
    ingest(frame)
    count_phase(frame)
    n = frame.count
    results = [search(frame, i) for i in range(n)]
    core = [r["core"] for r in results]
    qo = [r["query_only"] for r in results]
    parent = list(range(n))
    root_bit = [bool(c) for c in core]          # R bitmap: core and own parent
    attached = [None] * n                        # attach target, None when noise
    att_bit = [False] * n                        # ATT bitmap: a query-only core attached it
    order = ([i for i in range(n) if core[i] and not qo[i]] + [i for i in range(n) if core[i] and qo[i]]
             + [i for i in range(n) if not core[i]])
    cycles = FILL
    totals = {"reads": 0, "writes": 0, "finds": 0}
    kinds = {}
    for i in order:
        r = results[i]
        lanes = [l for l in range(18) if r["match"][l]]
        reads = writes = steps = 0
        if core[i]:
            # core lanes only, earlier ones for a stored detection, pair unit when both are core
            wanted = [l for l in lanes if core[r["neighbor"][l]] and (qo[i] or r["neighbor"][l] < i)]
            skip = set()
            for bank in range(9):
                a, b = 2 * bank, 2 * bank + 1
                if a in wanted and b in wanted and r["pair"][bank]:
                    skip.add(b)
            wanted = [l for l in wanted if l not in skip]
            x = i
            for l in wanted:
                j = r["neighbor"][l]
                if root_bit[j]:
                    root = j                     # R bitmap hit, no read
                else:
                    reads += 1                   # entry j
                    path = [j]
                    root = parent[j]
                    while not root_bit[root]:    # R bitmap on the returned parent
                        steps += 1
                        path.append(root)
                        root = parent[root]
                    for p in path[:-1] if len(path) > 1 else []:
                        parent[p] = root         # compress the whole path
                        writes += 1
                if root != x:
                    low, high = min(root, x), max(root, x)
                    parent[high] = low
                    root_bit[high] = False
                    writes += 1
                    x = low
            if x != i and parent[i] != x:
                parent[i] = x
            # forward attaches of a query-only core: first one to list a non-core neighbour is the lowest
            if qo[i]:
                for l in lanes:
                    j = r["neighbor"][l]
                    if not core[j] and not att_bit[j]:
                        att_bit[j] = True
                        attached[j] = i
                        writes += 1
        else:
            lowest = min((r["neighbor"][l] for l in lanes if core[r["neighbor"][l]]), default=None)
            if att_bit[i]:
                reads += 1                       # own entry, written by a query-only core
            target = attached[i]
            if lowest is not None and (target is None or lowest < target):
                target = lowest
            if target is not None and target != attached[i]:
                writes += 1
            attached[i] = target
        kind = ("query-only " if qo[i] else "stored ") + ("core" if core[i] else "non-core")
        cost = max(1, -(-reads // 3)) + writes + 2 * steps
        k = kinds.setdefault(kind, [0, 0, 0, 0, 0])
        k[0] += 1; k[1] += cost; k[2] += reads; k[3] += writes; k[4] += steps
        cycles += cost
        totals["reads"] += reads; totals["writes"] += writes; totals["finds"] += steps

    def find(v):
        while parent[v] != v:
            v = parent[v]
        return v
    # partition check against the reference model
    groups = {}
    for i in range(n):
        if core[i]:
            groups[i] = find(i)
        elif attached[i] is not None:
            groups[i] = find(attached[i])
    return cycles, totals, kinds, groups


def reference_partition(records, settings):
    result = cluster.cluster_frame(records, cfg(settings))
    return {i: label for i, label in enumerate(result["labels"]) if label is not None}, result


def same(a, b):
    if a.keys() != b.keys():
        return False
    m = {}
    for k in a:
        if m.setdefault(a[k], b[k]) != b[k]:
            return False
    return len(set(m.values())) == len(m)


if __name__ == "__main__":
    print("%-18s %6s %7s %6s %6s %6s %5s  %s" % ("frame", "label", "current", "reads", "writes", "steps", "same", "by kind (n, cycles, reads, writes, find steps)"))
    for name, (records, settings) in frames().items():
        cycles, totals, kinds, groups = proposal(records, settings)
        reference, result = reference_partition(records, settings)
        ok = same(groups, reference)
        print("%-18s %6d %7d %6d %6d %6d %5s  %s" % (name, cycles, result["cycles"]["label"], totals["reads"],
                                                   totals["writes"], totals["finds"], ok,
                                                   "; ".join("%s %s" % (k, v) for k, v in sorted(kinds.items()))))
