#!/usr/bin/env python3
"""Bit-exact reference model of the whole Pianette-DCT block."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cluster import cluster_frame, geometry, grid_clear, outside, settings  # noqa: E402
from tracker import ENGINE_CYCLES, Tracker  # noqa: E402

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MAX_DETECTIONS = 512
CLUSTER_LIST = 128
TRACKS = 64

# Register byte addresses
ID = 0x000
CAPABILITY = 0x004
STATUS = 0x008
FRAMES = 0x00C
BINNING = 0x010
EPSILON = 0x014
CORE_MIN = 0x018
GATE = 0x01C
NOISE = 0x020
TRACK_RULES = 0x024
DROPPED = 0x030
QUERY_ONLY = 0x034
CLUSTER_DROP = 0x038
ERRORS = 0x03C
INJECT = 0x040
INJECT_WHERE = 0x044

ID_VALUE = 0x50444354

# Writable fields and reset values
SETTINGS = {
    BINNING: (0x00000F0F, 0x0909),
    EPSILON: (0x007F7F7F, 0x00101010),
    CORE_MIN: (0x0000001F, 3),
    GATE: (0x00007FFF, 0x0400),
    NOISE: (0x0000FFFF, 0x1004),
    TRACK_RULES: (0x000000FF, 0x23),
}
INJECT_FIELDS = 0x833F3F0F
INJECT_WHERE_FIELDS = 0x000F13FF

# Frame-control overheads in clk cycles: last transfer to ingest_done, one
# cycle per phase hand-over, and trailer_start to the reopened ingest.
INSERT_TAIL = 6
HANDOVER = 1
# The insert tail is this much shorter when the last transfer inserts nothing
EMPTY_TAIL_CUT = 3
TRAILER_CYCLES = 4


def budget_figure(lanes):
    return 5000 + 8192 // lanes


class Pianette:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.tracker = Tracker(lanes)
        self.reset()

    def reset(self):
        """rst_n: registers, counters and tracks back to their reset state."""
        self.settings = {address: reset for address, (_, reset) in SETTINGS.items()}
        self.working = dict(self.settings)
        self.frames = 0
        self.error = 0
        self.counters = {"dropped": 0, "query_only": 0, "cluster_drop": 0,
                         "corrected": 0, "uncorrectable": 0, "parity": 0}
        self.inject_word = 0
        self.inject_where = 0
        self.corrected_pulses = 0
        self.grid_flip = None
        self.tracker.init()

    # Register port

    def write_reg(self, addr, data):
        addr &= 0xFFC
        data &= MASK32
        if addr in SETTINGS:
            self.settings[addr] = data & SETTINGS[addr][0]
        elif addr == STATUS and data & 1:
            self.error = 0
        elif addr == INJECT:
            self.inject_word = data & INJECT_FIELDS
        elif addr == INJECT_WHERE:
            self.inject_where = data & INJECT_WHERE_FIELDS

    def read_reg(self, addr):
        addr &= 0xFFC
        counters = self.counters
        if addr == ID:
            return ID_VALUE
        if addr == CAPABILITY:
            return (CLUSTER_LIST << 16) | (TRACKS << 8) | self.lanes
        if addr == STATUS:
            return (1 << 1) | self.error
        if addr == FRAMES:
            return self.frames
        if addr in SETTINGS:
            return self.settings[addr]
        if addr == DROPPED:
            return counters["dropped"]
        if addr == QUERY_ONLY:
            return counters["query_only"]
        if addr == CLUSTER_DROP:
            return counters["cluster_drop"]
        if addr == ERRORS:
            return (counters["parity"] << 16) | (counters["uncorrectable"] << 8) | counters["corrected"]
        if addr == INJECT:
            return self.inject_word
        if addr == INJECT_WHERE:
            return self.inject_where
        return 0

    # Working settings as the units see them (raw fields, clamped inside the unit models)

    def cluster_settings(self):
        working = self.working
        return {
            "range_shift": working[BINNING] & 15,
            "azimuth_shift": (working[BINNING] >> 8) & 15,
            "eps_range": working[EPSILON] & 127,
            "eps_azimuth": (working[EPSILON] >> 8) & 127,
            "eps_doppler": (working[EPSILON] >> 16) & 127,
            "core_min": working[CORE_MIN] & 31,
        }

    def tracker_settings(self):
        working = self.working
        return {
            "gate": working[GATE] & 0x7FFF,
            "proc_noise": working[NOISE] & 255,
            "meas_noise": (working[NOISE] >> 8) & 255,
            "miss_limit": working[TRACK_RULES] & 15,
            "confirm_hits": (working[TRACK_RULES] >> 4) & 15,
        }

    # Error injection

    def armed_inject(self):
        """The armed injection as the unit models take it, or None."""
        if not self.inject_word >> 31:
            return None
        mask = 0
        if (self.inject_word >> 24) & 1:
            mask |= 1 << ((self.inject_word >> 8) & 63)
        if (self.inject_word >> 25) & 1:
            mask |= 1 << ((self.inject_word >> 16) & 63)
        match = (self.inject_where >> 12) & 1
        return {
            "mem": self.inject_word & 15,
            "mask": mask,
            "addr": (self.inject_where & 0x3FF) if match else None,
            "skip": (self.inject_where >> 16) & 15,
        }

    def settle_inject(self, landed, left):
        if landed:
            self.inject_word &= ~(1 << 31)
        elif left is not None:
            self.inject_where = (self.inject_where & ~(15 << 16)) | (left["skip"] << 16)

    # One frame

    def run_frame(self, transfers):
        """transfers: list of (null, last, data); the last one has last set."""
        if not transfers or not transfers[-1][1]:
            raise ValueError("a frame ends with its det_last transfer")
        if any(last for _, last, _ in transfers[:-1]):
            raise ValueError("det_last before the end of the frame")

        # settings are copied at the first transfer
        self.working = dict(self.settings)

        # ingest: the first 512 detections are stored, the rest and stray nulls dropped
        records = []
        dropped = 0
        for null, last, data in transfers:
            if null:
                if not last:
                    dropped += 1
                continue
            if len(records) < MAX_DETECTIONS:
                records.append(data & MASK64)
            else:
                dropped += 1

        # clustering phases
        inject = self.armed_inject()
        cluster_inject = inject if inject is not None and inject["mem"] <= 12 else None
        tracker_inject = inject if inject is not None and inject["mem"] >= 13 else None
        clusters = cluster_frame(records, self.cluster_settings(), cluster_inject, self.grid_flip)
        self.grid_flip = None
        grid_left = None
        if cluster_inject is not None:
            left = clusters["inject_left"]
            if left is not None and left["mem"] <= 8:
                grid_left = left
            else:
                self.settle_inject(clusters["inject_landed"], left)

        # tracker phases, then the grid clear for a grid injection that missed every insert
        cluster_error = bool(clusters["parity_error"])
        gate_start = self.gate_start(clusters["cycles"], self.insert_tail(transfers))
        tracks = self.tracker.frame(clusters["cluster_list"], self.tracker_settings(), cluster_error,
                                    grid_left if grid_left is not None else tracker_inject, gate_start)
        if grid_left is not None:
            left = tracks["inject_left"]
            if left is not None:
                left, self.grid_flip = grid_clear(left)
            self.settle_inject(left is None, left)
        elif tracker_inject is not None:
            self.settle_inject(tracks["inject_landed"], tracks["inject_left"])

        # errors and counters
        parity_pulses = int(cluster_error) + tracks.get("parity_errors", int(tracks["parity_error"]))
        frame_error = cluster_error or tracks["parity_error"] or tracks["uncorrectable"] > 0
        if frame_error:
            self.error = 1
        counters = self.counters
        counters["dropped"] = min(0xFFFF, counters["dropped"] + dropped)
        counters["query_only"] = min(0xFFFF, counters["query_only"] + clusters["query_only"])
        counters["cluster_drop"] = min(0xFFFF, counters["cluster_drop"]
                                       + max(0, clusters["cluster_count"] - CLUSTER_LIST))
        counters["corrected"] = min(255, counters["corrected"] + tracks["corrected"])
        counters["uncorrectable"] = min(255, counters["uncorrectable"] + tracks["uncorrectable"])
        counters["parity"] = min(255, counters["parity"] + parity_pulses)
        self.corrected_pulses += tracks["corrected"]

        # object stream and trailer
        objects = list(tracks["objects"])
        trailer = (int(not frame_error) << 63) | ((len(objects) & 255) << 48) | (self.frames << 32)
        trailer |= (len(records) << 12) | (clusters["cluster_count"] & 511)
        frame_number = self.frames
        self.frames = (self.frames + 1) & 0xFFFF

        cycles = self.frame_cycles(clusters["cycles"], tracks["cycles"])
        return {
            "frame": frame_number,
            "objects": objects,
            "trailer": trailer,
            "valid": not frame_error,
            "cycles": cycles,
            "errors": {
                "parity": cluster_error or tracks["parity_error"],
                "corrected": tracks["corrected"],
                "uncorrectable": tracks["uncorrectable"],
                "inject_landed": bool(clusters["inject_landed"] or tracks["inject_landed"]),
            },
            "detections": len(records),
            "dropped": dropped,
            "query_only": clusters["query_only"],
            "cluster_count": clusters["cluster_count"],
            "labels": clusters["labels"],
            "max_depth": clusters["max_depth"],
        }

    def insert_tail(self, transfers):
        """Cycles from the last transfer to ingest_done when no bank queue is backed up."""
        null, _, data = transfers[-1]
        stored = sum(1 for transfer in transfers if not transfer[0])
        if null or stored > MAX_DETECTIONS:
            return INSERT_TAIL - EMPTY_TAIL_CUT
        if outside(geometry(data & MASK64, settings(self.cluster_settings()))):
            return INSERT_TAIL - EMPTY_TAIL_CUT
        return INSERT_TAIL

    @staticmethod
    def gate_start(cluster_cycles, insert_tail):
        """Frame cycle of gate_start, counted from the last transfer."""
        clustering = sum(cluster_cycles[phase] + HANDOVER for phase in ("count", "label", "resolve", "centroid"))
        return insert_tail + max(clustering, ENGINE_CYCLES + HANDOVER) + HANDOVER

    @staticmethod
    def frame_cycles(cluster_cycles, tracker_cycles):
        """Cycles from the last transfer to the reopened ingest, by phase."""
        cycles = {"insert": INSERT_TAIL}
        for phase in ("count", "label", "resolve", "centroid"):
            cycles[phase] = cluster_cycles[phase] + HANDOVER
        clustering = sum(cycles[phase] for phase in ("count", "label", "resolve", "centroid"))
        cycles["predict"] = tracker_cycles["predict"]
        cycles["predict_wait"] = max(0, tracker_cycles["predict"] + HANDOVER - clustering)
        for phase in ("gate", "assign", "update"):
            cycles[phase] = tracker_cycles[phase] + HANDOVER
        cycles["trailer"] = TRAILER_CYCLES
        cycles["total"] = sum(value for phase, value in cycles.items() if phase != "predict")
        return cycles


def budget(lanes):
    from make_cases import workload_frames

    model = Pianette(lanes)
    worst = None
    for number, transfers in enumerate(workload_frames()):
        result = model.run_frame(transfers)
        if worst is None or result["cycles"]["total"] > worst[1]["cycles"]["total"]:
            worst = (number, result)
    number, result = worst
    cycles = result["cycles"]
    limit = budget_figure(lanes)
    print("Full frame: %d detections, %d clusters, %d tracks, %d gating lanes (workload frame %d)"
          % (result["detections"], result["cluster_count"], len(result["objects"]), lanes, number))
    print("%-14s %8s" % ("phase", "cycles"))
    for phase, value in cycles.items():
        if phase == "total":
            continue
        note = " (beside count to centroid)" if phase == "predict" else ""
        print("%-14s %8d%s" % (phase, value, note))
    print("%-14s %8d" % ("total", cycles["total"]))
    print("%-14s %8d" % ("budget", limit))
    print("%-14s %8d" % ("margin", limit - cycles["total"]))
    return 0 if cycles["total"] <= limit else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budget", action="store_true",
                        help="print the phase cycles of a full frame against the budget")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3), help="gating lanes")
    arguments = parser.parse_args()
    if arguments.budget:
        return budget(arguments.lanes)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
