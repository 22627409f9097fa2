# Floorplan and flow settings check

import argparse
import fnmatch
import os
import subprocess
import sys

import odb

LANE_UTILIZATION_TOLERANCE = 2.0
LANE_CHANNEL_MAX_UM = 30.0
TREE_SINKS = 64
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_LAYER = {"lane": "TopMetal1", "top": "TopMetal2"}
SRAM_ORIENTATIONS = ("R0", "MX")
LANE_ORIENTATIONS = {("west", "north"): "R0", ("east", "north"): "MY",
                     ("west", "south"): "MX", ("east", "south"): "R180"}
TOP_PIN_SIDES = {
    "west": ["s_axi_*", "imu_*", "msk_*", "clk*", "rst_n", "test_mode", "scan*"],
    "east": ["bp_*", "field_start"],
}
FACING_DEPTH_UM = 20.0
CHECKS = ("utilization", "macros", "pins", "supply")
SETTINGS = ["DESIGN_NAME", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
LANE_SETTINGS = ["LANE_UTILIZATION", "LANE_TREE_GROWTH"]


class Report:
    def __init__(self):
        self.failures = 0

    def ok(self, text):
        print(f"  ok    {text}", flush=True)

    def fail(self, text):
        print(f"  FAIL  {text}", flush=True)
        self.failures += 1

    def step(self, text):
        print(f"check_floorplan: {text}", flush=True)


def read_settings(level):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan: FLOW_HOME is not set, so the flow's settings cannot be read")
    config = os.path.join("flow", level, "config.mk")
    wanted = SETTINGS + (LANE_SETTINGS if level == "lane" else [])
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"FLOW_HOME={flow_home}"]
    command += [f"print-{name}" for name in wanted]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: reading {config} failed:\n{result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in wanted:
            settings[name] = value.strip()
    for name in wanted:
        if not settings.get(name):
            sys.exit(f"check_floorplan: {config} sets no {name}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(
        microns(block, box[0]), microns(block, box[1]), microns(block, box[2]), microns(block, box[3]))


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def block_macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def halo_ring(macro_box, halo, core):
    # The four strips round a macro, clipped to the core
    x1, y1, x2, y2 = macro_box
    strips = [(x1 - halo[0], y1 - halo[1], x2 + halo[0], y1), (x1 - halo[0], y2, x2 + halo[0], y2 + halo[1]),
              (x1 - halo[0], y1, x1, y2), (x2, y1, x2 + halo[0], y2)]
    clipped = []
    for strip in strips:
        box = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    return clipped


def uncovered_rows(block, area, blockages):
    # Parts of placement rows in an area that no hard placement blockage covers
    site_width = None
    gaps = []
    for row in block.getRows():
        row_box = rect(row.getBBox())
        if not overlaps(row_box, area):
            continue
        site_width = row.getSite().getWidth()
        span = (max(row_box[0], area[0]), min(row_box[2], area[2]))
        covering = sorted((b[0], b[2]) for b in blockages if b[1] <= row_box[1] and b[3] >= row_box[3])
        position = span[0]
        for low, high in covering:
            if low > position:
                break
            position = max(position, high)
        if span[1] - position >= site_width:
            gaps.append((position, row_box[1], span[1], row_box[3]))
    return gaps


def pin_edge(block, inst):
    # The macro edge that all signal pins of an instance lie on
    box = rect(inst.getBBox())
    tolerance = 2 * block.getDbUnitsPerMicron()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = rect(iterm.getBBox())
        near = [name for name, distance in (("south", pin[1] - box[1]), ("north", box[3] - pin[3]),
                                            ("west", pin[0] - box[0]), ("east", box[2] - pin[2]))
                if distance <= tolerance]
        edges.add(near[0] if near else "inside")
    return edges


def check_settings(report, settings, level):
    report.step("flow settings")
    if settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP_LAYER:
        report.ok(f"signals route up to {SIGNAL_TOP_LAYER}")
    else:
        report.fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the floorplan asks for {SIGNAL_TOP_LAYER}")
    try:
        halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    except ValueError:
        halo = []
    if len(halo) != 2 or min(halo) <= 0:
        report.fail(f"MACRO_PLACE_HALO is '{settings['MACRO_PLACE_HALO']}', not two keep-out widths above zero")
        halo = [0.0, 0.0]
    else:
        report.ok(f"macro keep-out {halo[0]:g} x {halo[1]:g} um")
    if level == "lane" and float(settings["LANE_UTILIZATION"]) != 52:
        report.fail(f"LANE_UTILIZATION is {settings['LANE_UTILIZATION']}, the floorplan asks for 52")
    elif level == "lane":
        report.ok(f"lane utilization target {settings['LANE_UTILIZATION']}%, tree and repair growth "
                  f"{100 * float(settings['LANE_TREE_GROWTH']):g}%")
    return halo


def has_clock_tree(block):
    # Before the tree the clock port drives the registers' clock pins directly
    clock = block.findBTerm("clk_px")
    if clock is None or clock.getNet() is None:
        sys.exit("check_floorplan: the design has no clk_px port")
    sinks = [iterm for iterm in clock.getNet().getITerms() if iterm.isInputSignal()]
    return len(sinks) <= TREE_SINKS


def check_utilization(report, block, level, settings):
    report.step("utilization")
    core = rect(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0
    macros = 0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        else:
            cells += area
            count += 1
    scale = block.getDbUnitsPerMicron() ** 2
    utilization = 100.0 * (cells + macros) / core_area
    figures = (f"{count} cells of {cells / scale:,.0f} um2, macros {macros / scale:,.0f} um2, "
               f"core {core_area / scale:,.0f} um2: {utilization:.1f}%")
    if level != "lane":
        report.ok(figures + " (no target at this level)")
        return
    target = float(settings["LANE_UTILIZATION"])
    growth = 0.0 if has_clock_tree(block) else float(settings["LANE_TREE_GROWTH"])
    expected = 100.0 * (cells * (1 + growth) + macros) / core_area
    sized_core = (cells * (1 + growth) + macros) / (target / 100.0)
    if growth:
        figures += f", {expected:.1f}% once the tree and its repair add {100 * growth:g}%"
    if abs(expected - target) <= LANE_UTILIZATION_TOLERANCE:
        report.ok(figures + f", within {LANE_UTILIZATION_TOLERANCE:g} points of {target:g}%")
    else:
        report.fail(figures + f", more than {LANE_UTILIZATION_TOLERANCE:g} points from {target:g}%; "
                    f"{target:g}% asks for a core of {sized_core / scale:,.0f} um2")


def check_macros(report, block, halo_um):
    report.step("macros")
    micron = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    core = rect(block.getCoreArea())
    die = rect(block.getDieArea())
    halo = (round(halo_um[0] * micron), round(halo_um[1] * micron))
    macros = block_macros(block)
    if not macros:
        report.fail("no macro in the design")
        return
    hard = [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    boxes = {inst.getName(): rect(inst.getBBox()) for inst in macros}
    cells = [(inst.getName(), rect(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())
             and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = boxes[name]
        orient = inst.getOrient()
        label = f"{name} ({master}, {orient})"

        # Legal placement
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            report.fail(f"{label} is not placed")
            continue
        if not inside(box, core):
            report.fail(f"{label} at {box_text(block, box)} is not inside the core")
        if box[0] % grid or box[1] % grid:
            report.fail(f"{label} lies off the {grid / micron:g} um manufacturing grid")
        for other, other_box in boxes.items():
            if other > name and overlaps(box, other_box):
                report.fail(f"{label} overlaps {other}")

        # Orientation, with the pins facing a logic band inside the core
        edges = pin_edge(block, inst)
        if master == "gpc_lane":
            check_lane_orientation(report, block, inst, die)
        elif orient not in SRAM_ORIENTATIONS:
            report.fail(f"{label} is turned {orient}; SRAMs are placed {' or '.join(SRAM_ORIENTATIONS)}")
        elif len(edges) != 1 or next(iter(edges)) not in ("south", "north"):
            report.fail(f"{label} has its signal pins on {sorted(edges)}, not on one edge facing logic")
        else:
            edge = next(iter(edges))
            depth = halo[1] + round(FACING_DEPTH_UM * micron)
            band = (box[0], box[1] - depth, box[2], box[1]) if edge == "south" else (box[0], box[3], box[2], box[3] + depth)
            blocked = [other for other, other_box in boxes.items() if other != name and overlaps(band, other_box)]
            if not inside(band, core):
                report.fail(f"{label} faces its pins {edge} onto the core's edge")
            elif blocked:
                report.fail(f"{label} faces its pins {edge} onto {blocked[0]}")
            elif not any(overlaps(band, rect(row.getBBox())) for row in block.getRows()):
                report.fail(f"{label} faces its pins {edge} onto no placement rows")
            else:
                report.ok(f"{label} placed, pins facing {edge} onto logic")

        # Keep-out: no free row and no cell in the halo
        for strip in halo_ring(box, halo, core):
            strip = tuple(strip)
            for gap in uncovered_rows(block, strip, hard + [b for n, b in boxes.items() if n != name]):
                report.fail(f"{label} keep-out has free placement rows at {box_text(block, gap)}")
                break
            for cell, cell_box in cells:
                if overlaps(cell_box, strip):
                    report.fail(f"{label} keep-out holds cell {cell} at {box_text(block, cell_box)}")
                    break


def check_lane_channels(report, block):
    micron = block.getDbUnitsPerMicron()
    lanes = [rect(inst.getBBox()) for inst in block_macros(block) if inst.getMaster().getName() == "gpc_lane"]
    for lane in lanes:
        for other in lanes:
            beside = other[0] >= lane[2] and other[1] < lane[3] and lane[1] < other[3]
            if not beside:
                continue
            gap = (other[0] - lane[2]) / micron
            if gap > LANE_CHANNEL_MAX_UM:
                report.fail(f"channel of {gap:g} um between lanes at x = {lane[2] / micron:g} um, "
                            f"more than {LANE_CHANNEL_MAX_UM:g} um")
            else:
                report.ok(f"channel of {gap:g} um between lanes at x = {lane[2] / micron:g} um")


def check_lane_orientation(report, block, inst, die):
    box = rect(inst.getBBox())
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    quadrant = ("west" if (box[0] + box[2]) / 2 < centre_x else "east",
                "south" if (box[1] + box[3]) / 2 < centre_y else "north")
    wanted = LANE_ORIENTATIONS[quadrant]
    if inst.getOrient() == wanted:
        report.ok(f"{inst.getName()} in the {quadrant[1]}-{quadrant[0]} corner is turned {wanted}, pin corner to the centre")
    else:
        report.fail(f"{inst.getName()} in the {quadrant[1]}-{quadrant[0]} corner is turned {inst.getOrient()}, "
                    f"not {wanted}, so its pin corner does not face the die centre")


def pin_side(die, box):
    sides = [name for name, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                        ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def check_pins(report, block, level):
    report.step("pins")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    die = rect(block.getDieArea())
    die_width = die[2] - die[0]
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = [(pin_box.getTechLayer(), rect(pin_box)) for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        if not shapes:
            report.fail(f"pin {name} is not placed")
            continue
        layer, box = shapes[0]
        if layer.getRoutingLevel() > top_level:
            report.fail(f"pin {name} is on {layer.getName()}, above {SIGNAL_TOP_LAYER}")
        side = pin_side(die, box)
        if level == "lane":
            if side != "south":
                report.fail(f"pin {name} is on the {side or 'no single'} edge, not the south edge")
            elif box[0] < die[0] + die_width / 2:
                report.fail(f"pin {name} at x {microns(block, box[0]):.2f} is not in the east half of the south edge")
            else:
                sides[name] = side
        else:
            wanted = [edge for edge, patterns in TOP_PIN_SIDES.items()
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not wanted:
                report.fail(f"pin {name} belongs to no edge of the floorplan")
            elif side != wanted[0]:
                report.fail(f"pin {name} is on the {side or 'no single'} edge, not the {wanted[0]} edge")
            else:
                sides[name] = side
    if level == "lane" and sides:
        xs = [microns(block, rect(pin_box)[0]) for bterm in block.getBTerms() if bterm.getName() in sides
              for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        report.ok(f"{len(sides)} signal pins on the south edge from x {min(xs):.2f} to {max(xs):.2f} "
                  f"of {microns(block, die_width):.2f}")
    elif sides:
        counts = {edge: list(sides.values()).count(edge) for edge in TOP_PIN_SIDES}
        report.ok(", ".join(f"{count} signal pins on the {edge} edge" for edge, count in counts.items()))


def check_supply(report, block, level):
    report.step("supply")
    tech = block.getDataBase().getTech()
    wanted = SUPPLY_LAYER[level]
    wanted_level = tech.findLayer(wanted).getRoutingLevel()
    for kind in ("POWER", "GROUND"):
        nets = [net for net in block.getNets() if net.getSigType() == kind]
        if not nets:
            report.fail(f"no {kind.lower()} net")
            continue
        for net in nets:
            layers = {wire.getTechLayer() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
            if not layers:
                report.fail(f"{net.getName()} has no grid")
                continue
            highest = max(layers, key=lambda layer: layer.getRoutingLevel())
            pin_layers = {pin_box.getTechLayer().getName() for bterm in net.getBTerms()
                          for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()}
            if highest.getRoutingLevel() != wanted_level:
                report.fail(f"{net.getName()} grid reaches {highest.getName()}, the floorplan asks for {wanted}")
            elif pin_layers != {wanted}:
                report.fail(f"{net.getName()} supply pins are on {sorted(pin_layers) or 'no layer'}, not on {wanted}")
            else:
                report.ok(f"{net.getName()} grid up to {wanted}, supply pins on {wanted}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a database to the floorplan targets. Run it under openroad -python from the repository's root.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--db", required=True, help="OpenROAD database, from the floorplan onwards")
    parser.add_argument("--only", default=",".join(CHECKS),
                        help="comma-separated groups, from " + ", ".join(CHECKS) + " (default: all)")
    arguments = parser.parse_args()
    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in CHECKS]
    if unknown:
        sys.exit(f"check_floorplan: no check group {', '.join(unknown)}")

    print(f"check_floorplan: {arguments.level} level, {arguments.db}", flush=True)
    if not os.path.isfile(arguments.db):
        sys.exit(f"check_floorplan: no database at {arguments.db}")
    settings = read_settings(arguments.level)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {arguments.db} holds no design")
    block = chip.getBlock()
    if block.getName() != settings["DESIGN_NAME"]:
        sys.exit(f"check_floorplan: {arguments.db} holds {block.getName()}, not {settings['DESIGN_NAME']}")

    report = Report()
    halo = check_settings(report, settings, arguments.level)
    if "utilization" in groups:
        check_utilization(report, block, arguments.level, settings)
    if "macros" in groups:
        check_macros(report, block, halo)
        if arguments.level == "top":
            check_lane_channels(report, block)
    if "pins" in groups:
        check_pins(report, block, arguments.level)
    if "supply" in groups:
        check_supply(report, block, arguments.level)
    left_out = [group for group in CHECKS if group not in groups]

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} finding(s)", flush=True)
        sys.exit(1)
    if left_out:
        print(f"check_floorplan: PASS, without {', '.join(left_out)}", flush=True)
    else:
        print("check_floorplan: PASS", flush=True)


main()
