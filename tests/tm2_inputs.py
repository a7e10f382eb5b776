#!/usr/bin/env python3
"""Writes two small GDS files for the TopMetal2 spacing check: one that breaks
TM2.bR (10 um lines 4 um apart over 100 um) and one that keeps it (6 um apart)."""

import os
import sys

import klayout.db as db


def write(path, gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0, 0, 10, 100))
    top.shapes(metal).insert(db.DBox(10 + gap_um, 0, 20 + gap_um, 100))
    # a narrow pair closer than 5 um is legal and must not be reported
    top.shapes(metal).insert(db.DBox(100, 0, 102, 100))
    top.shapes(metal).insert(db.DBox(104, 0, 106, 100))
    layout.write(path)


folder = sys.argv[1] if len(sys.argv) > 1 else "build/tests"
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "tm2_bad.gds"), 4.0)
write(os.path.join(folder, "tm2_good.gds"), 6.0)
