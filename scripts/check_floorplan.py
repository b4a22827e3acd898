#!/usr/bin/env python3
"""Holds a floorplan or placed DEF of cckrx and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.015
SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "utilization", "aspect_ratio", "die_margin",
    "macro_keepout", "min_row_segment", "pin_edges", "scan_chains", "asynchronous_inputs",
    "signal_layers", "clock_layers", "top_signal_layer", "pin_hor_layers", "pin_ver_layers",
]
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_settings(path):
    """Sources the settings in tclsh and returns each named variable as a list
    of words, with the words of an inner list joined by commas."""
    lines = [f"if {{[catch {{source {os.path.abspath(path)}}} error]}} {{puts stderr $error; exit 1}}"]
    for name in SETTINGS:
        lines.append('puts "%s\\t[join [lmap item $%s {join $item ,}] { }]"' % (name, name))
    run = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True, cwd=ROOT)
    if run.returncode:
        sys.exit(f"cannot read the settings {path}: {run.stderr.strip()}")
    text = run.stdout
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def pairs(words):
    return dict(zip(words[0::2], words[1::2]))


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS" and statement.startswith("- "):
        words = statement.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": master,
            "timing": "SOURCE TIMING" in statement,
            "place": (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None,
        }
    elif section == "PINS" and statement.startswith("- "):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(2)), float(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement,
        }
    elif section == "NETS" and statement.startswith("- "):
        name = statement.split()[1]
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)
                 if not re.fullmatch(r"-?\d+|\*", pin)]
        design["nets"][name] = terms
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["routed_layers"].add(layer)
    elif section == "BLOCKAGES" and statement.startswith("- PLACEMENT"):
        rect = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in value]
        design["blockages"].append({"soft": "+ SOFT" in statement, "rect": rect})


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_layers(check, settings, design):
    top = layer_number(settings["top_signal_layer"][0])
    check.expect(top <= 7, f"top signal layer {settings['top_signal_layer'][0]} is M7 or below")
    for name in ("signal_layers", "clock_layers"):
        span = settings[name][0]
        highest = max(layer_number(part) for part in span.split("-"))
        check.expect(highest <= top, f"{name} {span} stay at or below {settings['top_signal_layer'][0]}")
    for name in ("pin_hor_layers", "pin_ver_layers"):
        highest = max(layer_number(layer) for layer in settings[name])
        check.expect(highest <= top, f"{name} {' '.join(settings[name])} stay at or below the top signal layer")
    high = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > top)
    check.expect(not high, "no signal wire above the top signal layer" + (f" (found {' '.join(high)})" if high else ""))
    high_pins = sorted(name for name, pin in design["pins"].items()
                       if not pin["special"] and pin["layer"] and layer_number(pin["layer"]) > top)
    check.expect(not high_pins, "no signal pin above the top signal layer" + (f" (found {high_pins[:3]})" if high_pins else ""))


def check_outline(check, settings, design, masters):
    dbu = design["dbu"]
    margin = float(settings["die_margin"][0])
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu - 2 * margin
    height = (y1 - y0) / dbu - 2 * margin
    aspect = width / height
    target = float(settings["aspect_ratio"][0])
    check.expect(abs(aspect / target - 1) <= ASPECT_TOLERANCE and width > height,
                 f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, long side east-west "
                 f"(target {target} within {100 * ASPECT_TOLERANCE:.1f}%)")

    cells = 0.0
    added = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check.expect(False, f"master {component['master']} found in the LEFs")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] in ("CORE WELLTAP", "CORE SPACER") or master["class"].startswith("ENDCAP"):
            continue
        elif component["timing"]:
            added += area
        else:
            cells += area
    utilization = (cells + macros) / (width * height)
    target = float(settings["utilization"][0])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization of the scan netlist {100 * utilization:.2f}% "
                 f"(target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points)")
    print(f"      cells {cells:.1f} um2, macros {macros:.1f} um2, repair {added:.1f} um2, "
          f"with repair {100 * (cells + macros + added) / (width * height):.2f}%")


def check_macros(check, settings, design, masters):
    dbu = design["dbu"]
    keepout = float(settings["macro_keepout"][0]) * dbu
    least_gap = (float(settings["min_row_segment"][0]) + 2 * float(settings["macro_keepout"][0])) * dbu
    boxes = []
    for name, component in sorted(design["components"].items()):
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            check.expect(False, f"{name} is placed")
            continue
        x, y, orient = component["place"]
        width, height = master["size"][0] * dbu, master["size"][1] * dbu
        boxes.append((name, orient, x, y, x + width, y + height))
        check.expect(orient in ("N", "FN"), f"{name} at R0 or MY (found {orient})")
    check.expect(len(boxes) == 10, f"ten macros (found {len(boxes)})")

    x0, y0, x1, y1 = design["die"]
    margin = float(settings["die_margin"][0]) * dbu
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    for name, orient, left, bottom, right, top in boxes:
        # row keep-out: no row within the keep-out of the macro
        crossing = [row for row in design["rows"]
                    if bottom - keepout < row[1] + 0.27 * dbu - 1 and row[1] < top + keepout - 1
                    and row[0] < right + keepout - 1 and row[2] > left - keepout + 1]
        check.expect(not crossing, f"{name} keeps rows {keepout / dbu:.2f} um away")

        # pin-edge halo: a soft blockage along the pin edge
        west = orient == "N"
        edge = left - keepout if west else right + keepout
        halo = [block for block in design["blockages"] if block["soft"]
                and (block["rect"][2] >= edge - dbu if west else block["rect"][0] <= edge + dbu)
                and (block["rect"][0] < left if west else block["rect"][2] > right)
                and block["rect"][1] <= bottom + 1 and block["rect"][3] >= top - 1]
        check.expect(bool(halo), f"{name} has a soft halo on its {'west' if west else 'east'} pin edge")

        # distance to the core edge: flush or a row segment with taps
        for gap, side in ((left - core[0], "west"), (core[2] - right, "east")):
            others = [box for box in boxes if box[0] != name and box[5] > bottom and box[3] < top
                      and ((box[4] <= left) if side == "west" else (box[2] >= right))]
            if others:
                continue
            check.expect(gap < 1 or gap >= least_gap,
                         f"{name} flush with the {side} edge or {least_gap / dbu:.2f} um from it "
                         f"(found {gap / dbu:.2f} um)")

    # channels between macros side by side: soft blockage, and wide enough for taps
    for name, orient, left, bottom, right, top in boxes:
        for other in boxes:
            if other[2] <= right or other[5] <= bottom or other[3] >= top:
                continue
            between = [box for box in boxes if box[2] >= right and box[4] <= other[2]
                       and box[5] > bottom and box[3] < top and box[0] not in (name, other[0])]
            if between:
                continue
            gap = other[2] - right
            if gap < 1:
                continue
            check.expect(gap >= least_gap, f"channel {name} to {other[0]} {gap / dbu:.2f} um holds tapped rows")
            covered = [block for block in design["blockages"] if block["soft"]
                       and block["rect"][0] <= right + 1 and block["rect"][2] >= other[2] - 1]
            check.expect(bool(covered), f"channel {name} to {other[0]} has a soft blockage")


def check_pins(check, settings, design):
    edges = pairs(settings["pin_edges"])
    before = check.failures
    x0, y0, x1, y1 = design["die"]
    tolerance = 0.5 * design["dbu"]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["place"] is None:
            check.expect(False, f"pin {name} is placed")
            continue
        x, y = pin["place"]
        found = ("left" if abs(x - x0) < tolerance else "right" if abs(x - x1) < tolerance
                 else "bottom" if abs(y - y0) < tolerance else "top" if abs(y - y1) < tolerance else "inside")
        wanted = [edge for edge, patterns in edges.items()
                  if any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                         for pattern in patterns.split(","))]
        if not wanted:
            check.expect(False, f"pin {name} has an edge in the settings")
        elif found != wanted[0]:
            check.expect(False, f"pin {name} on the {wanted[0]} edge (found {found})")
    placed = [name for name, pin in design["pins"].items() if not pin["special"]]
    check.expect(check.failures == before, f"{len(placed)} signal pins on their edges")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst), {"pins": {}})
        return master["pins"].get(pin)

    def input_of(self, inst):
        for pin, direction in self.masters[self.master(inst)]["pins"].items():
            if direction == "INPUT":
                return self.pin_net.get((inst, pin))
        return None

    def source(self, net, through_gates):
        """The port or flop output that drives a net through repeaters (and clock gates)."""
        seen = 0
        while net is not None and seen < 1000:
            seen += 1
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN" or self.master(inst).startswith("SDFH"):
                return driver
            master = self.master(inst)
            if REPEATERS.match(master):
                net = self.input_of(inst)
            elif through_gates and master.startswith("ICG"):
                net = self.pin_net.get((inst, "CLK"))
            else:
                return ("LOGIC", inst)
        return None


def check_chains(check, settings, design, masters):
    netlist = Netlist(design, masters)
    flops = sorted(name for name, component in design["components"].items()
                   if component["master"].startswith("SDFH"))
    domain = {}
    for flop in flops:
        source = netlist.source(netlist.pin_net.get((flop, "CLK")), True)
        domain[flop] = source[1] if source and source[0] == "PIN" else None
    unclocked = [flop for flop in flops if domain[flop] is None]
    check.expect(not unclocked, f"every scan flop has a clock from a port ({len(unclocked)} without)")

    stitched = [flop for flop in flops if (flop, "SI") in netlist.pin_net]
    if not stitched:
        print("      scan chains not stitched yet")
        return
    readers = {}
    for flop in flops:
        net = netlist.pin_net.get((flop, "SI"))
        source = netlist.source(net, False)
        if source is not None:
            readers.setdefault(source, []).append(flop)

    plan = pairs(settings["scan_chains"])
    asynchronous = set(settings["asynchronous_inputs"])
    on_chain = {}
    for clock, span in plan.items():
        first, last = (int(value) for value in span.split(","))
        for chain in range(first, last + 1):
            members = []
            current = ("PIN", f"scan_in[{chain}]")
            while len(members) <= len(flops):
                following = readers.get(current, [])
                if len(following) != 1:
                    break
                members.append(following[0])
                current = (following[0], "QN")
            for member in members:
                on_chain[member] = on_chain.get(member, 0) + 1
            end_net = netlist.pin_net.get(("PIN", f"scan_out[{chain}]"))
            end = netlist.source(end_net, False)
            complete = bool(members) and end == (members[-1], "QN")
            check.expect(complete, f"chain {chain} runs from scan_in to scan_out ({len(members)} flops)")
            foreign = [member for member in members if domain[member] != clock]
            check.expect(not foreign, f"chain {chain} stays in {clock}" + (f" (found {foreign[0]} in {domain[foreign[0]]})" if foreign else ""))
            if members:
                last_flop = members[-1]
                source = netlist.source(netlist.pin_net.get((last_flop, "D")), False)
                first_stage = source is not None and (
                    (source[0] == "PIN" and source[1] in asynchronous)
                    or (source[0] not in ("PIN", "LOGIC") and domain.get(source[0]) != domain[last_flop]))
                check.expect(not first_stage, f"chain {chain} does not end on a synchronizer's first stage")
    missing = [flop for flop in flops if on_chain.get(flop, 0) != 1]
    check.expect(not missing, f"every scan flop on exactly one chain ({len(missing)} not)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--stitched", action="store_true", help="the scan chains must be complete")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"])
    design = read_def(arguments.def_file)

    check = Check()
    check_layers(check, settings, design)
    check_outline(check, settings, design, masters)
    check_macros(check, settings, design, masters)
    check_pins(check, settings, design)
    if arguments.stitched:
        stitched = any(pin == "SI" for terms in design["nets"].values() for _, pin in terms)
        check.expect(stitched, "scan chains stitched")
    check_chains(check, settings, design, masters)
    print(f"{check.failures} failed" if check.failures else "floorplan and scan targets met")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
