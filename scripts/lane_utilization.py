# Lane utilization, placed and final

import argparse
import os
import sys

import odb

TARGET = 52.0
TOLERANCE = 2.0


def fail(text):
    print(f"lane_utilization: {text}", flush=True)
    print("LANE UTILIZATION FAIL", flush=True)
    sys.exit(1)


def physical_only(master):
    # Fillers and taps carry no logic, so they are left out as the flow's own utilization does.
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(
        ("sg13g2_fill", "sg13g2_decap"))


def utilization(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != "gpc_lane":
        fail(f"{path} holds {block.getName()}, not gpc_lane")

    # Sum cell and macro areas inside the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{path} has no core area")
    cells = 0
    macros = 0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        else:
            cells += area
            count += 1
    scale = block.getDbUnitsPerMicron() ** 2
    if count == 0 or macros == 0:
        fail(f"{path} holds {count} cells and {macros / scale:,.0f} um2 of macros, so it is not a lane")
    figure = 100.0 * (cells + macros) / core_area
    print(f"lane_utilization: {os.path.basename(path)}: {count} cells of {cells / scale:,.0f} um2, "
          f"macros {macros / scale:,.0f} um2, core {core_area / scale:,.0f} um2, "
          f"utilization {figure:.1f}%", flush=True)
    return figure


def main():
    parser = argparse.ArgumentParser(description="Print the lane's utilization. Run it under openroad -python.")
    parser.add_argument("--results", default="build/gpc_lane/results/ihp-sg13g2/gpc_lane/base",
                        help="folder with the lane's databases")
    parser.add_argument("databases", nargs="*", default=["3_place.odb", "6_final.odb"])
    arguments = parser.parse_args()

    figures = {}
    for name in arguments.databases:
        figures[name] = utilization(os.path.join(arguments.results, name))

    # Judge the last database against the target in words
    name, figure = list(figures.items())[-1]
    offset = figure - TARGET
    if abs(offset) <= TOLERANCE:
        verdict = f"meets the {TARGET:g}% target within {TOLERANCE:g} points"
    else:
        verdict = f"misses the {TARGET:g}% target by {offset:+.1f} points"
    print(f"lane_utilization: {name} {verdict}", flush=True)
    print("LANE UTILIZATION DONE", flush=True)


if __name__ == "__main__":
    main()
