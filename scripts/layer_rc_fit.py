"""Fit the flow's per-layer wire RC to sign-off's extraction of a routed database.

Usage:
    openroad -python -no_init -exit scripts/layer_rc_fit.py ROUTED.odb PARASITICS_DIR OUT.tcl RUN

ROUTED.odb is a routed database, PARASITICS_DIR the ``parasitics`` folder of
``signoff run --only parasitics`` on it (the typical, slow and fast SPEF), and
RUN the run that made them, written into the header of OUT.tcl.

For each signal net with a routed wire, the routed length on each of Metal2 to
Metal5 and the number of cuts on each via layer are taken from the database.
The net's capacitance in the typical SPEF is fitted, by least squares without
an intercept, as a sum of a capacitance per micron of each layer (sign-off
writes pin capacitance into no SPEF). The net's resistance (the sum of its
resistors) less the via cuts at sign-off's resistance per cut is fitted in the
same way as a resistance per micron of each layer. The slow and fast SPEF
carry the same resistors and the typical capacitance scaled by their C_UNIT,
and OUT.tcl scales the capacitance of its slow and fast corners by those
factors. Length-weighted averages over the signal and the clock nets give the
per-micron values that the placer's Steiner estimates use (set_wire_rc).

The fit fails, and writes nothing, when a layer's value comes out zero or
negative, when fewer than 1,000 nets take part, or when the fitted total
capacitance of the nets over one millimetre is more than 5% from the SPEF's.
"""

import collections
import math
import os
import re
import sys
from pathlib import Path

import numpy as np
import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0}  # sign-off's ohms per cut
MIN_LENGTH_UM = 50.0
LONG_UM = 1000.0


def fail(message):
    print(f"layer_rc_fit: FAIL {message}")
    sys.exit(1)


def via_cuts(via):
    """Cut layer name and number of cuts of a tech or block via."""
    layer, cuts = None, 0
    for box in via.getBoxes():
        tech_layer = box.getTechLayer()
        if tech_layer is not None and tech_layer.getType() == "CUT":
            layer = tech_layer.getName()
            cuts += 1
    return layer, max(cuts, 1)


def net_geometry(net, dbu):
    """Routed length per routing layer (um) and via cuts per cut layer."""
    lengths = collections.defaultdict(float)
    cuts = collections.defaultdict(int)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last, layer = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths, cuts
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            cut, count = via_cuts(via)
            if cut:
                cuts[cut] += count
            layer = via.getTopLayer().getName()
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            cut, count = via_cuts(via)
            if cut:
                cuts[cut] += count
            layer = via.getTopLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None and layer is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = (point[0], point[1])


