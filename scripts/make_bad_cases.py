# Bad inputs for the project's own checks

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from tm2_spacing import drawing_layer  # noqa: E402

BAR_LENGTH_UM = 60.0


def progress(text):
    print(f"make_bad_cases: {text}", flush=True)


def write_bars(path, layer_map, width_um, gap_um):
    """Write two TopMetal2 bars side by side."""
    layer, datatype = drawing_layer(layer_map)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_bars")
    index = layout.layer(layer, datatype)
    scale = 1 / layout.dbu
    width = round(width_um * scale)
    length = round(BAR_LENGTH_UM * scale)
    gap = round(gap_um * scale)
    cell.shapes(index).insert(db.Box(0, 0, width, length))
    cell.shapes(index).insert(db.Box(width + gap, 0, 2 * width + gap, length))
    layout.write(path)
    progress(f"wrote {path}: two {width_um:g} um bars, {gap_um:g} um apart over {BAR_LENGTH_UM:g} um")


def write_antenna_gate(path, diode):
    """Write a gate whose Metal2 wire is 450 times its area: alone, with a diode that Metal1 and Metal2 join, or
    with a diode that only Metal3 joins. Layers are the kit's antenna deck's."""
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "antenna.drc")
    if not os.path.isfile(deck):
        sys.exit(f"make_bad_cases: missing {deck}, so the antenna cases cannot be written")
    with open(deck) as stream:
        numbers = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
                       re.findall(r"(?m)^(\w+)_drw = get_polygons\((\d+), (\d+)\)", stream.read()))
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_gate")

    def draw(name, *box):
        if name not in numbers:
            sys.exit(f"make_bad_cases: {deck} reads no {name} drawing layer")
        cell.shapes(layout.layer(*numbers[name])).insert(db.Box(*[round(value * 1000) for value in box]))

    # A 0.2 by 2 um gate, its poly pad joined up to Metal2, and a 0.3 by 600 um Metal2 wire
    draw("activ", 0, 0, 2, 2)
    draw("gatpoly", 0.9, -0.5, 1.1, 3.5)
    draw("gatpoly", 0.6, 3.5, 1.4, 4.3)
    draw("cont", 0.9, 3.8, 1.06, 3.96)
    draw("metal1", 0.7, 3.6, 1.3, 4.2)
    draw("via1", 0.9, 3.8, 1.09, 3.99)
    draw("metal2", 0.7, 3.6, 1.3, 4.2)
    draw("metal2", 1.0, 3.6, 601, 3.9)
    if diode:
        # A 2 by 2 um diffusion, 20 um along the wire, with its contact up to Metal2
        draw("activ", 20, 10, 22, 12)
        draw("cont", 20.9, 10.9, 21.06, 11.06)
        draw("metal1", 20.7, 10.7, 21.3, 11.3)
        draw("via1", 20.9, 10.9, 21.09, 11.09)
        if diode == "metal2":
            draw("metal2", 20.7, 3.6, 21.3, 11.3)
        else:
            draw("metal2", 20.7, 10.7, 21.3, 11.3)
            draw("via2", 20.9, 10.9, 21.09, 11.09)
            draw("metal3", 20.7, 3.6, 21.3, 11.3)
            draw("via2", 20.9, 3.65, 21.09, 3.84)
    layout.write(path)
    joined = {None: "no diode", "metal2": "a diode joined on Metal2", "metal3": "a diode joined only on Metal3"}
    progress(f"wrote {path}: a gate with a 180 um2 Metal2 wire and {joined[diode]}")


def write_short_period(path, source):
    """Copy the functional constraints with clk_px at half its period."""
    with open(source) as text:
        constraints = text.read()
    pattern = r"(create_clock -name clk_px -period )([0-9.]+)"
    match = re.search(pattern, constraints)
    if match is None:
        sys.exit(f"make_bad_cases: {source} has no clk_px period to change")
    period = float(match.group(2)) / 2
    constraints = re.sub(pattern, lambda found: f"{found.group(1)}{period:g}", constraints, count=1)
    with open(path, "w") as text:
        text.write(constraints)
    progress(f"wrote {path}: clk_px at {period:g} ns")


def write_clock_slew_limit(path, source):
    """Copy the functional constraints with a slew limit on clock paths added."""
    with open(source) as text:
        constraints = text.read()
    with open(path, "w") as text:
        text.write(constraints)
        text.write("\nset_max_transition 0.5 -clock_path [all_clocks]\n")
    progress(f"wrote {path}: a 0.5 ns slew limit on clock paths")


