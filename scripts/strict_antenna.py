"""Antenna check of a GDS with the kit's antenna deck, counting a diode or driver only from the metal that joins it.

The kit's antenna deck judges each gate against the cumulative metal area that each layer adds to its net, but
it takes a net as protected, with the far higher limit for a protected gate, when a diffusion (a diode or a
driver) joins the net on any layer. A diode that only a higher metal joins protects nothing while the lower
layers are made. This check writes a copy of the deck, at run time and outside the repository, in which a layer
adds its area only while no diffusion of over 0.16 um2 joins the gate through the layers up to it, and every
gate is judged against the limit for a gate without a diode. It runs the copy on the GDS, with every block
merged in, and lists each gate over the limit with its cumulative ratio and the first layer at which it is over.

The check fails on any gate over the limit, on a deck that the three edits do not fit, and on a run that ends
without a report.

With --gates FILE it also writes each gate over the limit as a line "ratio layer x y cell" (um), which
scripts/antenna_gates.tcl maps to the layout's instances, pins and nets.

usage: python3 scripts/strict_antenna.py GDS --top CELL [--out DIR] [--threads N] [--kit] [--gates FILE]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The deck's edits: no gate counts as protected, the diodes join each layer's evaluation, and a layer adds its area
# only while no diode joins the gate through the layers up to it
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(text):
    print(f"strict_antenna: {text}")
    print("STRICT ANTENNA FAIL")
    sys.exit(1)


def write_deck(kit_deck, path, strict):
    """Write the deck: the kit's, with its own folder named, and with the edits when strict."""
    with open(kit_deck) as stream:
        text = stream.read()
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{folder}'", text)
    if count != 1:
        fail(f"{kit_deck} sets script_dir {count} times, not once")
    if strict:
        for old, new in EDITS:
            count = text.count(old)
            if count != 1:
                fail(f"{kit_deck} holds '{old}' {count} times, not once: the deck has changed")
            text = text.replace(old, new)
    with open(path, "w") as stream:
        stream.write(text)


def limit_of(categories, name):
    """The limit that the deck writes into a category's description."""
    match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", categories.get(name, ""))
    if not match:
        fail(f"the report gives no limit for {name}")
    return float(match.group(1))


def read_report(report):
    """Read the report: each gate over the limit, with its ratios, and the rules' descriptions."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    gates = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
                if not match:
                    fail(f"cannot read the value '{text}' of a {rule} marker in {report}")
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"a {rule} marker in {report} has no polygon")
        gates.setdefault((cell, polygon), []).append((rule, ratios))
    return categories, gates


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Antenna check of a GDS, a diode counting from its own metal.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", default=os.path.join("build", "scripts", "strict_antenna"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit", action="store_true",
                        help="run the kit's deck as it is, for comparison; the verdict is then that deck's")
    parser.add_argument("--gates", help="write each gate over the limit to this file")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                            "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"missing {kit_deck}")
    if not os.path.isfile(arguments.gds):
        fail(f"missing {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    kind = "kit" if arguments.kit else "strict"
    deck = os.path.join(arguments.out, f"{kind}_antenna.drc")
    report = os.path.join(arguments.out, f"{kind}_antenna.lyrdb")
    log = os.path.join(arguments.out, f"{kind}_antenna.log")
    write_deck(kit_deck, deck, not arguments.kit)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep"]
    print("strict_antenna: " + " ".join(command), flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run klayout: {error}")
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    categories, gates = read_report(report)
    metal_rules = [f"Ant.b_{layer}" for layer in LAYER_ORDER]
    for rule in metal_rules:
        if rule not in categories:
            fail(f"the report has no rule {rule}")
    limit = limit_of(categories, "Ant.b_Metal1")
    other = sorted({rule for markers in gates.values() for rule, _ in markers if rule not in metal_rules})

    rows = []
    for (cell, polygon), markers in gates.items():
        rules = [rule for rule, _ in markers if rule in metal_rules]
        if not rules:
            continue
        first = min(rules, key=metal_rules.index)
        ratio = max(value for _, ratios in markers for name, value in ratios.items()
                    if name == "m1_ratio" or name.startswith("sum_m1_m") or name.startswith("sum_m1_tm"))
        x, y = centre(polygon)
        rows.append((ratio, first[len("Ant.b_"):], cell, x, y))
    rows.sort(reverse=True)
    print(f"strict_antenna: {kind} deck on {arguments.gds} ({arguments.top}): {len(rows)} gates over the"
          f" cumulative metal limit of {limit:g} for a gate without a diode"
          + (", the kit's deck judging a gate that a diode joins on any layer against its own limit" if arguments.kit
             else ""))
    for ratio, layer, cell, x, y in rows:
        print(f"  ratio {ratio:9.1f}  over the limit from {layer:9s}  gate at ({x:.3f}, {y:.3f}) in {cell}")
    if arguments.gates:
        with open(arguments.gates, "w") as stream:
            for ratio, layer, cell, x, y in rows:
                stream.write(f"{ratio:.1f} {layer} {x:.3f} {y:.3f} {cell}\n")
    for rule in other:
        count = sum(1 for markers in gates.values() for name, _ in markers if name == rule)
        print(f"  {rule}: {count} markers")
    verdict = "KIT ANTENNA" if arguments.kit else "STRICT ANTENNA"
    if rows or other:
        print(f"{verdict} FAIL")
        sys.exit(1)
    print(f"{verdict} PASS")


if __name__ == "__main__":
    main()
