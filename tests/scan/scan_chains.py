#!/usr/bin/env python3
"""Scan chain tracing, shift testbench generation and result check for gate-level netlists."""

import argparse
import fnmatch
import json
import os
import random
import re
import sys

CELL_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SHIFT_SETTLE = 64

# Flop outputs get 50 ps (ns units). With zero-delay clock buffers, a flop near the
# root would otherwise update before a flop deeper in the tree has sampled it.
FLOP_DELAY = "0.05"


def cell_base(master):
    match = CELL_SUFFIX.match(master)
    return match.group(1) if match else None


def cell_kind(master):
    base = cell_base(master)
    if base is None:
        return "other"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("SDFL"):
        return "scan_flop_falling"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith("DFF") or base.startswith("DHL") or base.startswith("DLL"):
        return "plain_sequential"
    return "logic"


# Structural netlist parser

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self, module):
        token = self.take()
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            if radix != "b":
                digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[radix]), f"0{size}b")
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [f"1'b{digit.lower()}" for digit in digits]
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        if token.startswith("\\"):
            return [token]
        return module.bits(token)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if self.peek() == ")":
            return []
        return self.reference(module)

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.take()
                continue
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.take().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.width[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
        self.take("endmodule")
        return module


# Cell and macro pin directions

def kit_cells(model_files):
    cells = {}
    for path in model_files:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            header = header or ""
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in header.split(",") if port.strip()]
            sequential = "altos_dff" in body or ("altos_latch" in body and not name.startswith("ICG"))
            cells[name] = {"ports": ports, "direction": direction, "sequential": sequential}
    return cells


def ansi_models(model_files):
    cells = {}
    for path in model_files:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            direction = {}
            width = {}
            for port in re.finditer(r"(input|output)\s+(?:logic|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", match.group(2)):
                direction[port.group(5)] = port.group(1)
                if port.group(2):
                    width[port.group(5)] = (int(port.group(3)), int(port.group(4)))
            cells[match.group(1)] = {"direction": direction, "width": width}
    return cells


# Flattened design

