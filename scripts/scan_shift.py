#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)\s"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")

SHIFT_PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.02


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "texts", "span")

    def __init__(self, name, cell, span):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.texts = {}
        self.span = span


class Netlist:
    def __init__(self, path):
        self.text = COMMENT.sub(lambda match: " " * len(match.group(0)), open(path).read())
        self.ports = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self._parse()

    # Tokens with their place in the file
    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            value = match.group(kind)
            yield kind, value, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def peek(offset=0):
            index = position + offset
            return tokens[index] if index < len(tokens) else (None, None, len(self.text), len(self.text))

        def take(expected=None):
            nonlocal position
            token = peek()
            if token[0] is None:
                raise NetlistError("unexpected end of file")
            if expected is not None and token[1] != expected:
                line = self.text.count("\n", 0, token[2]) + 1
                raise NetlistError(f"line {line}: expected '{expected}', found '{token[1]}'")
            position += 1
            return token

        def net_reference():
            kind, value, start, end = take()
            if kind == "constant" or kind == "number":
                return [], start, end
            if value == "{":
                nets = []
                while peek()[1] != "}":
                    part, _, _ = net_reference()
                    nets.extend(part)
                    if peek()[1] == ",":
                        take(",")
                end = take("}")[3]
                return nets, start, end
            if kind not in ("name", "escaped"):
                line = self.text.count("\n", 0, start) + 1
                raise NetlistError(f"line {line}: cannot read the connection '{value}'")
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                end = take("]")[3]
                step = 1 if low >= high else -1
                return [f"{value}[{bit}]" for bit in range(high, low - step, -step)], start, end
            if value in self.vectors:
                high, low = self.vectors[value]
                step = 1 if high >= low else -1
                return [f"{value}[{bit}]" for bit in range(high, low - step, -step)], start, end
            return [value], start, end

        # Find the module
        while peek()[0] is not None and peek()[1] != "module":
            take()
        take("module")
        while take()[1] != ";":
            pass

        while True:
            kind, value, start, _ = peek()
            if value == "endmodule":
                take()
                break
            if value in ("input", "output", "inout"):
                direction = take()[1]
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    self.ports.append((direction, name, width))
                    if width:
                        self.vectors[name] = width
                    if take()[1] == ";":
                        break
            elif value in ("wire", "tri", "supply0", "supply1"):
                take()
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        self.vectors[name] = width
                    if take()[1] == ";":
                        break
            elif value == "assign":
                take()
                targets, _, _ = net_reference()
                take("=")
                sources, _, _ = net_reference()
                take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"assign of {len(sources)} bits to {len(targets)}")
                self.aliases.extend(zip(targets, sources))
            elif kind in ("name", "escaped"):
                cell = take()[1]
                if peek()[1] == "#":
                    raise NetlistError(f"parameters on cell {cell} are not expected in a layout netlist")
                name = take()[1]
                take("(")
                instance = Instance(name, cell, None)
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    if peek()[1] == ")":
                        nets, text = [], ""
                    else:
                        nets, first, last = net_reference()
                        text = self.text[first:last]
                    take(")")
                    instance.pins[pin] = nets
                    instance.texts[pin] = text
                    if peek()[1] == ",":
                        take(",")
                take(")")
                end = take(";")[3]
                instance.span = (start, end)
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice")
                self.instances[name] = instance
            else:
                line = self.text.count("\n", 0, start) + 1
                raise NetlistError(f"line {line}: cannot read the statement starting '{value}'")
        while peek()[0] is not None:
            if peek()[1] == "module":
                raise NetlistError("more than one module: a flat netlist is expected")
            take()

    def port_bits(self, direction=None):
        for port_direction, name, width in self.ports:
            if direction and port_direction != direction:
                continue
            if width is None:
                yield port_direction, name
            else:
                high, low = width
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    yield port_direction, f"{name}[{bit}]"

    def write_changed(self, path, changes):
        """Write a copy with some pin connections replaced, changes: {(instance, pin): text}"""
        pieces = []
        cursor = 0
        by_instance = defaultdict(dict)
        for (name, pin), text in changes.items():
            by_instance[name][pin] = text
        for name in sorted(by_instance, key=lambda name: self.instances[name].span[0]):
            instance = self.instances[name]
            start, end = instance.span
            statement = self.text[start:end]
            for pin, text in by_instance[name].items():
                pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\((?:[^()]|\\\S+\s)*\)")
                statement, count = pattern.subn(lambda match: f".{pin}({text})", statement, count=1)
                if count != 1:
                    raise NetlistError(f"pin {pin} of {name} not found")
            pieces.append(self.text[cursor:start])
            pieces.append(statement)
            cursor = end
        pieces.append(self.text[cursor:])
        with open(path, "w") as out:
            out.write("".join(pieces))


