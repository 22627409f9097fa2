# Layout pictures of the top and the lane

import argparse
import bisect
import collections
import math
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

# Units of the top, in legend order. A cell belongs to the first unit whose pattern matches its name.
UNITS = [
    ("rasterizer", r"u_rasterizer\.", 0xe6194b),
    ("raster buffer bands", r"u_raster_buffer\.|band_buffer_\d+$", 0x4363d8),
    ("fetch hub and arbiter", r"u_fetch_hub\.", 0x3cb44b),
    ("output merge", r"u_output_merge\.", 0xf58231),
    ("interface (AXI, cfg registers)", r"u_cfg_registers\.", 0x911eb4),
    ("pitch crossing", r"u_pitch_crossing\.", 0x42d4f4),
    ("mask FIFO and loader", r"u_mask_fifo\.|u_mask_loader\.", 0xa6c832),
    ("field control", r"u_field_control\.", 0x9a6324),
    ("lane port registers", r"gen_lane\[\d+\]\.u_lane_port\.", 0x469990),
]
CLOCK_TREE = ("clock tree", 0x000075)
REST = ("rest", 0xa9a9a9)
PIN_COLOUR = 0xf032e6
OUTLINE_COLOUR = 0x000000
TEXT_COLOUR = 0x000000
BACKGROUND_COLOUR = 0xffffff
CHARACTER_WIDTH = 0.8

# Votes skip nets with more pins than this, since resets, scan enables and ties say nothing about a unit
VOTE_FANOUT_LIMIT = 32
VOTE_ROUNDS = 20

CONGESTION_BINS = [
    (0.40, "under 40 %", 0xe0f3f8),
    (0.60, "40 to 60 %", 0xabd9e9),
    (0.75, "60 to 75 %", 0xfee090),
    (0.90, "75 to 90 %", 0xfdae61),
    (1.00, "90 to 100 %", 0xf46d43),
    (None, "over 100 %", 0xa50026),
]
BLOCKED_COLOUR = 0xd9d9d9
OVERFLOW_COLOUR = 0x000000

DENSITY_BINS = [
    (0.10, "up to 10 %", 0xffffcc),
    (0.20, "10 to 20 %", 0xffeda0),
    (0.30, "20 to 30 %", 0xfed976),
    (0.40, "30 to 40 %", 0xfeb24c),
    (0.50, "40 to 50 %", 0xfd8d3c),
    (0.60, "50 to 60 %", 0xfc4e2a),
    (0.70, "60 to 70 %", 0xe31a1c),
    (0.80, "70 to 80 %", 0xbd0026),
    (0.90, "80 to 90 %", 0x800026),
    (1.00, "90 to 100 %", 0x4a0014),
    (None, "over 100 %", 0x2c7bb6),
]

RULE_COLOURS = [0xe6194b, 0x4363d8, 0x3cb44b, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324,
                0x469990, 0x000075, 0x808000, 0x800000]

LAYER_COLOURS = {"Metal1": 0x1f77b4, "Metal2": 0xd62728, "Metal3": 0x2ca02c, "Metal4": 0xff7f0e,
                 "Metal5": 0x9467bd, "TopMetal1": 0x8c564b, "TopMetal2": 0x17becf}
LANE_CELL_COLOUR = 0xc8c8c8

SUPPLY = ("POWER", "GROUND")


def say(text):
    print(f"layout_pictures: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing database {path}")
    say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return database, database.getChip().getBlock()


