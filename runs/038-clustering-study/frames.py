"""Frames of the label study: the failing frames, the budget frames and adversarial ones."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from cluster import dense_frame, typical_frame  # noqa: E402
from make_cases import (DENSE_SETTINGS, FULL_BIN_SETTINGS, dense_records,  # noqa: E402
                        full_bin_records, record, typical_records)
from pianette import BINNING, CORE_MIN, EPSILON  # noqa: E402

RESET = {BINNING: 0x0909, EPSILON: 0x00101010, CORE_MIN: 3}


def cfg(settings):
    values = dict(RESET)
    values.update(dict(settings))
    return {
        "range_shift": values[BINNING] & 15,
        "azimuth_shift": (values[BINNING] >> 8) & 15,
        "eps_range": values[EPSILON] & 127,
        "eps_azimuth": (values[EPSILON] >> 8) & 127,
        "eps_doppler": (values[EPSILON] >> 16) & 127,
        "core_min": values[CORE_MIN] & 31,
    }


def code(number):
    return 128 * number + 127 - number


def block_frame(rows, columns, per_bin, doppler_of, core_min, eps=0x00087F7F, extra=()):
    """per_bin detections in each bin of a rows x columns block (shift 7), adjacent bins 127 apart.
    The first two of a bin are stored, the rest meet a full bin."""
    records = []
    for number in range(per_bin):
        for r in range(rows):
            for a in range(columns):
                records.append(record(code(r), code(a + 30), doppler_of(number, r, a)))
    records = records[:512]
    return records, [(BINNING, 0x0707), (EPSILON, eps), (CORE_MIN, core_min)]


def frames():
    out = {}
    out["typical"] = (typical_records(), [])
    out["a"] = (dense_records(), DENSE_SETTINGS)
    out["b"] = (full_bin_records(), FULL_BIN_SETTINGS)
    # (c) stored pair at reduced Doppler +8 and -8, six at 0: QO cores list 18 non-core neighbours
    out["c"] = block_frame(8, 8, 8, lambda n, r, a: (8 << 9) if n == 0 else ((-8 << 9) & 0xFFFF if n == 1 else 0), 9)
    records, model_cfg = dense_frame()
    out["dense"] = (records, [(BINNING, 0x0909), (EPSILON, 0x00107F7F), (CORE_MIN, 1)])
    # adversarial: 18 stored cores in a 3x3 block, 494 QO cores listing all 18 (same Doppler)
    out["adv_qo_core_block"] = block_frame(3, 3, 57, lambda n, r, a: 0, 1)
    # adversarial: pairs are not neighbours of each other (Doppler +8/-8) but every QO at 0 lists both,
    # stored cores list 8, QO cores list up to 18 core neighbours
    out["adv_qo_core_split"] = block_frame(8, 8, 8, lambda n, r, a: (8 << 9) if n == 0 else ((-8 << 9) & 0xFFFF if n == 1 else 0), 8)
    # adversarial: 512 stored cores, 16 x 16 bins, pairs split in Doppler so the pair unit never helps
    out["adv_stored_split"] = block_frame(16, 16, 2, lambda n, r, a: (8 << 9) if (n + r + a) % 2 else ((-8 << 9) & 0xFFFF), 1)
    # adversarial: 512 stored cores, 16 x 16 bins, identical pairs (dense, pair unit helps)
    out["adv_stored_dense"] = block_frame(16, 16, 2, lambda n, r, a: 0, 1)
    # adversarial: QO cores alternate between 4 separate 3x3 blocks (72 stored, 440 QO)
    recs = []
    for number in range(2):
        for blk in range(4):
            for r in range(3):
                for a in range(3):
                    recs.append(record(code(r + 10 * blk), code(a + 30), 0))
    number = 0
    while len(recs) < 512:
        blk = number % 4
        r, a = (number // 4) % 3, (number // 12) % 3
        recs.append(record(code(r + 10 * blk), code(a + 30), 0))
        number += 1
    out["adv_qo_alternate"] = (recs, [(BINNING, 0x0707), (EPSILON, 0x00087F7F), (CORE_MIN, 1)])
    return out
