#!/usr/bin/env python3
"""Read the hand-off views of cckrx back and compare each corner's timing view with the netlist."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "cckrx"
CORNERS = ["slow", "typical", "fast"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEWS = [f"{TOP}.lef", f"{TOP}.gds", f"{TOP}.def", f"{TOP}.v", f"{TOP}.spef",
         f"{TOP}_func.sdc", f"{TOP}_scan_shift.sdc"] + [f"{TOP}_{corner}.lib" for corner in CORNERS]

# Port groups as the port constraints budget them: name, clock, direction, ports.
GROUPS = [
    ("samples", "chip_clk", "input", r"smp_valid|smp_chan\[\d+\]|smp_data\[\d+\]"),
    ("samples", "chip_clk", "output", r"smp_ready"),
    ("registers", "cfg_clk", "input", r"s_axil_\w+(\[\d+\])?"),
    ("registers", "cfg_clk", "output", r"s_axil_\w+(\[\d+\])?|irq"),
    ("MAC stream", "core_clk", "input", r"m_axis_tready"),
    ("MAC stream", "core_clk", "output", r"m_axis_\w+(\[\d+\])?"),
    ("pass-through", "bus_clk", "input", r"pt_in\[\d+\]"),
    ("pass-through", "bus_clk", "output", r"pt_out\[\d+\]"),
]

# Lines of the func constraints that the timing view's wrapper takes over:
# the port environment, and the derate for on-chip variation that a top
# applies to the view's delays as to any cell's. The view holds its own
# variation in its checks only.
ENVIRONMENT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
                        "set_driving_cell", "set_load", "set_case_analysis", "set_timing_derate")

# A view may be optimistic against the netlist by at most 6 ps on any port
# figure. A top that times the block through its view spends the share of
# the 11 ps hold margin that is kept for its own timing of the block, and
# the rest of the margin covers the memories' corners.
OPTIMISM_BOUND_PS = 6.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


def run(command, log, env=None):
    """Run a tool with its output in a log; the exit status is returned."""
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                              env={**os.environ, **(env or {})}).returncode


def apply_recipe(recipe, views, target):
    """Write a view from a recipe: "copy VIEW" names a built view, and each "replace OLD => NEW" changes it."""
    source = None
    replacements = []
    for number, line in enumerate(open(recipe).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        command, _, rest = line.partition(" ")
        if command == "copy" and rest.strip() in VIEWS:
            source = rest.strip()
        elif command == "replace" and " => " in rest:
            replacements.append(tuple(rest.split(" => ", 1)))
        else:
            raise ValueError(f"line {number} not understood")
    if source is None:
        raise ValueError("no view to copy")
    text = open(os.path.join(views, source)).read()
    for old, new in replacements:
        if old not in text:
            raise ValueError(f"'{old}' not found in {source}")
        text = text.replace(old, new)
    with open(target, "w") as out:
        out.write(text)
    return source, len(replacements)


def views_folder(views, case, out):
    """The views to read: the built ones, or a linked copy with the case's files in their place."""
    if not case:
        return views
    folder = os.path.join(out, "views")
    os.makedirs(folder, exist_ok=True)
    for name in VIEWS:
        if os.path.exists(os.path.join(views, name)):
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
    for name in sorted(os.listdir(case)):
        view = name[:-len(".recipe")] if name.endswith(".recipe") else name
        target = os.path.join(folder, view)
        if os.path.lexists(target):
            os.remove(target)
        # A recipe stands for a bad view that is too large to keep as a case.
        if view == name:
            os.symlink(os.path.abspath(os.path.join(case, name)), target)
            print(f"case: {name} from {case}")
            continue
        try:
            source, count = apply_recipe(os.path.join(case, name), views, target)
            print(f"case: {view} from {source} with {count} replacements, by {os.path.join(case, name)}")
        except (OSError, ValueError) as error:
            fail(f"case: {name} not applied ({error})")
            if os.path.lexists(target):
                os.remove(target)
    return folder


def read_def(path):
    """Die size and pins (direction, layer, place) from the DEF, up to the end of its pins."""
    scale = None
    die = None
    pins = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif words[0] == "-" and "NET" in words:
                current = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                pins[current] = {"direction": direction.lower(), "use": use, "layers": set()}
            elif current and words[:2] == ["+", "LAYER"]:
                pins[current]["layers"].add(words[2])
            elif current and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pins[current]["at"] = (float(words[3]) / scale, float(words[4]) / scale)
            elif words[:2] == ["END", "PINS"]:
                break
    if scale is None or die is None or not pins:
        raise ValueError("no UNITS, DIEAREA or PINS")
    return die, pins


