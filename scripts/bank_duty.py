#!/usr/bin/env python3
"""Register bank load duty tables."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

TOP = "gpc_top"
BENCH_ROOT = "gpc_tb.dut"
LANE = "gpc_top.u_lane0"
FLOP_TYPES = ("$dff", "$adff", "$dffe", "$adffe")
BUCKETS = ((0.05, "<5%"), (0.20, "5-20%"), (0.50, "20-50%"), (1.01, ">50%"))
QUALIFIERS = Path(__file__).with_name("bank_duty_qualifiers.tsv")

COUNT_LINE = re.compile(r"^BANK_DUTY (\S+) (bank_\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")
FIELD_LINE = re.compile(r"^BANK_DUTY_FIELD" + r" (-?\d+)" * 15 + r"$")

BINARY = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^", "$logic_and": "&&", "$logic_or": "||",
          "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+",
          "$sub": "-"}
UNARY = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&",
         "$reduce_xor": "^"}
BITWISE = ("$and", "$or", "$xor", "$xnor", "$not")


class Failure(Exception):
    pass


def say(message):
    print("bank_duty: " + message, flush=True)


class Design:
    """The elaborated hierarchy as Yosys wrote it, one module for each instance."""

    def __init__(self, path):
        modules = json.load(open(path))["modules"]
        self.modules = {name: module for name, module in modules.items()
                        if not module.get("attributes", {}).get("blackbox")}
        self.parent = {}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if cell["type"] in self.modules:
                    self.parent[cell["type"]] = (name, cell_name)
        if TOP not in self.modules:
            raise Failure("no module %s in %s" % (TOP, path))
        self.drivers = {}
        self.names = {}
        self.ports = {}
        self.outputs = {}
        for name, module in self.modules.items():
            expected = TOP if name == TOP else name.split("$", 1)[-1]
            if self.path(name) != expected:
                raise Failure("module %s sits at %s" % (name, self.path(name)))
            self.index(name, module)

    def path(self, module):
        parts = []
        while module != TOP:
            if module not in self.parent:
                raise Failure("module %s is not instantiated under %s" % (module, TOP))
            module, cell = self.parent[module]
            parts.append(cell)
        return ".".join([TOP] + parts[::-1])

    def index(self, name, module):
        drivers = {}
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            if cell["type"] in self.modules:
                directions = {port: info["direction"] for port, info in self.modules[cell["type"]]["ports"].items()}
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise Failure("cell %s in %s has no direction for port %s" % (cell_name, name, port))
                if directions[port] == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            drivers[bit] = (cell_name, port, index)
        self.drivers[name] = drivers
        names = collections.defaultdict(list)
        for net, info in module["netnames"].items():
            if info["hide_name"]:
                continue
            offset = info.get("offset", 0)
            for index, bit in enumerate(info["bits"]):
                if not isinstance(bit, str):
                    names[bit].append((net, index + offset, len(info["bits"])))
        self.names[name] = names
        ports = {}
        outputs = collections.defaultdict(list)
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                if info["direction"] == "output":
                    outputs[bit].append((port, index))
                else:
                    ports[bit] = (port, index, info["direction"])
        for bit, found in outputs.items():
            ports.setdefault(bit, found[0] + ("output",))
        self.ports[name] = ports
        self.outputs[name] = outputs

    def up(self, module, bit):
        """Follow a bit up through input ports to the module that drives it."""
        while not isinstance(bit, str) and module != TOP:
            port = self.ports[module].get(bit)
            if port is None or port[2] != "input":
                break
            module, cell = self.parent[module]
            bit = self.modules[module]["cells"][cell]["connections"][port[0]][port[1]]
        return module, bit

    def out(self, module, bit, level):
        """Find the ports of the module named level that a bit reaches through output ports alone."""
        reached = set()
        pending = [(module, bit)]
        while pending:
            module, bit = pending.pop()
            for port, index in self.outputs[module].get(bit, []):
                if module == level:
                    reached.add(port)
                elif module != TOP:
                    parent, cell = self.parent[module]
                    pending.append((parent, self.modules[parent]["cells"][cell]["connections"][port][index]))
        return reached

    def name(self, module, bit):
        candidates = self.names[module].get(bit, [])
        if not candidates:
            return None
        net, index, width = min(candidates, key=lambda item: (item[0].count("."), len(item[0])))
        return net if width == 1 else "%s[%d]" % (net, index)

    def source(self, module, bit):
        """Give the RTL line of the logic that drives a bit."""
        cell_name, _, _ = self.drivers[module][bit]
        source = self.modules[module]["cells"][cell_name].get("attributes", {}).get("src", "")
        match = re.search(r"([^/|]+\.sv):(\d+)", source)
        return "logic at %s:%s" % match.groups() if match else "unnamed logic"

    def clock(self, module, bit):
        """Name the clock pin that reaches a bit, through test muxes and clock gates."""
        gates = []
        for _ in range(64):
            module, bit = self.up(module, bit)
            if isinstance(bit, str):
                raise Failure("clock tied to %s in %s" % (bit, module))
            port = self.ports[module].get(bit)
            if module == TOP and port and port[2] == "input":
                return port[0] + "".join(" gated by %s" % gate for gate in gates)
            driver = self.drivers[module].get(bit)
            if driver is None:
                raise Failure("clock net %s in %s has no driver" % (self.name(module, bit), module))
            cell_name, pin, index = driver
            cell = self.modules[module]["cells"][cell_name]
            if cell["type"] in self.modules:
                module, bit = cell["type"], self.modules[cell["type"]]["ports"][pin]["bits"][index]
            elif cell["type"].startswith("sg13g2_mux2_"):
                bit = cell["connections"]["A0"][0]
            elif cell["type"] == "sg13g2_slgcp_1":
                gates.append(self.path(module).removeprefix(TOP + "."))
                bit = cell["connections"]["CLK"][0]
            else:
                raise Failure("clock driven by a %s cell in %s, not understood" % (cell["type"], module))
        raise Failure("clock of %s does not reach a port" % module)

    def signal(self, module, bits, depth):
        """Write a bus as its net name, a slice, a constant or a concatenation."""
        if all(isinstance(bit, str) for bit in bits):
            return "%d'b%s" % (len(bits), "".join(reversed(bits)))
        if len(bits) == 1:
            return self.expression(module, bits[0], depth)
        for net, info in self.modules[module]["netnames"].items():
            if info["hide_name"] or bits[0] not in info["bits"]:
                continue
            start = info["bits"].index(bits[0])
            if info["bits"][start:start + len(bits)] == bits:
                if len(bits) == len(info["bits"]):
                    return net
                low = start + info.get("offset", 0)
                return "%s[%d:%d]" % (net, low + len(bits) - 1, low)
        if len(bits) <= 4:
            return "{%s}" % ", ".join(self.expression(module, bit, depth) for bit in reversed(bits))
        return "{%d bits}" % len(bits)

    def expression(self, module, bit, depth=3):
        """Write the logic that drives a bit, a few levels deep."""
        if isinstance(bit, str):
            return "1'b" + bit
        name = self.name(module, bit)
        if name:
            return name
        driver = self.drivers[module].get(bit)
        if driver is None:
            return "?"
        cell_name, pin, index = driver
        cell = self.modules[module]["cells"][cell_name]
        kind = cell["type"]
        if kind in self.modules:
            return "%s.%s[%d]" % (cell_name, pin, index)
        if depth == 0:
            return "(...)"
        connections = cell["connections"]

        def operand(port):
            bits = connections[port]
            if kind in BITWISE or kind == "$mux":
                bits = [bits[index]]
            return self.signal(module, bits, depth - 1)

        if kind in BINARY:
            return "(%s %s %s)" % (operand("A"), BINARY[kind], operand("B"))
        if kind in UNARY:
            return "%s%s" % (UNARY[kind], operand("A"))
        if kind == "$mux":
            return "(%s ? %s : %s)" % (self.signal(module, connections["S"], depth - 1), operand("B"), operand("A"))
        if kind == "$pmux":
            return "pmux(%s)" % self.signal(module, connections["S"], depth - 1)
        return "%s(...)" % kind.lstrip("$")


def bank_name(design, module, bits):
    """Name a register by the RTL nets on its outputs, taking the net that covers most bits first."""
    chosen = {}
    remaining = set(bit for bit in bits if not isinstance(bit, str))
    while remaining:
        cover = collections.defaultdict(set)
        for bit in remaining:
            for net, index, width in design.names[module].get(bit, []):
                cover[(net, width)].add(bit)
        if not cover:
            raise Failure("register output in %s has no RTL name" % module)
        net, width = min(cover, key=lambda item: (-len(cover[item]), item[0].count("."), item[1], len(item[0])))
        for bit in cover[(net, width)]:
            index = next(index for name, index, _ in design.names[module][bit] if name == net)
            chosen[bit] = (net, index, width)
        remaining -= cover[(net, width)]
    parts = []
    for bit in bits:
        if isinstance(bit, str):
            raise Failure("register output in %s is tied to a constant" % module)
        net, index, width = chosen[bit]
        if parts and parts[-1][0] == net and parts[-1][2] == index - 1:
            parts[-1][2] = index
        else:
            parts.append([net, index, index, width])
    names = []
    for net, low, high, width in parts:
        if high - low + 1 == width:
            names.append(net)
        elif low == high:
            names.append("%s[%d]" % (net, low))
        else:
            names.append("%s[%d:%d]" % (net, high, low))

    # Name the registers that opt merged into this one too
    if len(names) == 1:
        aliases = [net for net, info in sorted(design.modules[module]["netnames"].items())
                   if not info["hide_name"] and net != names[0] and info["bits"] == bits]
        names[0] = " = ".join(names + aliases)
    return ", ".join(names)


def read_qualifiers():
    qualifiers = {}
    with open(QUALIFIERS) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure("%s line %d: expected module, register and qualifier" % (QUALIFIERS.name, number))
            qualifiers[(fields[0], fields[1])] = fields[2]
    return qualifiers


def find_banks(design):
    banks = {}
    for module_name, module in design.modules.items():
        path = design.path(module_name)
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if not kind.startswith("$") or not re.search(r"(dff|dlatch|\$sr|\$mem)", kind):
                continue
            if kind not in FLOP_TYPES:
                raise Failure("%s %s in %s is not a register the probes cover" % (kind, cell_name, path))
            parameters = cell["parameters"]
            if int(parameters["CLK_POLARITY"], 2) != 1:
                raise Failure("%s in %s clocks on the falling edge" % (cell_name, path))
            connections = cell["connections"]
            width = int(parameters["WIDTH"], 2)
            clock = design.clock(module_name, connections["CLK"][0])
            enable = None
            enable_key = None
            if "EN" in connections:
                polarity = int(parameters["EN_POLARITY"], 2)
                owner, bit = design.up(module_name, connections["EN"][0])
                enable_key = (owner, bit, polarity)
                text = design.expression(owner, bit, 4)
                if len(text) > 90:
                    text = design.source(owner, bit)
                where = design.path(owner)
                enable = ("" if polarity else "!") + text
                if where != path:
                    enable = "%s: %s" % (where.removeprefix(TOP + ".").removeprefix("u_lane0."), enable)
            outputs = set()
            for level in (TOP, "gpc_lane$" + LANE):
                for bit in connections["Q"]:
                    outputs.update((level, port) for port in design.out(module_name, bit, level))
            banks[(path, cell_name)] = {
                "module": module_name,
                "type": module_name.split("$", 1)[0],
                "path": path,
                "cell": cell_name,
                "register": bank_name(design, module_name, connections["Q"]),
                "bits": width,
                "clock": clock,
                "clock_key": design.up(module_name, connections["CLK"][0]),
                "enable": enable,
                "enable_key": enable_key,
                "outputs": outputs,
            }
    return banks


def read_counts(path, banks):
    counts = {}
    fields = []
    figures = []
    passed = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if line == "BENCH PASS":
            passed = True
        if line.startswith("FIGURE band_cycles "):
            figures.append(line)
        if line.startswith("BANK_DUTY_FIELD"):
            match = FIELD_LINE.match(line)
            if not match:
                raise Failure("line %d of %s not understood: %s" % (number, path, line))
            fields.append([int(value) for value in match.groups()])
            continue
        if not line.startswith("BANK_DUTY"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            raise Failure("line %d of %s not understood: %s" % (number, path, line))
        probe, cell, width, cycles, loads, changes, nonzero = match.groups()
        instance = probe.rsplit(".", 1)[0]
        if instance != BENCH_ROOT and not instance.startswith(BENCH_ROOT + "."):
            raise Failure("line %d of %s: probe %s is outside %s" % (number, path, probe, BENCH_ROOT))
        key = (TOP + instance[len(BENCH_ROOT):], cell)
        if key not in banks:
            raise Failure("line %d of %s: no register %s in %s" % (number, path, cell, key[0]))
        if key in counts:
            raise Failure("line %d of %s: second count for %s in %s" % (number, path, cell, key[0]))
        if int(width) != banks[key]["bits"]:
            raise Failure("line %d of %s: %s in %s has %s bits, the design %d" % (number, path, cell, key[0], width,
                                                                                   banks[key]["bits"]))
        counts[key] = {"cycles": int(cycles), "loads": int(loads), "changes": int(changes), "nonzero": int(nonzero)}
    if not passed:
        raise Failure("%s has no BENCH PASS line" % path)
    if len(figures) != 1:
        raise Failure("%s has %d FIGURE band_cycles lines, so the workload did not run through its bands" % (
            path, len(figures)))
    missing = sorted(set(banks) - set(counts))
    if missing:
        for path_name, cell in missing[:5]:
            say("no count for %s (%s) in %s" % (banks[(path_name, cell)]["register"], cell, path_name))
        raise Failure("%d of %d registers have no count" % (len(missing), len(banks)))
    if not fields:
        raise Failure("%s has no BANK_DUTY_FIELD line" % path)
    return counts, fields


def ratio(part, whole):
    return part / whole if whole else 0.0


def percent(value):
    return "%.3f" % (100.0 * value)


def build_rows(banks, counts, qualifiers):
    # Group the enabled registers as a clock gate would: one clock, one enable net and polarity
    groups = collections.defaultdict(list)
    for key, bank in banks.items():
        if bank["enable_key"]:
            groups[(bank["clock_key"], bank["enable_key"])].append(key)
    group_of = {}
    for number, members in enumerate(sorted(groups.values(), key=lambda members: sorted(members)[0]), 1):
        loads = {counts[key]["loads"] for key in members}
        cycles = {counts[key]["cycles"] for key in members}
        if len(loads) != 1 or len(cycles) != 1:
            raise Failure("registers on one enable disagree on their counts: %s" % ", ".join(
                "%s %s" % key for key in members))
        size = sum(banks[key]["bits"] for key in members)
        for key in members:
            group_of[key] = (number, size)

    rows = []
    by_register = {(bank["path"], bank["register"]): key for key, bank in banks.items()}
    used_qualifiers = set()
    for key, bank in banks.items():
        count = counts[key]
        if bank["path"] == LANE or bank["path"].startswith(LANE + "."):
            level = "lane"
            unit = bank["path"][len(LANE) + 1:] or "gpc_lane"
        elif re.match(r"^gpc_top\.u_lane\d", bank["path"]):
            continue
        else:
            level = "top"
            unit = bank["path"][len(TOP) + 1:] or "gpc_top"
        marks = []
        for owner, port in sorted(bank["outputs"]):
            if owner == TOP and level == "top":
                marks.append("output " + port)
            elif level == "lane" and owner == "gpc_lane$" + LANE:
                marks.append("lane output " + port)
        if bank["type"] == "gpc_lane_port":
            marks.append("lane port")
        cycles = count["cycles"]
        change = ratio(count["changes"], max(cycles - 1, 0))
        row = {
            "level": level,
            "unit": unit,
            "register": bank["register"],
            "bits": bank["bits"],
            "clock": bank["clock"],
            "enable": bank["enable"] or "none",
            "group": "",
            "group_bits": "",
            "cycles": cycles,
            "enabled_cycles": count["loads"] if bank["enable"] else "",
            "changes": count["changes"],
            "enable_duty_pct": "",
            "change_pct": percent(change),
            "qualifier": "",
            "qualifier_duty_pct": "",
            "mark": ", ".join(marks),
        }
        if bank["enable"]:
            duty = ratio(count["loads"], cycles)
            row["group"], row["group_bits"] = group_of[key]
            row["enable_duty_pct"] = percent(duty)
            activity = duty
        else:
            activity = change
            bases = {re.sub(r"\[[0-9:]+\]$", "", part) for part in bank["register"].split(", ")}
            base = bases.pop() if len(bases) == 1 else bank["register"]
            qualifier = qualifiers.get((bank["type"], base))
            if qualifier:
                used_qualifiers.add((bank["type"], base))
                row["qualifier"] = qualifier
                qualifier_key = by_register.get((bank["path"], qualifier))
                if qualifier_key:
                    row["qualifier_duty_pct"] = percent(ratio(counts[qualifier_key]["nonzero"],
                                                              counts[qualifier_key]["cycles"]))
        row["activity"] = activity
        row["idle_bits"] = bank["bits"] * (1.0 - activity)
        rows.append(row)
    unused = sorted(set(qualifiers) - used_qualifiers)
    if unused:
        raise Failure("qualifier rows that match no register without an enable: %s" % ", ".join(
            "%s %s" % item for item in unused))
    rows.sort(key=lambda row: (row["level"] != "top", -row["idle_bits"], row["unit"], row["register"]))
    return rows


def totals(rows, level):
    selected = [row for row in rows if row["level"] == level]
    clocks = collections.Counter()
    buckets = collections.Counter()
    free = 0
    for row in selected:
        clocks[row["clock"]] += row["bits"]
        if row["enable"] == "none":
            free += row["bits"]
            continue
        duty = float(row["enable_duty_pct"]) / 100.0
        for limit, label in BUCKETS:
            if duty < limit:
                buckets[label] += row["bits"]
                break
    return selected, clocks, buckets, free


COLUMNS = ("level", "unit", "register", "bits", "clock", "enable", "group", "group_bits", "cycles",
           "enabled_cycles", "enable_duty_pct", "changes", "change_pct", "qualifier", "qualifier_duty_pct", "mark")


def write_tsv(path, rows, source):
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by scripts/bank_duty.sh (%s)\n" % source)
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row[column] for column in COLUMNS])


def rst_table(header, lines):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append("   * - " + str(line[0]))
        for cell in line[1:]:
            text.append("     - " + (str(cell) if str(cell) else ""))
    return text + [""]


def write_rst(path, rows, fields, source, lead):
    text = [".. Generated by scripts/bank_duty.sh (%s)." % source, "",
            "Each register bank is named by its instance and RTL register. Its enable duty is the share of its own",
            "clock's rising edges at which the load enable was active, over the whole bench run, the window that",
            "sign-off's power check uses. A lane's clock is its gated branch of clk_px. For a bank with no enable,",
            "the change share counts the edges after which any bit differed, and the qualifier is the strobe",
            "register that marks its data valid, with the share of cycles in which that strobe was high. Banks",
            "are sorted by bits times one minus their activity (the enable duty, or the change share where there",
            "is no enable), so large, rarely loaded banks come first. The first %d of each level are shown." % lead,
            ""]
    for level, title in (("top", "Top"), ("lane", "Lane (u_lane0)")):
        selected, clocks, buckets, free = totals(rows, level)
        text += [title, "-" * len(title), ""]
        text += rst_table(["Clock", "Flops"], [[clock, "{:,}".format(bits)] for clock, bits in sorted(clocks.items())]
                          + [["all", "{:,}".format(sum(clocks.values()))]])
        text += rst_table(["Enable duty", "Flops"], [[label, "{:,}".format(buckets[label])] for _, label in BUCKETS]
                          + [["no enable", "{:,}".format(free)]])
        head = [row for row in selected][:lead]
        text += rst_table(["Unit", "Register", "Bits", "Clock", "Enable", "Duty %", "Change %", "Qualifier",
                           "Mark"],
                          [[row["unit"], row["register"], row["bits"], row["clock"], row["enable"],
                            row["enable_duty_pct"] or "-", row["change_pct"],
                            (row["qualifier"] + (" (%s %%)" % row["qualifier_duty_pct"] if row["qualifier_duty_pct"]
                                                 else "")) or "-",
                            row["mark"] or "-"] for row in head])
    title = "Lane idle cycles"
    text += [title, "-" * len(title), "",
             "A lane is idle from the clk_px cycle in which its out_done rises to the next field start. Each cell",
             "gives the idle cycles and the field cycle of the rise, and the edges of the lane's gated clock",
             "where the gate was closed for part of the field.", ""]
    lines = []
    idle = [0, 0, 0, 0]
    for field in fields:
        number, begin, length = field[0:3]
        cells = []
        for k in range(4):
            rise, edges = field[7 + k], field[11 + k]
            idle[k] += length - rise if rise >= 0 else 0
            cells.append(("{:,} from {:,}".format(length - rise, rise) if rise >= 0 else "0")
                         + ("" if edges == length else ", clock {:,}".format(edges)))
        lines.append([number or "before 1", "{:,}".format(begin), "{:,}".format(length)] + cells)
    total = sum(field[2] for field in fields)
    lines.append(["all", "", "{:,}".format(total)] + ["{:,} ({:.2f} %)".format(idle[k], 100.0 * ratio(idle[k], total))
                                                      for k in range(4)])
    text += rst_table(["Field", "Start cycle", "Cycles", "Lane 0", "Lane 1", "Lane 2", "Lane 3"], lines)
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lead", type=int, default=15)
    args = parser.parse_args()

    try:
        design = Design(args.design)
        banks = find_banks(design)
        say("%d registers, %d bits, in %d modules" % (len(banks), sum(bank["bits"] for bank in banks.values()),
                                                     len(design.modules)))
        qualifiers = read_qualifiers()
        counts, fields = read_counts(args.log, banks)
        say("counts for every register, %d field lines" % len(fields))
        rows = build_rows(banks, counts, qualifiers)
    except Failure as failure:
        say(str(failure))
        return 1

    out = Path(args.out)
    source = "run %s, bench run %s of tb/gpc_tb.sv on the probed netlist of the RTL at %s" % (
        args.name, args.run, args.commit)
    write_tsv(out / "bank_duty.tsv", rows, source)
    write_rst(out / "bank_duty.rst", rows, fields, source, args.lead)
    with open(out / "bank_duty_fields.tsv", "w") as handle:
        handle.write("\t".join(["field", "start", "cycles"] + ["lane%d_done" % k for k in range(4)]
                                + ["lane%d_done_from" % k for k in range(4)]
                                + ["lane%d_clock_edges" % k for k in range(4)]) + "\n")
        for field in fields:
            handle.write("\t".join(str(value) for value in field) + "\n")
    for level in ("top", "lane"):
        selected, clocks, buckets, free = totals(rows, level)
        say("%s: %d banks, %d flops; %s" % (level, len(selected), sum(clocks.values()), ", ".join(
            "%s %d" % item for item in sorted(clocks.items()))))
        say("%s: enable duty %s; no enable %d" % (level, ", ".join(
            "%s %d" % (label, buckets[label]) for _, label in BUCKETS), free))
    for field in fields:
        say("field %d from cycle %d, %d cycles, lane idle cycles %s" % (field[0], field[1], field[2], " ".join(
            str(field[2] - rise if rise >= 0 else 0) for rise in field[7:11])))
    say("wrote %s and %s" % (out / "bank_duty.tsv", out / "bank_duty.rst"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
