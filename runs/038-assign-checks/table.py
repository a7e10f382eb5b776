"""Assign-phase cycle table from assign_cycles.tsv, against the budget frame's margin."""

import collections

MARGIN = {1: 811, 2: 809, 3: 721}
BUDGET_ASSIGN = 196

rows = [line.rstrip("\n").split("\t") for line in open("assign_cycles.tsv")][1:]
random_rows = collections.defaultdict(list)
named = []
for name, lanes, n, matched, rounds, reads, gate, assign in rows:
    lanes, assign = int(lanes), int(assign)
    if name.startswith("random"):
        random_rows[lanes].append((assign, name, n, matched, reads))
    elif not name.startswith("chain_shuffled") or name == "chain_shuffled00":
        named.append((name, lanes, int(n), int(matched), int(reads), int(gate), assign))

print("%-22s %5s %8s %7s %5s %6s %6s %s" % ("frame", "lanes", "clusters", "matched", "reads", "gate",
                                          "assign", "budget margin with this assign"))
for lanes in (1, 2, 3):
    values = sorted(random_rows[lanes])
    worst = values[-1]
    print("%-22s %5d %8s %7s %5s %6s %6d %d  (400 frames, median %d)" % (
        worst[1] + " (worst)", lanes, worst[2], worst[3], worst[4], "-", worst[0],
        MARGIN[lanes] - (worst[0] - BUDGET_ASSIGN), values[len(values) // 2][0]))
for name, lanes, n, matched, reads, gate, assign in named:
    print("%-22s %5d %8d %7d %5d %6d %6d %d" % (name, lanes, n, matched, reads, gate, assign,
                                               MARGIN[lanes] - (assign - BUDGET_ASSIGN)))
