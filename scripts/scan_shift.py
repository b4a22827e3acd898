#!/usr/bin/env python3
"""Scan shift simulation of every chain of a cckrx netlist: bench generation and result check."""

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
VT_FLAVOUR = re.compile(r"^([A-Za-z0-9]+_ASAP7_75t_)(L|SL)$")

CLOCK_PORTS = ("core_clk", "cfg_clk", "chip_clk", "bus_clk")
RESET_PORTS = ("core_rst_n", "cfg_rst_n", "chip_rst_n")

# all four clocks shift at 100 MHz in scan mode
HALF_PERIOD_NS = 5.0
MARGIN = 64
REPORT_LIMIT = 5

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CHAIN_LINE = re.compile(
    r"^chain (\d+): length (-?\d+) of (\d+), (\d+) bits checked, (\d+) mismatches, (\d+) unknown$")


class Unrunnable(Exception):
    pass


def read_settings(names):
    script = [f"source {os.path.join(ROOT, 'flow', 'settings.tcl')}"]
    script += [f'puts "{name}\\t[join ${name} {{ }}]"' for name in names]
    run = subprocess.run(["tclsh"], input="\n".join(script) + "\n", capture_output=True, text=True, cwd=ROOT)
    if run.returncode:
        raise Unrunnable(f"cannot read the flow settings: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def tokens(path):
    with open(path) as source:
        text = source.read()
    found = [(match.start(), match.end(), match.group()) for match in TOKEN.finditer(text)]
    return text, [token for token in found if not token[2].startswith(("//", "/*"))]


def model_pins(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        _, found = tokens(path)
        module = None
        direction = None
        naming = False
        for _, _, word in found:
            if naming:
                module = word
                outputs[module] = set()
                naming = False
            elif word in ("module", "primitive"):
                naming = True
            elif word in ("endmodule", "endprimitive"):
                module = None
            elif module and word in ("input", "output", "inout"):
                direction = word
            elif module and word in (";", ")"):
                direction = None
            elif module and direction == "output" and re.match(r"^[A-Za-z_]\w*$", word) and word not in ("logic", "wire", "reg"):
                outputs[module].add(word)
    return outputs


class Netlist:
    """A flat structural netlist: ports, instances and their pin connections, with the
    text offsets of each connection so that a copy can be edited."""

    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokens(path)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.position = 0
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0]
        line = self.text.count("\n", 0, offset) + 1
        raise Unrunnable(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][2] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        word = self.tokens[self.position][2]
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def identifier(self):
        word = self.take()
        return word[1:] if word.startswith("\\") else word

    def bus_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """Bit nets of a connection, most significant first; None for a constant bit."""
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word:
            self.take()
            width = int(word.split("'")[0])
            return [None] * width
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.take("module")
        self.top = self.identifier()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bus = self.bus_range()
                while True:
                    name = self.identifier()
                    if word != "wire":
                        self.ports[name] = (word, bus)
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance()
        self.take("endmodule")

    def instance(self):
        master = self.take()
        master_offset = self.tokens[self.position - 1][0]
        if self.peek() == "#":
            self.fail("parameterized instance")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            start = self.tokens[self.position][0]
            bits = [] if self.peek() == ")" else self.expression()
            end = self.tokens[self.position][0]
            self.take(")")
            pins[pin] = (bits, start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "offset": master_offset, "pins": pins}

    def bus_width(self, name):
        bus = self.ports[name][1]
        return 1 if bus is None else abs(bus[0] - bus[1]) + 1


def read_chains(path):
    """The stitcher's chain description: chain number, clock port and flops from scan_in on."""
    chains = {}
    current = None
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[2], "count": int(words[3]), "flops": []}
            elif len(words) == 1 and line.startswith("  ") and current is not None:
                chains[current]["flops"].append(words[0])
            elif words:
                raise Unrunnable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["count"]:
            raise Unrunnable(f"{path}: chain {chain} lists {len(entry['flops'])} flops, not {entry['count']}")
    if not chains:
        raise Unrunnable(f"{path}: no chains")
    return chains


