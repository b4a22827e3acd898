#!/usr/bin/env python3
"""Holds the area of the hold buffers in a cckrx DEF to its share of the standard-cell area."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the specification's limit: hold buffers under 10% of standard-cell area
HOLD_SHARE_LIMIT = 0.10


def lef_files(settings):
    script = f"source {os.path.abspath(settings)}\nputs [concat $cell_lefs $macro_lefs]\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if run.returncode:
        sys.exit(f"hold_area: cannot read {settings}: {run.stderr.strip()}")
    return run.stdout.split()


def read_masters(paths):
    """Class and area of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = ["", 0.0]
                elif name and words[:1] == ["CLASS"] and not masters[name][0]:
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name][1] = float(words[1]) * float(words[3])
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_components(path):
    """(instance, master) of every component of a DEF."""
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                components.append((words[1].replace("\\", ""), words[2]))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--hold-prefix", default="hold",
                        help="the name that timing repair gives the hold buffers it adds")
    args = parser.parse_args()

    masters = read_masters(lef_files(args.settings))
    hold_name = re.compile(re.escape(args.hold_prefix) + r"\d+$")
    cell_area = hold_area = 0.0
    cells = holds = 0
    for instance, master in read_components(args.def_path):
        if master not in masters:
            sys.exit(f"hold_area: {instance} is a {master}, which no LEF file describes")
        kind, area = masters[master]
        # Standard cells are the logic, clock and repair cells, without taps,
        # fillers, decaps and memories.
        if kind != "CORE":
            continue
        cells += 1
        cell_area += area
        if hold_name.match(instance):
            holds += 1
            hold_area += area

    if not cells:
        sys.exit(f"hold_area: {args.def_path} holds no standard cells")
    share = hold_area / cell_area
    verdict = "PASS" if share < HOLD_SHARE_LIMIT else "FAIL"
    print(f"hold_area: {holds} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 in {cells} standard cells")
    print(f"hold_area: {verdict}, {100 * share:.2f}% against a limit under {100 * HOLD_SHARE_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
