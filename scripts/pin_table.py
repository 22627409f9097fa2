# Pin table of the top from its abstract

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END")


def progress(text):
    print(f"pin_table: {text}", flush=True)


def fail(text):
    print(f"pin_table: {text}", flush=True)
    print("PIN TABLE FAIL", flush=True)
    sys.exit(1)


def read_abstract(path, units):
    """Read the die size and every pin's direction, use and shapes, in database units."""
    if not os.path.isfile(path):
        fail(f"missing abstract {path}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if pin is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) != 4 or words[2] != "BY":
                        fail(f"cannot read line {number} of {path}: {line.strip()}")
                    size = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "PIN" and macro is not None:
                    if len(words) != 2 or words[1] in pins:
                        fail(f"cannot read line {number} of {path}: {line.strip()}")
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    layer = None
                continue

            # Read one statement inside a pin
            keyword = words[0]
            if keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
                fail(f"cannot read line {number} of {path} in pin {pin['name']}: {line.strip()}")
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if len(numbers) != 4 or layer is None:
                    fail(f"cannot read line {number} of {path} in pin {pin['name']}: {line.strip()}")
                x0, y0, x1, y1 = (round(float(value) * units) for value in numbers)
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
    if macro is None or size is None:
        fail(f"{path} gives no macro with a size")
    if pin is not None:
        fail(f"{path} ends inside pin {pin['name']}")
    if not pins:
        fail(f"{path} has no pins")
    return macro, size, pins


def shape_edges(shape, size):
    """Name the die edges that a shape touches."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    touched = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
    return [edge for edge in EDGES if touched[edge]]


def along(edge, shape):
    """Give a shape's extent along an edge, low end first."""
    _, x0, y0, x1, y1 = shape
    return (y0, y1) if edge in ("west", "east") else (x0, x1)


def depth(edge, shape):
    _, x0, y0, x1, y1 = shape
    return x1 - x0 if edge in ("west", "east") else y1 - y0


def place_signal(pin, size):
    """Put a signal pin on the one edge that all its shapes touch, or fail."""
    if not pin["shapes"]:
        fail(f"pin {pin['name']} has no shapes")
    if pin["direction"] is None:
        fail(f"pin {pin['name']} has no direction")
    edges = set()
    for shape in pin["shapes"]:
        touched = shape_edges(shape, size)
        if len(touched) != 1:
            where = "no die edge" if not touched else f"both the {' and '.join(touched)} edges"
            fail(f"cannot place pin {pin['name']}: a {shape[0]} shape touches {where}")
        edges.add(touched[0])
    if len(edges) != 1:
        touched = " and ".join(sorted(edges))
        fail(f"cannot place pin {pin['name']}: its shapes touch the {touched} edges")
    edge = edges.pop()
    low = min(along(edge, shape)[0] for shape in pin["shapes"])
    high = max(along(edge, shape)[1] for shape in pin["shapes"])
    layers = sorted({shape[0] for shape in pin["shapes"]})
    return {
        "name": pin["name"],
        "direction": pin["direction"],
        "edge": edge,
        "layer": " and ".join(layers),
        "centre": (low + high) / 2,
        "width": high - low,
        "depth": max(depth(edge, shape) for shape in pin["shapes"]),
    }


def place_supply(pin, size):
    """Find the shapes of a supply pin on each edge, or fail if one reaches no edge."""
    if not pin["shapes"]:
        fail(f"supply pin {pin['name']} has no shapes")
    reached = {}
    for shape in pin["shapes"]:
        touched = shape_edges(shape, size)
        if not touched:
            fail(f"cannot place supply pin {pin['name']}: a {shape[0]} shape touches no die edge")
        # Count a strap across the die on both of its ends
        for edge in touched:
            reached.setdefault(edge, set()).add((shape[0], along(edge, shape)))
    rows = []
    for edge in EDGES:
        if edge not in reached:
            continue
        layers = sorted({layer for layer, _ in reached[edge]})
        spans = sorted(span for _, span in reached[edge])
        widths = sorted({high - low for low, high in spans})
        centres = [(low + high) / 2 for low, high in spans]
        steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        rows.append({
            "name": pin["name"],
            "use": pin["use"].lower(),
            "edge": edge,
            "layer": " and ".join(layers),
            "count": len(spans),
            "widths": widths,
            "first": centres[0],
            "last": centres[-1],
            "steps": steps,
        })
    return rows


def bus_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def continues(run, base, bit, pin):
    """Tell whether a pin is the next bit of a run, at the run's bit step and pitch."""
    if run is None or bit is None or run["base"] != base:
        return False
    if any(run[key] != pin[key] for key in ("direction", "layer", "width", "depth")):
        return False
    step = bit - run["bits"][-1]
    pitch = pin["centre"] - run["centres"][-1]
    if abs(step) != 1:
        return False
    return len(run["bits"]) == 1 or (step == run["step"] and pitch == run["pitch"])


def group_runs(pins):
    """Join neighbouring bits of one bus at an even pitch into runs, in order along the edge."""
    runs = []
    for pin in pins:
        base, bit = bus_bit(pin["name"])
        run = runs[-1] if runs else None
        if continues(run, base, bit, pin):
            run["step"] = bit - run["bits"][-1]
            run["pitch"] = pin["centre"] - run["centres"][-1]
            run["bits"].append(bit)
            run["centres"].append(pin["centre"])
            continue
        runs.append({"base": base, "bits": [bit], "centres": [pin["centre"]], "name": pin["name"], "step": 0,
                     "pitch": 0, **{key: pin[key] for key in ("direction", "layer", "width", "depth")}})
    return runs


def microns(value, units):
    """Print a length in um with two decimals, or three where the grid needs them."""
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def signal_table(edge, runs, units):
    lines = [
        f".. list-table:: {edge.capitalize()} edge, signal pins",
        "   :header-rows: 1",
        "",
        "   * - Pins",
        "     - Direction",
        "     - Layer",
        "     - Shape (um)",
        "     - First centre (um)",
        "     - Last centre (um)",
        "     - Pitch (um)",
    ]
    for run in runs:
        if len(run["bits"]) == 1:
            pins = run["name"]
            last = ""
            pitch = ""
        else:
            pins = f"{run['base']}[{run['bits'][0]}] to {run['base']}[{run['bits'][-1]}]"
            last = microns(run["centres"][-1], units)
            pitch = microns(run["pitch"], units)
        lines += [
            f"   * - {pins}",
            f"     - {run['direction']}",
            f"     - {run['layer']}",
            f"     - {microns(run['width'], units)} x {microns(run['depth'], units)}",
            f"     - {microns(run['centres'][0], units)}",
            f"     - {last}",
            f"     - {pitch}",
        ]
    return lines


def supply_table(rows, units):
    lines = [
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Use",
        "     - Edge",
        "     - Layer",
        "     - Shapes",
        "     - Width (um)",
        "     - First centre (um)",
        "     - Last centre (um)",
        "     - Pitch (um)",
    ]
    for row in rows:
        widths = " or ".join(microns(width, units) for width in row["widths"])
        pitch = " or ".join(microns(step, units) for step in row["steps"]) if row["steps"] else ""
        lines += [
            f"   * - {row['name']}",
            f"     - {row['use']}",
            f"     - {row['edge']}",
            f"     - {row['layer']}",
            f"     - {row['count']}",
            f"     - {widths}",
            f"     - {microns(row['first'], units)}",
            f"     - {microns(row['last'], units)}",
            f"     - {pitch}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the top's pin table by edge from its abstract.")
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "handoff", "gpc_top", "gpc_top.lef"))
    parser.add_argument("--run", required=True, help="the run whose abstract this is, named in the table")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "pin_table.rst"))
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    arguments = parser.parse_args()

    # Read the abstract
    macro, size, pins = read_abstract(arguments.lef, arguments.units)
    progress(f"{arguments.lef}: macro {macro}, {microns(size[0], arguments.units)} x "
             f"{microns(size[1], arguments.units)} um, {len(pins)} pins")

    # Place every pin on its edge
    signals = []
    supplies = []
    for pin in pins.values():
        if pin["use"] in SUPPLY_USES:
            supplies += place_supply(pin, size)
        else:
            signals.append(place_signal(pin, size))
    for edge in EDGES:
        count = sum(1 for pin in signals if pin["edge"] == edge)
        if count:
            progress(f"{edge} edge: {count} signal pins")
    for row in supplies:
        progress(f"{row['name']}: {row['count']} {row['layer']} shapes on the {row['edge']} edge")

    # Write the tables, signal pins by edge in order along it, then the supplies
    source = os.path.relpath(os.path.abspath(arguments.lef), ROOT)
    text = [
        f".. Generated by scripts/pin_table.py from {source} of {arguments.run}. Do not edit: run",
        f"   python3 scripts/pin_table.py --run {arguments.run} to write it again.",
        "",
    ]
    for edge in EDGES:
        placed = [pin for pin in signals if pin["edge"] == edge]
        placed.sort(key=lambda pin: (pin["centre"], pin["name"]))
        if placed:
            text += signal_table(edge, group_runs(placed), arguments.units) + [""]
    if supplies:
        text += supply_table(supplies, arguments.units) + [""]
    with open(arguments.out, "w") as output:
        output.write("\n".join(line.rstrip() for line in text))
    progress(f"wrote {arguments.out}")
    print("PIN TABLE PASS", flush=True)


if __name__ == "__main__":
    main()
