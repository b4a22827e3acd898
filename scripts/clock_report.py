#!/usr/bin/env python3
"""Holds the routed clock trees of cckrx to the clock targets and the skew schedule, at SS and FF."""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# the specification's clock targets, in ps
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
OFFSET_LIMIT = 150.0
PLAN_TOLERANCE = 30.0


def measure(corner, def_path, spef_path, out_path):
    """Runs the arrival script in OpenROAD at one corner."""
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=os.path.abspath(def_path),
                       CLOCK_SPEF=os.path.abspath(spef_path), CLOCK_OUT=os.path.abspath(out_path))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", "scripts/clock_arrivals.tcl"]
    run = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if run.returncode or not os.path.exists(out_path):
        sys.exit(f"clock_report: the arrival script failed at {corner}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")


def read_arrivals(path):
    sinks = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            kind = "gate" if row["cell"].startswith("ICG") else "memory" if row["cell"].startswith("fakeram") else "flop"
            sinks.append({"pin": row["pin"], "instance": row["pin"].rsplit("/", 1)[0], "clock": row["clock"],
                          "kind": kind, "arrival": float(row["arrival_ps"])})
    if not sinks:
        sys.exit(f"clock_report: {path} holds no clock pins")
    return sinks


def read_schedule(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        return reader.fieldnames, list(reader)


def pattern_of(sink):
    """Instance names hold brackets, which the schedule means literally; only '*' matches many."""
    return re.compile(re.escape(sink).replace(r"\*", ".*"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--spef", help="its extracted parasitics")
    parser.add_argument("--arrivals", nargs=2, metavar=("SS_TSV", "FF_TSV"),
                        help="arrival tables already measured, in place of --def and --spef")
    parser.add_argument("--schedule", default=os.path.join(ROOT, "flow", "skew_schedule.csv"))
    parser.add_argument("--update", action="store_true", help="write the measured offsets into the schedule")
    parser.add_argument("--out", help="folder for the arrival tables and the report")
    args = parser.parse_args()

    if args.arrivals:
        tables = dict(zip(CORNERS, args.arrivals))
    elif args.def_path and args.spef:
        folder = args.out or tempfile.mkdtemp(prefix="clock_report")
        os.makedirs(folder, exist_ok=True)
        tables = {corner: os.path.join(folder, f"arrivals_{corner}.tsv") for corner in CORNERS}
        for corner in CORNERS:
            measure(corner, args.def_path, args.spef, tables[corner])
    else:
        parser.error("give --def and --spef, or --arrivals")

    fields, schedule = read_schedule(args.schedule)
    misses = []
    lines = []
    measured = {}

    for corner in CORNERS:
        name = CORNER_NAMES[corner]
        sinks = read_arrivals(tables[corner])
        core = [sink for sink in sinks if sink["clock"] == "core_clk" and sink["kind"] != "gate"]
        scheduled = {}
        for entry in schedule:
            pattern = pattern_of(entry["sink"])
            members = [sink for sink in core if pattern.fullmatch(sink["instance"])]
            if not members:
                misses.append(f"{entry['sink']}: the schedule names no clock pin of the layout")
            scheduled[entry["sink"]] = members
        taken = {sink["pin"] for members in scheduled.values() for sink in members}
        free = [sink for sink in core if sink["pin"] not in taken]
        flops = [sink for sink in free if sink["kind"] == "flop"]
        reference = statistics.fmean(sink["arrival"] for sink in flops)

        # unscheduled sinks: insertion delay, and skew among the flops
        latest = max(free, key=lambda sink: sink["arrival"])
        early = min(flops, key=lambda sink: sink["arrival"])
        late = max(flops, key=lambda sink: sink["arrival"])
        skew = late["arrival"] - early["arrival"]
        lines.append(f"{name}: {len(flops)} unscheduled core_clk flops, mean arrival {reference:.1f} ps")
        lines.append(f"{name}: insertion delay {latest['arrival']:.1f} ps at {latest['pin']} (limit {INSERTION_LIMIT:.0f})")
        lines.append(f"{name}: skew {skew:.1f} ps, {early['pin']} to {late['pin']} (limit {SKEW_LIMIT:.0f})")
        if latest["arrival"] > INSERTION_LIMIT:
            misses.append(f"{name}: insertion delay {latest['arrival']:.1f} ps over {INSERTION_LIMIT:.0f} ps")
        if skew > SKEW_LIMIT:
            misses.append(f"{name}: skew among unscheduled flops {skew:.1f} ps over {SKEW_LIMIT:.0f} ps")

        # the other trees, for the record
        for clock in ("cfg_clk", "chip_clk", "bus_clk"):
            own = [sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["kind"] == "flop"]
            if own:
                lines.append(f"{name}: {clock} mean {statistics.fmean(own):.1f} ps, skew {max(own) - min(own):.1f} ps")

        # scheduled sinks against their plan
        planned_column = f"planned_{name.lower()}_ps"
        for entry in schedule:
            members = scheduled[entry["sink"]]
            if not members:
                continue
            planned = float(entry[planned_column])
            offsets = [sink["arrival"] - reference for sink in members]
            worst = max(offsets, key=lambda offset: abs(offset - planned))
            mean = statistics.fmean(offsets)
            measured[entry["sink"], name] = mean
            lines.append(f"{name}: {entry['sink']} planned {planned:.1f} ps, measured {mean:.1f} ps"
                         + (f" (worst {worst:.1f} ps over {len(members)} pins)" if len(members) > 1 else ""))
            if abs(worst) > OFFSET_LIMIT:
                misses.append(f"{name}: {entry['sink']} offset {worst:.1f} ps over {OFFSET_LIMIT:.0f} ps")
            if abs(worst - planned) > PLAN_TOLERANCE:
                misses.append(f"{name}: {entry['sink']} offset {worst:.1f} ps is over {PLAN_TOLERANCE:.0f} ps from its plan of {planned:.1f} ps")

    report = "\n".join(lines + [f"MISS {miss}" for miss in misses]
                       + [f"clock_report: {'FAIL' if misses else 'PASS'}, {len(misses)} misses"])
    print(report)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "clock_report.txt"), "w") as text:
            text.write(report + "\n")

    if args.update:
        for entry in schedule:
            for name in CORNER_NAMES.values():
                value = measured.get((entry["sink"], name))
                entry[f"measured_{name.lower()}_ps"] = "" if value is None else f"{value:.1f}"
        with open(args.schedule, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=fields, lineterminator="\n")
            writer.writeheader()
            writer.writerows(schedule)

    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
