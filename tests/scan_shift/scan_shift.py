#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed level."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SHIFT_HALF_PERIOD_NS = 5


class CheckError(Exception):
    pass


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


def parse_range(text):
    values = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            values.extend(range(int(first), int(last) + 1))
        else:
            values.append(int(part))
    return values


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = []
        self.aliases = []
        stream = list(tokens(open(path).read()))
        position = 0
        statement = []
        while position < len(stream):
            token = stream[position]
            position += 1
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            self.module = words[1]
        elif head in ("input", "output", "inout"):
            bits = [None]
            rest = words[1:]
            if rest[0] == "[":
                first, last = int(rest[1]), int(rest[3])
                bits = list(range(min(first, last), max(first, last) + 1))
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[name] = (head, bits)
        elif head == "assign":
            left, position = self.signal(words, 1)
            right, _ = self.signal(words, position + 1)
            if not re.match(r"^\d+'", right):
                self.aliases.append((left, right))
        elif head in ("wire", "reg"):
            pass
        else:
            self.instance(words)

    def signal(self, words, position):
        # one net, a bit of a bus or a constant, as a name
        name = words[position]
        if position + 1 < len(words) and words[position + 1] == "[":
            return f"{name}[{words[position + 2]}]", position + 4
        return name, position + 1

    def instance(self, words):
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise CheckError(f"cannot read the connections of {name}")
            pin = words[position + 1]
            position += 3
            nets = []
            if words[position] == ")":
                position += 1
                pins[pin] = nets
                continue
            if words[position] == "{":
                position += 1
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    net, position = self.signal(words, position)
                    nets.append(net)
                position += 1
            else:
                net, position = self.signal(words, position)
                nets.append(net)
            if words[position] != ")":
                raise CheckError(f"cannot read pin {pin} of {name}")
            position += 1
            pins[pin] = nets
        self.instances.append((cell, name, pins))


# connectivity

class Design:
    def __init__(self, netlist_path, cells_path):
        self.netlist = Netlist(netlist_path)
        self.kinds = {}
        self.directions = defaultdict(dict)
        for line in open(cells_path):
            kind, master, pin, direction = line.split()
            self.kinds[master] = kind
            base = pin.split("[")[0]
            self.directions[master][pin] = direction
            self.directions[master].setdefault(base, direction)
        self.bus_width = defaultdict(dict)
        for master, pins in self.directions.items():
            for pin in pins:
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    base, index = match.group(1), int(match.group(2))
                    self.bus_width[master][base] = max(self.bus_width[master].get(base, 0), index + 1)

        # nets joined by assign statements
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.drivers = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for name, (direction, bits) in self.netlist.ports.items():
            for bit in bits:
                port = name if bit is None else f"{name}[{bit}]"
                net = find(port)
                if direction == "input":
                    self.drivers[net] = ("port", port)
                else:
                    self.loads[net].append(("port", port))
        for cell, name, pins in self.netlist.instances:
            if cell not in self.kinds:
                if pins:
                    raise CheckError(f"no pin list for cell {cell} of {name}")
                continue
            self.cells[name] = cell
            for pin, nets in pins.items():
                width = self.bus_width[cell].get(pin, 1)
                if nets and len(nets) != width:
                    raise CheckError(f"{name} pin {pin} has {len(nets)} nets for {width} bits")
                for position, net in enumerate(nets):
                    bit_pin = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                    direction = self.directions[cell].get(bit_pin, self.directions[cell].get(pin))
                    if direction is None:
                        raise CheckError(f"cell {cell} has no pin {bit_pin}")
                    if re.match(r"^\d+'", net):
                        continue
                    net = find(net)
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        self.pin_net = {}
        for cell, name, pins in self.netlist.instances:
            if name not in self.cells:
                continue
            for pin, nets in pins.items():
                width = self.bus_width[cell].get(pin, 1)
                for position, net in enumerate(nets):
                    bit_pin = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                    self.pin_net[(name, bit_pin)] = self.find(net)

    def passes(self, name, pin):
        # buffer or inverter between two points of a scan path
        cell = self.cells[name]
        if pin != "A" or not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        return self.pin_net.get((name, "Y")), bool(INVERTER.match(cell))

    def forward(self, net, parity=0, seen=None):
        # scan inputs and output ports reached from a net through buffers
        seen = seen if seen is not None else set()
        targets = []
        for name, pin in self.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    targets.append(("port", pin, parity))
            elif pin == "SI" and SCAN_FLOP.match(self.cells[name]):
                targets.append((name, pin, parity))
            elif self.kinds[self.cells[name]] == "block" and pin.startswith("scan_in"):
                targets.append((name, pin, parity))
            else:
                step = self.passes(name, pin)
                if step and step[0] and name not in seen:
                    seen.add(name)
                    targets.extend(self.forward(step[0], parity ^ step[1], seen))
        return targets

    def backward(self, net, through_gates=False):
        # driving port of a net through buffers, and clock gates if asked
        parity = 0
        path = []
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity, path
            name, pin = driver
            if name == "port":
                return pin, parity, path
            cell = self.cells[name]
            if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                parity ^= bool(INVERTER.match(cell))
                net = self.pin_net.get((name, "A"))
            elif pin == "GCLK" and through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net.get((name, "CLK"))
            else:
                return f"{name}/{pin} ({cell})", parity, path
            path.append(name)
            if len(path) > 10000:
                return None, parity, path


