"""Second, register-style reading of the assign schedule, for cross-checking the model."""


def slot(entry):
    if entry is None:
        return 0
    cost, cluster = entry
    value = (1 << 31) | (cost << 16) | (cluster << 9)
    return value | (bin(value).count("1") & 1)


def list_words(entries):
    count = min(32, len(entries) // 2 + 1)
    padded = list(entries) + [None] * 66
    return [(slot(padded[2 * m]), slot(padded[2 * m + 1])) for m in range(count)]


def decode(value):
    return (value >> 16) & 0x7FFF, (value >> 9) & 0x7F


def good(value):
    return bin(value).count("1") % 2 == 0


def simulate(lists, words=None, trace=None):
    """lists: track -> sorted entries. words: track -> list of (slot0, slot1), built from lists if
    absent. Returns (done cycle, matches, parity pulses, reads)."""
    if words is None:
        words = {t: list_words(e) for t, e in lists.items()}
    reg = {}
    for t, entries in lists.items():
        e0 = entries[0] if entries else None
        e1 = entries[1] if len(entries) > 1 else None
        reg[t] = dict(head=e0 or (0, 0), nxt=e1 or (0, 0), m=0, s=0, next_ok=e1 is not None,
                      next_end=e1 is None, active=e0 is not None, matched=False, need=False, busy=False)
    taken = [False] * 128
    matches = {}
    pulses = 0
    reads = 0
    state = "TREE1"
    winner = None
    stage1 = []   # issued last cycle: (t, m')
    stage2 = []   # data captured: (t, m', word)
    cycle = 1
    while True:
        if state == "TREE1":
            state = "TREE2"
        elif state == "TREE2":
            keys = [(r["head"][0], t) for t, r in reg.items() if r["active"]]
            winner = min(keys)[1] if keys else None
            state = "TAKE"
        elif state == "TAKE":
            if winner is None:
                return cycle + 1, matches, pulses, reads
            c = reg[winner]["head"][1]
            reg[winner].update(matched=True, active=False)
            matches[winner] = c
            taken[c] = True
            for t, r in reg.items():
                if t == winner or not r["active"]:
                    continue
                if r["nxt"][1] == c:
                    r["next_ok"] = False
                if r["head"][1] == c:
                    if r["s"] == 0 and r["next_ok"]:
                        r["head"], r["s"] = r["nxt"], 1
                    elif r["s"] == 0 and r["next_end"]:
                        r["active"] = False
                    elif r["m"] == 31:
                        r["active"] = False
                    else:
                        r["need"] = True
            state = "READ" if any(r["need"] for r in reg.values()) else "TREE1"
            if trace is not None:
                trace.append((cycle, "take", winner, c))
        elif state == "READ":
            # issue
            issued = []
            banks = set()
            for t in sorted(reg):
                r = reg[t]
                if r["need"] and not r["busy"]:
                    bank = (t + r["m"] + 1) % 8
                    if bank not in banks:
                        banks.add(bank)
                        issued.append((t, r["m"] + 1))
            # evaluate what was captured at the end of the last cycle
            for t, w, (s0, s1) in stage2:
                r = reg[t]
                reads += 1
                if not (good(s0) and good(s1)):
                    pulses += 1
                use = []
                end = []
                for value in (s0, s1):
                    use.append(good(value) and bool(value >> 31) and not taken[decode(value)[1]])
                    end.append(good(value) and not value >> 31)
                r["busy"] = False
                if use[0]:
                    r.update(head=decode(s0), nxt=decode(s1), s=0, next_ok=use[1], next_end=end[1], m=w, need=False)
                elif end[0]:
                    r.update(active=False, need=False)
                elif use[1]:
                    r.update(head=decode(s1), s=1, m=w, need=False)
                elif end[1]:
                    r.update(active=False, need=False)
                else:
                    r["m"] = w
                    if w == 31:
                        r.update(active=False, need=False)
            # clock edge
            new_stage2 = []
            for t, w in stage1:
                new_stage2.append((t, w, words[t][w] if w < len(words[t]) else (0, 0)))
            stage2 = new_stage2
            stage1 = issued
            for t, _ in issued:
                reg[t]["busy"] = True
            if not any(r["need"] for r in reg.values()):
                state = "TREE1"
            if trace is not None and issued:
                trace.append((cycle, "issue", issued))
        cycle += 1
