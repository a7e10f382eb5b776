"""Proposed schedule against the reference model on the study frames."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster  # noqa: E402
from make_cases import star_records, record  # noqa: E402
from pianette import BINNING, CORE_MIN, EPSILON  # noqa: E402
from frames import frames, cfg, code  # noqa: E402
from proposal import same  # noqa: E402
import octant  # noqa: E402


def qo_octant():
    """18 stored cores in a 3 x 3 block at Doppler +8 and -8, 494 query-only cores in the centre
    bin at Doppler 0: every query-only core has a core lane in each of the eight octants."""
    records = []
    for number in range(2):
        for r in range(3):
            for a in range(3):
                records.append(record(code(r), code(a + 30), (8 << 9) if number == 0 else (-8 << 9) & 0xFFFF))
    while len(records) < 512:
        records.append(record(code(1), code(31), 0))
    return records, [(BINNING, 0x0707), (EPSILON, 0x00087F7F), (CORE_MIN, 1)]


def chain():
    """Rows of 95 detections, 64 fine units apart (eps 64): even positions first in decreasing
    order, then odd positions in increasing order, so the root drops at every odd detection and a
    chain of old roots as long as the row is left behind. Query-only readers at each row start."""
    records = []
    rows = 4
    for row in range(rows):
        positions = list(range(0, 95, 2))[::-1] + list(range(1, 95, 2))
        for p in positions:
            records.append(record(64 * p, code(3 * row + 1)))
    while len(records) < 512:
        row = (len(records) // 2) % rows
        records.append(record(0, code(3 * row + 1)))
    return records, [(BINNING, 0x0707), (EPSILON, 0x00004040), (CORE_MIN, 1)]


def all_frames():
    out = frames()
    out["star"] = (star_records(0), [])
    out["star_moved"] = (star_records(512), [])
    out["adv_qo_octant"] = qo_octant()
    out["adv_chain"] = chain()
    return out


if __name__ == "__main__":
    print("%-18s | %5s %5s %5s %4s %5s | %5s %5s %5s %5s | %5s %5s %5s %5s %4s %4s %4s | %s"
          % ("frame", "count", "label", "resol", "cent", "total", "label", "resol", "cent", "total",
             "reads", "wr", "links", "steps", "rmax", "cmax", "chas", "same") + "  stale")
    for name, (records, settings) in all_frames().items():
        ref = cluster.cluster_frame(records, cfg(settings))
        c = ref["cycles"]
        ref_total = c["count"] + c["label"] + c["resolve"] + c["centroid"]
        cycles, totals, groups, table, frame = octant.label(records, settings)
        reference = {i: lab for i, lab in enumerate(ref["labels"]) if lab is not None}
        ok = same(groups, reference)
        n = frame.count
        res, chases, writes, clusters = octant.resolve_final(table, n)
        assert clusters == ref["cluster_count"], (clusters, ref["cluster_count"])
        cent = c["centroid"]
        total = c["count"] + cycles + res + cent
        print("%-18s | %5d %5d %5d %4d %5d | %5d %5d %5d %5d | %5d %5d %5d %5d %4d %4d %4d | %s"
              % (name, c["count"], c["label"], c["resolve"], cent, ref_total, cycles, res, cent, total,
                 totals["reads"], totals["writes"], totals["links"], totals["steps"], totals["worst_reads"],
                 totals["worst_cost"], chases, ok) + "  %d" % totals["stale"])