def trace(design, chain, scan_enable, errors):
    start = design.find(f"scan_in[{chain}]")
    end_port = f"scan_out[{chain}]"
    flops = []
    parity = 0
    net = start
    visited = set()
    while True:
        targets = design.forward(net)
        if len(targets) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            if not targets:
                errors.append(f"chain {chain}: {where} reaches no scan input or scan output")
            else:
                listed = ", ".join(f"{name}/{pin}" if name != "port" else pin for name, pin, _ in targets[:4])
                errors.append(f"chain {chain}: {where} reaches {len(targets)} scan points ({listed})")
            return None
        name, pin, step_parity = targets[0]
        parity ^= step_parity
        if name == "port":
            if pin != end_port:
                errors.append(f"chain {chain}: ends on {pin} instead of {end_port}")
                return None
            break
        if design.kinds[design.cells[name]] == "block":
            errors.append(f"chain {chain}: enters the block {name} at {pin}")
            return None
        if name in visited:
            errors.append(f"chain {chain}: loops at {name}")
            return None
        visited.add(name)
        flops.append(name)

        # every flop shifts on scan_en and inverts through QN
        source, enable_parity, _ = design.backward(design.pin_net.get((name, "SE")))
        if source != scan_enable or enable_parity:
            errors.append(f"chain {chain}: SE of {name} comes from {source}, not {scan_enable}")
        parity ^= 1
        net = design.pin_net.get((name, "QN"))
        if net is None:
            errors.append(f"chain {chain}: QN of {name} is open")
            return None
    if not flops:
        errors.append(f"chain {chain}: holds no flop")
        return None

    # one clock and one edge a chain
    clocks = defaultdict(int)
    for name in flops:
        root, clock_parity, _ = design.backward(design.pin_net.get((name, "CLK")), through_gates=True)
        clocks[(root, clock_parity)] += 1
    if len(clocks) != 1:
        listed = ", ".join(f"{root}{' inverted' if inverted else ''} ({count})"
                           for (root, inverted), count in clocks.items())
        errors.append(f"chain {chain}: flops on more than one clock: {listed}")
    (root, inverted), = list(clocks)[:1]
    if inverted:
        errors.append(f"chain {chain}: clocked on the falling edge of {root}")
    return {"chain": chain, "length": len(flops), "parity": parity, "clock": root, "flops": flops}