def edge_of(at, die):
    """The die edge nearest to a pin."""
    x, y = at
    width, height = die
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def write_pins(pins, die, out):
    """Pins by edge as placed: count, layers and span along the edge."""
    rows = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        edge = edge_of(pin["at"], die)
        along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
        row = rows.setdefault(edge, {"count": 0, "layers": set(), "low": along, "high": along, "names": set()})
        row["count"] += 1
        row["layers"] |= pin["layers"]
        row["low"] = min(row["low"], along)
        row["high"] = max(row["high"], along)
        row["names"].add(re.sub(r"\[\d+\]$", "", name))
    with open(os.path.join(out, "pins.txt"), "w") as text:
        text.write(f"{'edge':6} {'pins':>5} {'from um':>8} {'to um':>8}  layers     ports\n")
        for edge in ("north", "west", "east", "south"):
            row = rows.get(edge)
            if row:
                text.write(f"{edge:6} {row['count']:5d} {row['low']:8.2f} {row['high']:8.2f}  "
                           f"{','.join(sorted(row['layers'])):10} {' '.join(sorted(row['names']))}\n")


def check_lef(folder, out, die, pins):
    report = os.path.join(out, "lef.txt")
    status = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/views_lef.tcl"],
                 os.path.join(out, "lef.log"), {"VIEWS_LEF": os.path.join(folder, f"{TOP}.lef"), "VIEWS_REPORT": report})
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    if status or not lines or lines[-1] != "end":
        fail(f"LEF: not read (exit {status}, see lef.log)")
        return
    size = next(line.split()[1:] for line in lines if line.startswith("size "))
    size = (float(size[0]), float(size[1]))
    names = {line.split()[1] for line in lines if line.startswith("pin ")}
    empty = [line.split()[1] for line in lines if line.startswith("pin ") and line.split()[4] == "0"]
    problems = []
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        problems.append(f"size {size[0]:.3f} x {size[1]:.3f} um against a die of {die[0]:.3f} x {die[1]:.3f}")
    if names != set(pins):
        problems.append(f"{len(set(pins) - names)} pins missing, {len(names - set(pins))} extra")
    if empty:
        problems.append(f"{len(empty)} pins without shapes, such as {empty[0]}")
    if problems:
        fail("LEF: " + "; ".join(problems))
    else:
        passed(f"LEF: macro {TOP}, {size[0]:.3f} x {size[1]:.3f} um, {len(names)} pins with shapes")


def check_gds(folder, out, die, pins):
    report = os.path.join(out, "gds.json")
    status = run(["klayout", "-b", "-r", "scripts/views_gds.py", "-rd", f"gds={os.path.join(folder, TOP + '.gds')}",
                  "-rd", f"report={report}"], os.path.join(out, "gds.log"))
    if status or not os.path.exists(report):
        fail(f"GDS: not read (exit {status}, see gds.log)")
        return
    found = json.load(open(report))
    problems = []
    if found["top_cells"] != [TOP]:
        problems.append(f"top cells {found['top_cells']}")
    if "extent" in found:
        left, bottom, right, top = found["extent"]
        if max(abs(left), abs(bottom), abs(right - die[0]), abs(top - die[1])) > 0.001:
            problems.append(f"extent ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) against the die")
        missing = sorted(set(pins) - set(found["labels"]))
        if missing:
            problems.append(f"{len(missing)} pins without a label, such as {missing[0]}")
    if problems:
        fail("GDS: " + "; ".join(problems))
    else:
        passed(f"GDS: top cell {TOP}, {right:.3f} x {top:.3f} um, labels on all {len(pins)} pins")


def check_liberty(folder, out, pins):
    """Each corner's timing view read alone; the corners whose view can be compared."""
    readable = []
    signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for corner in CORNERS:
        report = os.path.join(out, f"liberty_{corner}.txt")
        status = run(["sta", "-no_splash", "-exit", "scripts/views_liberty.tcl"], os.path.join(out, f"liberty_{corner}.log"),
                     {"VIEWS_LIB": os.path.join(folder, f"{TOP}_{corner}.lib"), "VIEWS_REPORT": report})
        lines = open(report).read().splitlines() if os.path.exists(report) else []
        if status or not lines or lines[-1] != "end":
            reason = lines[0] if lines else f"exit {status}"
            fail(f"Liberty {corner}: not read ({reason})")
            continue
        library = lines[0].split()[1]
        names = {line.split()[1] for line in lines if line.startswith("pin ")}
        buses = {re.sub(r"\[\d+\]$", "", name) for name in names if name.endswith("]")}
        bits = names - (buses - signal_pins)
        if library != f"{TOP}_{corner}" or bits != signal_pins:
            fail(f"Liberty {corner}: library {library}, {len(signal_pins - bits)} pins missing, {len(bits - signal_pins)} extra")
            continue
        passed(f"Liberty {corner}: library {library}, cell {TOP} with all {len(signal_pins)} signal pins")
        readable.append(corner)
    return readable