def read_breaks(path):
    """Edits of a broken-chain case: 'swap CHAIN FIRST SECOND' exchanges the SI nets of two
    flops, 'cut CHAIN POSITION' leaves one SI open; positions count from 1 at scan_in."""
    edits = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 4:
                edits.append(("swap", int(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "cut" and len(words) == 3:
                edits.append(("cut", int(words[1]), int(words[2])))
            else:
                raise Unrunnable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not edits:
        raise Unrunnable(f"{path}: no edits")
    return edits


def write_copy(netlist, chains, breaks, path):
    """Writes the netlist with every flavour's cells named after the RVT model, since the
    kit has behavioural models for RVT only and the flavours share their logic, and with
    the broken-chain edits applied."""
    edits = []
    for name, instance in netlist.instances.items():
        match = VT_FLAVOUR.match(instance["master"])
        if match:
            edits.append((instance["offset"], instance["offset"] + len(instance["master"]), match.group(1) + "R"))

    applied = []
    for edit in breaks:
        flops = chains[edit[1]]["flops"]
        positions = edit[2:]
        if any(position < 1 or position > len(flops) for position in positions):
            raise Unrunnable(f"broken-chain edit {edit} is outside chain {edit[1]}")
        names = [flops[position - 1] for position in positions]
        for name in names:
            if name not in netlist.instances or "SI" not in netlist.instances[name]["pins"]:
                raise Unrunnable(f"broken-chain edit {edit}: no SI pin on {name}")
        spans = [netlist.instances[name]["pins"]["SI"] for name in names]
        if edit[0] == "swap":
            first_text = netlist.text[spans[0][1]:spans[0][2]]
            second_text = netlist.text[spans[1][1]:spans[1][2]]
            edits.append((spans[0][1], spans[0][2], second_text))
            edits.append((spans[1][1], spans[1][2], first_text))
            applied.append(f"chain {edit[1]}: SI of {names[0]} and {names[1]} swapped")
        else:
            edits.append((spans[0][1], spans[0][2], ""))
            applied.append(f"chain {edit[1]}: SI of {names[0]} left open")

    edits.sort()
    with open(path, "w") as copy:
        offset = 0
        for start, end, replacement in edits:
            copy.write(netlist.text[offset:start])
            copy.write(replacement)
            offset = end
        copy.write(netlist.text[offset:])
    return applied


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, instance in netlist.instances.items():
            pins = outputs.get(VT_FLAVOUR.sub(r"\1R", instance["master"]), set())
            for pin, (bits, _, _) in instance["pins"].items():
                if pin in pins:
                    for bit in bits:
                        if bit is not None:
                            self.driver[bit] = (name, pin)
        self.clock_of = {}

    def input_of(self, name, pin):
        bits = self.netlist.instances[name]["pins"].get(pin, ([], 0, 0))[0]
        return bits[0] if len(bits) == 1 else None

    def source(self, net):
        """Port name, (instance, pin) or None for the driver of a net behind assignments."""
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        if net is None:
            return None
        port = net.split("[")[0]
        if port in self.netlist.ports and self.netlist.ports[port][0] == "input":
            return net
        return self.driver.get(net)

    def clock(self, net):
        """The clock port that reaches a net through buffers, inverters and clock gates."""
        path = []
        result = None
        while net is not None:
            if net in self.clock_of:
                result = self.clock_of[net]
                break
            path.append(net)
            source = self.source(net)
            if isinstance(source, str) or source is None:
                result = source
                break
            name, _ = source
            master = self.netlist.instances[name]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.input_of(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.input_of(name, "CLK")
            else:
                break
        for visited in path:
            self.clock_of[visited] = result
        return result

    def chain(self, number):
        """Follows scan_out back to scan_in: flops from scan_in on, inverters between them,
        and the reason where the path breaks."""
        flops = []
        seen = set()
        inverters = 0
        name = f"scan_out[{number}]"
        net = name
        while True:
            source = self.source(net)
            if source == f"scan_in[{number}]":
                return list(reversed(flops)), inverters, None
            if net is None:
                return list(reversed(flops)), inverters, f"an open input of {name}"
            if source is None:
                return list(reversed(flops)), inverters, f"net {net} with no driver"
            if isinstance(source, str):
                return list(reversed(flops)), inverters, f"input port {source}"
            name, pin = source
            master = self.netlist.instances[name]["master"]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in seen:
                    return list(reversed(flops)), inverters, f"a loop at {name}"
                seen.add(name)
                flops.append(name)
                net = self.input_of(name, "SI")
            elif BUFFER.match(master):
                net = self.input_of(name, "A")
            elif INVERTER.match(master):
                inverters += 1
                net = self.input_of(name, "A")
            else:
                return list(reversed(flops)), inverters, f"{master} {name}"


def structure(netlist, outputs, chains):
    """Each chain as traced in the netlist against the description."""
    tracer = Tracer(netlist, outputs)
    all_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance["master"])}
    results = {}
    on_chain = set()
    for number, entry in sorted(chains.items()):
        flops, inverters, broken = tracer.chain(number)
        on_chain.update(flops)
        problems = []
        if broken:
            reached = flops[0] if flops else None
            where = f" (position {entry['flops'].index(reached) + 1} described)" if reached in entry["flops"] else ""
            problems.append(f"trace back from scan_out reaches {broken} after {len(flops)} flops{where}")
        elif flops != entry["flops"]:
            first = next((index for index, (traced, listed) in enumerate(zip(flops, entry["flops"])) if traced != listed),
                         min(len(flops), len(entry["flops"])))
            problems.append(f"{len(flops)} flops traced against {len(entry['flops'])} described, first difference at position {first + 1}")
        if inverters % 2:
            problems.append(f"{inverters} inverters between stages")
        foreign = [flop for flop in flops if tracer.clock(tracer.input_of(flop, "CLK")) != entry["clock"]]
        if foreign:
            problems.append(f"{len(foreign)} flops not clocked from {entry['clock']} ({foreign[0]})")
        results[number] = {"traced": len(flops), "inverters": inverters, "problems": problems}
    off_chain = sorted(all_flops - on_chain)
    return results, len(all_flops), off_chain


def patterns(chains, cycles, seed):
    """Per chain, 0011 repeated over its own length, so that every flop sees each transition
    once loaded, then random bits that no shorter or longer chain can match by period."""
    generator = random.Random(seed)
    columns = {}
    for number, entry in chains.items():
        length = len(entry["flops"])
        column = [1 if index % 4 >= 2 else 0 for index in range(length)]
        column += [generator.randint(0, 1) for _ in range(cycles - length)]
        columns[number] = column
    return columns


def write_bench(netlist, chains, cycles, pattern_file, path):
    width = netlist.bus_width("scan_in")
    lengths = "\n".join(f"    length[{number}] = {len(chains[number]['flops'])};" for number in range(width))
    connections = []
    for name, (direction, _) in sorted(netlist.ports.items()):
        if name in CLOCK_PORTS:
            connections.append(f".{name} (shift_clk)")
        elif name in RESET_PORTS:
            connections.append(f".{name} (1'b0)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name} (1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name} ({name})")
        elif direction == "input":
            connections.append(f".{name} ('0)")
        else:
            connections.append(f".{name} ()")
    ports = ",\n    ".join(connections)
    text = f"""// Scan shift of every chain at 100 MHz from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int REPORT_LIMIT = {REPORT_LIMIT};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // Resets are held asserted: scan_mode alone must keep every domain out of reset.
  cckrx dut (
    {ports}
  );

  always #{HALF_PERIOD_NS} shift_clk = ~shift_clk;

  int length [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed;
  logic expected;

  initial begin
    $readmemb("{pattern_file}", pattern);
{lengths}
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end

    // scan_in changes while the clock is low, scan_out is read half a period after each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle < length[chain] - 1) continue;

        // Each stage stores SI and drives QN, so a chain of odd length inverts.
        expected = pattern[cycle - length[chain] + 1][chain] ^ length[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (scan_out[chain] !== expected && mismatches[chain] + unknown[chain] <= REPORT_LIMIT) begin
          $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d of %0d, %0d bits checked, %0d mismatches, %0d unknown",
               chain, first_known[chain] < 0 ? -1 : first_known[chain] + 1, length[chain],
               checked[chain], mismatches[chain], unknown[chain]);
      if (first_known[chain] != length[chain] - 1 || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as bench:
        bench.write(text)


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    settings = read_settings(["platform_dir", "macro_masters"])
    cell_dir = os.path.join(settings["platform_dir"][0], "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    # ORFS's stub file holds the empty tap and filler modules
    cell_models.append(os.path.join(cell_dir, "empty.v"))
    macro_models = [os.path.join(ROOT, "tb", "models", f"{master}.sv") for master in settings["macro_masters"]]
    for path in [arguments.netlist, arguments.chains] + cell_models + macro_models:
        if not os.path.isfile(path):
            raise Unrunnable(f"missing {path}")

    outputs = model_pins(cell_models + macro_models)
    netlist = Netlist(arguments.netlist)
    for port in CLOCK_PORTS + RESET_PORTS + ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise Unrunnable(f"the netlist has no port {port}")
    chains = read_chains(arguments.chains)
    width = netlist.bus_width("scan_in")
    if sorted(chains) != list(range(width)):
        raise Unrunnable(f"the description has chains {sorted(chains)} for {width} scan inputs")
    missing = sorted({VT_FLAVOUR.sub(r"\1R", instance["master"]) for instance in netlist.instances.values()} - set(outputs))
    if missing:
        raise Unrunnable(f"no model for {', '.join(missing[:5])}")

    breaks = read_breaks(arguments.break_case) if arguments.break_case else []
    copy = os.path.join(out, "netlist.v")
    applied = write_copy(netlist, chains, breaks, copy)
    if breaks:
        netlist = Netlist(copy)
    results, flop_count, off_chain = structure(netlist, outputs, chains)

    longest = max(len(entry["flops"]) for entry in chains.values())
    cycles = 2 * longest + MARGIN
    columns = patterns(chains, cycles, arguments.seed)
    pattern_file = os.path.join(out, "patterns.mem")
    with open(pattern_file, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(columns[number][cycle]) for number in reversed(range(width))) + "\n")
    write_bench(netlist, chains, cycles, pattern_file, os.path.join(out, "scan_shift_tb.sv"))

    with open(os.path.join(out, "files.f"), "w") as files:
        for path in cell_models + macro_models:
            files.write(f"-v {path}\n")
        files.write(f"{copy}\n{os.path.join(out, 'scan_shift_tb.sv')}\n")

    summary = {
        "netlist": os.path.abspath(arguments.netlist),
        "chains": {str(number): {"clock": entry["clock"], "length": len(entry["flops"]), **results[number]}
                   for number, entry in chains.items()},
        "flops": flop_count,
        "off_chain": off_chain,
        "cycles": cycles,
        "breaks": applied,
    }
    with open(os.path.join(out, "structure.json"), "w") as record:
        json.dump(summary, record, indent=1)
    for line in applied:
        print(f"broken on purpose: {line}")
    print(f"{len(chains)} chains, {flop_count} scan flops, {cycles} shift cycles; bench in {out}")
    return 0


def check(arguments):
    out = os.path.abspath(arguments.out)
    with open(os.path.join(out, "structure.json")) as record:
        summary = json.load(record)
    log_path = os.path.join(out, "sim.log")
    if not os.path.isfile(log_path):
        raise Unrunnable(f"no simulation log {log_path}")

    reported = {}
    verdict = None
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.strip()
            if line.startswith("chain ") and ":" in line:
                match = CHAIN_LINE.match(line)
                if match:
                    number = int(match.group(1))
                    if number in reported:
                        raise Unrunnable(f"{log_path}: chain {number} reported twice")
                    reported[number] = [int(value) for value in match.groups()[1:]]
                elif not re.match(r"^chain \d+ cycle \d+: scan_out [01xz], expected [01]$", line):
                    raise Unrunnable(f"{log_path}: unparsed line '{line}'")
            elif "SCAN SHIFT PASS" in line:
                verdict = "pass"
            elif "SCAN SHIFT FAIL" in line:
                verdict = "fail"

    if verdict is None:
        problem = "timed out" if arguments.status == 124 else f"ended with status {arguments.status} and no verdict"
        raise Unrunnable(f"the simulation {problem}, see {log_path}")

    passed = 0
    failed = 0
    for number, entry in sorted(summary["chains"].items(), key=lambda item: int(item[0])):
        number = int(number)
        problems = list(entry["problems"])
        if number not in reported:
            problems.append("no result from the simulation")
        else:
            length, expected_length, bits, mismatches, unknown = reported[number]
            expected_bits = summary["cycles"] - entry["length"] + 1
            if expected_length != entry["length"]:
                problems.append(f"bench length {expected_length}, described {entry['length']}")
            if length != entry["length"]:
                problems.append(f"shift latency {length if length >= 0 else 'never known'}")
            if bits != expected_bits:
                problems.append(f"{bits} bits checked of {expected_bits}")
            if mismatches or unknown:
                problems.append(f"{mismatches} mismatches and {unknown} unknown of {bits} bits")
        label = f"chain {number} ({entry['clock']}, {entry['length']} flops)"
        if problems:
            failed += 1
            print(f"FAIL {label}: " + "; ".join(problems))
        else:
            passed += 1
            print(f"PASS {label}: {summary['cycles'] - entry['length'] + 1} bits through")

    if summary["off_chain"]:
        failed += 1
        print(f"FAIL every scan flop on a chain: {len(summary['off_chain'])} of {summary['flops']} on none ({summary['off_chain'][0]})")
    else:
        passed += 1
        print(f"PASS every scan flop on a chain ({summary['flops']})")

    extra = []
    if verdict == "pass" and failed:
        extra.append("the bench passed while a chain failed here")
    if verdict == "fail" and not failed:
        extra.append("the bench failed while every chain passed here")
    if arguments.status != 0 and verdict == "pass":
        extra.append(f"the simulation ended with status {arguments.status}")
    for line in extra:
        print(f"FAIL {line}")
    failed += len(extra)
    print(f"scan-shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    setup = steps.add_parser("prepare", help="trace the chains and write the bench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="chain description written by the stitcher")
    setup.add_argument("--out", required=True)
    setup.add_argument("--break", dest="break_case", help="broken-chain case to apply to a copy of the netlist")
    setup.add_argument("--seed", type=int, default=1)
    result = steps.add_parser("check", help="judge the simulation log")
    result.add_argument("--out", required=True)
    result.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (Unrunnable, OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print("scan-shift: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
