#!/usr/bin/env python3
"""Bit-exact model of the Pianette-DCT clustering phases (ingest to centroid)."""

import argparse
from collections import deque

MASK64 = (1 << 64) - 1
GRID_BINS = 48
FIFO_DEPTH = 4
# entries a resolve find keeps for its write-back
PATH_BUFFER = 16
CLUSTER_LIST = 128

# memory numbers for injection
MEM_DETECTIONS = 9
MEM_PARENT = 10
MEM_SUMS = 11
MEM_EXTENTS = 12


def parity(value):
    return bin(value).count("1") & 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Injector:
    """Applies an armed INJECT to the matching write, as the memory units do."""

    def __init__(self, inject):
        self.armed = dict(inject) if inject else None
        self.landed = False

    def write(self, mem, addr, value, width):
        armed = self.armed
        if armed is None or armed["mem"] != mem:
            return value
        if armed.get("addr") is not None and armed["addr"] != addr:
            return value
        if armed.get("skip", 0) > 0:
            armed["skip"] -= 1
            return value
        self.armed = None
        self.landed = True
        return value ^ (armed["mask"] & ((1 << width) - 1))

    def left(self):
        return None if self.landed or self.armed is None else dict(self.armed)


def settings(cfg):
    def shift(value):
        value &= 15
        return 7 if value < 7 else value

    core_min = cfg.get("core_min", 3) & 31
    return {
        "range_shift": shift(cfg.get("range_shift", 9)),
        "azimuth_shift": shift(cfg.get("azimuth_shift", 9)),
        "eps_range": cfg.get("eps_range", 16) & 127,
        "eps_azimuth": cfg.get("eps_azimuth", 16) & 127,
        "eps_doppler": cfg.get("eps_doppler", 16) & 127,
        "core_min": max(core_min, 1),
    }


def geometry(word, setting):
    fine_range = (word & 0xFFFF) >> (setting["range_shift"] - 7)
    fine_azimuth = ((word >> 32) & 0xFFFF) >> (setting["azimuth_shift"] - 7)
    return {
        "range_bin": fine_range >> 7,
        "range_offset": fine_range & 127,
        "azimuth_bin": fine_azimuth >> 7,
        "azimuth_offset": fine_azimuth & 127,
        "doppler": signed((word >> 25) & 127, 7),
    }


def outside(geo):
    return geo["range_bin"] >= GRID_BINS or geo["azimuth_bin"] >= GRID_BINS


def bank_of(range_bin, azimuth_bin):
    return (range_bin % 3) * 3 + azimuth_bin % 3


