#!/usr/bin/env python3
# Power report of a top database by part, unit and clock

import argparse
import collections
import os
import re
import sys

CLOCKS = ["clk_px", "clk_cfg", "clk_imu", "clk_msk"]
ANNOTATION_LIMIT = 0.90
TOTAL_TOLERANCE = 1e-3

# Cell kinds by master
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
DELAY = re.compile(r"^sg13g2_dly")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
DIODE = re.compile(r"^sg13g2_antenna")
SRAM = re.compile(r"^RM_IHPSG13_")
LANE = "gpc_lane"

# Clock pins of the sinks, and the pins through which a clock passes a cell in the functional mode
SINK_CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK", "clk_px"}
MUX_FUNCTIONAL_PIN = "A0"
GATE_CLOCK_PIN = "CLK"

# Units by the first part of the instance path
UNIT = re.compile(r"^\\?((?:gen_\w+\[\d+\]\.)?u_\w+?)\.")


class ReportError(Exception):
    pass


def step(text):
    print(f"power_report: {text}", flush=True)


def read_table(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ReportError(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ReportError(f"{path} line {number} has {len(fields)} fields: {line.strip()}")
            rows.append(fields)
    return rows


def read_annotation(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    counts = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
            if not match:
                raise ReportError(f"{path}: unparsed line: {line.strip()}")
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise ReportError(f"{path}: no annotated and unannotated counts")
    annotated = sum(count for name, count in counts.items() if name != "unannotated")
    return annotated, counts["unannotated"]


def read_design_groups(log):
    if not os.path.isfile(log):
        raise ReportError(f"missing {log}")
    groups = None
    with open(log) as stream:
        for line in stream:
            if line.startswith("power_estimate: design "):
                values = line.split()[2:]
                if len(values) != 24:
                    raise ReportError(f"{log}: design power has {len(values)} values, expected 24")
                groups = [float(value) for value in values]
    if groups is None:
        raise ReportError(f"{log}: no design power line")
    names = ["total", "sequential", "combinational", "clock", "macro", "pad"]
    return {name: groups[4 * index:4 * index + 4] for index, name in enumerate(names)}


def read_duration(saif):
    with open(saif) as stream:
        for _, line in zip(range(40), stream):
            match = re.match(r"^\s*\(DURATION\s+(\d+)\)", line)
            if match:
                return int(match.group(1))
            match = re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            if match and match.group(2) != "ps":
                raise ReportError(f"{saif}: time scale {match.group(1)} {match.group(2)}, expected ps")
    raise ReportError(f"{saif}: no DURATION line")


def kind_of(master):
    if master == LANE:
        return "lane"
    if SRAM.match(master):
        return "sram"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "clock_gate"
    if master.startswith("sg13g2_"):
        return "logic"
    raise ReportError(f"unknown master {master}")


def trace_clocks(instances, pins, nets):
    # Walk each clock from its port through buffers, inverters, delay cells, gates and functional mux inputs
    tree = {}
    sinks = {}
    other_loads = collections.Counter()
    for clock in CLOCKS:
        if clock not in nets:
            raise ReportError(f"no net {clock} in the design")
        frontier = [(clock, 1)]
        seen = {clock}
        while frontier:
            net, level = frontier.pop()
            for name, pin in nets[net]["loads"]:
                kind = instances[name]["kind"]
                master = instances[name]["master"]
                follow = False
                if kind in ("register", "sram", "lane"):
                    if pin in SINK_CLOCK_PINS:
                        sinks.setdefault(name, set()).add(clock)
                    else:
                        other_loads[f"{master}/{pin}"] += 1
                    continue
                if kind == "clock_gate":
                    follow = pin == GATE_CLOCK_PIN
                elif MUX.match(master):
                    follow = pin == MUX_FUNCTIONAL_PIN
                else:
                    follow = bool(BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)
                                  or DIODE.match(master))
                if not follow:
                    other_loads[f"{master}/{pin}"] += 1
                    continue
                if name in tree and tree[name][0] != clock:
                    raise ReportError(f"{name} passes both {tree[name][0]} and {clock}")
                if name not in tree or tree[name][1] > level:
                    tree[name] = (clock, level)
                for output in pins[name]["outputs"]:
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, level + 1))
    return tree, sinks, other_loads


