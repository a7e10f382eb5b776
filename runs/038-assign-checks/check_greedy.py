"""Model assignment against brute-force greedy, schedule against spec_sim, list write-out checks."""

import random
import sys

import harness
import spec_sim
from frames import FRAMES


def check_writes(model, result, writes, n, lanes):
    problems = []
    # list contents in the grid
    for t, entries in model.lists.items():
        words = spec_sim.list_words(entries)
        for m, (s0, s1) in enumerate(words):
            bank, address = (t + m) % 8, 4 * t + (m >> 3)
            if model.grid.get((bank, address)) != (s0 | (s1 << 32)):
                problems.append("track %d word %d" % (t, m))
    # write order: groups in order, word number rising, different banks in one cycle
    order = []
    groups = {}
    for t in sorted(model.lists):
        groups.setdefault(t // lanes, []).append(t)
    for g in sorted(groups):
        counts = {t: len(spec_sim.list_words(model.lists[t])) for t in groups[g]}
        for m in range(max(counts.values())):
            cycle_banks = []
            for t in groups[g]:
                if m < counts[t]:
                    order.append(((t + m) % 8, 4 * t + (m >> 3)))
                    cycle_banks.append((t + m) % 8)
            if len(set(cycle_banks)) != len(cycle_banks):
                problems.append("bank clash group %d word %d" % (g, m))
    if [(b, a) for b, a, _ in writes] != order:
        problems.append("write order")
    # gate cycles
    live_groups = sorted(groups)
    if n and live_groups:
        last = groups[live_groups[-1]]
        w_last = max(min(32, len(model.lists[t]) // 2 + 1) for t in last)
        expected = (len(live_groups) - 1) * max(n, 16) + n + 2 * lanes + 12 + w_last
    else:
        expected = 2
    if result["cycles"]["gate"] != expected:
        problems.append("gate cycles %d, expected %d" % (result["cycles"]["gate"], expected))
    return problems


def main():
    failures = 0
    total = 0
    rows = []
    for name, n, costs, live in FRAMES():
        for lanes in (1, 2, 3):
            model, result, writes = harness.run(costs, n, lanes, live, log_writes=True)
            total += 1
            problems = []
            if harness.model_assignment(model) != harness.greedy(costs, n, live):
                problems.append("assignment differs from greedy")
            done, matches, pulses, reads = spec_sim.simulate(model.lists)
            if matches != harness.model_assignment(model):
                problems.append("spec_sim matches differ")
            if done != result["cycles"]["assign"]:
                problems.append("assign cycles %d, spec_sim %d" % (result["cycles"]["assign"], done))
            if result["parity_errors"] or result["unwritten_reads"]:
                problems.append("parity %d unwritten %d" % (result["parity_errors"], result["unwritten_reads"]))
            problems += check_writes(model, result, writes, n, lanes)
            if problems:
                failures += 1
                print("FAIL %s lanes %d: %s" % (name, lanes, "; ".join(problems)))
            rows.append((name, lanes, n, len(harness.model_assignment(model)), model.rounds, reads,
                         result["cycles"]["gate"], result["cycles"]["assign"]))
    with open("assign_cycles.tsv", "w") as out:
        out.write("frame\tlanes\tclusters\tmatched\trounds\treads\tgate\tassign\n")
        for row in rows:
            out.write("\t".join(str(v) for v in row) + "\n")
    print("%d frame runs, %d failed" % (total, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