def check_partition(design, instance, offset, scan_enable, test_mode, errors):
    # scan pins of a hard partition against the top's own ports
    if instance not in design.cells:
        errors.append(f"partition {instance} is not in the netlist")
        return []
    master = design.cells[instance]
    width = design.bus_width[master].get("scan_in", 0)
    if width == 0 or design.bus_width[master].get("scan_out", 0) != width:
        errors.append(f"partition {instance} ({master}) has no matching scan_in and scan_out buses")
        return []
    for pin, port in ((scan_enable, scan_enable), (test_mode, test_mode)):
        source, parity, _ = design.backward(design.pin_net.get((instance, pin)))
        if source != port or parity:
            errors.append(f"partition {instance}: {pin} comes from {source}, not {port}")
    chains = []
    for bit in range(width):
        chain = offset + bit
        source, in_parity, _ = design.backward(design.pin_net.get((instance, f"scan_in[{bit}]")))
        if source != f"scan_in[{chain}]":
            errors.append(f"partition {instance}: scan_in[{bit}] comes from {source}, not scan_in[{chain}]")
            continue
        targets = design.forward(design.pin_net.get((instance, f"scan_out[{bit}]")))
        if len(targets) != 1 or targets[0][0] != "port" or targets[0][1] != f"scan_out[{chain}]":
            reached = ", ".join(pin if name == "port" else f"{name}/{pin}" for name, pin, _ in targets) or "nothing"
            errors.append(f"partition {instance}: scan_out[{bit}] reaches {reached}, not scan_out[{chain}]")
            continue
        chains.append({"chain": chain, "length": 1, "parity": in_parity ^ targets[0][2],
                       "partition": instance, "bit": bit})
    return chains


# simulation

SEQUENTIAL_MODELS = os.path.join(HERE, "asap7_sequential.sv")


def stand_in(master, design, partition_clocks):
    # Outputs of a hard macro are held at zero, and a partition gets one flop
    # for each of its chains, so the top's wiring and gated clocks are shifted.
    pins = {}
    for pin, direction in design.directions[master].items():
        base = pin.split("[")[0]
        pins[base] = (direction.lower(), design.bus_width[master].get(base, 0))
    lines = [f"module {master} ("]
    ports = []
    for base, (direction, width) in sorted(pins.items()):
        kind = "output logic" if direction == "output" else "input  logic"
        ports.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base}")
    lines.append(",\n".join(ports))
    lines.append(");")
    scan_width = design.bus_width[master].get("scan_out", 0) if partition_clocks else 0
    for base, (direction, width) in sorted(pins.items()):
        if direction == "output" and not (base == "scan_out" and scan_width):
            lines.append(f"  assign {base} = '0;")
    for bit in range(scan_width):
        clock = partition_clocks[bit]
        lines.append(f"  always_ff @(posedge {clock}) scan_out[{bit}] <= scan_in[{bit}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(design, chains, clocks, resets, scan_enable, test_mode):
    ports = design.netlist.ports
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if direction == "output":
            connections.append(f"    .{name} ({'scan_out' if name == 'scan_out' else ''})")
        elif name == "scan_in":
            connections.append(f"    .{name} (scan_in)")
        elif name in clocks:
            connections.append(f"    .{name} (clock)")
        elif name in (scan_enable, test_mode):
            connections.append(f"    .{name} (1'b1)")
        elif name in resets:
            connections.append(f"    .{name} ({resets[name]})")
        else:
            connections.append(f"    .{name} ('0)")
    width = len(ports["scan_in"][1])
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    indices = ", ".join(str(chain["chain"]) for chain in chains)
    cycles = max(4 * chain["length"] + 1 for chain in chains)
    joined = ",\n".join(connections)
    return f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PORT [CHAINS] = '{{{indices}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};
  localparam int CYCLES = {cycles};

  // every clock at the shift frequency, in phase
  logic clock = 1'b0;
  always #{SHIFT_HALF_PERIOD_NS} clock = ~clock;

  logic [{width - 1}:0] scan_in = '0;
  logic [{width - 1}:0] scan_out;

  {design.netlist.module} dut (
{joined}
  );

  // Each chain gets an alternating run as long as itself, then zeros with a
  // single one, so a chain one flop too long or short cannot match.
  function automatic bit pattern(int length, int position);
    if (position < length)
      return position[0];
    return position == 2 * length;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int edges = 0; edges <= CYCLES; edges++) begin
      if (edges > 0)
        @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = LENGTH[chain];
        automatic int position = edges - length;
        if (position >= 0 && position <= 3 * length) begin
          automatic bit expected = pattern(length, position) ^ PARITY[chain];
          checked[chain]++;
          if (scan_out[PORT[chain]] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan shift: chain %0d after %0d edges: scan_out %b, expected %b",
                       PORT[chain], edges, scan_out[PORT[chain]], expected);
          end
        end
        scan_in[PORT[chain]] = edges <= 3 * length ? pattern(length, edges) : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d simulated, %0d bits checked, %0d mismatches",
               PORT[chain], checked[chain], mismatches[chain]);
    $display("scan shift: done");
    $finish;
  end