def filler_or_tap(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP") or \
        master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def physical_only(master):
    return filler_or_tap(master) or master.getType() == "CORE_ANTENNACELL"


def plain(name):
    return name.replace("\\", "")


def macro_label(name):
    name = plain(name)
    bank = re.search(r"gen_half\[(\d+)\]\.gen_bank\[(\d+)\]", name)
    if bank:
        return f"half {bank.group(1)} bank {bank.group(2)}"
    return re.sub(r"\.u_sram\.u_macro$", "", name)


class Picture:
    def __init__(self, block, title, width):
        self.scale = 1.0 / block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.frame = kdb.DBox(die.xMin() * self.scale, die.yMin() * self.scale,
                              die.xMax() * self.scale, die.yMax() * self.scale)
        self.width = width
        self.pixel = self.frame.width() / (width * 0.97)
        self.text_size = 13 * self.pixel
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = {}
        self.legend_entries = []
        self.title = title
        self.subtitle = None
        self.note = None
        self.outline(self.frame)

    def layer(self, colour, depth=0):
        # Depths: 0 for fills, 1 for outlines, 2 for dots, 3 for text and 4 for the masks of text origins
        key = (depth, colour)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def box(self, box, colour, depth=0):
        self.cell.shapes(self.layer(colour, depth)).insert(box)

    def region(self, region, colour):
        self.cell.shapes(self.layer(colour)).insert(region, kdb.ICplxTrans(self.scale / self.layout.dbu))

    def odb_box(self, rect):
        return kdb.DBox(rect.xMin() * self.scale, rect.yMin() * self.scale,
                        rect.xMax() * self.scale, rect.yMax() * self.scale)

    def dot(self, centre, colour, pixels):
        size = pixels * self.pixel / 2
        self.box(kdb.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size), colour, 2)

    def outline(self, box, label=None, width=1):
        # Draw a frame as a ring of solid fill, since the view's hollow pattern still hatches
        line = width * self.pixel
        ring = kdb.DPolygon(box)
        ring.insert_hole(kdb.DBox(box.left + line, box.bottom + line, box.right - line, box.top - line))
        self.cell.shapes(self.layer(OUTLINE_COLOUR, 1)).insert(ring)
        if label:
            self.text(label, box.center().x, box.center().y, self.text_size, kdb.HAlign.HAlignCenter,
                      kdb.VAlign.VAlignCenter)

    def text(self, text, x, y, size, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignBottom):
        label = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = halign
        label.valign = valign
        self.cell.shapes(self.layer(TEXT_COLOUR, 3)).insert(label)

        # Cover the dot that the view draws at every text origin
        mask = 0.6 * self.pixel
        self.box(kdb.DBox(x - mask, y - mask, x + mask, y + mask), BACKGROUND_COLOUR, 4)

    def block_outlines(self, block):
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                lane = inst.getMaster().getName() == "gpc_lane"
                label = inst.getName() if lane else macro_label(inst.getName())
                self.outline(self.odb_box(inst.getBBox()), label, 2 if lane else 1)

    def fit(self, text):
        return self.frame.width() / (len(text) * CHARACTER_WIDTH)

    def legend(self, label, colour):
        self.legend_entries.append((label, colour))

    def save(self, path):
        # Place the title above the die and the legend below it, in as many columns as the labels allow
        size = self.text_size
        top = self.frame.top + size * 0.6
        if self.subtitle:
            self.text(self.subtitle, self.frame.left, top, min(size, 0.95 * self.fit(self.subtitle)))
            top += size * 1.5
        self.text(self.title, self.frame.left, top, min(size * 1.15, self.fit(self.title)))
        longest = max([len(label) for label, _ in self.legend_entries] + [1])
        columns = max(1, min(4, int(self.frame.width() / ((longest * CHARACTER_WIDTH + 2.5) * size))))
        column = self.frame.width() / columns
        row = size * 1.5
        for index, (label, colour) in enumerate(self.legend_entries):
            x = self.frame.left + (index % columns) * column
            y = self.frame.bottom - (index // columns + 1) * row
            self.box(kdb.DBox(x, y, x + size, y + size), colour, 1)
            self.text(label, x + size * 1.5, y, size)
        rows = (len(self.legend_entries) + columns - 1) // columns
        if self.note:
            rows += 1
            self.text(self.note, self.frame.left, self.frame.bottom - rows * row, min(size, self.fit(self.note)))
        margin = size * 0.6
        target = kdb.DBox(self.frame.left - margin, self.frame.bottom - rows * row - margin,
                          self.frame.right + margin, top + size * 1.8)

        # Draw the layers by depth, since the view draws later layers over earlier ones
        view = klay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", f"#{BACKGROUND_COLOUR:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        for (depth, colour), index in sorted(self.styles.items(), key=lambda item: (item[0][0], item[1])):
            properties = klay.LayerProperties()
            properties.source = f"{self.layout.get_info(index).layer}/0"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(self.width * target.height() / target.width()))
        view.save_image_with_options(path, self.width, height, 0, 1, 0, target, False)
        say(f"wrote {path}, {self.width} x {height} px, {os.path.getsize(path) // 1024} KB")


