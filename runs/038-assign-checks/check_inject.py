"""List-word flips: the model against spec_sim run on the corrupted grid words."""

import random
import sys

import harness
import spec_sim
from frames import random_frame, alike, chain


def grid_words(model):
    words = {}
    for t, entries in model.lists.items():
        count = min(32, len(entries) // 2 + 1)
        words[t] = []
        for m in range(count):
            word = model.grid[((t + m) % 8, 4 * t + (m >> 3))]
            words[t].append((word & 0xFFFFFFFF, word >> 32))
    return words


def main():
    rng = random.Random(77)
    scenes = [("alike", 128, alike(128, lambda t, c: c), None), ("chain", 128, chain(), None)]
    for number in range(150):
        n, costs, live = random_frame(rng)
        scenes.append(("random%03d" % number, n, costs, live))
    runs = failures = seen = unseen = landed_word0 = unwritten = 0
    for name, n, costs, live in scenes:
        base, _, _ = harness.run(costs, n, 1, live)
        candidates = [(t, len(e)) for t, e in base.lists.items() if e]
        if not candidates:
            continue
        for _ in range(6):
            t, length = rng.choice(candidates)
            count = min(32, length // 2 + 1)
            m = rng.randrange(count)
            bank, address = (t + m) % 8, 4 * t + (m >> 3)
            mask = 1 << rng.randrange(64)
            if rng.random() < 0.3:
                # two bits in one slot keep its parity
                half = 32 * rng.randrange(2)
                first, second = rng.sample(range(32), 2)
                mask = (1 << (half + first)) | (1 << (half + second))
            inject = {"mem": bank, "mask": mask, "addr": address, "skip": 0}
            lanes = rng.choice((1, 2, 3))
            try:
                model, result, _ = harness.run(costs, n, lanes, live, inject=inject)
            except ValueError as error:
                print("%s: %s" % (name, error))
                continue
            runs += 1
            if not result["inject_landed"]:
                print("FAIL %s: flip of track %d word %d did not land" % (name, t, m))
                failures += 1
                continue
            done, matches, pulses, reads = spec_sim.simulate(model.lists, grid_words(model))
            problems = []
            if done != result["cycles"]["assign"]:
                problems.append("cycles %d, spec_sim %d" % (result["cycles"]["assign"], done))
            if matches != harness.model_assignment(model):
                problems.append("matches differ")
            if pulses != result["parity_errors"]:
                problems.append("pulses %d, spec_sim %d" % (result["parity_errors"], pulses))
            if m == 0 and (pulses or matches != harness.model_assignment(base)):
                problems.append("word 0 flip seen")
            if result["unwritten_reads"]:
                unwritten += 1
            if m == 0:
                landed_word0 += 1
            if pulses or matches != harness.model_assignment(base) or done != base_cycles(base):
                seen += 1
            else:
                unseen += 1
            if problems:
                failures += 1
                print("FAIL %s track %d word %d mask %x: %s" % (name, t, m, mask, "; ".join(problems)))
    print("%d injected runs, %d failed; %d changed the phase, %d not; %d in word 0; "
          "%d read an unwritten word" % (runs, failures, seen, unseen, landed_word0, unwritten))
    return 1 if failures else 0


def base_cycles(model):
    return spec_sim.simulate(model.lists)[0]


if __name__ == "__main__":
    sys.exit(main())