def read_spef(path):
    """C_UNIT in pF, and per net its total capacitance (pF) and summed resistance (ohm)."""
    names, caps, res = {}, {}, collections.defaultdict(float)
    c_unit, r_unit, section, net = None, None, None, None
    units = {"PF": 1.0, "FF": 1e-3}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_unit = float(parts[1]) * units[parts[2].upper()]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_unit = float(parts[1]) * {"OHM": 1.0, "KOHM": 1e3}[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = parts[1]
                caps[net] = float(parts[2]) * c_unit
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map":
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                        continue
                section = None if section != "map" else section
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    res[net] += float(parts[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    return c_unit, {names.get(k, k): (c, res.get(k, 0.0)) for k, c in caps.items()}


def spef_in(folder, prefix):
    found = sorted(Path(folder).glob(f"{prefix}*.spef"))
    if len(found) != 1:
        fail(f"{folder}: expected one {prefix}*.spef, found {len(found)}")
    return found[0]


def main():
    if len(sys.argv) != 5:
        fail("usage: layer_rc_fit.py ROUTED.odb PARASITICS_DIR OUT.tcl RUN")
    odb_path, folder, out, run = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    typ_unit, typ = read_spef(spef_in(folder, "typ"))
    slow_unit, _ = read_spef(spef_in(folder, "slow"))
    fast_unit, _ = read_spef(spef_in(folder, "fast"))

    rows = []
    totals = {"signal": collections.defaultdict(float), "clock": collections.defaultdict(float)}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths, cuts = net_geometry(net, dbu)
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        for layer in LAYERS:
            totals[kind][layer] += lengths.get(layer, 0.0)
        if kind == "clock":
            continue
        name = net.getName()
        if name not in typ:
            continue
        if sum(lengths.get(layer, 0.0) for layer in LAYERS) < MIN_LENGTH_UM:
            continue
        cap, res = typ[name]
        via_ohms = sum(CUTS.get(cut, 0.0) * count for cut, count in cuts.items())
        rows.append(([lengths.get(layer, 0.0) for layer in LAYERS], cap / typ_unit, res - via_ohms))
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets of at least {MIN_LENGTH_UM:.0f} um matched the SPEF")

    a = np.array([row[0] for row in rows])
    c = np.array([row[1] for row in rows])
    r = np.array([row[2] for row in rows])
    c_fit = np.linalg.lstsq(a, c, rcond=None)[0]
    r_fit = np.linalg.lstsq(a, r, rcond=None)[0]
    for layer, c_um, r_um in zip(LAYERS, c_fit, r_fit):
        if not (c_um > 0 and r_um > 0) or math.isnan(c_um) or math.isnan(r_um):
            fail(f"{layer}: fitted {c_um:.4g} pF/um, {r_um:.4g} ohm/um")
    predicted = a @ c_fit
    long_nets = a.sum(axis=1) >= LONG_UM
    long_ratio = predicted[long_nets].sum() / c[long_nets].sum()
    if abs(long_ratio - 1.0) > 0.05:
        fail(f"fitted capacitance of nets over {LONG_UM:.0f} um is {long_ratio:.3f} of the SPEF's")
    ratios = predicted[long_nets] / c[long_nets]

    # The platform's values on the same nets, for the header
    platform = {}
    setrc = Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/setRC.tcl").read_text()
    for layer, res_kohm, cap_pf in re.findall(
            r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", setrc):
        platform[layer] = (float(res_kohm) * 1e3, float(cap_pf))
    if any(layer not in platform for layer in LAYERS):
        fail("cannot read the platform's layer RC")
    platform_c = a @ np.array([platform[layer][1] for layer in LAYERS])
    platform_long = platform_c[long_nets].sum() / c[long_nets].sum()
    platform_all = platform_c.sum() / c.sum()

    def average(kind, values):
        total = sum(totals[kind].values())
        return sum(values[i] * totals[kind][layer] for i, layer in enumerate(LAYERS)) / total

    scales = {"slow": slow_unit / typ_unit, "fast": fast_unit / typ_unit}
    lines = [
        "# Per-layer wire RC for the flow's parasitic estimates (LAYER_PARASITICS_FILE)",
        "# Generated by scripts/layer_rc_fit.py; do not edit by hand.",
        f"# Fitted to sign-off's extraction of run {run}'s routed database: {len(rows):,} signal nets",
        f"# of at least {MIN_LENGTH_UM:.0f} um. Nets over {LONG_UM / 1000:.0f} mm ({int(long_nets.sum()):,}): fitted capacitance",
        f"# {long_ratio:.3f} of the SPEF's in total, each net between {np.percentile(ratios, 10):.2f} and"
        f" {np.percentile(ratios, 90):.2f} (10th to 90th percentile).",
        f"# The platform's layer RC gives these nets {platform_all:.2f} of the SPEF's typical capacitance,",
        f"# those over {LONG_UM / 1000:.0f} mm {platform_long:.2f}, and its vias 2 ohms a cut.",
        "# Resistance: per micron of wire, with sign-off's 20 ohms a cut on Via1 to Via4.",
        f"# The slow and fast corners scale the capacitance by {scales['slow']:.2f} and {scales['fast']:.2f}, as",
        "# sign-off's SPEF of those corners do; a session with other corners takes the slow values.",
        "# Units: kohm and pF per micron, kohm a cut.",
        "",
        "proc pianette_layer_rc {corner_args c_scale} {",
        "  # Metal1 carries only pin access: the platform's values",
        "  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10",
    ]
    for layer, c_um, r_um in zip(LAYERS, c_fit, r_fit):
        lines.append(f"  set_layer_rc {{*}}$corner_args -layer {layer} -resistance {r_um / 1e3:.5e}"
                     f" -capacitance [expr {{{c_um:.5e} * $c_scale}}]")
    for kind, flag in (("signal", "-signal"), ("clock", "-clock")):
        lines.append(f"  set_wire_rc {{*}}$corner_args {flag} -resistance {average(kind, r_fit) / 1e3:.5e}"
                     f" -capacitance [expr {{{average(kind, c_fit):.5e} * $c_scale}}]")
    for cut, ohms in CUTS.items():
        lines.append(f"  set_layer_rc {{*}}$corner_args -via {cut} -resistance {ohms / 1e3:.1e}")
    lines += [
        "  # Top vias carry no signal: the platform's values",
        "  set_layer_rc {*}$corner_args -via TopVia1 -resistance 0.4E-3",
        "  set_layer_rc {*}$corner_args -via TopVia2 -resistance 0.22E-3",
        "}",
        "",
        f"pianette_layer_rc {{}} {scales['slow']:.4f}",
    ]
    for corner in ("slow", "fast"):
        lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{ pianette_layer_rc {{-corner {corner}}}"
                     f" {scales[corner]:.4f} }}")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))
    for layer, c_um, r_um in zip(LAYERS, c_fit, r_fit):
        print(f"layer_rc_fit: {layer}: {c_um * 1e3:.4f} fF/um typical, {r_um:.3f} ohm/um,"
              f" routed {totals['signal'][layer] / 1e3:.0f} mm signal, {totals['clock'][layer] / 1e3:.1f} mm clock")
    print(f"layer_rc_fit: wrote {out}")


main()
