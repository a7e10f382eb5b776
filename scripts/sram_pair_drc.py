#!/usr/bin/env python3
"""KLayout DRC of two back-to-back 256x64 SRAMs against one macro alone."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
THREADS = 4


def fail(message):
    print(f"SRAM pair: verdict FAIL, {message}")
    sys.exit(2)


def kit_paths():
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    drc = kit / "libs.tech/klayout/tech/drc"
    paths = {
        "gds": kit / f"libs.ref/sg13g2_sram/gds/{MACRO}.gds",
        "lef": kit / f"libs.ref/sg13g2_sram/lef/{MACRO}.lef",
        "main": drc / "ihp-sg13g2.drc",
        "extra": drc / "rule_decks/sg13g2_maximal.drc",
        "rules_default": drc / "rule_decks/sg13g2_tech_default.json",
        "rules": kit / "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
    }
    for name, path in paths.items():
        if not path.is_file():
            fail(f"cannot find the kit's {name} file {path}")
    return paths


def lef_size(lef):
    match = re.search(rf"MACRO\s+{MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S)
    if not match:
        fail(f"no SIZE for {MACRO} in {lef}")
    return float(match.group(1)), float(match.group(2))


def build_layout(gds, top_name, placements, target):
    """Write a layout whose top cell holds the kit macro at each (mirrored, y) placement."""
    layout = kdb.Layout()
    layout.read(str(gds))
    macro = layout.cell(MACRO)
    if macro is None:
        fail(f"{gds} holds no cell {MACRO}")
    top = layout.create_cell(top_name)
    for mirrored, y in placements:
        # The shift is in um and applies after the mirror about the x axis.
        shift = kdb.DCplxTrans(1.0, 0.0, mirrored, 0.0, y)
        top.insert(kdb.DCellInstArray(macro.cell_index(), shift))
    layout.write(str(target))
    return target


def run_deck(paths, deck, table, gds, top_name, report, log):
    command = [
        "klayout", "-b", "-r", str(paths[deck]),
        "-rd", f"input={gds}",
        "-rd", f"topcell={top_name}",
        "-rd", f"report={report}",
        "-rd", f"log={log}",
        "-rd", f"threads={THREADS}",
        "-rd", "run_mode=deep",
        "-rd", f"tables={table}",
        "-rd", f"drc_json={paths['rules']}",
        "-rd", f"drc_json_default={paths['rules_default']}",
    ]
    report.unlink(missing_ok=True)
    with open(log.with_suffix(".out"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        fail(f"KLayout {deck} deck failed on {gds.name} (status {status}), see {log.with_suffix('.out')}")


def count_by_rule(report):
    database = krdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        fail(f"cannot read {report}: {error}")
    counts = Counter()

    def walk(category, prefix):
        name = prefix + category.name()
        if category.num_items():
            counts[name] += category.num_items()
        for sub in category.each_sub_category():
            walk(sub, name + ".")

    for category in database.each_category():
        walk(category, "")
    # Sub-category items are also counted in their parent, so keep the leaves only.
    return Counter({name: count for name, count in counts.items()
                    if not any(other.startswith(name + ".") for other in counts)})


def check(paths, top_name, gds, out, decks):
    counts = Counter()
    for deck, table in decks:
        stem = f"{gds.stem}_{deck}"
        run_deck(paths, deck, table, gds, top_name, out / f"{stem}.lyrdb", out / f"{stem}.log")
        counts += count_by_rule(out / f"{stem}.lyrdb")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gap", type=float, default=1.8, help="space between the non-pin edges, um")
    parser.add_argument("--out", type=Path, default=Path("build/drc"))
    parser.add_argument("--extra-rules", action="store_true",
                        help="also run the kit's extra rule set, about four times slower")
    args = parser.parse_args()

    paths = kit_paths()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    width, height = lef_size(paths["lef"])
    gap_nm = round(args.gap * 1000)
    if gap_nm < 0 or gap_nm % 5:
        fail(f"gap {args.gap} um is negative or off the 5 nm grid")
    decks = [("main", "main")]
    if args.extra_rules:
        decks.append(("extra", "sg13g2_maximal"))
    rule_sets = " and ".join({"main": "main rule set", "extra": "extra rule set"}[deck] for deck, _ in decks)
    started = time.monotonic()

    # Layouts
    # The R0 macro has its pins on the south edge, so the MX macro stands on
    # its north edge at the gap, as in the floorplan's back-to-back pairs.
    single = build_layout(paths["gds"], "sram_single", [(False, 0.0)], out / "sram_single.gds")
    pair_name = f"sram_pair_{gap_nm}nm"
    mx_y = height + gap_nm / 1000 + height
    pair = build_layout(paths["gds"], "sram_pair", [(False, 0.0), (True, mx_y)], out / f"{pair_name}.gds")
    print(f"SRAM pair: {MACRO} {width} x {height} um, back to back at {gap_nm / 1000:.3f} um, "
          f"kit DRC {rule_sets}, deep mode, {THREADS} threads, no density or antenna deck")

    # DRC
    single_counts = check(paths, "sram_single", single, out, decks)
    pair_counts = check(paths, "sram_pair", pair, out, decks)
    elapsed = time.monotonic() - started

    # Violations the pairing adds
    # Each macro brings its own violations, so the pair is held to twice the
    # single count, rule by rule.
    rules = sorted(set(single_counts) | set(pair_counts))
    added = {rule: pair_counts[rule] - 2 * single_counts[rule] for rule in rules}
    print(f"SRAM pair: {'rule':<32} {'single':>8} {'pair':>8} {'added':>8}")
    for rule in rules:
        print(f"SRAM pair: {rule:<32} {single_counts[rule]:>8} {pair_counts[rule]:>8} {added[rule]:>+8}")
    print(f"SRAM pair: totals {sum(single_counts.values())} single, {sum(pair_counts.values())} pair, "
          f"run time {elapsed:.0f} s")

    new = {rule: count for rule, count in added.items() if count > 0}
    if new:
        listed = ", ".join(f"{rule} {count}" for rule, count in new.items())
        print(f"SRAM pair: verdict FAIL, the pair at {gap_nm / 1000:.3f} um adds {sum(new.values())} violations: {listed}")
        return 1
    print(f"SRAM pair: verdict pass, the pair at {gap_nm / 1000:.3f} um adds no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
