"""Floorplan and scan check of a placed pianette database.

Usage: openroad -python -no_init -exit scripts/check_floorplan.py --results DIR [--odb FILE]
A missing or unreadable input fails like any other item (exit status 1).
"""

import argparse
import math
import os
import re
import sys

import odb

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.15
BACK_TO_BACK_UM = 1.8
CHAINS = 6
CHAIN_BALANCE = 0.05
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

GRID = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LIST = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARENT = "RM_IHPSG13_1P_512x16_c2_bm_bist"
TRACK = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Columns north to south: role, master, unit, index or name pattern, orientation
WEST = [
    ("detection_list", LIST, "u_ingest", 0, "R0"),
    ("grid_bank_0", GRID, "u_neighbor", 0, "MX"),
    ("grid_bank_1", GRID, "u_neighbor", 1, "R0"),
    ("grid_bank_2", GRID, "u_neighbor", 2, "MX"),
    ("grid_bank_3", GRID, "u_neighbor", 3, "R0"),
    ("grid_bank_4", GRID, "u_neighbor", 4, "MX"),
    ("grid_bank_5", GRID, "u_neighbor", 5, "R0"),
]
EAST = [
    ("grid_bank_6", GRID, "u_neighbor", 6, "R0"),
    ("grid_bank_7", GRID, "u_neighbor", 7, "MX"),
    ("grid_bank_8", GRID, "u_neighbor", 8, "R0"),
    ("accumulator_sums", GRID, "u_accum", "*sum*", "MX"),
    ("accumulator_extents", GRID, "u_accum", "*ext*", "R0"),
    ("track_state", TRACK, "u_tracker", 0, "MX"),
    ("track_covariance", TRACK, "u_tracker", 1, "R0"),
    ("track_gate_terms", TRACK, "u_tracker", 2, "MX"),
]
CORRIDOR = [("parent_table", PARENT, "u_label", 0, "R0")]