def unit_patterns():
    return [(name, re.compile(pattern)) for name, pattern, _ in UNITS]


def unit_of(name, patterns):
    name = plain(name)
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    return None


def classify(block):
    # Give each cell its unit. The flat netlist keeps hierarchical names on the named flops, on the SRAMs and
    # on the nets that carry a unit's signals, but ABC's cells (_12345_) and the repair buffers (place123,
    # fanout456) have none. The rules, first match wins:
    #   1. a name that starts with a unit's instance path gives that unit
    #   2. a cell that drives a clock net, or a combinational cell on one, is in the clock tree
    #   3. any other hierarchical name (reset synchronizers, lane control, clock gates) is the rest
    #   4. a hierarchical output net name gives its unit
    #   5. otherwise the neighbours vote: each signal net of the cell with at most VOTE_FANOUT_LIMIT pins
    #      adds one vote for its own unit, if its name has one, and one for each decided cell on it. Rounds
    #      repeat until nothing changes, so that chains of unnamed cells take the unit at their ends. Ties
    #      go to the unit that comes first in the legend, and cells that no vote reaches are the rest.
    patterns = unit_patterns()
    units = {}
    nets_of = {}
    undecided = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() == "gpc_lane":
            continue
        name = inst.getName()
        unit = unit_of(name, patterns)
        if master.isBlock():
            if unit:
                units[name] = unit
            continue
        if physical_only(master):
            continue
        signal_nets = []
        output_nets = []
        clock_input = False
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in SUPPLY:
                continue
            if net.getSigType() == "CLOCK":
                if iterm.isOutputSignal():
                    output_nets.append(net)
                else:
                    clock_input = True
                continue
            signal_nets.append(net)
            if iterm.isOutputSignal():
                output_nets.append(net)
        drives_clock = any(net.getSigType() == "CLOCK" for net in output_nets)
        if unit is None and (drives_clock or (clock_input and not master.isSequential())):
            unit = CLOCK_TREE[0]
        if unit is None and "." in plain(name):
            unit = REST[0]
        if unit is None:
            for net in output_nets:
                unit = unit or unit_of(net.getName(), patterns)
        units[name] = unit
        nets_of[name] = signal_nets
        if unit is None:
            undecided.append(name)
    say(f"{len(nets_of)} cells, {len(undecided)} without a unit by name, deciding by vote")

    # Collect each voting net's unit and members
    net_members = {}
    net_unit = {}
    for name in undecided:
        for net in nets_of[name]:
            key = net.getName()
            if key in net_members:
                continue
            iterms = list(net.getITerms())
            if len(iterms) > VOTE_FANOUT_LIMIT:
                net_members[key] = None
                continue
            net_members[key] = [iterm.getInst().getName() for iterm in iterms]
            net_unit[key] = unit_of(key, patterns)
    order = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
    for round_number in range(VOTE_ROUNDS):
        decided = {}
        for name in undecided:
            votes = collections.Counter()
            for net in nets_of[name]:
                key = net.getName()
                members = net_members[key]
                if members is None:
                    continue
                if net_unit[key]:
                    votes[net_unit[key]] += 1
                for member in members:
                    if member != name and units.get(member) in order:
                        votes[units[member]] += 1
            if votes:
                decided[name] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        units.update(decided)
        undecided = [name for name in undecided if name not in decided]
        say(f"vote round {round_number + 1}: {len(decided)} decided, {len(undecided)} left")
        if not decided or not undecided:
            break
    for name in undecided:
        units[name] = REST[0]
    return units