class Design:
    def __init__(self, modules, kit, macros):
        self.modules = modules
        self.kit = kit
        self.macros = macros
        self.net_names = []
        self.net_index = {}
        self.parent = []
        self.instances = []
        self.partition_pins = []
        self.aliases = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.parent.append(index)
        return index

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin, "input")
        base = cell_base(master)
        if base is not None:
            cell = self.kit.get(f"{base}_ASAP7_75t_R")
            if cell is not None:
                return cell["direction"].get(pin, "input")
        if master in self.macros:
            return self.macros[master]["direction"].get(pin, "input")
        return None

    def flatten(self, module, prefix, port_map):
        def flat(bit):
            if bit.startswith("1'b"):
                return self.net("const:" + bit[3:])
            if bit in port_map:
                return port_map[bit]
            return self.net(prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases.append((flat(target), flat(source)))
        for master, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if master in self.modules:
                child = self.modules[master]
                child_map = {}
                for pin, bits in pins.items():
                    for child_bit, bit in zip(child.bits(pin), bits):
                        child_map[child_bit] = flat(bit)
                self.partition_pins.append((path, master, child_map))
                self.flatten(child, path + "/", child_map)
                continue
            flat_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat_pins[pin] = flat(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        flat_pins[f"{pin}[{len(bits) - 1 - offset}]"] = flat(bit)
            self.instances.append((path, master, flat_pins))

    def connect(self, top):
        for target, source in self.aliases:
            self.parent[self.find(target)] = self.find(source)
        self.drivers = {}
        self.loads = {}
        for index, (path, master, pins) in enumerate(self.instances):
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if self.pin_direction(master, pin.split("[")[0]) == "output":
                    self.drivers.setdefault(net, []).append(index)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.ports = {}
        for port in top.ports:
            for bit in top.bits(port):
                net = self.find(self.net(bit))
                self.ports[bit] = net
                if top.direction[port] == "input":
                    self.drivers.setdefault(net, []).append(f"port {bit}")
        for value in ("0", "1"):
            name = "const:" + value
            if name in self.net_index:
                self.drivers.setdefault(self.find(self.net_index[name]), []).append("constant")
        self.output_port_of = {net: bit for bit, net in self.ports.items() if top.direction[bit.split("[")[0]] == "output"}
        self.partition_pins = [(path, master, {bit: self.find(net) for bit, net in pins.items()}) for path, master, pins in self.partition_pins]

    def driver_name(self, driver):
        if isinstance(driver, str):
            return driver
        path, master, _ = self.instances[driver]
        return f"{path} ({master})"

    def source(self, net, through_gates):
        """Walk back through buffers, inverters and optionally clock gates to a port."""
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted, f"{len(drivers)} drivers on {self.net_names[net]}"
            driver = drivers[0]
            if isinstance(driver, str):
                return (driver[5:] if driver.startswith("port ") else driver), inverted, None
            path, master, pins = self.instances[driver]
            kind = cell_kind(master)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins["A"]
            elif kind == "clock_gate" and through_gates:
                net = pins["CLK"]
            else:
                return None, inverted, f"driven by {path} ({master})"
        return None, inverted, "loop"


# Chain tracing

def next_stage(design, start, parity):
    """Follow a net through buffers and inverters to the scan inputs and output ports it reaches."""
    endpoints = []
    visited = {start: None}
    queue = [(start, parity)]
    while queue:
        net, polarity = queue.pop()
        if design.output_port_of.get(net, "").startswith("scan_out["):
            endpoints.append(("port", design.output_port_of[net], polarity, net))
        for index, pin in design.loads.get(net, []):
            path, master, pins = design.instances[index]
            kind = cell_kind(master)
            if kind in ("scan_flop", "scan_flop_falling") and pin == "SI":
                endpoints.append(("flop", index, polarity, net))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = pins.get("Y")
                if output is not None and output not in visited:
                    visited[output] = net
                    queue.append((output, polarity ^ (kind == "inverter")))
    paths = []
    for endpoint in endpoints:
        nets = []
        net = endpoint[3]
        while net is not None:
            nets.append(net)
            net = visited[net]
        paths.append(nets)
    return endpoints, paths


def trace_chain(design, chain, avoid, clocks):
    result = {"chain": chain, "flops": 0, "problems": [], "partitions": []}
    start = design.ports.get(f"scan_in[{chain}]")
    if start is None:
        result["problems"].append(f"no port scan_in[{chain}]")
        return result
    entry_nets = {}
    for path, master, pins in design.partition_pins:
        for bit, net in pins.items():
            if bit.startswith("scan_in["):
                entry_nets[net] = (path, master, bit)
    flops = []
    seen = set()
    parity = 0
    net = start
    while True:
        endpoints, paths = next_stage(design, net, parity)
        for nets in paths:
            for hop in nets:
                drivers = design.drivers.get(hop, [])
                if len(drivers) != 1:
                    names = ", ".join(design.driver_name(driver) for driver in drivers) or "nothing"
                    result["problems"].append(f"net {design.net_names[hop]} has {len(drivers)} drivers: {names}")
                if hop in entry_nets and entry_nets[hop] not in result["partitions"]:
                    result["partitions"].append(entry_nets[hop])
        if not endpoints:
            where = design.instances[flops[-1]][0] if flops else f"scan_in[{chain}]"
            result["problems"].append(f"broken after {len(flops)} flops: {where} reaches no scan input or scan_out")
            break
        if len(endpoints) > 1:
            names = [design.instances[end[1]][0] if end[0] == "flop" else end[1] for end in endpoints]
            result["problems"].append(f"forks after {len(flops)} flops into {', '.join(names[:4])}")
            break
        kind, target, parity, _ = endpoints[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                result["problems"].append(f"ends on {target}")
            break
        if target in seen:
            result["problems"].append(f"loops back to {design.instances[target][0]}")
            break
        seen.add(target)
        flops.append(target)
        pins = design.instances[target][2]
        if "QN" in pins:
            parity ^= 1
            net = pins["QN"]
        else:
            net = pins.get("Q")
        if net is None:
            result["problems"].append(f"{design.instances[target][0]} drives nothing")
            break
    result["flops"] = len(flops)
    result["parity"] = parity
    result["members"] = flops

    # Clock domain and scan enable of every stage
    domains = {}
    bad_enable = 0
    for index in flops:
        path, master, pins = design.instances[index]
        root, inverted, problem = design.source(pins["CLK"], True)
        falling = inverted ^ (cell_kind(master) == "scan_flop_falling")
        domain = (root if root else f"unknown ({problem})") + (" falling" if falling else "")
        domains[domain] = domains.get(domain, 0) + 1
        root, inverted, problem = design.source(pins["SE"], False)
        if root != "scan_en" or inverted:
            bad_enable += 1
    result["domain"] = " ".join(sorted(domains)) if domains else "none"
    if len(domains) > 1:
        result["problems"].append("mixes clock domains: " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))
    expected = clocks.get(chain)
    if expected is not None and domains and set(domains) != {expected}:
        result["problems"].append(f"clock {result['domain']}, expected {expected}")
    if bad_enable:
        result["problems"].append(f"{bad_enable} flops with SE not on scan_en")
    if flops:
        result["first"] = design.instances[flops[0]][0]
        result["last"] = design.instances[flops[-1]][0]
        leaf = result["last"].split("/")[-1]
        for pattern in avoid:
            if fnmatch.fnmatchcase(leaf, pattern):
                result["problems"].append(f"ends on synchronizer stage {result['last']}")
    return result


# Chain settings from a level's flow file

def level_chains(level_file):
    text = open(level_file).read()
    ports = re.search(r"set\s+scan_chain_ports\s+\{(.*)\}\s*$", text, re.M)
    avoid = re.search(r"set\s+scan_chain_end_avoid\s+\{(.*)\}\s*$", text, re.M)
    clocks = {}
    if ports:
        for clock, chains in re.findall(r"(\w+)\s+\{([\d\s]+)\}", ports.group(1)):
            for chain in chains.split():
                clocks[int(chain)] = clock
    return clocks, (avoid.group(1).split() if avoid else [])


def chain_spec(text):
    clocks = {}
    for item in text.split():
        clock, chains = item.split("=")
        for part in chains.split(","):
            low, _, high = part.partition("-")
            for chain in range(int(low), int(high or low) + 1):
                clocks[chain] = clock
    return clocks


# Shift stimulus: a walking one, alternating bits, a walking zero, then pseudo-random bits

def stimulus(chain, cycles):
    bits = [1] + [0] * 15 + [index % 2 for index in range(32)] + [0] + [1] * 15
    generator = random.Random(1000 + chain)
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits[:cycles]


# Simulation sources

def sim_netlist(source, target, kit, used_sequential, used_physical):
    def rename(match):
        base = match.group(2)
        if f"{base}_ASAP7_75t_R" not in kit and re.match(r"(TAPCELL|DECAP|FILLER)", base):
            used_physical.add(base)
        if kit.get(f"{base}_ASAP7_75t_R", {}).get("sequential"):
            used_sequential.add(base)
            return f"{match.group(1)}{base}_delayed "
        return f"{match.group(1)}{base}_ASAP7_75t_R "

    text = open(source).read()
    text = re.sub(r"^(\s*)(\w+?)_ASAP7_75t_(?:L|SL|R)\s", rename, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def delayed_cells(kit, bases, physical):
    lines = ["`timescale 1ns/10ps", ""]

    # Physical cells that the kit gives no model
    for base in sorted(physical):
        lines.append(f"module {base}_ASAP7_75t_R;")
        lines.append("endmodule")
        lines.append("")

    # Flops and latches with delayed outputs
    for base in sorted(bases):
        cell = kit[f"{base}_ASAP7_75t_R"]
        outputs = [port for port in cell["ports"] if cell["direction"].get(port) == "output"]
        inputs = [port for port in cell["ports"] if port not in outputs]
        lines.append(f"module {base}_delayed ({', '.join(cell['ports'])});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(port + '_cell' for port in outputs)};")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in cell["ports"])
        lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
        for port in outputs:
            lines.append(f"  assign #{FLOP_DELAY} {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def black_box(name, instance_pins):
    """Stand-in for a partition without a netlist: every pin an input, scan passed straight through."""
    lines = [f"module {name} ({', '.join(sorted(instance_pins))});"]
    for pin, width in sorted(instance_pins.items()):
        direction = "output" if pin == "scan_out" else "input"
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{pin};")
    lines.append("  assign scan_out = scan_in;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(top, clocks, cycles, stimulus_file, result_file):
    clock_names = [port for port in top.ports if port in clocks]
    width = len(top.bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for clock in clock_names:
        lines.append(f"  reg {clock} = 1'b0;")
    lines.append(f"  reg [{width - 1}:0] scan_in;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer result;")
    lines.append("")
    connections = []
    for port in top.ports:
        bits = len(top.bits(port))
        if port in clock_names or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif top.direction[port] == "output":
            connections.append(f".{port}()")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif re.search(r"rst_n$", port):
            connections.append(f".{port}({{{bits}{{1'b1}}}})")
        else:
            connections.append(f".{port}({{{bits}{{1'bx}}}})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Functional inputs stay unknown, so that nothing but SI can reach a chain in shift.")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_file}", stimulus);')
    lines.append(f'    result = $fopen("{result_file}", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #4;")
    lines.append('      $fdisplay(result, "%b", scan_out);')
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #1;")
    for clock in clock_names:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clock_names:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(result);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Commands

def bench(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    kit_files = [os.path.join(arguments.kit, name) for name in sorted(os.listdir(arguments.kit))
                 if name.startswith("asap7sc7p5t_") or name == "empty.v"]
    kit = kit_cells(kit_files)
    macros = ansi_models(arguments.model)

    modules = {}
    sources = {}
    for path in arguments.netlist:
        parsed = Parser(open(path).read()).modules()
        for name in parsed:
            sources[name] = path
        modules.update(parsed)
    top = modules[arguments.top]

    # Partitions without a netlist become pass-through black boxes
    box_text = ""
    for name in arguments.black_box:
        pins = {}
        for master, _, connections in top.instances:
            if master == name:
                for pin, bits in connections.items():
                    pins[pin] = max(pins.get(pin, 1), len(bits))
        box_text += black_box(name, pins)
        modules.update(Parser(black_box(name, pins)).modules())

    design = Design(modules, kit, macros)
    design.flatten(top, "", {bit: design.net(bit) for port in top.ports for bit in top.bits(port)})
    design.connect(top)

    # Expected chains: one per scan_in bit, clocks from the level files
    clocks = chain_spec(arguments.chains) if arguments.chains else {}
    avoid = list(arguments.avoid)
    for level_file in arguments.level_file:
        level_clocks, level_avoid = level_chains(level_file)
        clocks.update(level_clocks)
        avoid += level_avoid

    # Chains through a partition take the clock that reaches its own clock pin
    partition_clock = {}
    partition_notes = {}
    for path, master, pins in design.partition_pins:
        level_file = os.path.join(arguments.levels, f"{master}.tcl")
        if not os.path.exists(level_file):
            continue
        local_clocks, local_avoid = level_chains(level_file)
        avoid += local_avoid
        for local, clock in local_clocks.items():
            root, _, _ = design.source(pins[clock], True)
            partition_clock[(path, f"scan_in[{local}]")] = root
    for name in arguments.black_box:
        partition_notes[name] = f"{name} has no netlist, black box passes scan through"
    for name in arguments.not_final:
        partition_notes[name] = f"{name} netlist is not the final one"

    chain_count = len(top.bits("scan_in"))
    results = [trace_chain(design, chain, sorted(set(avoid)), clocks) for chain in range(chain_count)]
    chained = set()
    for result in results:
        for member in result.pop("members", []):
            if member in chained:
                result["problems"].append(f"shares {design.instances[member][0]}")
            chained.add(member)
        expected = clocks.get(result["chain"])
        for path, master, bit in result.pop("partitions"):
            note = partition_notes.get(master)
            if note:
                result["problems"].append(note)
            result.setdefault("through", []).append(f"{path}.{bit}")
            expected = partition_clock.get((path, bit), expected)
            if expected and result.get("domain") not in (expected, "none"):
                result["problems"].append(f"clock {result['domain']}, expected {expected} of {path}")
        if result["flops"] > arguments.max_length:
            result["problems"].append(f"longer than {arguments.max_length} flops")
        if expected is None:
            result["problems"].append("no chain of this number in the level settings")
    for chain in clocks:
        if chain >= chain_count:
            results.append({"chain": chain, "flops": 0, "domain": clocks[chain], "problems": ["no scan_in port for this chain"]})

    scan_flops = [index for index, (_, master, _) in enumerate(design.instances) if cell_kind(master).startswith("scan_flop")]
    unchained = [design.instances[index][0] for index in scan_flops if index not in chained]
    plain = {}
    for _, master, _ in design.instances:
        if cell_kind(master) == "plain_sequential":
            plain[master] = plain.get(master, 0) + 1

    # Simulation files
    used_sequential = set()
    used_physical = set()
    files = []
    for index, name in enumerate(sorted(set(sources.values()))):
        # Every level's netlist is called final.v, so the copies are numbered
        target = os.path.join(arguments.out, "sim_%d_%s" % (index, os.path.basename(name)))
        sim_netlist(name, target, kit, used_sequential, used_physical)
        files.append(target)
    cycles = 2 * max([result["flops"] for result in results] + [1]) + SHIFT_SETTLE
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as handle:
        streams = [stimulus(chain, cycles) for chain in range(chain_count)]
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    cells_file = os.path.join(arguments.out, "delayed_cells.v")
    with open(cells_file, "w") as handle:
        handle.write(delayed_cells(kit, used_sequential, used_physical))
        handle.write(box_text)
    bench_file = os.path.join(arguments.out, "scan_shift_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(testbench(top, set(clocks.values()) | {root for root in partition_clock.values() if root}, cycles,
                               os.path.abspath(os.path.join(arguments.out, "stimulus.txt")),
                               os.path.abspath(os.path.join(arguments.out, "shift.txt"))))
    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        handle.write("\n".join([cells_file] + files + [bench_file]) + "\n")

    summary = {
        "top": arguments.top,
        "cycles": cycles,
        "chains": sorted(results, key=lambda result: result["chain"]),
        "scan_flops": len(scan_flops),
        "unchained": unchained,
        "plain_sequential": plain,
        "black_box": arguments.black_box,
        "not_final": arguments.not_final,
    }
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"traced {chain_count} scan inputs, {len(scan_flops)} scan flops, {len(chained)} on chains, {cycles} shift cycles")
    return 0


def check(arguments):
    summary = json.load(open(os.path.join(arguments.out, "chains.json")))
    result_file = os.path.join(arguments.out, "shift.txt")
    lines = open(result_file).read().split() if os.path.exists(result_file) else []
    cycles = summary["cycles"]
    chain_count = len(summary["chains"])
    simulated = len(lines) == cycles
    failures = 0
    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'polarity':<8} {'shifted':>7}  result")
    for chain in summary["chains"]:
        index = chain["chain"]
        problems = list(chain["problems"])
        length = chain["flops"]
        parity = chain.get("parity", 0)
        shifted = "-"
        if not simulated:
            problems.append("no simulation result")
        elif index < len(lines[0]):
            width = len(lines[0])
            observed = [line[width - 1 - index] for line in lines]
            bits = stimulus(index, cycles)
            wrong = [cycle for cycle in range(length, cycles) if observed[cycle] != str(bits[cycle - length] ^ parity)]
            if wrong:
                problems.append(f"{len(wrong)} of {cycles - length} bits wrong, first at cycle {wrong[0]} "
                                f"(got {observed[wrong[0]]}, expected {bits[wrong[0] - length] ^ parity})")
            for delay in range(cycles - SHIFT_SETTLE + 1):
                for polarity in (0, 1):
                    if all(observed[cycle] == str(bits[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                        shifted = str(delay)
                        break
                if shifted != "-":
                    break
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        polarity = "inverted" if parity else "true"
        print(f"{index:>5}  {chain.get('domain', '-'):<10} {length:>6}  {polarity:<8} {shifted:>7}  {verdict}")
        for problem in problems:
            print(f"{'':>7}{problem}")
    if summary["unchained"]:
        failures += 1
        print(f"FAIL {len(summary['unchained'])} scan flops on no chain, for example {summary['unchained'][0]}")
    for master, count in sorted(summary["plain_sequential"].items()):
        print(f"note: {count} {master} without scan")
    print(f"{summary['top']}: {chain_count} chains, {summary['scan_flops']} scan flops, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("bench")
    build.add_argument("--top", required=True)
    build.add_argument("--netlist", action="append", required=True)
    build.add_argument("--kit", required=True)
    build.add_argument("--model", action="append", default=[])
    build.add_argument("--levels", default="flow/levels")
    build.add_argument("--level-file", action="append", default=[])
    build.add_argument("--chains", default="")
    build.add_argument("--avoid", action="append", default=[])
    build.add_argument("--black-box", action="append", default=[])
    build.add_argument("--not-final", action="append", default=[])
    build.add_argument("--max-length", type=int, default=800)
    build.add_argument("--out", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return bench(arguments) if arguments.command == "bench" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
