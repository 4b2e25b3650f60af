#!/usr/bin/env python3
# =============================================================================
# picture.py : DIVOT-CXS final layout, cells coloured by unit
# =============================================================================

import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- colours
UNITS = [
    ("intake",     0x1F77B4),
    ("scoreboard", 0x9467BD),
    ("bank 0",     0xD62728),
    ("bank 1",     0xFF9F1C),
    ("bank 2",     0x2CA02C),
    ("bank 3",     0x17BECF),
    ("bank 4",     0xB5A800),
    ("bank 5",     0xE377C2),
    ("bank 6",     0x98DF8A),
    ("bank 7",     0xC5B0D5),
    ("crossbar",   0x8C564B),
    ("egress",     0x3B3EAC),
    ("ring node",  0x00A087),
    ("registers",  0xF0027F),
    ("top level",  0x606060),
]
PHYSICAL = [
    ("clock tree", 0xA8A8A8),
    ("hold",       0xC4C4C4),
    ("tap / fill", 0xEBEBEB),
]
MACRO_FILL  = 0xDDE3EA
MACRO_FRAME = 0x202020
TEXT_COLOR  = 0x101010
BACKGROUND  = "#ffffff"

TOP_INSTANCES = {
    "u_intake":     "intake",
    "u_scoreboard": "scoreboard",
    "u_crossbar":   "crossbar",
    "u_egress":     "egress",
    "u_ring_node":  "ring node",
    "u_ring_reset": "ring node",
    "u_registers":  "registers",
    "u_core_reset": "top level",
}

# Scan and clock pins cross every unit, so they give no hint of one
IGNORED_PINS = {"CLK", "SI", "SE"}
MAX_FANOUT   = 400

# Cells are smaller than a pixel, so each unit is widened a little to read
# as one area rather than as a speckle of single cells.
BLOOM_X = 200
BLOOM_Y = 70

WIDTH_PX   = 1400
MARGIN_UM  = 3.0
LEGEND_TEXT_UM = 3.2


# ---------------------------------------------------------------- LEF masters
def read_masters(paths):
    sizes = {}
    blocks = set()
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