endmodule
"""


def simulate(design, netlist_path, chains, args, clocks, resets):
    work = args.work
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    for path in models + [SEQUENTIAL_MODELS]:
        if not os.path.isfile(path):
            raise CheckError(f"missing cell models {path}")

    # The kit ships models of one threshold voltage, and every flavor has the
    # same function.
    renamed = os.path.join(work, "netlist_rvt.v")
    with open(netlist_path) as source, open(renamed, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))

    model_names = set()
    for path in models + [SEQUENTIAL_MODELS]:
        model_names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    missing = sorted({re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
                      for cell in design.cells.values() if design.kinds[cell] == "cell"} - model_names)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")

    stand_ins = os.path.join(work, "stand_ins.sv")
    with open(stand_ins, "w") as target:
        for master in sorted({cell for cell in design.cells.values() if design.kinds[cell] == "block"}):
            partition_clocks = args.partition_clocks if master == args.partition_master else None
            target.write(stand_in(master, design, partition_clocks))

    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(design, chains, clocks, resets, args.scan_enable, args.test_mode))

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", objects,
               "-o", "scan_shift_sim", "-O1"] + models + [SEQUENTIAL_MODELS, stand_ins, renamed, bench]
    with open(os.path.join(work, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"Verilator build failed, see {work}/verilator.log")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        result = subprocess.run([os.path.join(objects, "scan_shift_sim")], stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    output = open(os.path.join(work, "simulation.log")).read()
    if result.returncode != 0 or "scan shift: done" not in output:
        raise CheckError(f"simulation ended with status {result.returncode}, see {work}/simulation.log")
    results = {}
    for line in output.splitlines():
        match = re.match(r"scan shift: chain (\d+) simulated, (\d+) bits checked, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("scan shift: chain"):
            print(line)
    return results


def write_netlist(args):
    netlist_path = os.path.join(args.work, "netlist.v")
    cells_path = os.path.join(args.work, "cells.txt")
    for path in (netlist_path, cells_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, SCAN_ODB=args.odb, SCAN_NETLIST=netlist_path, SCAN_CELLS=cells_path,
                       TMPDIR="/tmp")
    with open(os.path.join(args.work, "openroad.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(netlist_path) or not os.path.isfile(cells_path):
        raise CheckError(f"openroad could not write the netlist, see {args.work}/openroad.log")
    return netlist_path, cells_path


def check(args):
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    if not re.match(r"Verilator 5\.", version):
        raise CheckError(f"Verilator 5 needed, found '{version.strip()}'")
    for path in [args.odb, args.design] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    netlist_path, cells_path = write_netlist(args)
    print(f"scan shift: {args.netlist or 'netlist'} of {args.odb}")
    if args.netlist:
        netlist_path = args.netlist

    design_json = json.load(open(args.design))
    clocks = {clock["port"] for clock in design_json["clocks"]}
    resets = {}
    for reset in [design_json["reset"]] + design_json.get("more_resets", []):
        if reset:
            resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"

    # chains of the level and wiring of its partitions
    design = Design(netlist_path, cells_path)
    level = design.netlist.module
    if "scan_in" not in design.netlist.ports or "scan_out" not in design.netlist.ports:
        raise CheckError(f"{level} has no scan_in and scan_out ports")
    errors = []
    chains = []
    for chain in parse_range(args.chains):
        traced = trace(design, chain, args.scan_enable, errors)
        if traced:
            chains.append(traced)
    for entry in args.partition:
        instance, first = entry.split(":")
        chains.extend(check_partition(design, instance, int(first), args.scan_enable, args.test_mode, errors))
    chains.sort(key=lambda chain: chain["chain"])
    for chain in chains:
        if "partition" not in chain and chain["clock"] not in clocks:
            errors.append(f"chain {chain['chain']}: clocked from {chain['clock']}, which is no clock of {level}")

    # every flop of the level on exactly one chain
    on_chain = {name for chain in chains for name in chain.get("flops", [])}
    left_out = [name for name, cell in design.cells.items() if SEQUENTIAL.match(cell) and name not in on_chain]
    untraced = sorted(name for name in left_out
                      if not any(fnmatch.fnmatchcase(design.cells[name], pattern) for pattern in args.not_scanned))
    for name in untraced[:10]:
        errors.append(f"flop {name} ({design.cells[name]}) is on no chain")
    if len(untraced) > 10:
        errors.append(f"{len(untraced) - 10} more flops are on no chain")

    for chain in chains:
        if "partition" in chain:
            print(f"scan shift: chain {chain['chain']}: {chain['partition']} scan_in[{chain['bit']}]"
                  f" to scan_out[{chain['bit']}], wired to the top's ports")
        else:
            inversion = "inverting" if chain["parity"] else "non-inverting"
            print(f"scan shift: chain {chain['chain']}: {chain['length']} flops on {chain['clock']}, {inversion}")
    own = [chain for chain in chains if "flops" in chain]
    print(f"scan shift: {len(on_chain)} flops on {len(own)} chains of {level},"
          f" {len(left_out) - len(untraced)} left out as {', '.join(args.not_scanned) or 'none'}")
    if errors:
        for error in errors[:30]:
            print(f"scan shift: {error}")
        raise CheckError(f"{len(errors)} faults in the chains of {level}")

    # shift
    results = simulate(design, netlist_path, chains, args, clocks, resets)
    bad = 0
    for chain in chains:
        checked, mismatches = results.get(chain["chain"], (0, -1))
        if checked == 0 or mismatches != 0:
            bad += 1
            print(f"scan shift: chain {chain['chain']}: {checked} bits checked, {mismatches} mismatches")
    if bad:
        raise CheckError(f"{bad} chains of {level} do not shift")
    total = sum(results[chain["chain"]][0] for chain in chains)
    print(f"scan shift: {len(chains)} chains of {level} shift, {total} bits checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database with stitched chains")
    parser.add_argument("--design", required=True, help="design json with the level's clocks and resets")
    parser.add_argument("--chains", required=True, help="the level's own chains, such as 0-4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="netlist to check in place of the one written from the database")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE:FIRST",
                        help="hard partition whose scan_in[0] is the top's scan_in[FIRST]")
    parser.add_argument("--partition-master", default="fpe_port")
    parser.add_argument("--partition-clocks", default="core_clk,core_clk,core_clk,core_clk,mac_clk",
                        help="clock pin of each chain of the partition")
    parser.add_argument("--not-scanned", action="append", default=[], metavar="CELL",
                        help="flop cells that stay outside the chains, such as DFFASRHQN*")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.partition_clocks = args.partition_clocks.split(",")

    try:
        check(args)
    except CheckError as error:
        fail(str(error))
    except subprocess.TimeoutExpired as error:
        fail(f"time-out in {os.path.basename(error.cmd[0])}")
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    print("SCAN-SHIFT PASS")


if __name__ == "__main__":
    main()
