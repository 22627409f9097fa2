# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN = 20


def fail(text):
    print(f"tm2_spacing: {text}", flush=True)
    print("TM2 SPACING FAIL", flush=True)
    sys.exit(1)


def progress(text):
    print(f"tm2_spacing: {text}", flush=True)


def drawing_layer(layer_map):
    """Find the GDS layer and datatype of TopMetal2 drawing in the kit's layer map."""
    if not os.path.isfile(layer_map):
        fail(f"missing layer map {layer_map}")
    found = []
    with open(layer_map) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] != "TopMetal2":
                continue
            if len(fields) != 4:
                fail(f"cannot read line {number} of {layer_map}: {line.strip()}")
            if "NET" in fields[1].split(","):
                found.append((int(fields[2]), int(fields[3])))
    if len(found) != 1:
        fail(f"{layer_map} gives {len(found)} TopMetal2 drawing layers, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Check TopMetal2 spacing beside wide lines in a GDS.")
    parser.add_argument("gds", help="layout to check, with every block merged in")
    parser.add_argument("--top", help="top cell, by default the layout's only top cell")
    parser.add_argument("--expect-shapes", action="store_true",
                        help="fail when the layout holds no TopMetal2, as a top level with its grid must")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--layer-map", default=os.path.join(
        pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    arguments = parser.parse_args()

    # Read the layer and the layout
    layer, datatype = drawing_layer(arguments.layer_map)
    progress(f"TopMetal2 drawing is {layer}/{datatype} in {arguments.layer_map}")
    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        fail(f"missing layout {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        cell = layout.cell(arguments.top)
        if cell is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        cell = tops[0]
    progress(f"read {arguments.gds}, top cell {cell.name}, {layout.cells()} cells")

    # Collect TopMetal2 through the whole hierarchy
    index = layout.find_layer(layer, datatype)
    if index is None:
        metal = db.Region()
    else:
        metal = db.Region(cell.begin_shapes_rec(index))
        metal.merge()
    if metal.is_empty():
        if arguments.expect_shapes:
            fail(f"{cell.name} holds no TopMetal2")
        progress(f"{cell.name} holds no TopMetal2, so no line can break the rule")
        print("TM2 SPACING PASS", flush=True)
        return
    scale = layout.dbu
    progress(f"{metal.count()} merged TopMetal2 shapes, {metal.area() * scale * scale:,.0f} um2")

    # Keep the parts of lines that are wider than the limit
    half = round(WIDE_UM / 2 / scale)
    wide = metal.sized(-half).sized(half) & metal
    progress(f"{wide.count()} shapes wider than {WIDE_UM:g} um")

    # Find neighbours closer than the space over a longer run
    # Shielding is off because the wide parts lie on the very lines that they are measured against, and
    # their shared edges would hide every neighbour. Two wide lines give a pair each way, so pairs are counted once.
    run = round(RUN_UM / scale) + 1
    pairs = wide.separation_check(metal, round(SPACE_UM / scale), False, db.Metrics.Euclidian,
                                  None, run, None, False)
    places = {}
    for pair in pairs.each():
        ends = [tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second)]
        places.setdefault(tuple(sorted(ends)), pair)
    count = len(places)
    progress(f"{count} places closer than {SPACE_UM:g} um beside a wide line over more than {RUN_UM:g} um")
    for number, pair in enumerate(places.values()):
        if number == SHOWN:
            break
        box = pair.bbox()
        gap = pair.distance() * scale
        print(f"  {gap:.3f} um apart, ({box.left * scale:.2f}, {box.bottom * scale:.2f}) to "
              f"({box.right * scale:.2f}, {box.top * scale:.2f})", flush=True)
    if count:
        fail(f"{count} violations in {cell.name}")
    print("TM2 SPACING PASS", flush=True)


if __name__ == "__main__":
    main()
