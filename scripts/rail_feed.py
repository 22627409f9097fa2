# Metal1 rail feeds beside macros

import argparse
import collections
import os
import re
import sys

import odb

RAIL_LAYER = "Metal1"
STRAP_LAYER = "TopMetal1"
SUPPLY = ("POWER", "GROUND")
SHOWN = 40
NODE_REACH_UM = 1.0


def say(text):
    print(f"rail_feed: {text}", flush=True)


def fail(text):
    say(text)
    print("RAIL FEED FAIL", flush=True)
    sys.exit(1)


def macro_label(name):
    name = name.replace("\\", "")
    bank = re.search(r"gen_half\[(\d+)\]\.gen_bank\[(\d+)\]", name)
    if bank:
        return f"half {bank.group(1)} bank {bank.group(2)}"
    return name


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def subtract(spans, cuts):
    left = []
    for low, high in spans:
        position = low
        for cut_low, cut_high in cuts:
            if cut_high <= position or cut_low >= high:
                continue
            if cut_low > position:
                left.append((position, cut_low))
            position = max(position, cut_high)
        if position < high:
            left.append((position, high))
    return left


def overlap(low, high, spans):
    return sum(max(0, min(high, span_high) - max(low, span_low)) for span_low, span_high in spans)


class Rail:
    def __init__(self, net, y_low, y_high, x_low, x_high):
        self.net = net
        self.y_low = y_low
        self.y_high = y_high
        self.x_low = x_low
        self.x_high = x_high
        self.feeds = []
        self.gaps = []
        self.load = []

    @property
    def y(self):
        return (self.y_low + self.y_high) // 2

    def find_gaps(self):
        # Runs from each rail end to the nearest feed, and between feeds; a rail without a feed is one run
        points = [self.x_low] + self.feeds + [self.x_high]
        self.gaps = [(low, high) for low, high in zip(points, points[1:]) if high > low]

    def gaps_over(self, low, high):
        return [gap for gap in self.gaps if gap[0] < high and gap[1] > low]


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return database, database.getChip().getBlock()


def via_levels(tech):
    # The cut levels from the rail layer up to the strap layer, as pairs of layer names
    routing = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                     key=lambda layer: layer.getRoutingLevel())
    names = [layer.getName() for layer in routing]
    if RAIL_LAYER not in names or STRAP_LAYER not in names:
        fail(f"the technology has no {RAIL_LAYER} or no {STRAP_LAYER}")
    stack = names[names.index(RAIL_LAYER):names.index(STRAP_LAYER) + 1]
    return list(zip(stack, stack[1:]))