class CellModel:
    __slots__ = ("name", "ports", "kind", "source")

    def __init__(self, name, ports, kind, source):
        self.name = name
        self.ports = ports
        self.kind = kind
        self.source = source

    def direction(self, pin):
        for direction, name in self.ports:
            if name == pin:
                return direction
        return None


class CellLibrary:
    """The kit's RVT models, and own models that replace or add to them"""

    def __init__(self, kit_dir, own_files):
        self.kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
        if not self.kit_files:
            raise NetlistError(f"no cell models found in {kit_dir}")
        self.kit = {}
        for path in self.kit_files:
            text = COMMENT.sub("", open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
                name, header, body = match.groups()
                order = [port.strip() for port in header.split(",") if port.strip()]
                directions = {}
                for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                    for port in declaration.group(2).split(","):
                        directions[port.strip()] = declaration.group(1)
                ports = [(directions.get(port), port) for port in order]
                self.kit[name] = CellModel(name, ports, self._kind(body, ports), path)
        self.own = {}
        for path in own_files:
            text = COMMENT.sub("", open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
                name, header = match.groups()
                ports = [(direction, port) for direction, port in
                         re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", header)]
                kind = "clock_gate" if name.startswith("ICG") else "macro"
                self.own[name] = CellModel(name, ports, kind, path)

    @staticmethod
    def _kind(body, ports):
        function = body.split("specify")[0]
        if "altos_dff" in function:
            return "flop"
        if "altos_latch" in function:
            return "clock_gate" if any(port == "GCLK" for _, port in ports) else "latch"
        primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
        if len(ports) == 2 and primitives == ["buf"]:
            return "buffer"
        if len(ports) == 2 and primitives == ["not"]:
            return "inverter"
        return "logic"

    def model(self, cell):
        if cell in self.own:
            return self.own[cell]
        match = KIT_CELL.match(cell)
        if match:
            return self.kit.get(f"{match.group('base')}_ASAP7_75t_R")
        return None


class Design:
    """Connectivity of a flat netlist"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = defaultdict(list)
        self.models = {}
        # Cells without a model and without connections (taps, fillers) become empty modules
        missing = sorted({instance.cell for instance in netlist.instances.values()
                          if library.model(instance.cell) is None})
        connected = {instance.cell for instance in netlist.instances.values()
                     if instance.cell in missing and any(instance.pins.values())}
        for cell in missing:
            if cell not in connected:
                library.own[cell] = CellModel(cell, [], "physical", None)
        missing = sorted(connected)
        if missing:
            raise NetlistError(f"no simulation model for {len(missing)} cell types: {', '.join(missing[:10])}")
        for target, source in netlist.aliases:
            self._join(target, source)
        for direction, bit in netlist.port_bits():
            net = self.find(bit)
            self.port_of[net].append(bit)
            if direction == "input":
                self._set_driver(net, ("port", bit))
        for instance in netlist.instances.values():
            model = library.model(instance.cell)
            self.models[instance.name] = model
            for pin, nets in instance.pins.items():
                if len(nets) != 1:
                    continue
                net = self.find(nets[0])
                if model.direction(pin) == "output":
                    self._set_driver(net, (instance.name, pin))
                else:
                    self.loads[net].append((instance.name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def _set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance].pins.get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None

    def kind(self, instance):
        return self.models[instance].kind

    def output_pin(self, instance):
        return [pin for direction, pin in self.models[instance].ports if direction == "output"][0]

    def input_pin(self, instance):
        return [pin for direction, pin in self.models[instance].ports if direction == "input"][0]

    # Source of a net through buffers and inverters, with the inversions on the way
    def source(self, net, through_clock_gates=False):
        inversions = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port":
                return pin, inversions
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pin_net(instance, self.input_pin(instance))
            elif kind == "clock_gate" and through_clock_gates:
                net = self.pin_net(instance, "CLK")
            else:
                return f"{instance} ({self.netlist.instances[instance].cell})", inversions
            if net is None:
                return None, inversions
        return None, inversions


# Chain tracing
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.scan_out = None
        self.clocks = set()
        self.problems = []


def scan_sinks(design, net, inversions, depth=0):
    """Shift inputs and scan outputs that a net reaches through buffers and inverters"""
    sinks = []
    for port in design.port_of.get(net, []):
        if port.startswith("scan_out["):
            sinks.append(("port", port, inversions))
    for instance, pin in design.loads.get(net, []):
        kind = design.kind(instance)
        if pin == "SI" and kind == "flop":
            sinks.append(("flop", instance, inversions))
        elif kind in ("buffer", "inverter") and depth < 64:
            output = design.pin_net(instance, design.output_pin(instance))
            if output is not None:
                sinks.extend(scan_sinks(design, output, inversions + (kind == "inverter"), depth + 1))
    return sinks


def trace_chain(design, index):
    chain = Chain(index)
    start = f"scan_in[{index}]"
    net = design.find(start)
    inversions = 0
    previous = start
    seen = set()
    while True:
        sinks = scan_sinks(design, net, inversions)
        if not sinks:
            chain.problems.append(f"broken after {previous}: no shift input or scan_out is reached")
            return chain
        if len(sinks) > 1:
            names = ", ".join(name for _, name, _ in sinks[:4])
            chain.problems.append(f"{previous} reaches {len(sinks)} shift inputs or scan outputs ({names})")
            return chain
        kind, name, inversions = sinks[0]
        if kind == "port":
            chain.scan_out = name
            chain.inversions = inversions
            return chain
        if name in seen:
            chain.problems.append(f"loops back to {name}")
            return chain
        seen.add(name)
        chain.flops.append(name)
        output = "QN" if "QN" in design.netlist.instances[name].pins else "Q"
        inversions += output == "QN"
        net = design.pin_net(name, output)
        previous = name
        if net is None:
            chain.problems.append(f"{name} has no {output} connection")
            return chain


def read_chain_report(path):
    rows = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines or lines[0].split()[:4] != ["chain_in", "chain_out", "clock", "flops"]:
        raise NetlistError(f"{path}: header line not recognised")
    for line in lines[1:]:
        match = re.fullmatch(r"\s*scan_in\[(\d+)\]\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s*", line)
        if not match:
            raise NetlistError(f"{path}: line not understood: {line}")
        rows[int(match.group(1))] = (match.group(2), match.group(3), int(match.group(4)))
    return rows


def check_chains(design, limit, report_path):
    problems = []
    inputs = sorted(int(re.fullmatch(r"scan_in\[(\d+)\]", bit).group(1))
                    for _, bit in design.netlist.port_bits("input") if bit.startswith("scan_in["))
    outputs = [bit for _, bit in design.netlist.port_bits("output") if bit.startswith("scan_out[")]
    if not inputs:
        raise NetlistError("the netlist has no scan_in port")
    if len(inputs) != len(outputs):
        problems.append(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")

    # Follow each chain from its input
    chains = [trace_chain(design, index) for index in inputs]

    # Check clock, scan enable, length and end of each chain
    enable_source = {}
    for chain in chains:
        expected_out = f"scan_out[{chain.index}]"
        if chain.scan_out and chain.scan_out != expected_out:
            chain.problems.append(f"ends at {chain.scan_out}, not {expected_out}")
        for flop in chain.flops:
            clock, _ = design.source(design.pin_net(flop, "CLK"), through_clock_gates=True)
            chain.clocks.add(clock or f"nothing ({flop})")
            enable_net = design.pin_net(flop, "SE")
            if enable_net not in enable_source:
                enable_source[enable_net] = design.source(enable_net) if enable_net else (None, 0)
            source, inversions = enable_source[enable_net]
            if source != "scan_en" or inversions % 2:
                chain.problems.append(f"{flop}: SE comes from {source or 'nothing'}"
                                      f"{' inverted' if inversions % 2 else ''}, not from scan_en")
                break
        if len(chain.clocks) > 1:
            chain.problems.append(f"flops of {len(chain.clocks)} clocks: {', '.join(sorted(chain.clocks))}")
        for clock in chain.clocks:
            if clock not in ("clk", "cfg_clk"):
                chain.problems.append(f"clocked from {clock}, not from a clock port")
        if len(chain.flops) > limit:
            chain.problems.append(f"{len(chain.flops)} flops, over the limit of {limit}")
        if chain.scan_out and not chain.flops:
            chain.problems.append("holds no flops")

    # Check every flop is on exactly one chain
    chained = set()
    for chain in chains:
        chained.update(chain.flops)
    flops = [name for name in design.netlist.instances if design.kind(name) == "flop"]
    unchained = [name for name in flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} flops are on no chain, for example {', '.join(unchained[:3])}")

    # Compare with the layout's chain report
    if report_path and os.path.exists(report_path):
        rows = read_chain_report(report_path)
        for chain in chains:
            row = rows.pop(chain.index, None)
            if row is None:
                chain.problems.append(f"missing from {report_path}")
                continue
            scan_out, clock, length = row
            if length != len(chain.flops) or scan_out != f"scan_out[{chain.index}]":
                chain.problems.append(f"{len(chain.flops)} flops in the netlist, {length} in {report_path}")
            if chain.clocks and {clock} != chain.clocks:
                clocks = ", ".join(sorted(chain.clocks))
                chain.problems.append(f"clock {clocks} in the netlist, {clock} in {report_path}")
        for index in sorted(rows):
            problems.append(f"{report_path} lists chain {index}, which the netlist does not have")
        print(f"scan-shift: chain lengths and clocks compared with {report_path}")
    elif report_path:
        print(f"scan-shift: no chain report at {report_path}, lengths taken from the netlist alone")
    return chains, problems


# Simulation files
def write_cell_models(library, design, work):
    """Copies of the kit's models under new names, and a module of each netlist cell name around them"""
    models_dir = os.path.join(work, "cells")
    os.makedirs(models_dir, exist_ok=True)
    files = []
    for path in library.kit_files:
        text = open(path).read()
        text = re.sub(r"\bmodule\s+(\w+_ASAP7_75t_R)\b", r"module \1_kit", text)
        copy = os.path.join(models_dir, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(text)
        files.append(copy)

    # The wrapper delays a flop's outputs, because the kit's models have no delay and a flop
    # would otherwise race the next one in the chain behind a clock gate or clock buffer.
    wrappers = os.path.join(models_dir, "netlist_cells.v")
    cells = sorted({instance.cell for instance in design.netlist.instances.values()})
    with open(wrappers, "w") as out:
        out.write("// Netlist cells on the kit's RVT models, generated by scripts/scan_shift.py\n")
        out.write("`timescale 1ns/1ps\n")
        for cell in cells:
            model = library.model(cell)
            if model.kind == "physical":
                out.write(f"\nmodule {cell};\nendmodule\n")
                continue
            if cell in library.own:
                continue
            names = [port for _, port in model.ports]
            out.write(f"\nmodule {cell} ({', '.join(names)});\n")
            for direction, port in model.ports:
                out.write(f"  {direction} {port};\n")
            if model.kind == "flop":
                outputs = [port for direction, port in model.ports if direction == "output"]
                for port in outputs:
                    out.write(f"  wire {port}_model;\n")
                    out.write(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_model;\n")
                connections = [f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in names]
            else:
                connections = [f".{port}({port})" for port in names]
            out.write(f"  {model.name}_kit kit_cell ({', '.join(connections)});\n")
            out.write("endmodule\n")
    files.append(wrappers)
    return files


def write_testbench(path, design, chains, netlist_path):
    length = [len(chain.flops) for chain in chains]
    cycles = 2 * max(length)
    inverting = ["1'b1" if chain.inversions % 2 else "1'b0" for chain in chains]
    on_cfg_clk = ["1'b1" if chain.clocks == {"cfg_clk"} else "1'b0" for chain in chains]
    count = len(chains)

    connections = []
    for direction, name, width in design.netlist.ports:
        if name in ("clk", "cfg_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    text = f"""// Scan shift testbench, generated by scripts/scan_shift.py from {netlist_path}
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int HALF_PERIOD = {SHIFT_PERIOD_NS // 2};
  localparam int LENGTH [CHAINS] = {array(length)};
  localparam bit INVERTING [CHAINS] = {array(inverting)};
  localparam bit ON_CFG_CLK [CHAINS] = {array(on_cfg_clk)};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  bit finished [CHAINS];

  // Shift clocks with aligned edges
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD cfg_clk = ~cfg_clk;

  hv_slicer dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Shift a pattern through each chain on its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = ON_CFG_CLK[chain] ? cfg_clk : clk;
    bit pattern [CYCLES];

    // Compare scan_out after a number of edges with the pattern bit that went in that many edges
    // before; before the chain is full it must still be unknown.
    task automatic compare(int edges);
      logic expected;
      if (edges < LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
          if (early[chain] <= 3) $display("chain %0d: scan_out is %b after %0d edges, before the chain is full",
                                          chain, scan_out[chain], edges);
        end
      end else begin
        expected = pattern[edges - LENGTH[chain]] ^ INVERTING[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) $display("chain %0d: scan_out is %b after %0d edges, %b expected",
                                               chain, scan_out[chain], edges, expected);
        end
      end
    endtask

    initial begin
      int unsigned state;
      state = 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[bit_index] = state[7];
      end
      scan_in[chain] = pattern[0];
      #1;
      compare(0);
      for (int edges = 1; edges <= CYCLES; edges++) begin
        @(negedge shift_clock);
        compare(edges);
        if (edges < CYCLES) scan_in[chain] = pattern[edges];
      end
      finished[chain] = 1'b1;
    end
  end

  // Report each chain
  initial begin
    int failed;
    failed = 0;
    #(2 * HALF_PERIOD * (CYCLES + 2));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!finished[chain] || mismatches[chain] != 0 || early[chain] != 0 ||
          compared[chain] != CYCLES - LENGTH[chain] + 1) begin
        failed++;
      end
      $display("chain %0d on %s: %0d flops, %s, %0d bits compared, %0d wrong, %0d known early: %s", chain,
               ON_CFG_CLK[chain] ? "cfg_clk" : "clk", LENGTH[chain], INVERTING[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain], early[chain],
               (finished[chain] && mismatches[chain] == 0 && early[chain] == 0) ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def simulate(args, library, design, chains):
    work = os.path.abspath(args.work)
    files = write_cell_models(library, design, work)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, design, chains, args.netlist)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        for path in files + args.model + [os.path.abspath(args.netlist), testbench]:
            out.write(os.path.abspath(path) + "\n")
    log = os.path.join(work, "simulation.log")
    print(f"scan-shift: simulating {len(chains)} chains, {2 * max(len(chain.flops) for chain in chains)} shift cycles "
          f"at {1000 // SHIFT_PERIOD_NS} MHz (log {log})")
    begin = time.time()
    try:
        result = subprocess.run([args.sim_hook, file_list, "scan_shift_tb", log, str(args.threads)],
                                timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL the simulation ran past {args.timeout} s")
        return False
    except OSError as error:
        print(f"FAIL the simulator hook could not be run: {error}")
        return False
    print(f"scan-shift: simulation ended with code {status} after {time.time() - begin:.0f} s")
    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    results = [line for line in lines if re.match(r"chain \d+ on ", line)]
    for line in results:
        print(f"  {line}")
    passed = any(line.strip() == "SCAN SHIFT PASS" for line in lines)
    if status != 0 or not passed or len(results) != len(chains):
        errors = [line for line in lines if re.search(r"error|fail", line, re.I) and line not in results]
        for line in errors[:10]:
            print(f"  {line}")
        print("FAIL the simulation did not pass")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="own model of a cell or macro")
    parser.add_argument("--chain-report", help="the layout's chain report, compared when it exists")
    parser.add_argument("--chain-limit", type=int, default=600)
    parser.add_argument("--sim-hook", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--static-only", action="store_true", help="trace the chains without simulating")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    begin = time.time()

    # Read the netlist and its cells
    try:
        library = CellLibrary(args.cell_models, args.model)
        print(f"scan-shift: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        design = Design(netlist, library)
        print(f"scan-shift: {len(netlist.instances)} instances read in {time.time() - begin:.1f} s")
        chains, problems = check_chains(design, args.chain_limit, args.chain_report)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Report the chains
    print(f"{'chain':>5} {'clock':<8} {'flops':>5} {'polarity':<13} result")
    for chain in chains:
        clock = ",".join(sorted(chain.clocks)) or "-"
        polarity = "inverting" if chain.inversions % 2 else "not inverting"
        print(f"{chain.index:>5} {clock:<8} {len(chain.flops):>5} {polarity:<13} "
              f"{'FAIL' if chain.problems else 'ok'}")
    failed = False
    for chain in chains:
        for problem in chain.problems:
            print(f"FAIL chain {chain.index}: {problem}")
            failed = True
    for problem in problems:
        print(f"FAIL {problem}")
        failed = True
    total = sum(len(chain.flops) for chain in chains)
    print(f"scan-shift: {len(chains)} chains, {total} flops, longest {max(len(chain.flops) for chain in chains)}")
    if failed:
        print("SCAN SHIFT FAIL (netlist)")
        return 1
    if args.static_only:
        return 0

    # Shift through every chain in the simulator
    if not simulate(args, library, design, chains):
        print("SCAN SHIFT FAIL")
        return 1
    print(f"SCAN SHIFT PASS ({time.time() - begin:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