def assign_units(instances, pins, nets):
    # Name units by path, else by the units of the loads, else of the drivers
    for name, instance in instances.items():
        match = UNIT.match(name)
        instance["unit"] = name if instance["kind"] == "lane" else match.group(1) if match else None
        instance["unit_from"] = "name" if instance["unit"] else None
    for name, instance in instances.items():
        if instance["unit"] is None and instance["kind"] == "register":
            instance["unit"] = "gpc_top"
            instance["unit_from"] = "name"

    # Hand units back from loads to their drivers until nothing changes, then forward to what is left
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            updates = {}
            for name, instance in instances.items():
                if instance["unit"] is not None:
                    continue
                votes = collections.Counter()
                if direction == "loads":
                    for net in pins[name]["outputs"]:
                        # Lane pins vote for nothing, since the cells that drive them belong to the hub
                        for load, _ in nets.get(net, {}).get("loads", []):
                            if instances[load]["unit"] is not None and instances[load]["kind"] != "lane":
                                votes[instances[load]["unit"]] += 1
                else:
                    for net in pins[name]["inputs"]:
                        for driver in nets.get(net, {}).get("drivers", []):
                            if instances[driver]["unit"] is not None:
                                votes[instances[driver]["unit"]] += 1
                if votes:
                    updates[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            for name, unit in updates.items():
                instances[name]["unit"] = unit
                instances[name]["unit_from"] = direction
                changed = True
    for instance in instances.values():
        if instance["unit"] is None:
            instance["unit"] = "(no unit)"
            instance["unit_from"] = "none"


def unit_pattern(unit):
    return re.sub(r"(?<=[a-z])\d+$", "*", re.sub(r"\[\d+\]", "[*]", unit))


def milliwatts(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--lane-mw", type=float, required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--clocks", default=" ".join(CLOCKS))
    arguments = parser.parse_args()
    CLOCKS[:] = arguments.clocks.split()

    work = arguments.work
    annotated, unannotated = read_annotation(os.path.join(work, "annotation.rpt"))
    share = annotated / (annotated + unannotated) if annotated + unannotated else 0.0
    step(f"activity on {annotated} of {annotated + unannotated} pins ({100 * share:.2f}%)")
    if share < ANNOTATION_LIMIT:
        raise ReportError(f"activity on {100 * share:.2f}% of pins, below {100 * ANNOTATION_LIMIT:.0f}%")
    groups = read_design_groups(os.path.join(work, "power.log"))
    duration_ps = read_duration(arguments.activity)

    band_cycles = None
    with open(arguments.bench_log) as stream:
        for line in stream:
            match = re.match(r"^FIGURE band_cycles (\d+)$", line.strip())
            if match:
                band_cycles = int(match.group(1))

    # Read the instances and their pins
    instances = {}
    for name, master, internal, switching, leakage, total, clock_outputs in read_table(
            os.path.join(work, "instances.raw.tsv"),
            ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w", "clock_outputs"]):
        try:
            power = [float(internal), float(switching), float(leakage), float(total)]
            clock_outputs = int(clock_outputs)
        except ValueError:
            raise ReportError(f"instances.raw.tsv: unparsed power of {name}")
        if name in instances:
            raise ReportError(f"instance {name} appears twice")
        instances[name] = {"master": master, "kind": kind_of(master), "power": power,
                           "clock_outputs": clock_outputs}
    pins = {name: {"inputs": [], "outputs": []} for name in instances}
    nets = {}
    for name, pin, direction, net in read_table(os.path.join(work, "pins.raw.tsv"),
                                                ["instance", "pin", "direction", "net"]):
        if name not in instances:
            raise ReportError(f"pins.raw.tsv: pin {pin} of unknown instance {name}")
        if direction == "input":
            pins[name]["inputs"].append(net)
            if net:
                nets.setdefault(net, {"loads": [], "drivers": []})["loads"].append((name, pin))
        elif direction == "output":
            pins[name]["outputs"].append(net)
            if net:
                nets.setdefault(net, {"loads": [], "drivers": []})["drivers"].append(name)
        else:
            raise ReportError(f"pins.raw.tsv: pin {name}/{pin} has direction {direction}")
    step(f"{len(instances)} instances, {len(nets)} nets")

    # Sort the instances into parts
    tree, sinks, other_loads = trace_clocks(instances, pins, nets)
    for name, instance in instances.items():
        kind = instance["kind"]
        instance["clock"] = ""
        instance["level"] = ""
        if name in tree:
            instance["clock"], instance["level"] = tree[name]
        elif name in sinks:
            instance["clock"] = ",".join(sorted(sinks[name]))
        if kind in ("lane", "sram", "register"):
            instance["part"] = kind
        elif name in tree:
            instance["part"] = "clock_tree"
        elif kind == "clock_gate":
            raise ReportError(f"clock gate {name} is reached by no clock")
        else:
            instance["part"] = "combinational"
        master = instance["master"]
        if instance["part"] == "clock_tree":
            if kind == "clock_gate":
                instance["tree_cell"] = "gate"
            elif DELAY.match(master):
                instance["tree_cell"] = "delay"
            elif BUFFER.match(master):
                instance["tree_cell"] = "buffer"
            elif INVERTER.match(master):
                instance["tree_cell"] = "inverter"
            elif MUX.match(master):
                instance["tree_cell"] = "mux"
            elif DIODE.match(master):
                instance["tree_cell"] = "diode"
            else:
                instance["tree_cell"] = "other"
        else:
            instance["tree_cell"] = ""
    assign_units(instances, pins, nets)

    # Price the input ports' nets, which no cell drives
    ports = {}
    for port, pin_capacitance, wire_capacitance, density, origin in read_table(
            os.path.join(work, "ports.raw.tsv"),
            ["port", "pin_capacitance_farad", "wire_capacitance_farad", "density_per_s", "origin"]):
        try:
            capacitance = float(pin_capacitance) + float(wire_capacitance)
            ports[port] = (capacitance, 0.5 * capacitance * arguments.voltage ** 2 * float(density), origin)
        except ValueError:
            raise ReportError(f"ports.raw.tsv: unparsed capacitance or activity of {port}")
    for clock in CLOCKS:
        if clock not in ports:
            raise ReportError(f"ports.raw.tsv: no clock port {clock}")
    port_clock_w = sum(ports[clock][1] for clock in CLOCKS)
    port_data_w = sum(power for port, (_, power, _) in ports.items() if port not in CLOCKS)

    # Check the parts against the timer's own total
    total_w = sum(instance["power"][3] for instance in instances.values())
    if abs(total_w - groups["total"][3]) > TOTAL_TOLERANCE * groups["total"][3]:
        raise ReportError(f"instances add up to {total_w} W, the design to {groups['total'][3]} W")
    lanes = [name for name, instance in instances.items() if instance["part"] == "lane"]
    lane_liberty_w = sum(instances[name]["power"][3] for name in lanes)
    lane_w = len(lanes) * arguments.lane_mw * 1e-3

    parts = collections.OrderedDict((part, [0.0, 0.0, 0.0, 0.0, 0])
                                    for part in ("clock_tree", "register", "combinational", "sram", "lane"))
    for instance in instances.values():
        entry = parts[instance["part"]]
        for index in range(4):
            entry[index] += instance["power"][index]
        entry[4] += 1
    parts["lane"][3] += lane_w
    estimate_w = total_w + lane_w

    tree_cells = collections.OrderedDict()
    clock_parts = collections.OrderedDict((clock, {"tree": [0.0, 0], "registers": [0.0, 0], "srams": [0.0, 0],
                                                   "lanes": [0, 0]}) for clock in CLOCKS)
    levels = collections.defaultdict(lambda: [0.0, 0, collections.Counter()])
    units = collections.defaultdict(lambda: collections.OrderedDict(
        (part, 0.0) for part in ("clock_tree", "register", "combinational", "sram", "lane", "count")))
    delays = []
    unclocked = collections.Counter()
    for name, instance in instances.items():
        power = instance["power"][3]
        part = instance["part"]
        clock = instance["clock"]
        if part == "clock_tree":
            cell = tree_cells.setdefault(instance["tree_cell"], [0.0, 0])
            cell[0] += power
            cell[1] += 1
            clock_parts[clock]["tree"][0] += power
            clock_parts[clock]["tree"][1] += 1
            level = levels[(clock, instance["level"])]
            level[0] += power
            level[1] += 1
            level[2][instance["tree_cell"]] += 1
            if instance["tree_cell"] == "delay":
                delays.append(name)
        elif part in ("register", "sram", "lane"):
            if not clock:
                unclocked[part] += 1
            elif "," in clock:
                raise ReportError(f"{name} is clocked by {clock}")
            else:
                key = {"register": "registers", "sram": "srams", "lane": "lanes"}[part]
                clock_parts[clock][key][0] += power if part != "lane" else 0
                clock_parts[clock][key][1] += 1
        unit = units[unit_pattern(instance["unit"])]
        unit[part] += power
        unit["count"] += 1
    for name in lanes:
        unit = units[unit_pattern(instances[name]["unit"])]
        unit["lane"] += arguments.lane_mw * 1e-3

    # Write each instance
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "instances.tsv"), "w") as stream:
        stream.write("instance\tmaster\tpart\ttree_cell\tunit\tunit_from\tclock\tlevel\t"
                     "internal_mw\tswitching_mw\tleakage_mw\ttimer_mw\tfigure_mw\ttotal_mw\n")
        for name in sorted(instances):
            instance = instances[name]
            power = "\t".join(f"{milliwatts(value):.6g}" for value in instance["power"])
            figure = arguments.lane_mw if instance["part"] == "lane" else 0.0
            total = milliwatts(instance["power"][3]) + figure
            stream.write(f"{name}\t{instance['master']}\t{instance['part']}\t{instance['tree_cell']}\t"
                         f"{instance['unit']}\t{instance['unit_from']}\t{instance['clock']}\t{instance['level']}\t"
                         f"{power}\t{figure:.6g}\t{total:.6g}\n")

    # Write the report
    lines = []
    say = lines.append
    say(f"run {arguments.run}")
    say(f"database {arguments.db}")
    say(f"parasitics {arguments.parasitics}")
    say(f"activity {arguments.activity}, {duration_ps / 1e3:.0f} ns of the workload run"
        + (f", band_cycles {band_cycles}" if band_cycles is not None else ""))
    say(f"annotated pins {annotated} of {annotated + unannotated} ({100 * share:.2f}%)")
    say(f"lanes {len(lanes)} at {arguments.lane_mw:.3f} mW each, their Liberty adds {milliwatts(lane_liberty_w):.3f} mW")
    say("")
    say("part            cells   internal  switching    leakage      total  share (mW)")
    for part, entry in parts.items():
        say(f"{part:<14} {entry[4]:>6} {milliwatts(entry[0]):>10.3f} {milliwatts(entry[1]):>10.3f} "
            f"{milliwatts(entry[2]):>10.4f} {milliwatts(entry[3]):>10.3f} {100 * entry[3] / estimate_w:>5.1f}%")
    say(f"{'total':<14} {len(instances):>6} {'':>10} {'':>10} {'':>10} {milliwatts(estimate_w):>10.3f}")
    say("")
    say(f"input port nets, driven by no cell and left out of the total, at {arguments.voltage} V:")
    for clock in CLOCKS:
        capacitance, power, origin = ports[clock]
        say(f"  {clock:<9} {capacitance * 1e12:>9.3f} pF {milliwatts(power):>9.3f} mW (activity from {origin})")
    say(f"  other inputs {milliwatts(port_data_w):.3f} mW")
    say("")
    say("timer groups (W): internal switching leakage total")
    for name, values in groups.items():
        say(f"  {name:<14} " + " ".join(f"{value:.4e}" for value in values))
    say("")
    say("clock tree cells  cells  total (mW)")
    for cell, (power, count) in tree_cells.items():
        say(f"  {cell:<14} {count:>6} {milliwatts(power):>10.3f}")
    tree_masters = collections.defaultdict(lambda: [0.0, 0])
    for instance in instances.values():
        if instance["part"] == "clock_tree":
            tree_masters[instance["master"]][0] += instance["power"][3]
            tree_masters[instance["master"]][1] += 1
    for master, (power, count) in sorted(tree_masters.items(), key=lambda item: -item[1][0]):
        say(f"    {master:<22} {count:>6} {milliwatts(power):>10.3f}")
    say("")
    say("clock      tree cells  tree (mW)  registers  registers (mW)  srams  srams (mW)  lanes")
    for clock, entry in clock_parts.items():
        say(f"  {clock:<9} {entry['tree'][1]:>9} {milliwatts(entry['tree'][0]):>10.3f} {entry['registers'][1]:>10} "
            f"{milliwatts(entry['registers'][0]):>15.3f} {entry['srams'][1]:>6} {milliwatts(entry['srams'][0]):>11.3f} "
            f"{entry['lanes'][1]:>6}")
    for part, count in unclocked.items():
        say(f"  unclocked {part} {count}")
    say("")
    say("clock tree by level  cells  total (mW)  cell kinds")
    for (clock, level), (power, count, kinds) in sorted(levels.items(), key=lambda item: (CLOCKS.index(item[0][0]), item[0][1])):
        described = " ".join(f"{kind} {number}" for kind, number in sorted(kinds.items()))
        say(f"  {clock} level {level:<3} {count:>7} {milliwatts(power):>11.3f}  {described}")
    say("")
    say("unit                                   cells  clock_tree   register  combinational    sram      lane     total (mW)")
    ordered = sorted(units.items(), key=lambda item: -sum(value for key, value in item[1].items() if key != "count"))
    for unit, entry in ordered:
        total = sum(value for key, value in entry.items() if key != "count")
        say(f"  {unit:<36} {int(entry['count']):>6} {milliwatts(entry['clock_tree']):>10.3f} "
            f"{milliwatts(entry['register']):>10.3f} {milliwatts(entry['combinational']):>14.3f} "
            f"{milliwatts(entry['sram']):>7.3f} {milliwatts(entry['lane']):>9.3f} {milliwatts(total):>11.3f}")
    assigned = collections.Counter(instance["unit_from"] for instance in instances.values())
    say(f"  units by name {assigned['name']}, by loads {assigned['loads']}, by drivers {assigned['drivers']}, "
        f"none {assigned['none']}")
    say("")
    delay_w = sum(instances[name]["power"][3] for name in delays)
    say(f"delay cells on clock nets {len(delays)}, {milliwatts(delay_w):.3f} mW")
    for name in sorted(delays, key=lambda item: -instances[item]["power"][3]):
        instance = instances[name]
        say(f"  {name} {instance['master']} {instance['clock']} level {instance['level']} "
            f"{milliwatts(instance['power'][3]):.4f} mW")
    timer_only = sorted(name for name, instance in instances.items()
                        if instance["clock_outputs"] and instance["part"] != "clock_tree")
    walk_only = collections.Counter(instance["tree_cell"] for instance in instances.values()
                                    if instance["part"] == "clock_tree" and not instance["clock_outputs"])
    say("")
    say(f"clock tree against the timer's clock network: {len(timer_only)} cells with a clock output outside the "
        f"tree, tree cells without a clock output: "
        + (" ".join(f"{cell} {count}" for cell, count in sorted(walk_only.items())) or "none"))
    for name in timer_only:
        say(f"  {name} {instances[name]['master']} {instances[name]['part']}")
    if other_loads:
        say("")
        say("clock nets into other pins, not followed")
        for load, count in sorted(other_loads.items()):
            say(f"  {load} {count}")
    with open(os.path.join(arguments.out, "power.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Write the summary
    summary = [
        f"{arguments.run}: {milliwatts(estimate_w):.2f} mW at the typical corner on the workload's activity "
        f"({os.path.basename(arguments.db)}, parasitics {arguments.parasitics})",
        "  " + ", ".join(f"{part} {milliwatts(entry[3]):.2f}" for part, entry in parts.items()) + " (mW)",
        f"  clock tree {tree_cells.get('buffer', [0, 0])[1]} buffers, {tree_cells.get('inverter', [0, 0])[1]} "
        f"inverters, {tree_cells.get('gate', [0, 0])[1]} gates, {len(delays)} delay cells ({milliwatts(delay_w):.2f} mW)",
        f"  activity on {100 * share:.2f}% of pins, lanes {len(lanes)} x {arguments.lane_mw:.2f} mW",
        f"  left out: the clock ports' own nets, {milliwatts(port_clock_w):.2f} mW, which no cell drives",
    ]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    for line in summary:
        step(line)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"power_report: {error}")
        sys.exit(1)
