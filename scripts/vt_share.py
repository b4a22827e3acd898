#!/usr/bin/env python3
"""Holds the share of SLVT cells in a cckrx DEF to its limit."""

import argparse
import collections
import re
import sys

# the specification's limit: SLVT at most 28% of cells
SLVT_SHARE_LIMIT = 0.28

# Kit cells end in their flavour: _R (RVT), _L (LVT) or _SL (SLVT).
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps hold no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    counts = collections.Counter()
    inside = False
    with open(args.def_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                master = words[2]
                found = FLAVOUR.search(master)
                if found and not PHYSICAL.match(master):
                    counts[NAMES[found.group(1)]] += 1

    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_share: {args.def_path} holds no kit cells")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_SHARE_LIMIT else "FAIL"
    print("vt_share: " + ", ".join(f"{name} {counts[name]} ({100 * counts[name] / total:.1f}%)" for name in NAMES.values())
          + f" of {total} cells")
    print(f"vt_share: {verdict}, SLVT {100 * share:.1f}% against a limit of {100 * SLVT_SHARE_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
