#!/usr/bin/env python3
# =============================================================================
# pin_table.py : signal pins of the final DEF by edge and interface
# =============================================================================
"""Print the block's signal pins as an RST table: edge, interface, pin count,
layer and the stretch of the edge that they take. Exits 1 on a pin that lies
on no die edge, or on a DEF without pins."""

import re
import sys
from collections import defaultdict

INTERFACES = ["s_desc_", "comp0_", "comp1_", "m_cmd0_", "m_cmd1_", "ring_clk",
              "ring_rst_n", "ring_in", "ring_out", "scan_en", "scan_in",
              "scan_out", "test_mode", "clk", "rst_n"]
EDGES = ["north", "west", "east", "south"]


def fail(message):
    print(f"pin table: {message}")
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        fail(f"no die area, units or pins in {path}")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) / dbu for v in die.groups())
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (layer and place):
            fail(f"pin {name.group(1)} has no layer or place")
        if place.group(3) != "N":
            fail(f"pin {name.group(1)} is turned {place.group(3)}")
        px, py = int(place.group(1)), int(place.group(2))
        lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
        left, bottom, right, top = ((px + lx) / dbu, (py + ly) / dbu, (px + ux) / dbu, (py + uy) / dbu)
        x, y = (left + right) / 2, (bottom + top) / 2
        if abs(top - y1) < 1e-3:
            edge, at = "north", x
        elif abs(bottom - y0) < 1e-3:
            edge, at = "south", x
        elif abs(left - x0) < 1e-3:
            edge, at = "west", y
        elif abs(right - x1) < 1e-3:
            edge, at = "east", y
        else:
            fail(f"pin {name.group(1)} at ({x}, {y}) is on no die edge")
        pins.append((name.group(1), edge, layer.group(1), at))
    if not pins:
        fail("no signal pins")
    return pins, (x1 - x0, y1 - y0)


def interface_of(name):
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix.rstrip("_")
    fail(f"pin {name} belongs to no interface")


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py FINAL.def")
    pins, (width, height) = read_pins(sys.argv[1])
    groups = defaultdict(list)
    for name, edge, layer, at in pins:
        groups[(edge, interface_of(name), layer)].append(at)

    rows = []
    for (edge, interface, layer), places in groups.items():
        rows.append((EDGES.index(edge), min(places), edge, interface, layer,
                     len(places), max(places)))
    rows.sort()
    print(f"Die {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print()
    line = "=======  ============  =====  =====  ======================"
    print(line)
    print("Edge     Interface     Layer  Pins   Stretch (um)")
    print(line)
    for _, low, edge, interface, layer, count, high in rows:
        print(f"{edge:<7}  {interface:<12}  {layer:<5}  {count:<5}  {low:.3f} to {high:.3f}")
    print(line)


if __name__ == "__main__":
    main()
