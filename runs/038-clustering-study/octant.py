"""Prototype of the octant-representative label schedule and a one-update-a-cycle resolve."""
import os
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster  # noqa: E402
from cluster import (Frame, count_phase, ingest, search, read_slot, read_entry, address_of,
                     GRID_BINS)  # noqa: E402
from frames import cfg  # noqa: E402

FILL = 10


def octants(frame, result):
    """Octant class of every matched lane: signs of the slot-minus-query differences."""
    setting = frame.setting
    geo = cluster.geometry(result["word"], setting)
    classes = [None] * 18
    for bank in range(9):
        row_residue, column_residue = divmod(bank, 3)
        range_bin = next(r for r in (geo["range_bin"] - 1, geo["range_bin"], geo["range_bin"] + 1)
                         if r % 3 == row_residue)
        azimuth_bin = next(a for a in (geo["azimuth_bin"] - 1, geo["azimuth_bin"], geo["azimuth_bin"] + 1)
                           if a % 3 == column_residue)
        if not (0 <= range_bin < GRID_BINS and 0 <= azimuth_bin < GRID_BINS):
            continue
        value = frame.grid[bank][address_of(range_bin, azimuth_bin)]
        for number, slot in enumerate((read_slot(value & 0xFFFFFFFF), read_slot(value >> 32))):
            lane = 2 * bank + number
            if not result["match"][lane]:
                continue
            dr = (range_bin - geo["range_bin"]) * 128 + slot["range_offset"] - geo["range_offset"]
            da = (azimuth_bin - geo["azimuth_bin"]) * 128 + slot["azimuth_offset"] - geo["azimuth_offset"]
            dd = slot["doppler"] - geo["doppler"]
            classes[lane] = (dr < 0) * 4 + (da < 0) * 2 + (dd < 0)
    return classes


