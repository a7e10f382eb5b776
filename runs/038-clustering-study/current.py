"""Current model: frame cycles (typical frame first) and label time by detection kind."""
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cluster  # noqa: E402
from pianette import Pianette, CORE_MIN  # noqa: E402
from make_cases import close_frame, typical_records  # noqa: E402
from frames import frames, cfg  # noqa: E402

starts = []
original_start = cluster.LabelEngine.start


def start(self, result, cycle):
    starts.append((cycle, result["index"], result["core"], result["query_only"], sum(result["select"])))
    return original_start(self, result, cycle)


cluster.LabelEngine.start = start


def run(name, records, settings, lanes):
    model = Pianette(lanes)
    model.run_frame(close_frame(typical_records()))
    for address, data in settings:
        model.write_reg(address, data)
    starts.clear()
    result = model.run_frame(close_frame(records))
    return result


def kinds(label_cycles):
    table = defaultdict(lambda: [0, 0, 0])
    ends = [s[0] for s in starts[1:]] + [label_cycles]
    for (cycle, index, core, qo, reads), end in zip(starts, ends):
        kind = ("query-only " if qo else "stored ") + ("core" if core else "non-core")
        table[kind][0] += 1
        table[kind][1] += end - cycle
        table[kind][2] += reads
    return table


if __name__ == "__main__":
    for name, (records, settings) in frames().items():
        totals = []
        for lanes in (1, 2, 3):
            result = run(name, records, settings, lanes)
            totals.append(result["cycles"]["total"])
        c = result["cycles"]
        clustering = sum(c[p] for p in ("count", "label", "resolve", "centroid"))
        print("%-18s total 1/2/3 lanes %6d %6d %6d  count %4d label %5d resolve %4d centroid %4d clustering %5d clusters %3d qo %3d"
              % (name, totals[0], totals[1], totals[2], c["count"], c["label"], c["resolve"], c["centroid"],
                 clustering, result["cluster_count"], result["query_only"]))
        for kind, (n, cyc, reads) in sorted(kinds(c["label"] - 1).items()):
            print("    %-20s %4d detections %6d cycles (%.1f each) %5d entry reads" % (kind, n, cyc, cyc / n, reads))