# Port edges, first matching pattern wins
EDGES = [
    (r"^(det_valid|det_ready|det_data\[\d+\]|det_last|det_null)$", "west"),
    (r"^(obj_valid|obj_ready|obj_data\[\d+\]|obj_last|safety_error|safety_corrected)$", "east"),
    (r"^(clk|rst_n|reg_clk|reg_rst_n|reg_req|reg_ack|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_rdata\[\d+\])$", "north"),
    (r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def load(path):
    if not os.path.isfile(path):
        report(False, "input", f"{path} is missing")
        return None
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        report(False, "input", f"{path} could not be read")
        return None
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def is_buffer_or_tie(master):
    return re.match(r"^sg13g2_(buf_|tiehi|tielo)", master.getName()) is not None


def area_um2(master):
    return master.getWidth() * master.getHeight() / 1e6


def find_macro(block, master, unit, choice):
    names = sorted(
        (plain(inst.getName()), inst)
        for inst in block.getInsts()
        if inst.getMaster().getName() == master and plain(inst.getName()).startswith(unit + ".")
    )
    names = sorted(names, key=lambda pair: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", pair[0])])
    if isinstance(choice, int):
        return names[choice][1] if choice < len(names) else None
    pattern = re.compile("^" + re.escape(choice).replace(r"\*", ".*") + "$")
    found = [inst for name, inst in names if pattern.match(name)]
    return found[0] if len(found) == 1 else None


def pin_side(inst):
    """Edge of the placed instance that holds its signal pins."""
    box = inst.getBBox()
    counts = {"south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        middle = (shape.yMin() + shape.yMax()) / 2
        counts["south" if middle - box.yMin() < box.yMax() - middle else "north"] += 1
    return max(counts, key=counts.get)


def check_macros(block, dbu):
    core = block.getCoreArea()
    for side, plan in (("west", WEST), ("east", EAST)):
        placed = []
        for role, master, unit, choice, orient in plan:
            inst = find_macro(block, master, unit, choice)
            if inst is None:
                report(False, f"macro {role}", f"no single {master} for {choice} under {unit}")
                continue
            box = inst.getBBox()
            report(inst.getOrient() == orient, f"macro {role} orientation",
                   f"{inst.getOrient()} (plan {orient}), {plain(inst.getName())}")
            edge = box.xMin() - core.xMin() if side == "west" else core.xMax() - box.xMax()
            report(abs(edge) <= 0.01 * dbu, f"macro {role} column",
                   f"{edge / dbu:.2f} um from the {side} core edge")
            report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {role} fixed",
                   inst.getPlacementStatus())
            placed.append((role, inst, box))
        if len(placed) != len(plan):
            continue
        order = [role for role, inst, box in sorted(placed, key=lambda entry: -entry[2].yMin())]
        report(order == [entry[0] for entry in plan], f"{side} column order", " > ".join(order))
        for index in range(len(placed) - 1):
            upper_role, upper, upper_box = placed[index]
            lower_role, lower, lower_box = placed[index + 1]
            gap = (upper_box.yMin() - lower_box.yMax()) / dbu
            upper_pins = pin_side(upper)
            lower_pins = pin_side(lower)
            if upper_pins == "south" and lower_pins == "north":
                report(gap >= 20.0, f"channel {upper_role}/{lower_role}", f"{gap:.2f} um, pins facing")
            elif upper_pins == "north" and lower_pins == "south":
                report(gap >= BACK_TO_BACK_UM, f"keep-out {upper_role}/{lower_role}",
                       f"{gap:.2f} um back to back, at least {BACK_TO_BACK_UM}")
            else:
                report(False, f"pairing {upper_role}/{lower_role}",
                       f"pins {upper_pins} over {lower_pins}, so no pair faces one channel")
        last_role, last, last_box = placed[-1]
        if pin_side(last) == "south":
            gap = (last_box.yMin() - core.yMin()) / dbu
            report(gap >= 20.0, f"channel {last_role}/south edge", f"{gap:.2f} um")
    for role, master, unit, choice, orient in CORRIDOR:
        inst = find_macro(block, master, unit, choice)
        if inst is None:
            report(False, f"macro {role}", f"no single {master} under {unit}")
            continue
        box = inst.getBBox()
        middle = (box.xMin() + box.xMax()) / 2
        third = (core.xMax() - core.xMin()) / 3
        report(core.xMin() + third <= middle <= core.xMax() - third, f"macro {role} in the corridor",
               f"centre at x = {middle / dbu:.1f} um")
    boxes = [(plain(inst.getName()), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    overlaps = [
        (a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
        if box_a.xMin() < box_b.xMax() and box_b.xMin() < box_a.xMax()
        and box_a.yMin() < box_b.yMax() and box_b.yMin() < box_a.yMax()
    ]
    report(not overlaps, "macro overlaps", f"{len(overlaps)} pairs")


def check_utilization(block, synth, dbu):
    cells = 0.0
    macros = 0.0
    for inst in synth.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(master)
        elif not is_buffer_or_tie(master):
            cells += area_um2(master)
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / dbu
    height = (core.yMax() - core.yMin()) / dbu
    utilization = (cells + macros) / (width * height)
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.3f} of a {width:.2f} x {height:.2f} um core "
           f"(cells {cells:.0f} um2, macros {macros:.0f} um2, target {UTILIZATION})")
    report(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, "aspect", f"{width / height:.2f}:1")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        box = pins[0].getBBox()
        distance = {
            "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
        }
        edge = min(distance, key=distance.get)
        if want is None or edge != want:
            wrong.append(f"{name} on {edge} (plan {want})")
        for pin in pins:
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    high.append(f"{name} on {shape.getTechLayer().getName()}")
    report(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:5]}")
    report(not wrong, "pin edges", f"{len(wrong)} off their edge {wrong[:5]}")
    report(not high, "pin layers", f"{len(high)} above {TOP_SIGNAL_LAYER} {high[:5]}")


def check_layers(block, tech):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above.add(net.getName())
    report(not above, "signal layers", f"{len(above)} nets above {TOP_SIGNAL_LAYER}")
    forbidden = 0
    supply_pins = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == FORBIDDEN_LAYER:
                    forbidden += 1
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for shape in pin.getBoxes():
                        supply_pins.add(shape.getTechLayer().getName())
    report(forbidden == 0, f"no {FORBIDDEN_LAYER}", f"{forbidden} supply shapes on {FORBIDDEN_LAYER}")
    report(supply_pins == {SUPPLY_PIN_LAYER}, "supply pins", f"on {sorted(supply_pins)}")


def chain_loads(net, seen):
    """Scan inputs, lockup latches and ports that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("sg13g2_sdf") and pin == "SCD":
            found.append(inst)
        elif master.startswith("sg13g2_dllrq") and pin == "D":
            found.append(inst)
        elif re.match(r"^sg13g2_(buf_|dlygate)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += chain_loads(out.getNet(), seen)
    for bterm in net.getBTerms():
        if re.match(r"^scan_out\[\d+\]$", bterm.getName()):
            found.append(bterm.getName())
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^sg13g2_dfr", inst.getMaster().getName())]
    if not flops:
        report(True, "scan", "no scan flip-flops yet, chains not checked")
        return
    report(not plain_flops, "scan replacement", f"{len(plain_flops)} flip-flops without scan")
    lengths = []
    covered = 0
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm is not None else None
        length = 0
        end = None
        visited = set()
        while net is not None:
            loads = chain_loads(net, set())
            if len(loads) != 1:
                end = f"{len(loads)} scan loads on {net.getName()}"
                break
            load = loads[0]
            if isinstance(load, str):
                end = load
                break
            if load.getName() in visited:
                end = "a loop"
                break
            visited.add(load.getName())
            if load.getMaster().getName().startswith("sg13g2_sdf"):
                length += 1
            q = load.findITerm("Q")
            net = q.getNet() if q is not None else None
        ok = end == f"scan_out[{index}]"
        report(ok, f"scan chain {index}", f"{length} flip-flops, ends at {end}")
        lengths.append(length)
        covered += length
    report(covered == len(flops), "scan coverage", f"{covered} of {len(flops)} scan flip-flops in chains")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= CHAIN_BALANCE, "scan balance",
               f"{min(lengths)} to {max(lengths)}, spread {spread:.1%} (at most {CHAIN_BALANCE:.0%})")


def check_settings(path):
    if not os.path.isfile(path):
        report(False, "settings", f"{path} is missing")
        return
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    expect = {
        "PLATFORM": lambda v: v == "ihp-sg13g2",
        "DESIGN_NAME": lambda v: v == "pianette",
        "MAX_ROUTING_LAYER": lambda v: v == TOP_SIGNAL_LAYER,
        "NUM_CORES": lambda v: v in ("4", "8"),
        "CORNERS": lambda v: set(v.split()) >= {"slow", "fast"},
        "CTS_CLUSTER_SIZE": lambda v: v.isdigit() and int(v) <= 8,
        "CORE_UTIL_TARGET": lambda v: abs(float(v) - UTILIZATION) < 1e-6,
    }
    for name, test in expect.items():
        value = settings.get(name)
        report(value is not None and test(value), f"setting {name}", f"{value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="ORFS results folder of the run")
    parser.add_argument("--odb", help="placed database, default 3_place.odb in the results")
    parser.add_argument("--synth", help="synthesized database, default 1_synth.odb in the results")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    odb_path = args.odb or os.path.join(args.results, "3_place.odb")
    synth_path = args.synth or os.path.join(args.results, "1_synth.odb")
    block = load(odb_path)
    synth = load(synth_path)
    check_settings(args.config)
    if block is not None and synth is not None:
        dbu = block.getDbUnitsPerMicron()
        check_utilization(block, synth, dbu)
        check_macros(block, dbu)
        check_pins(block)
        check_layers(block, block.getDataBase().getTech())
        check_scan(block)
    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    sys.exit(1 if failures else 0)


main()