def label(records, settings, use_octants=True):
    frame = Frame(records, cfg(settings), None)
    ingest(frame)
    count_phase(frame)
    n = frame.count
    results = [search(frame, i) for i in range(n)]
    for r in results:
        r["class"] = octants(frame, r)
    core = [r["core"] for r in results]
    qo = [r["query_only"] for r in results]
    parent = list(range(n))
    root = [bool(c) for c in core]          # ROOT map, looked up on returned parents only
    offer = [None] * n                       # attach written by a query-only core
    qoff = [False] * n                       # QOFF map
    attached = [None] * n
    order = ([i for i in range(n) if core[i] and not qo[i]] + [i for i in range(n) if core[i] and qo[i]]
             + [i for i in range(n) if not core[i]])
    cycles = FILL
    totals = dict(reads=0, writes=0, steps=0, links=0, worst_reads=0, worst_cost=0)
    known = None
    marked = set()
    for i in order:
        r = results[i]
        lanes = [l for l in range(18) if r["match"][l]]
        reads = writes = steps = 0
        if core[i]:
            wanted = [l for l in lanes if core[r["neighbor"][l]] and (qo[i] or r["neighbor"][l] < i)]
            if use_octants:
                reps = {}
                for l in wanted:
                    reps.setdefault(r["class"][l], l)
                wanted = sorted(reps.values())
            roots = {i}
            for l in wanted:
                x = r["neighbor"][l]
                reads += 1
                p = parent[x]
                if root[x] or p == x:
                    roots.add(x)
                    continue
                path = [x]
                while not root[p]:           # ROOT lookup on the returned parent
                    steps += 1
                    path.append(p)
                    p = parent[p]
                for node in path:
                    if parent[node] != p:
                        parent[node] = p     # full compression
                        writes += 1
                roots.add(p)
            low = min(roots)
            for top in roots:
                if top != low:
                    parent[top] = low
                    root[top] = False
                    writes += 1
                    totals["links"] += 1
                    if top != i:
                        marked.add(top)
            known = low
            if qo[i]:
                for l in lanes:
                    k = r["neighbor"][l]
                    if not core[k] and not qoff[k]:
                        qoff[k] = True
                        offer[k] = i
                        writes += 1
        else:
            lowest = min((r["neighbor"][l] for l in lanes if core[r["neighbor"][l]]), default=None)
            if qoff[i]:
                reads += 1
            target = offer[i]
            if lowest is not None and (target is None or lowest < target):
                target = lowest
            if target is not None:
                # the target's entry is read and followed to its final root, so every
                # attached entry ends one step from its root
                reads += 1
                x = target
                p = parent[x]
                path = [x]
                while not root[p]:
                    steps += 1
                    path.append(p)
                    p = parent[p]
                for node in path[1:]:
                    if parent[node] != p:
                        parent[node] = p
                        writes += 1
                writes += 1
                attached[i] = p
            else:
                attached[i] = None
        floor = 2 if (core[i] and qo[i]) else 1   # CORE and QOFF share the lookup trees
        cost = max(floor, -(-reads // 3)) + writes + 2 * steps
        cycles += cost
        totals["reads"] += reads
        totals["writes"] += writes
        totals["steps"] += steps
        totals["worst_reads"] = max(totals["worst_reads"], reads)
        totals["worst_cost"] = max(totals["worst_cost"], cost)

    def find(v):
        while parent[v] != v:
            v = parent[v]
        return v
    groups = {}
    for i in range(n):
        if core[i]:
            groups[i] = find(i)
        elif attached[i] is not None:
            groups[i] = find(attached[i])
    table = {"parent": parent, "core": core, "attached": attached, "marked": marked}
    totals["stale"] = sum(1 for o in marked if not root[parent[o]])
    return cycles, totals, groups, table, frame


def resolve(table, n):
    """Resolve with a one-update-a-cycle accumulator: one own entry a cycle, a numbering write
    holds the table port one cycle, a chase step takes two cycles, two-root cache as today."""
    parent, core, attached = table["parent"], table["core"], table["attached"]
    numbered = set()
    cache = deque(maxlen=2)
    cycles = 8
    chases = writes = 0

    def assign(top):
        nonlocal cycles, writes
        numbered.add(top)
        cache.append(top)
        cycles += 1
        writes += 1

    for i in range(n):
        cycles += 1
        if core[i]:
            p = parent[i]
        elif attached[i] is not None:
            p = attached[i]
        else:
            continue
        if i in numbered or i in cache or p in cache:
            continue
        if core[i] and p == i:
            assign(i)
            continue
        at = p
        cycles += 2
        chases += 1
        while True:
            if at in numbered or at in cache:
                break
            q = parent[at]
            if q in cache:
                break
            if q == at:
                assign(at)
                break
            at = q
            cycles += 2
            chases += 1
    return cycles, chases, writes, len(numbered)


def resolve_pipelined(table, n):
    """Resolve with the parent table and both copies kept through resolve (sums and extents held in
    grid banks): own entry from the table, then up to two dependent lookups in the copies inside
    the pipeline. One entry a cycle, a numbering write holds all three ports one cycle, every step
    beyond the second lookup is a serial chase of two cycles."""
    parent, core, attached = table["parent"], table["core"], table["attached"]
    numbered = set()
    cycles = 10
    chases = writes = 0
    for i in range(n):
        cycles += 1
        if core[i]:
            at = i
        elif attached[i] is not None:
            at = attached[i]
        else:
            continue
        lookups = 0 if at == i else 1
        while at not in numbered and parent[at] != at:
            at = parent[at]
            lookups += 1
        if lookups > 2:
            chases += lookups - 2
            cycles += 2 * (lookups - 2)
        if at not in numbered:
            numbered.add(at)
            cycles += 1
            writes += 1
    return cycles, chases, writes, len(numbered)


def resolve_final(table, n):
    """Pipelined resolve as resolve_pipelined, plus the write-back of the cluster number into
    every linked root (entry bit 13) whose parent is not a root, when it is visited."""
    parent, core, attached, marked = table["parent"], table["core"], table["attached"], table["marked"]
    numbered = set()
    labelled = set()
    cycles = 10
    chases = writes = 0
    for i in range(n):
        cycles += 1
        if core[i]:
            at = i
        elif attached[i] is not None:
            at = attached[i]
            lookups = 1
        else:
            continue
        lookups = 0 if (core[i] and at == i) else 1
        while at not in labelled and at not in numbered and parent[at] != at:
            at = parent[at]
            lookups += 1
        if lookups > 2:
            chases += lookups - 2
            cycles += 2 * (lookups - 2)
        if at not in numbered and at not in labelled:
            numbered.add(at)
            cycles += 1
            writes += 1
        if core[i] and i in marked and parent[i] != i and not (parent[i] in numbered and parent[parent[i]] == parent[i]):
            labelled.add(i)
            cycles += 1
            writes += 1
    return cycles, chases, writes, len(numbered)
