"""Generates the test layouts of the GDS antenna check (scripts/antenna/check_antenna_gds.sh).

Writes two GDS files into the folder given, from nothing but the kit's layer numbers:

  antenna_bad.gds   cell antenna_bad, two gates over the limit:
                    plate_m1  a gate whose Metal1 plate is 310 times its area, with no diode
                    late_m2   a gate whose Metal2 plate is 310 times its area, with a diode
                              that only Metal3 joins: the kit's own deck counts that diode,
                              the strict reading does not, so it must fail at Metal2
  antenna_good.gds  cell antenna_good, the gate of plate_m1 with a diode on its Metal1 plate
  antenna_none.gds  cell antenna_none, a Metal1 plate alone: no gate is read, and the check
                    must fail rather than pass a layout it could not judge

Run: python3 tests/cases/antenna_gds/generate.py OUT_DIR (needs the klayout module).
"""

import sys
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
    "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout, x, y):
    """An n-transistor gate of 0.13 x 1.0 um (0.13 um2) at (x, y), its poly contacted on
    Metal1 at (x + 1.2, y + 1.8) to (x + 1.6, y + 2.2)."""
    box(cell, layout, "Activ", x, y, x + 2.0, y + 1.0)
    box(cell, layout, "GatPoly", x + 0.935, y - 0.3, x + 1.065, y + 1.5)
    box(cell, layout, "GatPoly", x + 0.935, y + 1.5, x + 1.7, y + 2.3)
    box(cell, layout, "Cont", x + 1.32, y + 1.92, x + 1.48, y + 2.08)
    box(cell, layout, "Metal1", x + 1.2, y + 1.8, x + 1.6, y + 2.2)


def diode(cell, layout, x, y):
    """A 1 um2 n-diffusion diode at (x, y), contacted on Metal1 over its whole area."""
    box(cell, layout, "Activ", x, y, x + 1.0, y + 1.0)
    box(cell, layout, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, "Metal1", x, y, x + 1.0, y + 1.0)


def plate_m1(cell, layout, x, y, with_diode):
    gate(cell, layout, x, y)
    # Metal1 plate of 40.3 um2 joined to the gate's contact: ratio 310
    box(cell, layout, "Metal1", x + 1.2, y + 2.2, x + 41.5, y + 3.2)
    if with_diode:
        diode(cell, layout, x + 40.0, y + 3.2)
        box(cell, layout, "Metal1", x + 40.0, y + 3.0, x + 41.0, y + 3.4)


def late_m2(cell, layout, x, y):
    gate(cell, layout, x, y)
    # Via1 up to a Metal2 plate of 40.3 um2: ratio 310 at Metal2
    box(cell, layout, "Via1", x + 1.31, y + 1.91, x + 1.49, y + 2.09)
    box(cell, layout, "Metal2", x + 1.2, y + 1.8, x + 41.5, y + 2.8)
    # The diode 60 um away, on Metal1 and Metal2 of its own, joined to the plate by Metal3 only
    dx = x + 60.0
    diode(cell, layout, dx, y)
    box(cell, layout, "Via1", dx + 0.41, y + 0.41, dx + 0.59, y + 0.59)
    box(cell, layout, "Metal2", dx, y, dx + 1.0, y + 1.0)
    box(cell, layout, "Via2", dx + 0.41, y + 0.41, dx + 0.59, y + 0.59)
    box(cell, layout, "Via2", x + 41.0, y + 2.2, x + 41.2, y + 2.4)
    box(cell, layout, "Metal3", x + 40.8, y + 0.3, dx + 1.0, y + 2.6)


def write(path, name, parts):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    for part in parts:
        part(top, layout)
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "antenna_bad.gds", "antenna_bad", [
        lambda c, l: plate_m1(c, l, 0.0, 0.0, with_diode=False),
        lambda c, l: late_m2(c, l, 0.0, 20.0),
    ])
    write(out / "antenna_good.gds", "antenna_good", [
        lambda c, l: plate_m1(c, l, 0.0, 0.0, with_diode=True),
    ])
    write(out / "antenna_none.gds", "antenna_none", [
        lambda c, l: box(c, l, "Metal1", 0.0, 0.0, 40.0, 1.0),
    ])


if __name__ == "__main__":
    main()