def draw_units(arguments):
    database, block = read_block(arguments.db)
    picture = Picture(block, f"{arguments.run}: {block.getName()} cells by unit, supply grid hidden "
                             f"({os.path.basename(arguments.db)})", arguments.width)
    units = classify(block)
    colours = {name: colour for name, _, colour in UNITS}
    colours.update(dict([CLOCK_TREE, REST]))
    counts = collections.Counter()
    for inst in block.getInsts():
        unit = units.get(inst.getName())
        if unit is None or inst.getMaster().isBlock():
            continue
        counts[unit] += 1
        picture.box(picture.odb_box(inst.getBBox()), colours[unit])
    say("cells per unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in colours))

    # Outline the SRAMs and lanes, and mark the lanes' pins
    picture.block_outlines(block)
    pins = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() != "gpc_lane":
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in SUPPLY:
                picture.dot(picture.odb_box(iterm.getBBox()).center(), PIN_COLOUR, 3)
                pins += 1

    for unit, colour in colours.items():
        picture.legend(f"{unit} ({counts[unit]})", colour)
    picture.legend(f"lane pins ({pins})", PIN_COLOUR)
    picture.save(arguments.out)


def draw_congestion(arguments):
    database, block = read_block(arguments.db)
    grid = block.getGCellGrid()
    if grid is None:
        fail(f"{arguments.db} holds no global routing grid")
    layers = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    xs = list(grid.getGridX()) + [block.getDieArea().xMax()]
    ys = list(grid.getGridY()) + [block.getDieArea().yMax()]

    # Sum usage and capacity by direction in each gcell and keep the worse direction. The router counts a
    # blockage as usage, so a gcell whose every layer is exactly full is taken as blocked (lanes, SRAMs).
    bins = [kdb.Region() for _ in CONGESTION_BINS]
    counts = collections.Counter()
    blocked = kdb.Region()
    overflows = []
    worst = 0.0
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            capacity = collections.Counter()
            usage = collections.Counter()
            full = True
            overflow = False
            for layer in layers:
                layer_capacity = grid.getCapacity(layer, column, row)
                layer_usage = grid.getUsage(layer, column, row)
                capacity[layer.getDirection()] += layer_capacity
                usage[layer.getDirection()] += layer_usage
                full = full and layer_usage == layer_capacity
                overflow = overflow or layer_usage > layer_capacity
            box = kdb.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            if overflow:
                overflows.append(box.center())
            if full:
                blocked.insert(box)
                continue
            ratio = max(usage[direction] / capacity[direction] if capacity[direction] else
                        float(usage[direction] > 0) * 9.99 for direction in capacity)
            worst = max(worst, ratio)
            index = next(index for index, (limit, _, _) in enumerate(CONGESTION_BINS)
                         if limit is None or ratio <= limit)
            bins[index].insert(box)
            counts[index] += 1
    if not counts:
        fail(f"{arguments.db} has no routing capacity in its gcells")
    say("gcells: " + ", ".join(f"{label} {counts[index]}" for index, (_, label, _) in enumerate(CONGESTION_BINS)))
    say(f"worst gcell at {worst * 100:.0f} % of capacity, {len(overflows)} gcells with a layer over capacity")

    picture = Picture(block, f"{arguments.run}: {block.getName()} global routing congestion, worst "
                             f"{worst * 100:.0f} % ({os.path.basename(arguments.db)})", arguments.width)
    picture.region(blocked.merged(), BLOCKED_COLOUR)
    for index, (_, label, colour) in enumerate(CONGESTION_BINS):
        picture.region(bins[index].merged(), colour)
        picture.legend(f"{label} ({counts[index]})", colour)

    # Mark the gcells where a layer overflows as dots, since each is a pixel or two wide
    for centre in overflows:
        picture.dot(kdb.DPoint(centre.x * picture.scale, centre.y * picture.scale), OVERFLOW_COLOUR, 5)
    picture.legend(f"a layer over capacity ({len(overflows)})", OVERFLOW_COLOUR)
    picture.legend("blocked, every layer full", BLOCKED_COLOUR)
    picture.note = "Each gcell shows usage over capacity in its worse direction, summed over the layers."
    picture.block_outlines(block)
    picture.save(arguments.out)


def bin_edges(low, high, size):
    count = max(1, int(round((high - low) / size)))
    return [low + round(index * (high - low) / count) for index in range(count + 1)]


def spread(box, xs, ys, sums):
    # Add the area of a box to every bin that it overlaps, in proportion
    first_column = max(0, bisect.bisect_right(xs, box.left) - 1)
    first_row = max(0, bisect.bisect_right(ys, box.bottom) - 1)
    for column in range(first_column, len(xs) - 1):
        if xs[column] >= box.right:
            break
        width = min(box.right, xs[column + 1]) - max(box.left, xs[column])
        if width <= 0:
            continue
        for row in range(first_row, len(ys) - 1):
            if ys[row] >= box.top:
                break
            height = min(box.top, ys[row + 1]) - max(box.bottom, ys[row])
            if height > 0:
                sums[column][row] += width * height


def draw_density(arguments):
    if arguments.bin <= 0:
        fail(f"bin size {arguments.bin} um is not positive")
    if arguments.target is not None and not 0 < arguments.target <= 1:
        fail(f"density target {arguments.target} is not a fraction between 0 and 1")
    database, block = read_block(arguments.db)
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax())
    xs = bin_edges(core.xMin(), core.xMax(), arguments.bin * micron)
    ys = bin_edges(core.yMin(), core.yMax(), arguments.bin * micron)
    bin_width = (xs[-1] - xs[0]) / (len(xs) - 1) / micron
    bin_height = (ys[-1] - ys[0]) / (len(ys) - 1) / micron
    say(f"{len(xs) - 1} x {len(ys) - 1} bins of {bin_width:.2f} x {bin_height:.2f} um over the core")

    # Collect what takes area from the bins: macros and hard placement blockages
    blocked = kdb.Region()
    macros = 0
    blockages = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rect = inst.getBBox()
            blocked.insert(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            macros += 1
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() not in (0, 100):
            continue
        rect = blockage.getBBox()
        blocked.insert(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        blockages += 1
    blocked = (blocked & kdb.Region(core_box)).merged()
    blocked_area = [[0] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    pieces = 0
    for polygon in blocked.each():
        for piece in polygon.decompose_trapezoids():
            if not piece.is_box():
                fail(f"blocked area has a piece that is not a rectangle near {piece.bbox()}")
            spread(piece.bbox(), xs, ys, blocked_area)
            pieces += 1
    if sum(map(sum, blocked_area)) != blocked.area():
        fail("blocked area spread over the bins does not add up to the merged area")
    say(f"{macros} macros and {blockages} hard placement blockages cover {blocked.area() / micron ** 2:.0f} um2 "
        f"of the core in {pieces} rectangles")

    # Spread each standard cell's area over the bins it overlaps
    cell_area = [[0] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    cells = 0
    left_out = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if filler_or_tap(master):
            left_out += 1
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        rect = inst.getBBox()
        spread(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), xs, ys, cell_area)
        cells += 1
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, such as {plain(unplaced[0])}")
    if cells == 0:
        fail(f"{arguments.db} holds no standard cells")
    say(f"{cells} standard cells counted, {left_out} filler and tap cells left out")

    # Divide each bin's cell area by its free area
    densities = []
    bins = [kdb.Region() for _ in DENSITY_BINS]
    counts = collections.Counter()
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            box = kdb.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            free = box.area() - blocked_area[column][row]
            if free <= 0:
                if cell_area[column][row] > 0:
                    fail(f"cells in a bin without free area at {box.center().x / micron:.1f}, "
                         f"{box.center().y / micron:.1f} um")
                continue
            density = cell_area[column][row] / free
            densities.append((density, box.center()))
            index = next(index for index, (limit, _, _) in enumerate(DENSITY_BINS)
                         if limit is None or density <= limit)
            bins[index].insert(box)
            counts[index] += 1
    if not densities:
        fail(f"{arguments.db} has no free area in its core")
    ranked = sorted(density for density, _ in densities)
    percentile = ranked[max(0, math.ceil(0.99 * len(ranked)) - 1)]
    highest, where = max(densities, key=lambda item: item[0])
    say("bins: " + ", ".join(f"{label} {counts[index]}" for index, (_, label, _) in enumerate(DENSITY_BINS)))
    say(f"{len(ranked)} bins with free area, median {ranked[len(ranked) // 2] * 100:.1f} %, 99th percentile "
        f"{percentile * 100:.1f} %, maximum {highest * 100:.1f} % at {where.x / micron:.1f}, {where.y / micron:.1f} um")
    if arguments.target is not None:
        over = sum(density > arguments.target for density in ranked)
        say(f"{over} bins over the placement density target of {arguments.target * 100:.0f} %")

    picture = Picture(block, f"{arguments.run}: {block.getName()} standard-cell density in {bin_width:.0f} um bins "
                             f"({os.path.basename(arguments.db)})", arguments.width)
    target = f"{arguments.target * 100:.0f} %" if arguments.target is not None else "not given"
    picture.subtitle = (f"Placement density target {target}, 99th percentile {percentile * 100:.1f} %, "
                        f"maximum {highest * 100:.1f} % at {where.x / micron:.0f}, {where.y / micron:.0f} um")

    # Colour only the free part of each bin, and grey the rest
    picture.region(blocked, BLOCKED_COLOUR)
    for index, (_, label, colour) in enumerate(DENSITY_BINS):
        picture.region(bins[index].merged() - blocked, colour)
        picture.legend(f"{label} ({counts[index]})", colour)
    picture.legend("macro or hard placement blockage", BLOCKED_COLOUR)
    picture.note = ("Each bin shows its standard-cell area over its free core area. Filler and tap cells are "
                    "left out, tie cells and antenna diodes count.")
    picture.block_outlines(block)
    picture.save(arguments.out)


def draw_markers(arguments):
    database, block = read_block(arguments.db)
    category = block.findMarkerCategory(arguments.category)
    if category is None:
        fail(f"{arguments.db} has no marker category {arguments.category}")

    # Group the markers by type and layer
    rules = collections.defaultdict(list)
    for sub in category.getMarkerCategories():
        for marker in sub.getMarkers():
            layer = marker.getTechLayer()
            rules[f"{sub.getName()} {layer.getName() if layer else ''}".strip()].append(marker.getBBox())
    for marker in category.getMarkers():
        rules[category.getName()].append(marker.getBBox())
    total = sum(len(boxes) for boxes in rules.values())
    ranked = sorted(rules.items(), key=lambda item: -len(item[1]))
    if len(ranked) > len(RULE_COLOURS):
        fail(f"{len(ranked)} marker rules, more than the {len(RULE_COLOURS)} colours of the legend")

    picture = Picture(block, f"{arguments.run}: {block.getName()} routing markers, {total} "
                             f"({arguments.category} in {os.path.basename(arguments.db)})", arguments.width)
    picture.block_outlines(block)
    for (rule, boxes), colour in zip(ranked, RULE_COLOURS):
        for box in boxes:
            picture.dot(picture.odb_box(box).center(), colour, 5)
        picture.legend(f"{rule} ({len(boxes)})", colour)
        say(f"{rule}: {len(boxes)} markers")
    if total == 0:
        picture.note = "The category holds no markers."
    picture.save(arguments.out)


def draw_routes(arguments):
    database, block = read_block(arguments.db)
    picture = Picture(block, f"{arguments.run}: routed {block.getName()}, signal routes by layer, supply grid "
                             f"hidden ({os.path.basename(arguments.db)})", arguments.width)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        picture.box(picture.odb_box(inst.getBBox()), LANE_CELL_COLOUR)
        cells += 1

    # Collect the wire segments of every signal and clock net by layer
    routes = collections.defaultdict(kdb.Region)
    segments = 0
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    routes[shape.getTechLayer().getName()].insert(
                        kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    segments += 1
    if segments == 0:
        fail(f"{arguments.db} holds no routed signal wires")
    say(f"{cells} cells, {segments} wire segments")

    picture.legend(f"cells ({cells})", LANE_CELL_COLOUR)
    for layer in database.getTech().getLayers():
        name = layer.getName()
        if name in routes:
            colour = LAYER_COLOURS.get(name, 0x000000)
            picture.region(routes[name], colour)
            picture.legend(f"{name} ({routes[name].count()} segments)", colour)
    picture.block_outlines(block)
    picture.save(arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Layout pictures from an OpenROAD database")
    parser.add_argument("picture", choices=["units", "congestion", "density", "markers", "routes"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--run", required=True, help="run name for the title, such as top-route-15")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--category", default="DRC", help="marker category of the final detailed routing")
    parser.add_argument("--bin", type=float, default=25.0, help="density bin size in um, rounded to fit the core")
    parser.add_argument("--target", type=float, help="placement density target, such as 0.45")
    arguments = parser.parse_args()
    {"units": draw_units, "congestion": draw_congestion, "density": draw_density, "markers": draw_markers,
     "routes": draw_routes}[arguments.picture](arguments)


main()
