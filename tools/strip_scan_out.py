#!/usr/bin/env python3
"""Copies a netlist with scan_out turned from an output port into a wire, since eqcheck compares every output and the RTL ties scan_out low."""

import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+cckrx\s*\(.*?\);", text, re.S)
ports = re.sub(r",\s*scan_out\b", "", header.group(0))
ports = re.sub(r"\(\s*scan_out\s*,", "(", ports)
text = text[:header.start()] + ports + text[header.end():]
text = re.sub(r"\boutput(\s*\[15:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