def read_grid(block, levels):
    # Collect rails, strap centres and via centres of each supply net
    rails = []
    straps = collections.defaultdict(list)
    vias = collections.defaultdict(lambda: collections.defaultdict(set))
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        pieces = collections.defaultdict(list)
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    level = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    if level in levels:
                        centre = ((wire.xMin() + wire.xMax()) // 2, (wire.yMin() + wire.yMax()) // 2)
                        vias[net.getName()][level].add(centre)
                    continue
                layer = wire.getTechLayer().getName()
                if layer == RAIL_LAYER and wire.getDX() > wire.getDY():
                    pieces[(wire.yMin(), wire.yMax())].append((wire.xMin(), wire.xMax()))
                elif layer == STRAP_LAYER and wire.getWireShapeType() == "STRIPE" and wire.getDY() > wire.getDX():
                    straps[net.getName()].append(((wire.xMin() + wire.xMax()) // 2, wire.yMin(), wire.yMax()))
        for (y_low, y_high), spans in pieces.items():
            for x_low, x_high in merge(spans):
                rails.append(Rail(net.getName(), y_low, y_high, x_low, x_high))
    return rails, straps, vias


def strap_pitch(straps):
    # Take the commonest spacing of neighbouring straps of one net as the pitch
    spacings = collections.Counter()
    for entries in straps.values():
        xs = sorted({x for x, _, _ in entries})
        spacings.update(high - low for low, high in zip(xs, xs[1:]))
    if not spacings:
        fail(f"no upright {STRAP_LAYER} straps, so the strap pitch cannot be found")
    return spacings.most_common(1)[0][0]


def attach_feeds(rails, vias, levels):
    # A feed is a via on the rail with a via above it on every cut level up to the straps
    broken = 0
    by_net = collections.defaultdict(list)
    for rail in rails:
        by_net[rail.net].append(rail)
    for net, net_rails in by_net.items():
        index = collections.defaultdict(list)
        for rail in net_rails:
            index[rail.y].append(rail)
        for centre in vias[net][levels[0]]:
            if not all(centre in vias[net][level] for level in levels[1:]):
                broken += 1
                continue
            for rail in index.get(centre[1], []):
                if rail.x_low <= centre[0] <= rail.x_high:
                    rail.feeds.append(centre[0])
    for rail in rails:
        rail.feeds.sort()
        rail.find_gaps()
    return broken


def read_rows(block):
    rows = collections.defaultdict(list)
    for row in block.getRows():
        box = row.getBBox()
        rows[(box.yMin(), box.yMax())].append((box.xMin(), box.xMax()))
    return {key: merge(spans) for key, spans in rows.items()}


def attach_load(block, rails, rows):
    # Find what each rail serves: placed cells and row stretches open to placement in the rows on either side
    closed = collections.defaultdict(list)
    cuts = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
            [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]]
    cuts += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
             [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]]
    cells = collections.defaultdict(list)
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cells[box.yMin()].append((box.xMin(), box.xMax()))
        count += 1
    open_spans = {}
    cell_spans = {}
    for (y_low, y_high), spans in rows.items():
        row_cuts = merge((x_low, x_high) for x_low, y1, x_high, y2 in cuts if y1 <= y_low and y2 >= y_high)
        open_spans[(y_low, y_high)] = subtract(spans, row_cuts)
        cell_spans[(y_low, y_high)] = merge(cells.get(y_low, []))
    by_edge = collections.defaultdict(list)
    for key in rows:
        by_edge[key[0]].append(key)
        by_edge[key[1]].append(key)
    for rail in rails:
        keys = by_edge.get(rail.y, [])
        rail.rows = keys
        rail.open = merge(span for key in keys for span in open_spans[key])
        rail.cells = merge(span for key in keys for span in cell_spans[key])
        rail.load = merge(rail.open + rail.cells)
    return count


def read_voltages(entries, micron):
    # Read the node voltages that analyze_power_grid writes, by net, as rows of x, y and drop in dbu and volts
    drops = {}
    for net, supply, path in entries:
        try:
            supply = float(supply)
        except ValueError:
            fail(f"supply {supply} of {net} is not a voltage")
        if not os.path.isfile(path):
            fail(f"missing voltage file {path}")
        nodes = collections.defaultdict(list)
        with open(path) as lines:
            header = lines.readline().strip().split(",")
            if header[-3:] != ["X location", "Y location", "Voltage"]:
                fail(f"{path} does not begin with the voltage file's header")
            for number, line in enumerate(lines, 2):
                fields = line.strip().split(",")
                try:
                    x, y, voltage = (float(field) for field in fields[-3:])
                except ValueError:
                    fail(f"cannot read line {number} of {path}: {line.strip()}")
                nodes[round(y * micron)].append((round(x * micron), abs(voltage - supply)))
        if not nodes:
            fail(f"{path} holds no nodes")
        drops[net] = nodes
        say(f"{sum(len(entries) for entries in nodes.values())} {net} nodes from {path}")
    return drops


def worst_drop(drops, rail, low, high, reach):
    # The largest drop at a node of the rail's net within reach of its centre line, between low and high
    if rail.net not in drops:
        return None
    worst = 0.0
    for y, entries in drops[rail.net].items():
        if abs(y - rail.y) <= reach:
            worst = max([worst] + [drop for x, drop in entries if low <= x <= high])
    return worst


def served(rail, gap):
    return overlap(gap[0], gap[1], rail.load) > 0


def edge_rows(rows, box, edge, reach):
    # The row nearest a north or south macro edge that runs beside it, within reach
    candidates = []
    for (y_low, y_high), spans in rows.items():
        if not any(low < box.xMax() and high > box.xMin() for low, high in spans):
            continue
        if edge == "north" and y_low >= box.yMax() and y_low - box.yMax() <= reach:
            candidates.append((y_low - box.yMax(), (y_low, y_high)))
        elif edge == "south" and y_high <= box.yMin() and box.yMin() - y_high <= reach:
            candidates.append((box.yMin() - y_high, (y_low, y_high)))
    return min(candidates)[1] if candidates else None


def main():
    parser = argparse.ArgumentParser(description="Find Metal1 rails without a via up to the straps over more "
                                                 "than the strap pitch, beside every macro edge and in every row")
    parser.add_argument("--db", required=True, help="OpenROAD database, from the power grid onwards")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="how far from a macro edge to look for its rows and rail ends, in um")
    parser.add_argument("--voltages", nargs=3, action="append", default=[], metavar=("NET", "SUPPLY", "FILE"),
                        help="node voltages of a net from analyze_power_grid -voltage_file, with its supply in volts, "
                             "to give the worst drop along each rail beside a macro edge")
    arguments = parser.parse_args()

    say(f"reading {arguments.db}")
    database, block = read_block(arguments.db)
    micron = block.getDbUnitsPerMicron()
    um = lambda value: value / micron
    levels = via_levels(database.getTech())
    say(f"{block.getName()}: feeds are via stacks {' '.join(low + '-' + high for low, high in levels)}")

    # Read rails, straps, feeds, rows and loads
    rails, straps, vias = read_grid(block, levels)
    if not rails:
        fail(f"no {RAIL_LAYER} rails on the supply nets")
    pitch = strap_pitch(straps)
    broken = attach_feeds(rails, vias, levels)
    rows = read_rows(block)
    if not rows:
        fail("no placement rows")
    cells = attach_load(block, rails, rows)
    feeds = sum(len(rail.feeds) for rail in rails)
    say(f"{len(rails)} rail pieces on {len({rail.net for rail in rails})} nets, {feeds} feeds, "
        f"{sum(len(entries) for entries in straps.values())} upright {STRAP_LAYER} straps at a pitch of "
        f"{um(pitch):.2f} um, {sum(len(spans) for spans in rows.values())} rows on {len(rows)} heights, "
        f"{cells} placed cells")
    if broken:
        say(f"{broken} {levels[0][0]}-{levels[0][1]} vias have no full stack above them and are not counted as feeds")

    # Tabulate the rails beside each macro edge
    reach = round(arguments.reach * micron)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: (inst.getMaster().getName(), macro_label(inst.getName())))
    if not macros:
        fail("no macros")
    rails_at = collections.defaultdict(list)
    for rail in rails:
        rails_at[rail.y].append(rail)
    drops = read_voltages(arguments.voltages, micron)
    node_reach = round(NODE_REACH_UM * micron)
    say(f"rails beside the edges of {len(macros)} macros, within {arguments.reach:g} um; lengths in um, drops in mV "
        f"at nodes within {NODE_REACH_UM:g} um of the rail")
    header = ("macro", "edge", "net", "rail y", "from edge", "beside", "straps", "feeds", "unfed", "longest", "row",
              "drop")
    lines = [header]
    for inst in macros:
        box = inst.getBBox()
        label = macro_label(inst.getName())
        for edge in ("north", "south"):
            key = edge_rows(rows, box, edge, reach)
            if key is None:
                lines.append((label, edge, "-", "-", "-", "-", "-", "-", "-", "-", "no row", "-"))
                continue
            for y in key:
                for rail in sorted(rails_at.get(y, []), key=lambda rail: rail.net):
                    low = max(rail.x_low, box.xMin())
                    high = min(rail.x_high, box.xMax())
                    if high <= low:
                        continue
                    gaps = rail.gaps_over(box.xMin(), box.xMax())
                    unfed = sum(high_gap - low_gap for low_gap, high_gap in gaps if high_gap - low_gap > pitch)
                    longest = max(high_gap - low_gap for low_gap, high_gap in gaps)
                    inside = sum(1 for x in rail.feeds if box.xMin() <= x <= box.xMax())
                    crossing = sum(1 for x, low_y, high_y in straps[rail.net]
                                   if box.xMin() <= x <= box.xMax() and low_y <= rail.y_low and high_y >= rail.y_high)
                    state = "cells" if overlap(low, high, rail.cells) else "open" if overlap(low, high, rail.open) else "closed"
                    distance = y - box.yMax() if edge == "north" else box.yMin() - y
                    drop = worst_drop(drops, rail, low, high, node_reach)
                    lines.append((label, edge, rail.net, f"{um(y):.2f}", f"{um(distance):.2f}", f"{um(high - low):.1f}",
                                  str(crossing), str(inside), f"{um(unfed):.1f}", f"{um(longest):.1f}", state,
                                  "-" if drop is None else f"{drop * 1000:.2f}"))
        for edge in ("west", "east"):
            ends = collections.defaultdict(list)
            for rail in rails:
                if rail.y < box.yMin() or rail.y > box.yMax():
                    continue
                if edge == "west" and 0 <= box.xMin() - rail.x_high <= reach:
                    ends[rail.net].append((rail, rail.gaps[-1]))
                elif edge == "east" and 0 <= rail.x_low - box.xMax() <= reach:
                    ends[rail.net].append((rail, rail.gaps[0]))
            if not ends:
                lines.append((label, edge, "-", "-", "-", "-", "-", "-", "-", "-", "no row", "-"))
                continue
            for net in sorted(ends):
                entries = ends[net]
                distance = min(box.xMin() - rail.x_high if edge == "west" else rail.x_low - box.xMax() for rail, _ in entries)
                unfed = sum(gap[1] - gap[0] for _, gap in entries if gap[1] - gap[0] > pitch)
                longest = max(gap[1] - gap[0] for _, gap in entries)
                state = "cells" if any(rail.cells for rail, _ in entries) else "open" if any(rail.open for rail, _ in entries) else "closed"
                reaches = [(rail, box.xMin() - reach, box.xMin()) if edge == "west" else (rail, box.xMax(), box.xMax() + reach)
                           for rail, _ in entries]
                found = [worst_drop(drops, rail, low, high, node_reach) for rail, low, high in reaches]
                drop = "-" if None in found else f"{max(found) * 1000:.2f}"
                lines.append((label, edge, net, f"{len(entries)} ends", f"{um(distance):.2f}", "-", "-", "-", f"{um(unfed):.1f}",
                              f"{um(longest):.1f}", state, drop))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  " + "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip(), flush=True)

    # Check every rail that serves a placed cell or an open row stretch, and every rail without a feed
    floating = [rail for rail in rails if not rail.feeds]
    say(f"{len(floating)} rail pieces have no feed at all, {sum(1 for rail in floating if rail.load)} of them serve "
        f"cells or open rows")
    late = [(rail, gap) for rail in rails for gap in rail.gaps
            if (gap[1] - gap[0] > pitch or not rail.feeds) and served(rail, gap)]
    idle = sum(1 for rail in rails for gap in rail.gaps if gap[1] - gap[0] > pitch and not served(rail, gap))
    say(f"{idle} runs longer than the pitch serve no cell and no open row, and are left out")
    late.sort(key=lambda item: (item[0].net, item[0].y, item[1][0]))
    say(f"{len(late)} runs longer than {um(pitch):.2f} um or without any feed serve cells or open rows")
    for rail, (low, high) in late[:SHOWN]:
        kind = "no feed at all" if not rail.feeds else "from an end" if low == rail.x_low or high == rail.x_high else "between feeds"
        print(f"  {rail.net} y {um(rail.y):.2f}: {um(high - low):.1f} um from x {um(low):.2f} to {um(high):.2f} ({kind}), "
              f"{um(overlap(low, high, rail.cells)):.1f} um of cells beside it", flush=True)
    if len(late) > SHOWN:
        print(f"  and {len(late) - SHOWN} more", flush=True)
    if late:
        fail(f"{len(late)} unfed rail runs serve cells or open rows")
    print("RAIL FEED PASS", flush=True)


main()
