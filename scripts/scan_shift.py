#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import time
from pathlib import Path


class ScanError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}                  # pin name to function
        self.flop = None                   # attributes of the ff group
        self.clock_gate = None             # Liberty gating type
        self.gate_pins = {}                # clock, enable, test and output pins of a clock gate


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(found.start(), found.group(1)) for found in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                cells[name] = read_cell(name, text[start:end].splitlines())
    return cells


def read_cell(name, lines):
    cell = Cell(name)
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    depth = 1
    pin = None
    pin_depth = flop_depth = 0
    flop = {}
    for line in lines:
        opened = group.match(line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            if depth == 2 and kind == "pin":
                pin = {"name": argument}
                pin_depth = depth + 1
            elif depth == 2 and kind == "ff":
                state, complement = [part.strip() for part in argument.split(",")]
                flop = {"state": state, "complement": complement}
                flop_depth = depth + 1
        else:
            found = attribute.match(line)
            if found:
                key, value = found.group(1), found.group(2).strip()
                if pin is not None and depth == pin_depth:
                    pin[key] = value
                elif flop and depth == flop_depth:
                    flop[key] = value
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            direction = pin.get("direction")
            if direction == "input":
                cell.inputs.append(pin["name"])
            elif direction == "output":
                cell.outputs[pin["name"]] = pin.get("function") or pin.get("state_function")
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if pin.get(role) == "true":
                    cell.gate_pins[role] = pin["name"]
            pin = None
        if flop and depth < flop_depth:
            cell.flop = flop
            flop = {}
    return cell


# BOOLEAN FUNCTIONS
# Liberty functions become a small tree: ("var", name), ("const", 0|1), ("not", a), ("and"|"or"|"xor", a, b).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ScanError(f"unbalanced function {text!r}")
            result = node
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise ScanError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ScanError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def single_input_behaviour(cell):
    """Return "buffer" or "inverter" for a one-input, one-output cell, else None."""
    if cell.flop or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = next(iter(cell.outputs.values()))
    if not function:
        return None
    tree = parse_function(function)
    pin = cell.inputs[0]
    table = [evaluate(tree, {pin: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def shift_inversion(cell, scan_pin, enable_pin, output):
    """Whether the output shows the complement of the scan input once shifted in."""
    flop = cell.flop
    next_state = parse_function(flop["next_state"])
    function = parse_function(cell.outputs[output])
    seen = set()
    for value in (0, 1):
        inputs = {pin: 0 for pin in cell.inputs}
        inputs[enable_pin] = 1
        inputs[scan_pin] = value
        state = evaluate(next_state, inputs)
        shown = evaluate(function, {**inputs, flop["state"]: state, flop["complement"]: 1 - state})
        seen.add(shown ^ value)
    if len(seen) != 1:
        raise ScanError(f"{cell.name} does not shift {scan_pin} to {output}")
    return seen.pop()


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}                    # name to (direction, msb, lsb) with msb None for a scalar
        self.ranges = {}                   # wire and port name to (msb, lsb)
        self.instances = {}                # name to (master, {pin: [net bits]})
        self.parent = {}                   # aliases from assign statements

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 8):position + 4])
            raise ScanError(f"netlist: expected {expected!r} at {token!r} near: {context}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expand(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def reference():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
            number = int(digits, 16 if value[0] in "hH" else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if token.startswith("\\"):
            return [token]
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                second = int(take())
                take("]")
                return expand(token, first, second)
            take("]")
            return [f"{token}[{first}]"]
        if token in netlist.ranges:
            return expand(token, *netlist.ranges[token])
        return [token]

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        name = name_of(take())
        if name != top:
            continue
        netlist.module = name
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    msb, lsb = read_range()
                while True:
                    declared = take()
                    if msb is not None:
                        netlist.ranges[declared] = (msb, lsb)
                    if keyword != "wire":
                        netlist.ports[name_of(declared)] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    raise ScanError("netlist: assign of unequal widths")
                for target, source in zip(left, right):
                    netlist.join(target, source)
            else:
                master = name_of(keyword)
                instance = name_of(take())
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else reference()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[instance] = (master, pins)
        return netlist
    raise ScanError(f"netlist: no module {top} in {path}")


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells, modelled, scan_pin, enable_pin, spares=()):
        self.netlist = netlist
        self.cells = cells
        self.scan_pin = scan_pin
        self.loads = {}                    # net to [(instance, pin)]
        self.output_ports = {}             # net to [scan_out bit]
        self.flops = {}                    # instance to (scan output pin, inversion)
        self.stages = {}                   # buffer or inverter instance to (output net, inversion)
        self.spares = sorted(name for name in netlist.instances
                             if any(fnmatch.fnmatchcase(name, pattern) for pattern in spares))
        missing = sorted({master for master, pins in netlist.instances.values()
                          if master not in cells and master not in modelled and pins})
        if missing:
            raise ScanError(f"no Liberty model for {', '.join(missing[:10])}")
        behaviour_of = {}
        skipped = set(self.spares)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or master in modelled or name in skipped:
                continue
            for pin in cell.inputs:
                for net in pins.get(pin, []):
                    self.loads.setdefault(netlist.find(net), []).append((name, pin))
            if cell.flop:
                if scan_pin not in cell.inputs or enable_pin not in cell.inputs:
                    raise ScanError(f"flop {name} ({master}) has no {scan_pin} and {enable_pin} pins")
                connected = [pin for pin in cell.outputs if pins.get(pin)]
                if len(connected) != 1:
                    raise ScanError(f"flop {name} ({master}) drives {len(connected)} outputs, expected one")
                output = connected[0]
                self.flops[name] = (output, shift_inversion(cell, scan_pin, enable_pin, output))
                continue
            if master not in behaviour_of:
                behaviour_of[master] = single_input_behaviour(cell)
            behaviour = behaviour_of[master]
            if behaviour:
                output = next(iter(cell.outputs))
                if pins.get(output):
                    self.stages[name] = (netlist.find(pins[output][0]), int(behaviour == "inverter"))
        for bit in netlist.port_bits("scan_out"):
            self.output_ports.setdefault(netlist.find(bit), []).append(bit)

    def output_net(self, flop):
        master, pins = self.netlist.instances[flop]
        return self.netlist.find(pins[self.flops[flop][0]][0])

    def scan_sinks(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with parity."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.output_ports.get(net, []):
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                if instance in self.flops and pin == self.scan_pin:
                    found.append(("flop", instance, parity))
                elif instance in self.stages:
                    output, inversion = self.stages[instance]
                    pending.append((output, parity ^ inversion))
        return found

    def data_flops(self, net):
        """Flops whose data pin a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance in self.flops and pin == "D":
                    found.append(instance)
                elif instance in self.stages:
                    pending.append(self.stages[instance][0])
        return found


def trace_chains(graph, chain_count):
    netlist = graph.netlist
    chains = []
    on_chain = {}
    for index in range(chain_count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = netlist.find(scan_in)
        order = []
        parity = 0
        while True:
            sinks = graph.scan_sinks(net)
            where = f"after {order[-1]}" if order else f"at {scan_in}"
            if not sinks:
                raise ScanError(f"chain {index} is broken {where}: no scan input or {scan_out} follows")
            if len(sinks) > 1:
                names = ", ".join(name for _, name, _ in sinks[:4])
                raise ScanError(f"chain {index} forks {where} into {names}")
            kind, name, inversion = sinks[0]
            parity ^= inversion
            if kind == "port":
                if name != scan_out:
                    raise ScanError(f"chain {index} ends on {name}, not {scan_out}")
                break
            if name in on_chain:
                raise ScanError(f"chain {index} reaches {name} a second time "
                                f"(it is already on chain {on_chain[name]})")
            on_chain[name] = index
            order.append(name)
            parity ^= graph.flops[name][1]
            net = graph.output_net(name)
        chains.append((order, parity))
    return chains


def read_stitch_report(path, chain_count):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"SCAN chain (\d+): (\d+) flops", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(chain_count)):
        raise ScanError(f"{path} reports chains {sorted(lengths)}, expected 0 to {chain_count - 1}")
    return lengths


# SRAM MODELS
ENABLE_PINS = ("ce_in", "we_in")


def read_sram_models(paths):
    """Module names of the SRAM models, each with its input pins."""
    models = {}
    keywords = {"input", "output", "inout", "wire", "reg", "logic", "signed", "unsigned", "var", "tri"}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            tokens = re.findall(r"\[[^\]]*\]|[A-Za-z_][\w$]*|\S", module.group(2))
            inputs = set()
            direction = None
            for position, token in enumerate(tokens):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == ";":
                    direction = None
                elif (direction == "input" and token not in keywords and re.match(r"[A-Za-z_]", token)
                      and position + 1 < len(tokens) and tokens[position + 1] in (",", ";", ")", "=")):
                    inputs.add(token)
            models[module.group(1)] = inputs
    return models


def sram_instances(netlist, models):
    """Instances of the SRAM models that have both enable pins, in name order."""
    gated = {name for name, inputs in models.items() if set(ENABLE_PINS) <= inputs}
    return sorted(name for name, (master, _) in netlist.instances.items() if master in gated)


def hierarchical_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def check_enables(output, srams, cycles):
    """Per-macro enable counts from the simulation log, and the reasons for failing."""
    line = re.compile(r"SHIFT sram (\S+): ce_in high (\d+) of (\d+) cycles, we_in high (\d+), "
                      r"unknown (\d+) \(ce_in (\d+), we_in (\d+)\)")
    counts = {}
    for text in output:
        found = line.match(text)
        if found:
            counts[found.group(1)] = [int(value) for value in found.groups()[1:]]
    reasons = []
    for name in srams:
        if name not in counts:
            reasons.append(f"no enable counts for SRAM {name}")
            continue
        enabled, sampled, writing, _, enable_unknown, write_unknown = counts[name]
        for pin, count, state in (("ce_in", enabled, "high"), ("we_in", writing, "high"),
                                  ("ce_in", enable_unknown, "unknown"), ("we_in", write_unknown, "unknown")):
            if count:
                reasons.append(f"SRAM {name} {pin} is {state} in {count} of {sampled} shift cycles")
                break
        else:
            if sampled != cycles:
                reasons.append(f"SRAM {name} was sampled in {sampled} of {cycles} shift cycles")
    return counts, reasons


# CELL MODELS
def write_models(path, cells, masters):
    lines = []
    for master in sorted(masters):
        cell = cells.get(master)
        if cell is None:
            lines += [f"module {master} ();", "endmodule", ""]
            continue
        ports = [f"input {pin}" for pin in cell.inputs] + [f"output {pin}" for pin in cell.outputs]
        lines.append(f"module {master} ({', '.join(ports)});")
        if cell.clock_gate:
            # The Liberty statetable is not turned into a model. Only the precontrol gate with a latch
            # transparent while the clock is low is written out, and any other kind is refused.
            if cell.clock_gate != "latch_posedge_precontrol":
                raise ScanError(f"{master}: no model for a {cell.clock_gate} clock gate")
            clock = cell.gate_pins["clock_gate_clock_pin"]
            enables = [cell.gate_pins[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin")
                       if role in cell.gate_pins]
            lines += ["  reg enabled;",
                      f"  always @(*) if (!{clock}) enabled = {' | '.join(enables)};",
                      f"  assign {cell.gate_pins['clock_gate_out_pin']} = {clock} & enabled;"]
        elif cell.flop:
            flop = cell.flop
            clocked = parse_function(flop["clocked_on"])
            if clocked[0] == "var":
                edge = f"posedge {clocked[1]}"
            elif clocked[0] == "not" and clocked[1][0] == "var":
                edge = f"negedge {clocked[1][1]}"
            else:
                raise ScanError(f"{master}: cannot model clocked_on {flop['clocked_on']!r}")
            if flop.get("clear") or flop.get("preset"):
                raise ScanError(f"{master}: flops with a clear or preset are not modelled")
            lines += [f"  reg {flop['state']};",
                      f"  wire {flop['complement']} = ~{flop['state']};",
                      f"  always @({edge}) {flop['state']} <= "
                      f"{verilog_expression(parse_function(flop['next_state']))};"]
            for pin, function in cell.outputs.items():
                lines.append(f"  assign {pin} = {verilog_expression(parse_function(function))};")
        else:
            for pin, function in cell.outputs.items():
                if not function:
                    raise ScanError(f"{master}: output {pin} has no function")
                lines.append(f"  assign {pin} = {verilog_expression(parse_function(function))};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# BENCH
def write_enable_check(srams):
    """Tasks that sample and report the SRAM enables, empty where the netlist has no SRAM."""
    if not srams:
        return """  task automatic sample_enables();
  endtask

  task automatic report_enables(output int held);
    held = 0;
  endtask
"""
    names = ",\n    ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in srams)
    pins = "\n".join(f"  assign {signal}[{index}] = dut.{hierarchical_name(name)}.{pin};"
                     for index, name in enumerate(srams)
                     for signal, pin in (("chip_enable", "ce_in"), ("write_enable", "we_in")))
    return f"""  // SRAM ENABLES
  localparam string SRAM_NAME [SRAMS] = '{{
    {names}
  }};
  wire [SRAMS-1:0] chip_enable;
  wire [SRAMS-1:0] write_enable;
{pins}

  int sampled [SRAMS];
  int enabled [SRAMS];
  int writing [SRAMS];
  int undefined [SRAMS];
  int enable_unknown [SRAMS];
  int write_unknown [SRAMS];

  task automatic sample_enables();
    for (int sram = 0; sram < SRAMS; sram++) begin
      sampled[sram]++;
      if (chip_enable[sram] === 1'b1) enabled[sram]++;
      if (write_enable[sram] === 1'b1) writing[sram]++;
      if ($isunknown(chip_enable[sram])) enable_unknown[sram]++;
      if ($isunknown(write_enable[sram])) write_unknown[sram]++;
      if ($isunknown({{chip_enable[sram], write_enable[sram]}})) undefined[sram]++;
    end
  endtask

  task automatic report_enables(output int held);
    held = 0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("SHIFT sram %s: ce_in high %0d of %0d cycles, we_in high %0d, unknown %0d (ce_in %0d, we_in %0d)",
               SRAM_NAME[sram], enabled[sram], sampled[sram], writing[sram], undefined[sram],
               enable_unknown[sram], write_unknown[sram]);
      if (enabled[sram] == 0 && writing[sram] == 0 && undefined[sram] == 0 && sampled[sram] == CYCLES) held++;
    end
  endtask
"""


def write_bench(path, netlist, chains, srams, pattern_length, seed):
    generator = random.Random(seed)
    count = len(chains)
    patterns = ["".join(generator.choice("01") for _ in range(pattern_length)) for _ in chains]
    longest = max(len(order) for order, _ in chains)
    connections = []
    declarations = []
    for port, (direction, msb, lsb) in netlist.ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            declarations.append(f"  wire {width}{port};")
            connections.append(f"    .{port}({port})")
    lengths = ", ".join(str(len(order)) for order, _ in chains)
    parities = ", ".join(str(parity) for _, parity in chains)
    pattern_text = ",\n    ".join(f"{pattern_length}'b{bits[::-1]}" for bits in patterns)
    enable_check = write_enable_check(srams)
    text = f"""`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PATTERN = {pattern_length};
  localparam int CYCLES = PATTERN + {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{parities}}};
  localparam logic [PATTERN-1:0] STIMULUS [CHAINS] = '{{
    {pattern_text}
  }};
  localparam int SRAMS = {len(srams)};
  localparam int HALF_PERIOD = 5;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  {netlist.module} dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
{("," + chr(10)).join(connections)}
  );

  always #HALF_PERIOD clk = ~clk;

{enable_check}
  int errors [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  // SHIFT AND COMPARE
  // Each output is read in the low phase, before the rising edge that would change it, and the next
  // input is applied at the same time. The bit read before edge m entered the chain at edge m - LENGTH.
  initial begin
    int failed;
    int held;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - LENGTH[chain];
        if (entered >= 0 && entered < PATTERN) begin
          expected = STIMULUS[chain][entered] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknowns[chain] == 0)
              $display("SHIFT chain %0d: scan_out is %b at cycle %0d", chain, scan_out[chain], cycle);
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("SHIFT chain %0d: scan_out is %b at cycle %0d, expected %b (pattern bit %0d)",
                       chain, scan_out[chain], cycle, expected, entered);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? STIMULUS[chain][cycle] : 1'b0;
      end

      // The enables are read 1 ns before the rising edge, once scan_in and anything switched by the
      // falling edge have settled, so each sample is the value that edge acts on.
      #(HALF_PERIOD - 1);
      sample_enables();
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d: %0d bits compared, %0d wrong, %0d unknown",
               chain, checked[chain], errors[chain], unknowns[chain]);
      if (errors[chain] != 0 || unknowns[chain] != 0 || checked[chain] != PATTERN) failed++;
    end
    if (failed != 0) $error("SHIFT FAIL %0d chains", failed);
    else $display("SHIFT CHAINS PASS");

    report_enables(held);
    if (held != SRAMS) $error("SHIFT FAIL %0d of %0d SRAMs not held off in shift", SRAMS - held, SRAMS);
    else if (failed == 0) $display("SHIFT PASS");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram-model", nargs="*", default=[])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-report", help="placement log with the stitcher's SCAN chain lines")
    parser.add_argument("--simulator", help="runner taking the work folder, the file list and the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond the longest chain")
    parser.add_argument("--spares", nargs="*", default=[], help="name patterns of spare cells, which no chain holds")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    start = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        # NETLIST AND CELLS
        netlist = read_netlist(arguments.netlist, arguments.top)
        masters = {master for master, _ in netlist.instances.values()}
        models = read_sram_models(arguments.sram_model)
        modelled = set(models)
        cells = read_liberty(arguments.liberty, masters - modelled)
        for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise ScanError(f"{arguments.top} has no port {port}")
        graph = Graph(netlist, cells, modelled, "SI", "SE", arguments.spares)
        flop_count = len(graph.flops)
        print(f"netlist: {len(netlist.instances)} instances, {flop_count} flops, "
              f"{len(graph.stages)} buffers and inverters, {len(graph.spares)} spare cells left out")

        # CHAINS
        chains = trace_chains(graph, arguments.chains)
        print(f"{'chain':>5} {'flops':>6} {'parity':>9}  first and last flop")
        for index, (order, parity) in enumerate(chains):
            print(f"{index:>5} {len(order):>6} {'inverting' if parity else 'true':>9}  {order[0]} ... {order[-1]}")
        on_chains = sum(len(order) for order, _ in chains)
        if on_chains != flop_count:
            chained = {flop for order, _ in chains for flop in order}
            missing = sorted(set(graph.flops) - chained)
            raise ScanError(f"{on_chains} flops on chains, but the netlist has {flop_count}; "
                            f"not on a chain: {', '.join(missing[:5])}")
        if arguments.stitch_report:
            expected = read_stitch_report(arguments.stitch_report, arguments.chains)
            for index, (order, _) in enumerate(chains):
                if len(order) != expected[index]:
                    raise ScanError(f"chain {index} has {len(order)} flops, the stitcher reported "
                                    f"{expected[index]}")

        # RESET SYNCHRONIZER
        first_stages = graph.data_flops(netlist.find("rst_n"))
        if len(first_stages) != 1:
            raise ScanError(f"rst_n reaches the data pin of {len(first_stages)} flops, expected one")
        first_stage = first_stages[0]
        for index, (order, _) in enumerate(chains):
            if first_stage in order:
                position = order.index(first_stage) + 1
                print(f"reset synchronizer first stage {first_stage}: flop {position} of {len(order)} "
                      f"in chain {index}")
                if position == len(order):
                    raise ScanError(f"chain {index} ends on the reset synchronizer's first stage "
                                    f"{first_stage}")
        print(f"trace: {time.monotonic() - start:.1f} s")
        if arguments.trace_only:
            print(f"SCAN TRACE PASS {len(chains)} chains, {on_chains} flops")
            return 0

        # SIMULATION
        if not arguments.simulator:
            raise ScanError("no simulator given")
        srams = sram_instances(netlist, models)
        if arguments.sram_model and not srams:
            raise ScanError(f"no instance of {', '.join(sorted(models)) or 'the SRAM models'} with "
                            f"{' and '.join(ENABLE_PINS)} pins in the netlist")
        print(f"SRAM enables sampled in {len(srams)} macros")
        write_models(work / "cells.v", cells, masters - modelled)
        longest = max(len(order) for order, _ in chains)
        pattern_length = longest + arguments.extra
        cycles = pattern_length + longest
        write_bench(work / "scan_shift_tb.sv", netlist, chains, srams, pattern_length, arguments.seed)
        sources = [*arguments.sram_model, str(work / "cells.v"), str(Path(arguments.netlist).resolve()),
                   str(work / "scan_shift_tb.sv")]
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
        simulated = time.monotonic()
        log = work / "simulation.log"
        with open(log, "w") as handle:
            status = subprocess.run([arguments.simulator, str(work), str(file_list), "scan_shift_tb"],
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        output = log.read_text().splitlines()
        for line in output:
            if line.startswith("SHIFT"):
                print(line)
        print(f"simulation: {time.monotonic() - simulated:.1f} s, log in {log}")
        counts, enable_failures = check_enables(output, srams, cycles)
        totals = [sum(values[index] for values in counts.values()) for index in (0, 2, 3)]
        print(f"SRAM enables in {len(counts)} of {len(srams)} macros over {cycles} shift cycles: ce_in high "
              f"{totals[0]}, we_in high {totals[1]}, unknown {totals[2]} (macro cycles)")
        reasons = []
        if "SHIFT CHAINS PASS" not in output:
            failures = [line for line in output if line.startswith("SHIFT") and "wrong" not in line
                        and not line.startswith("SHIFT sram")]
            detail = failures[0] if failures else (output[-1] if output else "no output")
            reasons.append(f"shift simulation failed (exit {status}): {detail}")
        if enable_failures:
            reasons.append(f"{enable_failures[0]} ({len(enable_failures)} of {len(srams)} SRAMs fail the "
                           f"enable check)")
        if not reasons and (status != 0 or "SHIFT PASS" not in output):
            reasons.append(f"shift simulation failed (exit {status}): {output[-1] if output else 'no output'}")
        if reasons:
            raise ScanError(", and ".join(reasons))
    except (ScanError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    print(f"SCAN PASS {len(chains)} chains, {on_chains} flops, {len(srams)} SRAMs held off in {cycles} shift cycles "
          f"({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