def address_of(range_bin, azimuth_bin):
    return (range_bin // 3) * 16 + azimuth_bin // 3


def make_slot(index, geo):
    value = (1 << 31) | (index << 22) | (geo["range_offset"] << 15)
    value |= (geo["azimuth_offset"] << 8) | ((geo["doppler"] & 127) << 1)
    return value | parity(value)


def read_slot(value):
    return {
        "valid": (value >> 31) & 1,
        "index": (value >> 22) & 511,
        "range_offset": (value >> 15) & 127,
        "azimuth_offset": (value >> 8) & 127,
        "doppler": signed((value >> 1) & 127, 7),
        "good": parity(value & 0xFFFFFFFF) == 0,
    }


def make_entry(parent, core=0, query_only=0, attached=0, labelled=0):
    value = (parent & 511) | (core << 9) | (query_only << 10)
    value |= (attached << 11) | (labelled << 12)
    return value | (parity(value) << 15)


def read_entry(value):
    return {
        "parent": value & 511,
        "core": (value >> 9) & 1,
        "query_only": (value >> 10) & 1,
        "attached": (value >> 11) & 1,
        "labelled": (value >> 12) & 1,
        "good": parity(value & 0xFFFF) == 0,
    }


class Frame:
    """Memories and counters of one frame."""

    def __init__(self, records, cfg, inject):
        self.setting = settings(cfg)
        self.records = [r & MASK64 for r in records[:512]]
        self.count = len(self.records)
        self.injector = Injector(inject)
        self.grid = [[0] * 256 for _ in range(9)]
        self.detections = [0] * 512
        self.parent = [0] * 512
        self.sums = [0] * 256
        self.extents = [0] * 256
        self.parity_error = False
        self.query_only = 0
        self.cycles = {}

    # memory writes through the injection
    def write_parent(self, addr, entry):
        entry = self.injector.write(MEM_PARENT, addr, entry, 16)
        self.parent[addr] = entry
        if addr & 1:
            self.extents[addr >> 1] = entry
        else:
            self.sums[addr >> 1] = entry

    def read_copy(self, addr):
        word = self.extents[addr >> 1] if addr & 1 else self.sums[addr >> 1]
        return word & 0xFFFF, (word >> 16) != 0

    def error(self):
        self.parity_error = True


# ingest

def ingest(frame):
    setting = frame.setting
    for index, record in enumerate(frame.records):
        geo = geometry(record, setting)
        out = outside(geo)
        word = (record & ~(3 << 48)) | (int(out) << 49)
        word |= parity(word) << 48
        frame.detections[index] = frame.injector.write(MEM_DETECTIONS, index, word, 64)
        if out:
            frame.query_only += 1
            continue
        bank = bank_of(geo["range_bin"], geo["azimuth_bin"])
        addr = address_of(geo["range_bin"], geo["azimuth_bin"])
        old = frame.grid[bank][addr]
        slot = make_slot(index, geo)
        if not (old >> 31) & 1:
            new = (old & ~0xFFFFFFFF) | slot
        elif not (old >> 63) & 1:
            new = (old & 0xFFFFFFFF) | (slot << 32)
        else:
            frame.query_only += 1
            continue
        frame.grid[bank][addr] = frame.injector.write(bank, addr, new, 64)


# neighbour search

def within(difference, epsilon):
    return -epsilon <= difference <= epsilon


def search(frame, index):
    setting = frame.setting
    word = frame.detections[index]
    errors = 0
    if parity(word):
        errors += 1
    geo = geometry(word, setting)
    match = [0] * 18
    neighbor = [0] * 18
    pair = [0] * 9
    found = False
    for bank in range(9):
        row_residue, column_residue = divmod(bank, 3)
        range_bin = next(r for r in (geo["range_bin"] - 1, geo["range_bin"], geo["range_bin"] + 1)
                         if r % 3 == row_residue)
        azimuth_bin = next(a for a in (geo["azimuth_bin"] - 1, geo["azimuth_bin"], geo["azimuth_bin"] + 1)
                           if a % 3 == column_residue)
        if not (0 <= range_bin < GRID_BINS and 0 <= azimuth_bin < GRID_BINS):
            continue
        value = frame.grid[bank][address_of(range_bin, azimuth_bin)]
        slots = [read_slot(value & 0xFFFFFFFF), read_slot(value >> 32)]
        range_step = (range_bin - geo["range_bin"]) * 128
        azimuth_step = (azimuth_bin - geo["azimuth_bin"]) * 128
        for number, slot in enumerate(slots):
            lane = 2 * bank + number
            neighbor[lane] = slot["index"]
            if not slot["good"]:
                errors += 1
                continue
            if not slot["valid"]:
                continue
            if slot["index"] == index:
                found = True
                continue
            if (within(range_step + slot["range_offset"] - geo["range_offset"], setting["eps_range"])
                    and within(azimuth_step + slot["azimuth_offset"] - geo["azimuth_offset"],
                               setting["eps_azimuth"])
                    and within(slot["doppler"] - geo["doppler"], setting["eps_doppler"])):
                match[lane] = 1
        first, second = slots
        if (first["valid"] and second["valid"] and first["good"] and second["good"]
                and within(second["range_offset"] - first["range_offset"], setting["eps_range"])
                and within(second["azimuth_offset"] - first["azimuth_offset"], setting["eps_azimuth"])
                and within(second["doppler"] - first["doppler"], setting["eps_doppler"])):
            pair[bank] = 1
    return {
        "index": index,
        "word": word,
        "match": match,
        "neighbor": neighbor,
        "pair": pair,
        "core": int(sum(match) >= setting["core_min"]),
        "query_only": int(outside(geo) or not found),
        "outside": outside(geo),
        "errors": errors,
    }


def count_phase(frame):
    """Count phase: one search a cycle, core flags into the parent table."""
    n = frame.count
    for index in range(n):
        result = search(frame, index)
        if result["errors"]:
            frame.error()
        frame.write_parent(index, make_entry(index, result["core"], result["query_only"]))
    frame.cycles["count"] = n + 8 if n else 2


# label

class LabelEngine:
    """Cycle model of the union-find engine of the label phase."""

    def __init__(self, frame):
        self.frame = frame
        self.known = None          # root of the previous core detection
        self.known_query_only = 0
        self.touched = -1          # highest entry written above the current detection
        self.cycle = 0
        self.write_cycle = None    # a write holds the table port in the next cycle

    def prepare(self, result):
        index = result["index"]
        select = [0] * 18
        defer = [0] * 18
        for lane in range(18):
            if result["match"][lane] and (not result["core"] or result["query_only"]
                                          or result["neighbor"][lane] < index):
                select[lane] = 1
        if result["core"] and not result["query_only"]:
            for bank in range(9):
                first, second = 2 * bank, 2 * bank + 1
                if (select[first] and select[second] and result["pair"][bank]
                        and result["neighbor"][first] < index and result["neighbor"][second] < index):
                    kept = 2 * bank + (bank & 1)
                    other = kept ^ 1
                    select[other] = 0
                    defer[other] = 1
        result["select"] = select
        result["defer"] = defer
        return result

    def run(self):
        frame = self.frame
        n = frame.count
        cycle = 1
        next_request = 0
        arriving = deque()
        fifo = deque()
        active = None
        finish = 1
        while True:
            # results written into the queue at the end of the cycle before
            while arriving and arriving[0][0] <= cycle:
                fifo.append(arriving.popleft()[1])
            request = next_request < n and len(fifo) + len(arriving) < FIFO_DEPTH
            if active is None and fifo:
                active = self.start(fifo[0], cycle)
            done = False
            if active is not None:
                done = self.step(active, cycle)
            if request:
                result = self.prepare(search(frame, next_request))
                arriving.append((cycle + 7, result))
                next_request += 1
            if done:
                fifo.popleft()
                active = None
                finish = cycle
            if next_request == n and not fifo and not arriving and active is None:
                finish = max(finish, cycle)
                break
            cycle += 1
        return finish + 1

    def start(self, result, cycle):
        index = result["index"]
        pristine = index > self.touched
        state = {
            "result": result,
            "index": index,
            "core": result["core"],
            "query_only": result["query_only"],
            "pending": [result["select"][lane] for lane in range(18)] + [0 if pristine else 1],
            "defer": list(result["defer"]),
            "root": index if (result["core"] and pristine) else None,
            "root_query_only": result["query_only"],
            "known_seen": False,
            "lowest": None,
            "own_attached": None,
            "batches": {},
            "items": deque(),
            "chase": None,
        }
        return state

    def lane_index(self, state, lane):
        return state["index"] if lane == 18 else state["result"]["neighbor"][lane]

    def write(self, state, addr, entry):
        self.frame.write_parent(addr, entry)
        self.write_cycle = self.cycle
        if addr > state["index"]:
            self.touched = max(self.touched, addr)

    def root_check(self, state, root, query_only, pushes):
        if state["root"] is not None and root == state["root"]:
            return
        if self.known is not None and root == self.known:
            state["known_seen"] = True
            return
        pushes.append(("root", root, query_only))

    def evaluate(self, state, batch, pushes):
        """Handle the entries of one returned batch; returns lanes to activate."""
        frame = self.frame
        index = state["index"]
        activate = []
        for lane, addr, value, bad in batch:
            entry = read_entry(value)
            if bad or not entry["good"]:
                frame.error()
                if state["core"]:
                    self.root_check(state, addr, 0, pushes)
                continue
            if not state["core"]:
                if lane == 18:
                    state["own_attached"] = entry["parent"] if entry["attached"] else None
                elif entry["core"]:
                    if state["lowest"] is None or addr < state["lowest"]:
                        state["lowest"] = addr
                continue
            if lane == 18 or entry["core"]:
                parent = entry["parent"]
                if parent == addr:
                    self.root_check(state, addr, entry["query_only"], pushes)
                elif ((state["root"] is not None and parent == state["root"])
                      or (self.known is not None and parent == self.known)):
                    self.root_check(state, parent, 0, pushes)
                elif parent > addr:
                    frame.error()
                    self.root_check(state, addr, entry["query_only"], pushes)
                else:
                    pushes.append(("chase", addr, entry["query_only"], parent))
                continue
            if lane < 18 and state["defer"][lane ^ 1]:
                activate.append(lane ^ 1)
            if state["query_only"] and (not entry["attached"] or index < entry["parent"]):
                pushes.append(("attach", addr, entry["query_only"]))
        return activate

    def union(self, state, root, query_only):
        """Joins a root with the running root, writing the larger one below the smaller."""
        current = state["root"]
        if current is None:
            state["root"] = root
            state["root_query_only"] = query_only
            return
        if root == current:
            return
        if root < current:
            self.write(state, current, make_entry(root, 1, state["root_query_only"]))
            if self.known == current:
                self.known = None
            state["root"] = root
            state["root_query_only"] = query_only
        else:
            self.write(state, root, make_entry(current, 1, query_only))
            if self.known == root:
                self.known = None

    def item_step(self, state, cycle):
        frame = self.frame
        chase = state["chase"]
        if chase is None:
            item = state["items"][0]
            if item[0] == "root":
                state["items"].popleft()
                self.union(state, item[1], item[2])
                return
            if item[0] == "attach":
                state["items"].popleft()
                self.write(state, item[1], make_entry(state["index"], 0, item[2], attached=1))
                return
            state["chase"] = {"start": item[1], "query_only": item[2], "at": item[3],
                              "stage": "wait", "value": frame.parent[item[3]], "root": None,
                              "first": item[3], "stop": None, "many": False}
            return
        stage = chase["stage"]
        if stage == "wait":
            chase["stage"] = "evaluate"
            return
        if stage == "evaluate":
            entry = read_entry(chase["value"])
            at = chase["at"]
            parent = entry["parent"]
            chase["stop"] = at
            if not entry["good"]:
                frame.error()
                chase["root"] = (at, 0)
            elif parent == at:
                chase["root"] = (at, entry["query_only"])
            elif ((state["root"] is not None and parent == state["root"])
                  or (self.known is not None and parent == self.known)):
                chase["root"] = (parent, 0)
            elif parent > at:
                frame.error()
                chase["root"] = (at, entry["query_only"])
            else:
                chase["at"] = parent
                chase["value"] = frame.parent[parent]
                chase["stage"] = "wait"
                chase["many"] = True
                return
            chase["stage"] = "compress"
            return
        # after a find of more than one step, the entries passed are read again and
        # written with the root, one every two cycles
        if stage == "compress":
            if chase["many"]:
                chase["at"] = chase["first"]
                chase["value"] = frame.parent[chase["first"]]
                chase["stage"] = "walk_wait"
            else:
                chase["stage"] = "union"
            self.write(state, chase["start"], make_entry(chase["root"][0], 1, chase["query_only"]))
            return
        if stage == "walk_wait":
            chase["stage"] = "walk_evaluate"
            return
        if stage == "walk_evaluate":
            entry = read_entry(chase["value"])
            at = chase["at"]
            if entry["parent"] != chase["stop"]:
                chase["at"] = entry["parent"]
                chase["value"] = frame.parent[entry["parent"]]
                chase["stage"] = "walk_wait"
            else:
                chase["stage"] = "union"
            self.write(state, at, make_entry(chase["root"][0], 1, entry["query_only"]))
            return
        root, query_only = chase["root"]
        state["items"].popleft()
        state["chase"] = None
        if state["root"] is not None and root == state["root"]:
            return
        if self.known is not None and root == self.known:
            state["known_seen"] = True
            return
        self.union(state, root, query_only)

    def issue(self, state, cycle):
        frame = self.frame
        pending = state["pending"]
        lanes = [lane for lane in range(19) if pending[lane]]
        even = next((lane for lane in lanes if self.lane_index(state, lane) % 2 == 0), None)
        odd = next((lane for lane in lanes if self.lane_index(state, lane) % 2 == 1), None)
        rest = next((lane for lane in lanes if lane not in (even, odd)), None)
        batch = []
        for lane, port in ((even, "copy"), (odd, "copy"), (rest, "table")):
            if lane is None:
                continue
            addr = self.lane_index(state, lane)
            if port == "copy":
                value, bad = frame.read_copy(addr)
            else:
                value, bad = frame.parent[addr], False
            batch.append((lane, addr, value, bad))
            pending[lane] = 0
        state["batches"][cycle] = batch

    def step(self, state, cycle):
        self.cycle = cycle
        port_held = self.write_cycle == cycle - 1
        batches = state["batches"]
        evaluated = batches.pop(cycle - 2, None)
        pushes = []
        activate = []
        if evaluated is not None:
            activate = self.evaluate(state, evaluated, pushes)
        in_flight = cycle - 1 in batches
        items = state["items"]
        busy = bool(items) or state["chase"] is not None
        done = False
        chase_waits = (port_held and state["chase"] is None and bool(items)
                       and items[0][0] == "chase")
        if busy and not in_flight:
            if not chase_waits:
                self.item_step(state, cycle)
        elif any(state["pending"]):
            lanes = len(batches.get(cycle - 1, [])) + (len(evaluated) if evaluated else 0)
            if not busy and lanes <= 3 and not port_held:
                self.issue(state, cycle)
        elif not in_flight and not busy and not pushes and not activate:
            done = self.final(state, evaluated is not None)
        items.extend(pushes)
        for lane in activate:
            state["pending"][lane] = 1
            state["defer"][lane] = 0
        return done

    def final(self, state, evaluated):
        index = state["index"]
        if state["core"]:
            if state["known_seen"] and self.known is not None and self.known != state["root"]:
                self.union(state, self.known, self.known_query_only)
            self.known = state["root"]
            self.known_query_only = state["root_query_only"]
            return True
        if evaluated:
            return False
        target = state["lowest"]
        own = state["own_attached"]
        if own is not None and (target is None or own < target):
            target = own
        if target is not None and target != own:
            self.write(state, index, make_entry(target, 0, state["query_only"], attached=1))
        return True


def tree_depth(frame):
    deepest = 0
    for index in range(frame.count):
        entry = read_entry(frame.parent[index])
        if not (entry["core"] or entry["attached"]):
            continue
        depth = 0
        at = index
        step_up_allowed = entry["attached"] and not entry["core"]
        while True:
            entry = read_entry(frame.parent[at])
            parent = entry["parent"]
            if not entry["good"] or parent == at:
                break
            if parent > at and not step_up_allowed:
                break
            step_up_allowed = False
            depth += 1
            at = parent
            if depth > 512:
                break
        deepest = max(deepest, depth)
    return deepest


# resolve

def resolve_phase(frame):
    """Cycle model of resolve; returns labels and the update list."""
    n = frame.count
    labels = [None] * n
    updates = []
    cache = deque(maxlen=2)
    next_number = 0
    cycle = 1
    next_read = 0
    queue = deque()
    in_flight = deque()
    chase = None
    back = None
    last_message = -10

    def cached(index):
        for root, number in cache:
            if root == index:
                return number
        return None

    def assign(root, flags):
        nonlocal next_number
        number = next_number
        next_number += 1
        entry = make_entry(number, flags["core"], flags["query_only"], flags["attached"], 1)
        frame.write_parent(root, entry)
        cache.appendleft((root, number))
        return number

    def label(index, number, flags):
        frame.write_parent(index, make_entry(number, flags["core"], flags["query_only"],
                                             flags["attached"], 1))

    while True:
        while in_flight and in_flight[0][0] <= cycle:
            queue.append(in_flight.popleft()[1:])
        port_used = False
        message = None
        if chase is None and back is None and queue:
            index, value = queue[0]
            entry = read_entry(value)
            number = cached(index)
            need_message = True
            action = None
            if not entry["good"]:
                frame.error()
                need_message = False
            elif number is not None:
                pass
            elif entry["labelled"]:
                number = entry["parent"]
            elif not (entry["core"] or entry["attached"]):
                need_message = False
            elif cached(entry["parent"]) is not None:
                number = cached(entry["parent"])
            elif entry["core"] and entry["parent"] == index:
                action = "assign"
            elif entry["core"] and entry["parent"] > index:
                frame.error()
                action = "assign"
            else:
                action = "chase"
                need_message = False
            if not (need_message and cycle - last_message < 2):
                queue.popleft()
                if action == "assign":
                    number = assign(index, {"core": 1, "query_only": entry["query_only"],
                                            "attached": entry["attached"]})
                    port_used = True
                    message = (index, number, True)
                elif action == "chase":
                    at = entry["parent"]
                    chase = {"index": index, "at": at, "value": frame.parent[at], "stage": "wait",
                             "first": at, "many": False, "flags": entry, "path": []}
                    port_used = True
                elif need_message:
                    message = (index, number, False)
        elif chase is not None and chase["stage"] == "wait":
            chase["stage"] = "evaluate"
        elif chase is not None:
            entry = read_entry(chase["value"])
            at = chase["at"]
            number = None
            action = None
            stop_written = False
            if not entry["good"]:
                frame.error()
                action = "assign"
                entry = {"core": 1, "query_only": 0, "attached": 0}
            elif cached(at) is not None:
                number = cached(at)
            elif entry["labelled"]:
                number = entry["parent"]
            elif cached(entry["parent"]) is not None:
                number = cached(entry["parent"])
                stop_written = True
            elif entry["parent"] == at:
                action = "assign"
            elif entry["parent"] > at:
                frame.error()
                action = "assign"
            else:
                action = "follow"
            if action == "follow":
                chase["path"].append((at, entry))
                chase["at"] = entry["parent"]
                chase["value"] = frame.parent[entry["parent"]]
                chase["stage"] = "wait"
                chase["many"] = True
                port_used = True
            elif cycle - last_message >= 2:
                if action == "assign":
                    number = assign(at, {"core": entry["core"], "query_only": entry["query_only"],
                                         "attached": entry["attached"]})
                    port_used = True
                    message = (chase["index"], number, True)
                else:
                    message = (chase["index"], number, False)
                # write-back: the core start entry, then the entries the find passed
                core = chase["flags"]["core"]
                walk = chase["many"] or stop_written
                path = chase["path"] + ([(at, entry)] if stop_written else [])
                back = {"index": chase["index"], "flags": chase["flags"], "number": number,
                        "at": chase["first"], "stop": at, "stop_written": stop_written,
                        "walk": walk, "stage": None, "buffer": path[:PATH_BUFFER],
                        "rest": path[PATH_BUFFER][0] if len(path) > PATH_BUFFER else None}
                if core and action != "assign":
                    label(chase["index"], number, chase["flags"])
                    port_used = True
                if core and action == "assign":
                    back["stage"] = "start"
                elif walk:
                    back["stage"] = "issue"
                else:
                    back = None
                chase = None
        elif back is not None:
            port_used = True
            if back["stage"] == "start":
                label(back["index"], back["number"], back["flags"])
                if back["walk"]:
                    back["stage"] = "issue"
                else:
                    back = None
            elif back["stage"] == "issue" and back["buffer"]:
                written, flags = back["buffer"].pop(0)
                label(written, back["number"], flags)
                if not back["buffer"]:
                    if back["rest"] is None:
                        back = None
                    else:
                        back["at"] = back["rest"]
            elif back["stage"] == "issue":
                back["value"] = frame.parent[back["at"]]
                back["stage"] = "wait"
            elif back["stage"] == "wait":
                back["stage"] = "evaluate"
                port_used = False
            else:
                entry = read_entry(back["value"])
                label(back["at"], back["number"], entry)
                if back["at"] == back["stop"] or (entry["parent"] == back["stop"]
                                                  and not back["stop_written"]):
                    back = None
                else:
                    back["at"] = entry["parent"]
                    back["stage"] = "issue"
        if message is not None:
            last_message = cycle
            labels[message[0]] = message[1]
            updates.append((cycle,) + message)
        if not port_used and next_read < n and len(queue) + len(in_flight) < 2:
            in_flight.append((cycle + 2, next_read, frame.parent[next_read]))
            next_read += 1
        if next_read == n and not queue and not in_flight and chase is None and back is None:
            finish = cycle if n else 0
            break
        cycle += 1
    return labels, updates, next_number, finish


def accumulate(frame, updates, finish):
    """Accumulator updates in message order; returns the resolve cycle count."""
    previous = None
    last_write = None
    reads = set(cycle + 1 for cycle, _, number, _ in updates if number < CLUSTER_LIST)
    for cycle, index, number, first in updates:
        if number >= CLUSTER_LIST:
            continue
        read_at = cycle + 1
        word = frame.detections[index]
        if parity(word):
            frame.error()
        range_value = (word & 0xFFFF) >> 4
        azimuth_value = ((word >> 32) & 0xFFFF) >> 4
        doppler_value = signed((word >> 16) & 0xFFFF, 16) >> 4
        forwarded = (previous is not None and previous[0] == number and previous[1] >= read_at)
        if first:
            totals = [range_value, azimuth_value, doppler_value]
            count = 1
            extent = [range_value, range_value, azimuth_value, azimuth_value]
        else:
            if forwarded:
                sums, extents = previous[2], previous[3]
            else:
                sums, extents = frame.sums[number], frame.extents[number]
                if parity(sums) or parity(extents):
                    frame.error()
            totals = [(sums >> 43) & 0x1FFFFF, (sums >> 22) & 0x1FFFFF, signed((sums >> 1) & 0x1FFFFF, 21)]
            totals = [totals[0] + range_value, totals[1] + azimuth_value, totals[2] + doppler_value]
            count = ((extents >> 54) & 1023) + 1
            extent = [(extents >> 42) & 4095, (extents >> 30) & 4095,
                      (extents >> 18) & 4095, (extents >> 6) & 4095]
            extent = [min(extent[0], range_value), max(extent[1], range_value),
                      min(extent[2], azimuth_value), max(extent[3], azimuth_value)]
        sums = ((totals[0] & 0x1FFFFF) << 43) | ((totals[1] & 0x1FFFFF) << 22) | ((totals[2] & 0x1FFFFF) << 1)
        sums |= parity(sums)
        extents = ((count & 1023) << 54) | (extent[0] << 42) | (extent[1] << 30) | (extent[2] << 18)
        extents |= extent[3] << 6
        extents |= parity(extents)
        write_at = read_at + 3 if read_at + 3 not in reads else read_at + 4
        frame.sums[number] = frame.injector.write(MEM_SUMS, number, sums, 64)
        frame.extents[number] = frame.injector.write(MEM_EXTENTS, number, extents, 64)
        previous = (number, write_at, sums, extents)
        last_write = write_at
    end = finish + 3
    if last_write is not None:
        end = max(end, last_write + 2)
    return end


def reciprocal(count):
    return 65536 // count if count else 0x1FFFF


def centroid(frame, clusters):
    length = min(clusters, CLUSTER_LIST)
    cluster_list = []
    for number in range(length):
        extents = frame.extents[number]
        if parity(extents):
            frame.error()
        count = (extents >> 54) & 1023
        inverse = reciprocal(count)
        sums = frame.sums[number]
        if parity(sums):
            frame.error()
        range_sum = (sums >> 43) & 0x1FFFFF
        azimuth_sum = (sums >> 22) & 0x1FFFFF
        doppler_sum = signed((sums >> 1) & 0x1FFFFF, 21)
        range_centre = min((range_sum * inverse) >> 12, 0xFFFF)
        azimuth_centre = min((azimuth_sum * inverse) >> 12, 0xFFFF)
        doppler_centre = ((doppler_sum * inverse) >> 12) & 0xFFFF
        word = (range_centre << 48) | (azimuth_centre << 32) | (doppler_centre << 16) | (count << 6)
        word |= parity(word)
        word = frame.injector.write(MEM_SUMS, number, word, 64)
        frame.sums[number] = word
        cluster_list.append((word, extents))
    frame.cycles["centroid"] = 3 * length + 18 if length else 2
    return cluster_list


def grid_clear(inject):
    """Grid clear after a frame: returns the injection left and the word it flipped.

    Every word of the nine banks is written with zero in address order, all banks
    in the same cycle, so an armed grid injection lands here unless it has already
    landed. The flipped word is passed to the next frame as grid_flip.
    """
    injector = Injector(inject)
    flip = None
    for addr in range(256):
        for bank in range(9):
            value = injector.write(bank, addr, 0, 64)
            if value:
                flip = (bank, addr, value)
    return injector.left(), flip


def cluster_frame(records, cfg, inject=None, grid_flip=None):
    frame = Frame(records, cfg, inject)
    if grid_flip is not None:
        bank, addr, value = grid_flip
        frame.grid[bank][addr] = value
    ingest(frame)
    count_phase(frame)
    engine = LabelEngine(frame)
    frame.cycles["label"] = engine.run()
    depth = tree_depth(frame)
    labels, updates, clusters, finish = resolve_phase(frame)
    frame.cycles["resolve"] = accumulate(frame, updates, finish)
    cluster_list = centroid(frame, clusters)
    return {
        "cluster_list": cluster_list,
        "cluster_count": clusters,
        "query_only": frame.query_only,
        "labels": labels,
        "cycles": dict(frame.cycles),
        "max_depth": depth,
        "inject_landed": frame.injector.landed,
        "parity_error": frame.parity_error,
        "inject_left": frame.injector.left(),
    }


# frames for the budget

def record(range_code, azimuth_code, doppler_code=0, magnitude=0x100):
    return ((magnitude & 0xFFFF) << 48) | ((azimuth_code & 0xFFFF) << 32) | ((doppler_code & 0xFFFF) << 16) | (range_code & 0xFFFF)


def typical_frame():
    """128 clusters of four, two neighbouring bins each, default settings."""
    records = []
    for cluster in range(128):
        range_bin = 3 * (cluster // 8)
        azimuth_bin = 6 * (cluster % 8)
        for azimuth_fine in (126, 127, 128, 129):
            fine_range = range_bin * 128 + 64
            fine_azimuth = azimuth_bin * 128 + azimuth_fine
            records.append(record(fine_range << 2, fine_azimuth << 2))
    cfg = {"range_shift": 9, "azimuth_shift": 9, "eps_range": 16, "eps_azimuth": 16,
           "eps_doppler": 16, "core_min": 3}
    return records, cfg


def dense_frame():
    """384 detections in one cluster over 16 x 12 bins, and 64 separate pairs."""
    records = []
    for range_bin in range(16):
        for azimuth_bin in range(12):
            fine_range = range_bin * 128 + 127 - range_bin
            fine_azimuth = azimuth_bin * 128 + 127 - azimuth_bin
            records += [record(fine_range << 2, fine_azimuth << 2)] * 2
    for pair in range(64):
        range_bin = 18 + 3 * (pair // 16)
        azimuth_bin = 3 * (pair % 16)
        fine_range = range_bin * 128 + 64
        fine_azimuth = azimuth_bin * 128 + 64
        records += [record(fine_range << 2, fine_azimuth << 2)] * 2
    cfg = {"range_shift": 9, "azimuth_shift": 9, "eps_range": 127, "eps_azimuth": 127,
           "eps_doppler": 16, "core_min": 1}
    return records, cfg


def budget():
    print("%-8s %8s %8s %8s %8s %8s %9s %6s" % ("frame", "count", "label", "resolve", "centroid",
                                                  "total", "clusters", "depth"))
    for name, (records, cfg) in (("typical", typical_frame()), ("dense", dense_frame())):
        result = cluster_frame(records, cfg)
        cycles = result["cycles"]
        total = sum(cycles[phase] for phase in ("count", "label", "resolve", "centroid"))
        print("%-8s %8d %8d %8d %8d %8d %9d %6d" % (name, cycles["count"], cycles["label"],
                                                    cycles["resolve"], cycles["centroid"], total,
                                                    result["cluster_count"], result["max_depth"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budget", action="store_true", help="print the phase cycles of two full frames")
    arguments = parser.parse_args()
    if arguments.budget:
        budget()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
