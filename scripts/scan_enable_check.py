# Scan enable source check

import argparse
import collections
import os
import sys

import odb

SCAN_ENABLE = "scan_en"
LANE_MASTER = "gpc_lane"
# Hold repair puts delay cells on scan_en in shift mode, and they pass A to X like a buffer
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIX = "sg13g2_inv_"
# The kit's clock gate with a test enable ORs SCE into GATE ahead of its latch, so scan_en opens every gate
# in shift and leaves it to GATE in functional mode. A gate without SCE cannot be opened for shift.
GATE_WITHOUT_TEST_ENABLE = "sg13g2_lgcp_"


def step(text):
    print(f"scan_enable_check: {text}", flush=True)


class Tracer:
    def __init__(self, port_net):
        self.port_net = port_net
        self.known = {}
        self.buffers = set()

    def trace(self, net, path=()):
        """Return (problem, inversions, depth) from a net back to the scan enable port."""
        if net.getId() in self.known:
            return self.known[net.getId()]
        if net.getId() in path:
            return (f"loops at net {net.getName()}", 0, 0)
        if net.getId() == self.port_net.getId():
            result = self.check_port_net(net)
        elif net.getSigType() in ("POWER", "GROUND"):
            result = (f"sits on supply net {net.getName()}", 0, 0)
        else:
            result = self.trace_driver(net, path + (net.getId(),))
        self.known[net.getId()] = result
        return result

    def check_port_net(self, net):
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
        if drivers:
            inst = drivers[0].getInst()
            return (f"reaches {SCAN_ENABLE}, which {inst.getName()} ({inst.getMaster().getName()}) also drives", 0, 0)
        return (None, 0, 0)

    def trace_driver(self, net, path):
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if ports:
            return (f"comes from port {ports[0]}, not {SCAN_ENABLE}", 0, 0)
        if not drivers:
            return (f"net {net.getName()} has no driver", 0, 0)
        if len(drivers) > 1:
            return (f"net {net.getName()} has {len(drivers)} drivers", 0, 0)
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        label = f"{inst.getName()} ({master}.{drivers[0].getMTerm().getName()})"
        if not master.startswith(BUFFER_PREFIXES + (INVERTER_PREFIX,)):
            return (f"is driven by {label}", 0, 0)
        source = inst.findITerm("A")
        if source is None or source.getNet() is None:
            return (f"is driven by {label}, whose input is open", 0, 0)
        problem, inversions, depth = self.trace(source.getNet(), path)
        if problem:
            return (problem, 0, 0)
        self.buffers.add(inst.getName())
        return (None, inversions + master.startswith(INVERTER_PREFIX), depth + 1)


def drives_lane(gate):
    """Tell whether a clock gate's output reaches a lane's clock pin, through the buffers after it."""
    output = gate.findITerm("GCLK")
    nets = [output.getNet()] if output is not None and output.getNet() is not None else []
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getMaster().getName() == LANE_MASTER:
                return True
            if load.getMaster().getName().startswith("sg13g2_buf_"):
                buffered = load.findITerm("X")
                if buffered is not None and buffered.getNet() is not None:
                    nets.append(buffered.getNet())
    return False


def kind_of(inst):
    master = inst.getMaster()
    if master.getName() == LANE_MASTER:
        return "lane", SCAN_ENABLE
    if master.getName().startswith(GATE_WITHOUT_TEST_ENABLE):
        return "clock gate", None
    if inst.findITerm("SCE") is None:
        return None, None
    if inst.findITerm("SCD") is not None:
        return "scan flop", "SCE"
    if inst.findITerm("GATE") is not None:
        return ("lane clock gate" if drives_lane(inst) else "clock gate"), "SCE"
    return "other cell", "SCE"


def main():
    parser = argparse.ArgumentParser(
        description="Check that every scan flop, clock gate and lane takes its scan enable from the scan_en port. "
                    "Run it under openroad -python.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--db", required=True, help="placed or routed OpenROAD database of the level")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    # Read the database
    step(f"{arguments.level} level, {arguments.db}")
    if not os.path.isfile(arguments.db):
        step(f"FAIL, no database at {arguments.db}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        step(f"FAIL, {arguments.db} holds no design")
        sys.exit(1)
    block = chip.getBlock()
    design = f"gpc_{arguments.level}"
    if block.getName() != design:
        step(f"FAIL, {arguments.db} holds {block.getName()}, not {design}")
        sys.exit(1)
    port = block.findBTerm(SCAN_ENABLE)
    if port is None or port.getNet() is None:
        step(f"FAIL, {design} has no connected {SCAN_ENABLE} port")
        sys.exit(1)

    # Trace each enable pin back to the port
    tracer = Tracer(port.getNet())
    checked = collections.Counter()
    failures = []
    deepest = 0
    for inst in block.getInsts():
        kind, pin_name = kind_of(inst)
        if kind is None:
            continue
        checked[kind] += 1
        label = f"{kind} {inst.getName()} ({inst.getMaster().getName()})"
        if pin_name is None:
            failures.append(f"{label} has no test enable, so shift cannot open it")
            continue
        pin = inst.findITerm(pin_name)
        if pin is None or pin.getNet() is None:
            failures.append(f"{label} {pin_name} is unconnected")
            continue
        problem, inversions, depth = tracer.trace(pin.getNet())
        if problem:
            failures.append(f"{label} {pin_name} {problem}")
        elif inversions % 2:
            failures.append(f"{label} {pin_name} sees {SCAN_ENABLE} through {inversions} inverters")
        deepest = max(deepest, depth)

    # Report the counts and every finding
    for kind in ("scan flop", "clock gate", "lane clock gate", "lane", "other cell"):
        if checked[kind]:
            step(f"{checked[kind]} {kind}s checked")
    step(f"{len(tracer.buffers)} buffers, delay cells and inverters on the {SCAN_ENABLE} tree, at most {deepest} deep")
    if not checked["scan flop"]:
        failures.append("no scan flop in the design")
    if arguments.level == "top" and not checked["lane"]:
        failures.append(f"no {LANE_MASTER} instance in the design")
    if arguments.level == "top" and checked["lane clock gate"] != checked["lane"]:
        failures.append(f"{checked['lane clock gate']} lane clock gates for {checked['lane']} lanes")
    for failure in failures:
        step(f"FAIL, {failure}")
    if failures:
        step(f"FAIL, {len(failures)} finding(s)")
        sys.exit(1)
    step("PASS")


main()