def port_groups(pins):
    """Compared ports with their group and clock."""
    found = {}
    for name, pin in sorted(pins.items()):
        for group, clock, direction, pattern in GROUPS:
            if pin["direction"] == direction and re.fullmatch(pattern, name):
                found[name] = (group, clock, direction)
                break
    return found


def write_wrapper(folder, work):
    """A top with the netlist's ports, instantiating the timing view's cell."""
    declarations = []
    with open(os.path.join(folder, f"{TOP}.v")) as text:
        for line in text:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif declarations:
                break
    if not declarations:
        raise ValueError(f"no port declarations in {TOP}.v")
    names = [name for _, _, name in declarations]
    with open(os.path.join(work, "wrapper.v"), "w") as text:
        text.write(f"module {TOP}_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            text.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        text.write(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        text.write("endmodule\n")


def write_environment(folder, work):
    """The port environment of the func constraints: clocks, driver, load and case analysis."""
    text = open(os.path.join(folder, f"{TOP}_func.sdc")).read().replace("\\\n", " ")
    with open(os.path.join(work, "port_environment.sdc"), "w") as out:
        for line in text.splitlines():
            # derates of the memories name cells that the wrapper does not have
            if line.split(" ", 1)[0] in ENVIRONMENT_COMMANDS and "get_lib_cells" not in line:
                out.write(line + "\n")


def clock_figures(folder):
    """Period and setup and hold uncertainty of each clock in the func constraints."""
    text = open(os.path.join(folder, f"{TOP}_func.sdc")).read()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text):
        clocks[name] = {"period": float(period), "setup": 0.0, "hold": 0.0}
    for kind, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text):
        clocks[name][kind] = float(value)
    return clocks


def measure(folder, work, source, corner, threads, groups, clocks):
    """Setup and hold times of inputs, late and early arrivals of outputs, against the clock port."""
    name = f"{source}_{corner}"
    status = run(["sta", "-no_splash", "-threads", str(threads), "-exit", "scripts/views_timing.tcl"],
                 os.path.join(work, f"{name}.log"), {"VIEWS_DIR": os.path.abspath(folder), "VIEWS_WORK": work,
                                                     "VIEWS_SOURCE": source, "VIEWS_CORNER": corner})
    table = os.path.join(work, f"{name}_ports.tsv")
    if status or not os.path.exists(table):
        fail(f"port timing of the {source} at {CORNER_NAMES[corner]}: not measured (exit {status}, see {name}.log)")
        return None
    rows = {}
    for line in open(table).read().splitlines()[1:]:
        name, late, early = line.split("\t")
        _, clock, direction = groups[name]
        figures = clocks[clock]
        late = None if "INF" in late else float(late)
        early = None if "INF" in early else float(early)
        if direction == "input":
            rows[name] = (None if late is None else figures["period"] - figures["setup"] - late,
                          None if early is None else -early - figures["hold"])
        else:
            rows[name] = (None if late is None else figures["period"] - figures["setup"] - late,
                          None if early is None else early + figures["hold"])
    missing = set(groups) - set(rows)
    if missing:
        fail(f"port timing of the {source} at {CORNER_NAMES[corner]}: {len(missing)} ports not reported")
        return None
    return rows