# ---------------------------------------------------------------- DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = []
    nets = []
    design = "design"
    die = None
    units = 1000.0
    section = None
    statement = ""
    net = None

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    die = [n / units for n in numbers[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(fields))
                if place:
                    components.append((unescape(fields[1]), fields[2],
                                       int(place.group(2)) / units, int(place.group(3)) / units,
                                       place.group(4)))

            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is None:
                    continue
                head = line.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        net.append((unescape(instance), pin))
                if "+" in line or ";" in line:
                    net = None

    return design, die, components, nets


# ---------------------------------------------------------------- units
def physical_class(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or name.startswith(("TAP_", "PHY_EDGE_", "FILLER")):
        return "tap / fill"
    if re.match(r"(clkbuf|clkload|clknet|cts_|ctsbuf|clk_buf)", name):
        return "clock tree"
    if re.match(r"hold", name):
        return "hold"
    return None


def named_unit(name):
    bank = re.match(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    return TOP_INSTANCES.get(re.split(r"[./]", name, 1)[0])


def assign_units(cells, nets):
    unit = {}
    for name, kind in cells.items():
        if kind == "logic":
            named = named_unit(name)
            if named:
                unit[name] = named

    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [instance for instance, pin in net
                   if pin not in IGNORED_PINS and cells.get(instance) == "logic"]
        if 1 < len(members) <= MAX_FANOUT:
            for instance in members:
                neighbours[instance].append(members)

    # Cells without a hierarchical name (gates, buffers) take the unit that
    # most of their neighbours through signal nets already have.
    pending = [name for name, kind in cells.items() if kind == "logic" and name not in unit]
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter()
            for members in neighbours[name]:
                for other in members:
                    if other in unit:
                        votes[unit[other]] += 1.0 / len(members)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending = [name for name in pending if name not in found]

    for name in pending:
        unit[name] = "top level"
    return unit, len(pending)


# ---------------------------------------------------------------- macro labels
def macro_label(name):
    memory = re.match(r"g_bank\[(\d+)\]\.u_bank\.u_ram_(\w+?)\.", name)
    if memory:
        return f"bank{memory.group(1)} {memory.group(2)}"
    regfile = re.search(r"\[(\d+)\][^\[]*u_regfile", name)
    if regfile:
        return f"regfile {regfile.group(1)}"
    parts = [re.sub(r"^[ug]_", "", part) for part in re.split(r"[./]", name) if part != "u_macro"]
    return " ".join(parts[-2:])


def cell_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def outline(box, width, layout_dbu):
    return db.Region(box.to_itype(layout_dbu)) - db.Region(box.enlarged(-width, -width).to_itype(layout_dbu))


def text_region(text, height, layout_dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, layout_dbu, height / generator.dheight(), False, 0.02 * height)


def fit_label(text, box, layout_dbu):
    upright = box.height() > box.width()
    along = box.height() if upright else box.width()
    across = box.width() if upright else box.height()
    probe = text_region(text, 1.0, layout_dbu).bbox()
    ratio = probe.width() / max(probe.height(), 1)
    height = min(0.5 * across, 0.88 * along / ratio, 6.0)
    region = text_region(text, height, layout_dbu)
    if upright:
        region.transform(db.Trans(db.Trans.R90))
    bbox = region.bbox()
    centre = box.center()
    shift = db.Vector(round(centre.x / layout_dbu) - bbox.center().x,
                      round(centre.y / layout_dbu) - bbox.center().y)
    region.move(shift)
    return region


# ---------------------------------------------------------------- picture
def main():
    lefs = []
    for variable in ("CELL_LEFS", "MACRO_LEFS"):
        lefs += os.environ[variable].split()
    sizes, blocks = read_masters(lefs)
    design, die, components, nets = read_def(os.environ["PICTURE_DEF"])
    design = os.environ.get("PICTURE_NAME") or design
    if die is None or not components:
        raise SystemExit("picture: no die area or no components in the DEF")

    cells = {}
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        if master in blocks:
            macros.append((name, cell_box(x, y, *sizes[master], orient)))
            continue
        cells[name] = physical_class(name, master) or "logic"

    unit, orphans = assign_units(cells, nets)
    counts = collections.Counter(unit.values())
    counts.update(kind for kind in cells.values() if kind != "logic")
    print(f"picture: {len(cells)} cells, {len(macros)} macros, {orphans} cells with no unit")
    for label, count in sorted(counts.items()):
        print(f"picture: {label:12s} {count}")

    # One layer per colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = dict(UNITS + PHYSICAL)
    layer_of = {label: layout.layer(index + 1, 0) for index, label in enumerate(colours)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    frame_layer = layout.layer(102, 0)

    regions = collections.defaultdict(db.Region)
    for name, master, x, y, orient in components:
        kind = cells.get(name)
        if kind is None:
            continue
        label = unit[name] if kind == "logic" else kind
        regions[label].insert(cell_box(x, y, *sizes[master], orient).to_itype(layout.dbu))
    for label, region in regions.items():
        top.shapes(layer_of[label]).insert(region.sized(BLOOM_X, BLOOM_Y).merged())

    die_box = db.DBox(*die)
    top.shapes(frame_layer).insert(outline(die_box, 0.3, layout.dbu))

    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        top.shapes(text_layer).insert(fit_label(macro_label(name), box, layout.dbu))

    # Legend under the die
    swatch = LEGEND_TEXT_UM
    x = die_box.left
    y = die_box.bottom - 2 * MARGIN_UM - swatch
    entries = [(label, layer_of[label]) for label in colours if counts[label]] + [("macro", macro_layer)]
    for label, layer in entries:
        text = text_region(label, LEGEND_TEXT_UM, layout.dbu)
        width = swatch * 1.4 + text.bbox().width() * layout.dbu + 4.0
        if x + width > die_box.right:
            x = die_box.left
            y -= swatch * 1.8
        box = db.DBox(x, y, x + swatch, y + swatch)
        top.shapes(layer).insert(box)
        top.shapes(frame_layer).insert(outline(box, 0.2, layout.dbu))
        text.move(db.Vector(round((x + swatch * 1.4) / layout.dbu), round(y / layout.dbu)))
        top.shapes(text_layer).insert(text)
        x += width

    title = text_region(f"{design}, die {die_box.width():.2f} x {die_box.height():.2f} um", LEGEND_TEXT_UM, layout.dbu)
    title.move(db.Vector(round(die_box.right / layout.dbu) - title.bbox().right, round(y / layout.dbu)))
    if title.bbox().left * layout.dbu < x:
        title.move(db.Vector(0, -round(swatch * 1.8 / layout.dbu)))
    top.shapes(text_layer).insert(title)

    # Drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer_of[label], colours[label], colours[label], 0) for label in reversed(colours)]
    styles += [(macro_layer, MACRO_FILL, MACRO_FRAME, 2), (frame_layer, MACRO_FRAME, MACRO_FRAME, 0),
               (text_layer, TEXT_COLOR, TEXT_COLOR, 0)]
    for layer, fill, frame, width in styles:
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")

    frame = top.dbbox().enlarged(MARGIN_UM, MARGIN_UM)
    height_px = round(WIDTH_PX * frame.height() / frame.width())
    view.save_image_with_options(os.environ["PICTURE_PNG"], WIDTH_PX, height_px, 0, 1, 0, frame, False)


if __name__ == "__main__":
    main()
