import os
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster
from make_cases import record
from pianette import BINNING, CORE_MIN, EPSILON
from frames import cfg, code
from proposal import same
import octant


def rows_frame(rows, readers):
    records = []
    for row in range(rows):
        positions = list(range(0, 95, 2))[::-1] + list(range(1, 95, 2))
        for p in positions:
            records.append(record(64 * p, code(3 * row + 1)))
    k = 0
    while len(records) < 512 and readers:
        records.append(record(64 * (k % 95), code(3 * ((k // 95) % rows) + 1)))
        k += 1
    return records[:512], [(BINNING, 0x0707), (EPSILON, 0x00004040), (CORE_MIN, 1)]


for rows, readers in ((5, False), (5, True), (4, True)):
    records, settings = rows_frame(rows, readers)
    ref = cluster.cluster_frame(records, cfg(settings))
    cycles, totals, groups, table, frame = octant.label(records, settings)
    reference = {i: lab for i, lab in enumerate(ref["labels"]) if lab is not None}
    res = octant.resolve_final(table, frame.count)
    print(rows, readers, len(records), "ref", ref["cycles"], "label", cycles, totals, "resolve", res, same(groups, reference))