def compare(corner, groups, model, netlist, out):
    """Per group and arc: the view's and the netlist's worst figure, the largest difference, and the optimism."""
    arcs = {"input": [("setup", 0, max), ("hold", 1, max)],
            "output": [("clock to output, late", 0, max), ("clock to output, early", 1, min)]}
    lines = []
    with open(os.path.join(out, f"port_arcs_{corner}.tsv"), "w") as tsv:
        tsv.write("port\tgroup\tclock\tarc\tview_ps\tnetlist_ps\tdifference_ps\n")
        summary = {}
        for name, (group, clock, direction) in groups.items():
            for arc, index, worst in arcs[direction]:
                view, block = model[name][index], netlist[name][index]
                if (view is None) != (block is None):
                    fail(f"port arcs {corner}: {name} {arc} has {'no view arc' if view is None else 'no netlist path'}")
                    continue
                if view is None:
                    continue
                tsv.write(f"{name}\t{group}\t{clock}\t{arc}\t{view:.2f}\t{block:.2f}\t{view - block:.2f}\n")
                row = summary.setdefault((group, direction, clock, arc), {"ports": 0, "view": [], "netlist": [], "worst": None})
                row["ports"] += 1
                row["view"].append(view)
                row["netlist"].append(block)
                if row["worst"] is None or abs(view - block) > abs(row["worst"][0]):
                    row["worst"] = (view - block, name)
                # The view is optimistic where an early figure is above the netlist's, or another below it.
                optimism = view - block if arc.endswith("early") else block - view
                if "optimism" not in row or optimism > row["optimism"][0]:
                    row["optimism"] = (optimism, name)
                row["pick"] = worst
    header = f"{'group':13} {'dir':6} {'clock':9} {'arc':23} {'ports':>5} {'view ps':>9} {'netlist ps':>10} {'diff ps':>8}  worst at"
    lines.append(header)
    lines.append("-" * len(header))
    order = [(group, direction) for group, _, direction, _ in GROUPS]
    arc_order = [arc for direction in arcs.values() for arc, _, _ in direction]
    rows = sorted(summary.items(), key=lambda item: (order.index(item[0][:2]), arc_order.index(item[0][3])))
    for (group, direction, clock, arc), row in rows:
        pick = row["pick"]
        lines.append(f"{group:13} {direction[:3]:6} {clock:9} {arc:23} {row['ports']:5d} {pick(row['view']):9.1f} "
                     f"{pick(row['netlist']):10.1f} {row['worst'][0]:+8.1f}  {row['worst'][1]}")
    with open(os.path.join(out, f"port_arcs_{corner}.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"port arcs at {CORNER_NAMES[corner]} (port_arcs_{corner}.txt):")
    print("\n".join(lines))

    if not summary:
        fail(f"port arcs {corner}: no arc compared")
        return
    optimistic = 0
    for (group, direction, clock, arc), row in rows:
        amount, name = row["optimism"]
        if amount > OPTIMISM_BOUND_PS:
            optimistic += 1
            fail(f"port arcs {corner}: {group} {direction[:3]} {arc} of the view is optimistic by {amount:.1f} ps "
                 f"at {name}, more than {OPTIMISM_BOUND_PS:.1f} ps")
    if not optimistic:
        (amount, name), arc = max((row["optimism"], key[3]) for key, row in summary.items())
        passed(f"port arcs {corner}: the view is optimistic by at most {amount:.1f} ps ({arc} at {name}), "
               f"within {OPTIMISM_BOUND_PS:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder for reports, emptied by the caller")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--case", help="folder of bad views that replace the built ones")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    folder = views_folder(args.views, args.case, out)

    missing = [name for name in VIEWS if not os.path.isfile(os.path.join(folder, name))]
    for name in missing:
        fail(f"{name}: missing")

    try:
        die, pins = read_def(os.path.join(folder, f"{TOP}.def"))
        passed(f"DEF: die {die[0]:.3f} x {die[1]:.3f} um, {len(pins)} pins")
        write_pins(pins, die, out)
    except (OSError, ValueError, IndexError) as error:
        fail(f"DEF: not read ({error})")
        die, pins = None, None

    if pins:
        if f"{TOP}.lef" not in missing:
            check_lef(folder, out, die, pins)
        if f"{TOP}.gds" not in missing:
            check_gds(folder, out, die, pins)
        readable = check_liberty(folder, out, pins)

        needed = [f"{TOP}.v", f"{TOP}.spef", f"{TOP}_func.sdc"]
        if set(needed) & set(missing):
            fail("port arcs: not compared, since the netlist, its SPEF or the func constraints are missing")
        else:
            groups = port_groups(pins)
            with open(os.path.join(out, "ports.tsv"), "w") as text:
                for name, (group, clock, direction) in groups.items():
                    text.write(f"{name}\t{direction}\t{clock}\n")
            write_wrapper(folder, out)
            write_environment(folder, out)
            clocks = clock_figures(folder)

            # One corner a timer session, the netlist with that corner's cells.
            for corner in CORNERS:
                if corner not in readable:
                    fail(f"port arcs {corner}: not compared, since the {corner} timing view is unreadable")
                    continue
                netlist = measure(folder, out, "netlist", corner, args.threads, groups, clocks)
                model = measure(folder, out, "model", corner, 1, groups, clocks) if netlist else None
                if netlist and model:
                    annotation = open(os.path.join(out, f"netlist_{corner}_annotation.txt")).read()
                    match = re.search(r"Found (\d+) unannotated drivers", annotation)
                    passed(f"netlist {corner}: read with its SPEF and the func constraints at {CORNER_NAMES[corner]}, "
                           f"{match.group(1) if match else 'an unknown number of'} drivers without parasitics, "
                           f"{len(groups)} ports timed")
                    compare(corner, groups, model, netlist, out)

    if failures:
        print(f"views-check: FAIL, {len(failures)} problems")
        return 1
    print("views-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