def write_untimed_reset(path, source):
    """Copy the shift-mode constraints with rst_n left out of the tester's inputs, so that no reset pin is timed."""
    with open(source) as text:
        constraints = text.read()
    constraints, count = re.subn(r"(set tester_inputs \[get_ports \{scan_in\*) rst_n\}", r"\1}", constraints)
    if count != 1:
        sys.exit(f"make_bad_cases: {source} has no rst_n among the tester's inputs")
    with open(path, "w") as text:
        text.write(constraints)
    progress(f"wrote {path}: rst_n has no input delay in shift mode")


def write_foreign_parasitics(path, source):
    """Copy the lane's parasitics with one net renamed to a name that the netlist lacks."""
    with open(source) as text:
        lines = text.readlines()
    for number, line in enumerate(lines):
        if re.match(r"^\*1 \S+$", line):
            lines[number] = "*1 no_such_net\n"
            break
    else:
        sys.exit(f"make_bad_cases: {source} has no first name map entry")
    with open(path, "w") as text:
        text.writelines(lines)
    progress(f"wrote {path}: first net renamed to no_such_net")


def write_open_gate(path):
    """Copy the RTL with the lane clock gate left open when the lane controller stops a lane."""
    shutil.rmtree(path, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), path)
    control = os.path.join(path, "top", "gpc_lane_control.sv")
    with open(control) as text:
        source = text.read()
    pattern = r"(state <= Close;\n)\s*clock_enable <= 1'b0;\n"
    source, count = re.subn(pattern, r"\1", source)
    if count != 1:
        sys.exit(f"make_bad_cases: {control} has no gate close on the way to Close")
    with open(control, "w") as text:
        text.write(source)
    progress(f"wrote {path}: the lane controller keeps the clock gate open from Run into Close and Hold")


def write_early_read(path):
    """Copy the RTL with the rasterizer's read issued at a word's first group, so the previous word's write
    follows it by a cycle, which the functional constraints' two-cycle merge path rules out."""
    shutil.rmtree(path, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), path)
    rasterizer = os.path.join(path, "top", "gpc_rasterizer.sv")
    with open(rasterizer) as text:
        source = text.read()
    source, count = re.subn(r"assign read_issue = traverse_valid && \(group == 2'd2\);",
                            "assign read_issue = traverse_valid && (group == 2'd0);", source)
    if count != 1:
        sys.exit(f"make_bad_cases: {rasterizer} has no read issue at the third group")
    with open(rasterizer, "w") as text:
        text.write(source)
    progress(f"wrote {path}: the rasterizer reads a word at its first group, a cycle before the previous write")


def write_stray_scan_enable(path, source):
    """Copy the lane database with the first scan flop's enable moved from scan_en to the next scan flop's output."""
    if shutil.which("openroad") is None:
        sys.exit("make_bad_cases: openroad is not installed, so the stray scan enable case cannot be written")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    script = os.path.splitext(path)[0] + ".tcl"
    with open(script, "w") as text:
        text.write(f"""read_db {{{source}}}
set block [ord::get_db_block]
set flops {{}}
foreach inst [$block getInsts] {{
  if {{[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"}} {{
    lappend flops $inst
  }}
  if {{[llength $flops] == 2}} {{
    break
  }}
}}
if {{[llength $flops] != 2}} {{
  error "fewer than two scan flops"
}}
lassign $flops flop other
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [[$other findITerm Q] getNet]
puts "moved SCE of [$flop getName] to the Q net of [$other getName]"
write_db {{{path}}}
""")
    log = os.path.splitext(path)[0] + ".log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        moved = [line.strip() for line in stream if line.startswith("moved SCE")]
    if result.returncode != 0 or not moved or not os.path.isfile(path):
        sys.exit(f"make_bad_cases: writing {path} failed, see {log}")
    progress(f"wrote {path}: {moved[0]}")


def write_tied_gate_enable(path, source):
    """Copy the top database with the first bank clock gate's test enable moved from scan_en to a tie-low cell, as
    synthesis leaves it."""
    if shutil.which("openroad") is None:
        sys.exit("make_bad_cases: openroad is not installed, so the tied gate enable case cannot be written")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    script = os.path.splitext(path)[0] + ".tcl"
    with open(script, "w") as text:
        text.write(f"""read_db {{{source}}}
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {{
  if {{[$inst findITerm SCE] eq "NULL" || [$inst findITerm GATE] eq "NULL"}} {{
    continue
  }}
  set lane 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {{
    if {{[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]}} {{
      set lane 1
    }}
  }}
  if {{!$lane}} {{
    set gate $inst
    break
  }}
}}
if {{$gate eq ""}} {{
  error "no clock gate of a bank"
}}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_case_tie]
set low [odb::dbNet_create $block bad_case_low]
[$tie findITerm L_LO] connect $low
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect $low
puts "tied SCE of [$gate getName] low"
write_db {{{path}}}
""")
    log = os.path.splitext(path)[0] + ".log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        tied = [line.strip() for line in stream if line.startswith("tied SCE")]
    if result.returncode != 0 or not tied or not os.path.isfile(path):
        sys.exit(f"make_bad_cases: writing {path} failed, see {log}")
    progress(f"wrote {path}: {tied[0]}")


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs that the project's checks must reject.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scripts", "cases"))
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    parser.add_argument("--lane-parasitics", default=os.path.join(
        ROOT, "build", "signoff", "gpc_lane", "parasitics", "slow_1p08V_125C.spef"))
    parser.add_argument("--lane-database", default=os.path.join(
        ROOT, "build", "gpc_lane", "results", "ihp-sg13g2", "gpc_lane", "base", "6_final.odb"))
    parser.add_argument("--top-database", default=os.path.join(
        ROOT, "build", "gpc_top", "results", "ihp-sg13g2", "gpc_top", "base", "3_place.odb"))
    arguments = parser.parse_args()

    # Write wide TopMetal2 bars too close, and two passing pairs, at the space and too narrow for the rule
    os.makedirs(arguments.out, exist_ok=True)
    write_bars(os.path.join(arguments.out, "tm2_close_bars.gds"), arguments.layer_map, 10.0, 4.0)
    write_bars(os.path.join(arguments.out, "tm2_spaced_bars.gds"), arguments.layer_map, 10.0, 5.0)
    write_bars(os.path.join(arguments.out, "tm2_narrow_bars.gds"), arguments.layer_map, 5.0, 4.0)

    # Write a gate over the antenna rule, one whose diode only a higher metal joins, and one that a diode protects
    write_antenna_gate(os.path.join(arguments.out, "antenna_bare.gds"), None)
    write_antenna_gate(os.path.join(arguments.out, "antenna_late_diode.gds"), "metal3")
    write_antenna_gate(os.path.join(arguments.out, "antenna_diode.gds"), "metal2")

    # Write a lane database that cannot be read
    corrupt = os.path.join(arguments.out, "lane_corrupt")
    os.makedirs(corrupt, exist_ok=True)
    for name in ("3_place.odb", "6_final.odb"):
        with open(os.path.join(corrupt, name), "w") as text:
            text.write("not an OpenROAD database\n")
    progress(f"wrote {corrupt}: two databases that cannot be read")

    # Write constraints that the design cannot meet
    functional = os.path.join(ROOT, "constraints", "gpc_top.func.sdc")
    constraints = os.path.join(arguments.out, "constraints")
    os.makedirs(constraints, exist_ok=True)
    write_short_period(os.path.join(constraints, "gpc_top.func.sdc"), functional)

    # Write constraints that limit the clock-path slew
    limited = os.path.join(arguments.out, "constraints_clock_slew")
    os.makedirs(limited, exist_ok=True)
    write_clock_slew_limit(os.path.join(limited, "gpc_top.func.sdc"), functional)

    # Write shift constraints that leave rst_n untimed, beside the functional ones, for the reset report
    untimed = os.path.join(arguments.out, "constraints_reset_untimed")
    os.makedirs(untimed, exist_ok=True)
    shutil.copy(functional, untimed)
    write_untimed_reset(os.path.join(untimed, "gpc_top.shift.sdc"),
                        os.path.join(ROOT, "constraints", "gpc_top.shift.sdc"))

    # Write RTL whose lane clock gate stays open in a stop, which only the checks inside the design see
    write_open_gate(os.path.join(arguments.out, "rtl_open_gate"))

    # Write RTL whose merge path from word_bank to port_data has one cycle, which the rasterizer's assertion
    # no_pending_write must stop
    write_early_read(os.path.join(arguments.out, "rtl_early_read"))

    # Write lane parasitics that name a missing net
    if os.path.isfile(arguments.lane_parasitics):
        foreign = os.path.join(arguments.out, "parasitics_foreign")
        os.makedirs(foreign, exist_ok=True)
        write_foreign_parasitics(os.path.join(foreign, os.path.basename(arguments.lane_parasitics)),
                                 arguments.lane_parasitics)
    else:
        progress(f"no {arguments.lane_parasitics}, so no foreign parasitics case")

    # Write a lane database in which one scan flop's enable does not come from scan_en
    if os.path.isfile(arguments.lane_database):
        write_stray_scan_enable(os.path.join(arguments.out, "scan_enable_stray", "6_final.odb"),
                                arguments.lane_database)
    else:
        progress(f"no {arguments.lane_database}, so no stray scan enable case")

    # Write a top database in which one bank clock gate's test enable is tied low, so shift cannot open it
    if os.path.isfile(arguments.top_database):
        write_tied_gate_enable(os.path.join(arguments.out, "scan_enable_tied_gate", "3_place.odb"),
                               arguments.top_database)
    else:
        progress(f"no {arguments.top_database}, so no tied gate enable case")


if __name__ == "__main__":
    main()
