#!/usr/bin/env python3
# ============================================================================
# eco_patch.py             Functional patch of a routed netlist
# ============================================================================

import argparse
import copy
import fnmatch
import functools
import gzip
import hashlib
import math
import random
import subprocess
import re
import sys
from collections import defaultdict

# Simulation words: blocks of leaves drawn at 1/2, then sparse ones and
# their complements, so that wide AND and OR cones are not constant
BLOCK = 2048
SPARSE = (2, 4, 8, 12)
WIDTH = BLOCK * (1 + 2 * len(SPARSE))
MASK = (1 << WIDTH) - 1

# A net is reused only where both values occur on this many patterns. A
# near-constant cone of the change (1 on all but 4 of the patterns, in the
# read multiplexer of hrdata[4]) otherwise matched a different near-constant
# net, and equivalence failed.
SUPPORT = 64

# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        direction = function = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is not None and pin is None:
                match = re.match(r'\w+\s*\(\s*"?([\w]+)', stripped)
                pin = match.group(1)
                pin_depth = depth
                direction = function = None
            if cell is not None and pin is None:
                if re.match(r'(ff|latch)\s*\(', stripped):
                    cell.kind = "sequential"
                if "clock_gating_integrated_cell" in stripped:
                    cell.kind = "clock_gate"
                if re.match(r'memory\s*\(', stripped):
                    cell.kind = "macro"
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    direction = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    function = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Liberty function to a Python expression over pin signatures, or with
# verilog set to Verilog over the wire names given for the pins
def compile_function(text, inputs, verilog=None):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(~{parse_unary()} & MASK)"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif verilog is not None:
            value = verilog[inputs.index(token)]
        else:
            value = f"p[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    expression = parse_or()
    if verilog is not None:
        return expression.replace(" & MASK", "").replace("MASK", "1'b1").replace("(0)", "(1'b0)")
    return eval(f"lambda p: {expression}", {"MASK": MASK})


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.ports = {}              # bit name -> input or output
        self.instances = {}          # name -> (master, {pin: net})
        self.alias = {}              # net -> net it is assigned from
        self.vectors = {}            # vector name -> (msb, lsb)


def split_bits(expression, vectors):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, vectors))
        return bits
    match = re.match(r"^\d+'[bh]([0-9a-fA-F]+)$", expression)
    if match:
        return ["1'b" + match.group(1)[-1]]
    match = re.match(r"^(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1).strip(), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.match(r"^(\\\S+|[\w$.]+)\s*\[(\d+)\]$", expression)
    if match:
        return [f"{match.group(1).strip()}[{match.group(2)}]"]
    name = expression.strip()
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = []
    current = ""
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end] + " "
            index = end
            continue
        if char == ";":
            statements.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    for statement in statements:
        match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in split_top(match.group(5)):
                name = name.strip()
                if match.group(2):
                    netlist.vectors[name] = (int(match.group(3)), int(match.group(4)))
                    bits = split_bits(name, netlist.vectors)
                else:
                    bits = [name]
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(split_bits(left, netlist.vectors), split_bits(right, netlist.vectors)):
                netlist.alias[target] = source
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement:
                raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:80]}")
            continue
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for part in split_top(connections):
            pin_match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not pin_match:
                raise SystemExit(f"eco_patch: unparsed connection of {name}: {part[:80]}")
            if pin_match.group(2).strip() == "":
                continue
            bits = split_bits(pin_match.group(2), netlist.vectors)
            if len(bits) == 1:
                pins[pin_match.group(1)] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin_match.group(1)}[{len(bits) - 1 - index}]"] = bit
        netlist.instances[name] = (master, pins)
    return netlist


def resolve_alias(netlist, net):
    seen = set()
    while net in netlist.alias and net not in seen:
        seen.add(net)
        net = netlist.alias[net]
    return net


# ----------------------------------------------------------------------------
# Connectivity and signatures
# ----------------------------------------------------------------------------


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}             # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = resolve_alias(netlist, net)
                pins[pin] = net
                if cell is not None and re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in netlist.ports.items():
            net = resolve_alias(netlist, port)
            if kind == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

    def kind(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco_patch: no Liberty view of {master}")
        if master.startswith(("TIEHI", "TIELO")):
            return "tie"
        return cell.kind


# Counterexamples of the proof below, each a pattern of its own in the low
# bits of the first block, as leaf key and value
FORCED = []


def leaf_value(key, salt=""):
    seed = int.from_bytes(hashlib.sha256((salt + key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = generator.getrandbits(BLOCK)
    for index, pattern in enumerate(FORCED):
        if key in pattern:
            value = (value & ~(1 << index)) | (pattern[key] << index)
    shift = BLOCK
    block_mask = (1 << BLOCK) - 1
    for count in SPARSE:
        sparse = block_mask
        for _ in range(count):
            sparse &= generator.getrandbits(BLOCK)
        value |= sparse << shift
        shift += BLOCK
        dense = block_mask
        for _ in range(count):
            dense &= generator.getrandbits(BLOCK)
        value |= (~dense & block_mask) << shift
        shift += BLOCK
    return value


def simulate(graph, held, salt=""):
    netlist, cells = graph.netlist, graph.cells
    values = {}
    compiled = {}

    def function_of(master, pin):
        key = (master, pin)
        if key not in compiled:
            cell = cells[master]
            compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        return compiled[key]

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        driver = graph.driver.get(net)
        if driver is None:
            result = leaf_value("undriven:" + net, salt)
        elif driver[0] == "port":
            base = re.sub(r"\[\d+\]$", "", driver[1])
            if base in held:
                result = MASK if held[base] else 0
            else:
                result = leaf_value("port:" + driver[1], salt)
        else:
            instance, pin = driver
            master, pins = netlist.instances[instance]
            kind = graph.kind(instance)
            if kind == "logic" or kind == "tie":
                cell = cells[master]
                operands = [value(pins[name]) if name in pins else 0 for name in cell.inputs]
                result = function_of(master, pin)(operands)
            else:
                result = leaf_value(f"{kind}:{instance}:{pin}", salt)
        values[net] = result
        return result

    return value


# ----------------------------------------------------------------------------
# Placement from the DEF
# ----------------------------------------------------------------------------


def read_def_locations(path):
    locations = {}
    units = 1000
    with open(path) as handle:
        inside = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            pending = ""
    return locations, units


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Proof of the patch's registers
# ----------------------------------------------------------------------------


class Retry(Exception):
    pass


# Each changed or new register's next state in the patched netlist against
# the resynthesized one, as a miter of the two cones over shared leaves,
# proved by Yosys's SAT solver. A counterexample becomes a forced pattern
# and the patch is made again, so that a net matched on the patterns alone
# and not in function is no longer reused.
def prove(targets, synth, patched, held, work):
    leaves = {}
    lines = []
    names = {}

    def wire(graph, prefix, net):
        key = (prefix, net)
        if key in names:
            return names[key]
        if net in ("1'b0", "1'h0"):
            return "1'b0"
        if net in ("1'b1", "1'h1"):
            return "1'b1"
        driver = graph.driver.get(net)
        if driver is None:
            leaf = "undriven:" + net
        elif driver[0] == "port":
            base = re.sub(r"\[\d+\]$", "", driver[1])
            if base in held:
                return "1'b1" if held[base] else "1'b0"
            leaf = "port:" + driver[1]
        elif graph.kind(driver[0]) in ("logic", "tie"):
            leaf = None
        else:
            leaf = f"{graph.kind(driver[0])}:{driver[0]}:{driver[1]}"
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = f"leaf_{len(leaves)}"
            names[key] = leaves[leaf]
            return names[key]
        name = f"{prefix}_{len(names)}"
        names[key] = name
        instance, pin = driver
        master, pins = graph.netlist.instances[instance]
        cell = graph.cells[master]
        operands = [wire(graph, prefix, pins[p]) if p in pins else "1'b0" for p in cell.inputs]
        lines.append(f"  assign {name} = {compile_function(cell.outputs[pin], cell.inputs, operands)};")
        return name

    sys.setrecursionlimit(100000)
    outputs = []
    for name, synth_net, patched_net in targets:
        outputs.append(f"{wire(synth, 's', synth_net)} ^ {wire(patched, 'p', patched_net)}")
    wires = sorted(set(names.values()) - set(leaves.values()) - {"1'b0", "1'b1"})
    with open(f"{work}/miter.v", "w") as handle:
        handle.write("module miter(\n")
        for leaf in leaves.values():
            handle.write(f"  input {leaf},\n")
        handle.write(f"  output [{len(outputs) - 1}:0] differ);\n")
        for name in wires:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\n")
        for index, expression in enumerate(outputs):
            handle.write(f"  assign differ[{index}] = {expression};\n")
        handle.write("endmodule\n")
    log = f"{work}/miter.log"
    result = subprocess.run(["yosys", "-l", log, "-p",
                             f"read_verilog {work}/miter.v; sat -prove differ 0 -show-inputs"],
                            capture_output=True, text=True)
    text = open(log).read()
    if result.returncode != 0 or "SAT proof finished" not in text:
        raise SystemExit(f"eco_patch: the proof did not run, see {log}")
    if "SUCCESS!" in text:
        return None
    by_name = {value: key for key, value in leaves.items()}
    with open(f"{work}/miter_leaves.txt", "w") as handle:
        for key, value in leaves.items():
            handle.write(f"{value} {key}\n")
    pattern = {}
    for line in text.splitlines():
        match = re.match(r"^\s*\\(leaf_\d+)\s+(\d+)\s", line)
        if match:
            pattern[by_name[match.group(1)]] = int(match.group(2)) & 1
    if not pattern:
        raise SystemExit(f"eco_patch: the proof failed without a counterexample, see {log}")
    return pattern


# Escaped Verilog names keep their backslash here; odb spells them with
# their brackets escaped
def tcl_name(name):
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


# Files read once over the attempts of the proof loop
@functools.lru_cache(maxsize=None)
def read_cached(reader, source):
    return reader(list(source) if isinstance(source, tuple) else source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that only the layout drives (scan)")
    parser.add_argument("--scan-master", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="odb script of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    arguments = parser.parse_args()

    cells = read_cached(read_liberty, tuple(arguments.liberty))
    held = {}
    for item in arguments.hold:
        port, level = item.split("=")
        held[port] = int(level)

    layout = Graph(copy.deepcopy(read_cached(read_verilog, arguments.layout)), cells)
    synth = Graph(copy.deepcopy(read_cached(read_verilog, arguments.synth)), cells)
    layout_value = simulate(layout, held)
    synth_value = simulate(synth, held)
    def_locations, units = read_def_locations(arguments.layout_def)
    locations = {}
    for name in layout.netlist.instances:
        plain = name.lstrip("\\")
        if plain in def_locations:
            locations[name] = def_locations[plain]
    report = []

    # ------------------------------------------------------------------
    # Registers, clock gates and outputs whose function changed
    # ------------------------------------------------------------------

    def sequential(graph):
        return {name for name in graph.netlist.instances if graph.kind(name) == "sequential"}

    def gates(graph):
        return {name for name in graph.netlist.instances if graph.kind(name) == "clock_gate"}

    layout_flops, synth_flops = sequential(layout), sequential(synth)
    added_flops = sorted(synth_flops - layout_flops)
    removed_flops = sorted(layout_flops - synth_flops)
    if removed_flops:
        raise SystemExit(f"eco_patch: registers removed by the change are not handled: {removed_flops[:5]}")

    targets = []                     # (layout instance, pin, synth net)
    changed_flops = []
    for name in sorted(synth_flops & layout_flops):
        synth_net = synth.netlist.instances[name][1]["D"]
        layout_net = layout.netlist.instances[name][1]["D"]
        if synth_value(synth_net) != layout_value(layout_net):
            changed_flops.append(name)
            targets.append((name, "D", synth_net))
    for port, kind in sorted(synth.netlist.ports.items()):
        if kind != "output" or any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
            continue
        synth_net = resolve_alias(synth.netlist, port)
        layout_net = resolve_alias(layout.netlist, port)
        if synth_value(synth_net) != layout_value(layout_net):
            raise SystemExit(f"eco_patch: output {port} changed; output ports are not patched")

    # A clock gate of the change maps to a layout gate of the same enable
    layout_gates = {}
    for name in gates(layout):
        pins = layout.netlist.instances[name][1]
        layout_gates.setdefault((layout_value(pins["ENA"]), layout_value(pins["SE"])), []).append(name)
    gate_map = {}
    for name in sorted(gates(synth)):
        pins = synth.netlist.instances[name][1]
        key = (synth_value(pins["ENA"]), synth_value(pins["SE"]))
        if name in layout.netlist.instances and name in layout_gates.get(key, []):
            gate_map[name] = name
        elif key in layout_gates:
            gate_map[name] = sorted(layout_gates[key])[0]
            report.append(f"clock gate {name} -> {gate_map[name]} (same enable)")
        else:
            raise SystemExit(f"eco_patch: clock gate {name} has no layout gate of the same enable")

    # ------------------------------------------------------------------
    # Nets that the layout already has
    # ------------------------------------------------------------------

    # Data nets only: the signature of each net driven by logic, a flop or
    # a port. Of several nets with one signature, a net that logic drives is
    # taken first, then a buffer's output that logic reads, then any other
    # buffer's output, and an input port last: the port's own net reaches
    # only its input and hold buffers, and a gate on it would stand ahead
    # of them.
    def rank(net, driver):
        if driver[0] == "port":
            return 3
        if not layout.netlist.instances[driver[0]][0].startswith(("BUF", "HB")):
            return 0
        for instance, pin in layout.loads.get(net, []):
            if instance != "port" and not layout.netlist.instances[instance][0].startswith(("BUF", "HB")):
                return 1
        return 2

    # The source of a net: the net ahead of its buffers
    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = layout.netlist.instances[driver[0]]
            if not master.startswith(("BUF", "HB")) or "A" not in pins:
                return net
            net = pins["A"]
        return net

    # A signature that nets of two sources share is ambiguous: the
    # patterns did not tell the two functions apart (in run tim-mode-06
    # the 32 TTI word gate enables, ~hresetn or a rare write decode), so
    # neither net is reused for it
    existing = {}
    sources = defaultdict(set)
    for net, driver in layout.driver.items():
        if driver[0] != "port" and layout.kind(driver[0]) not in ("logic", "sequential", "tie", "macro"):
            continue
        signature = layout_value(net)
        sources[signature].add(source(net))
        key = (rank(net, driver), net)
        if signature not in existing or key < existing[signature][0]:
            existing[signature] = (key, net)
    ambiguous = {signature for signature, nets in sources.items() if len(nets) > 1}

    # ------------------------------------------------------------------
    # Cones from the changed RTL, cut at nets the layout has
    # ------------------------------------------------------------------

    commands = []
    new_cells = []                   # (name, master, {pin: net})
    new_nets = []
    resolved = {}
    reused = set()
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"{arguments.prefix}_net_{counter[0]}"
        new_nets.append(name)
        return name

    flop_names = {}
    for name in added_flops:
        flop_names[name] = name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        signature = synth_value(net)
        driver = synth.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in flop_names:
            result = None
        elif (signature in existing and signature not in ambiguous
              and min(bin(signature).count("1"), WIDTH - bin(signature).count("1")) >= SUPPORT):
            result = existing[signature][1]
            reused.add(result)
        else:
            result = None
        if result is None:
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_patch: net {net} of the change has no layout equivalent")
            instance, pin = driver
            master, pins = synth.netlist.instances[instance]
            if instance in flop_names:
                result = f"{arguments.prefix}_q_{len(resolved)}"
                new_nets.append(result)
                resolved[net] = result
                return result
            if synth.kind(instance) != "logic":
                raise SystemExit(f"eco_patch: net {net} is driven by {instance}, which the layout lacks")
            if master.startswith("BUF") and len(pins) == 2:
                result = resolve(pins["A"])
            else:
                connections = {}
                for input_pin in cells[master].inputs:
                    connections[input_pin] = resolve(pins[input_pin])
                result = new_net()
                counter[0] += 1
                cell_name = f"{arguments.prefix}_cell_{counter[0]}"
                connections[pin] = result
                new_cells.append((cell_name, master, connections))
        resolved[net] = result
        return result

    # New flops: scan twin, the layout clock of their bank, their cones
    flop_cells = []
    for name in added_flops:
        pins = synth.netlist.instances[name][1]
        flop_cells.append((name, pins, resolve(pins["QN"])))
    for name, pins, q_net in flop_cells:
        new_cells.append((name, arguments.scan_master, {"D": resolve(pins["D"]), "QN": q_net}))
    for name, pin, synth_net in targets:
        commands.append((name, pin, resolve(synth_net)))

    # ------------------------------------------------------------------
    # Places of the new cells
    # ------------------------------------------------------------------

    def pin_places(net, skip):
        places = []
        for instance, _ in layout.loads.get(net, []):
            if instance != "port" and instance != skip and instance in locations:
                places.append(locations[instance])
        driver = layout.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in locations:
            places.append(locations[driver[0]])
        return places

    new_loads = defaultdict(list)
    for cell_name, master, connections in new_cells:
        for pin, net in connections.items():
            new_loads[net].append(cell_name)
    for name, pin, net in commands:
        new_loads[net].append(name)

    placed = {}
    for _ in range(4):
        for cell_name, master, connections in new_cells:
            points = []
            for pin, net in connections.items():
                points.extend(pin_places(net, cell_name))
                for other in new_loads[net]:
                    if other != cell_name and other in placed:
                        points.append(placed[other])
                    elif other != cell_name and other in locations:
                        points.append(locations[other])
            if points:
                placed[cell_name] = (sum(p[0] for p in points) // len(points),
                                     sum(p[1] for p in points) // len(points))
    for cell_name, _, _ in new_cells:
        if cell_name not in placed:
            raise SystemExit(f"eco_patch: no place for {cell_name}")

    # ------------------------------------------------------------------
    # Clock and scan of the new flops
    # ------------------------------------------------------------------

    def clock_source(graph, net):
        # Through tree buffers and inverters to a clock gate or the root
        while True:
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port":
                return ("root", net)
            instance = driver[0]
            master, pins = graph.netlist.instances[instance]
            if graph.kind(instance) == "clock_gate":
                return ("gate", instance)
            if re.match(r"^(BUF|INV|HB)", master) and "A" in pins:
                net = pins["A"]
                continue
            return ("root", instance)

    layout_bank = defaultdict(list)
    for name in layout_flops:
        layout_bank[clock_source(layout, layout.netlist.instances[name][1]["CLK"])].append(name)

    flop_clock = {}
    for name, pins, q_net in flop_cells:
        source = clock_source(synth, pins["CLK"])
        if source[0] == "gate":
            source = ("gate", gate_map[source[1]])
        members = layout_bank.get(source)
        if not members:
            raise SystemExit(f"eco_patch: no layout bank for {name} ({source})")
        x, y = placed[name]
        nearest = min(members, key=lambda m: (abs(locations[m][0] - x) + abs(locations[m][1] - y), m))
        flop_clock[name] = (source, nearest)
        report.append(f"new flop {name}: bank {source[0]} {source[1]}, clock net and chain of {nearest}")

    def scan_successor(flop):
        # The cell whose SI the flop's scan output reaches through repeaters
        frontier = [layout.netlist.instances[flop][1]["QN"]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.loads.get(net, []):
                if instance == "port":
                    continue
                master = layout.netlist.instances[instance][0]
                if pin == "SI":
                    return instance
                if re.match(r"^(BUF|HB)", master):
                    frontier.append(layout.netlist.instances[instance][1]["Y"])
        return None

    connections_of = {cell_name: connections for cell_name, _, connections in new_cells}
    scan_inputs = {}
    for name, pins, q_net in flop_cells:
        source, neighbour = flop_clock[name]
        layout_pins = layout.netlist.instances[neighbour][1]
        successor = scan_successor(neighbour)
        if successor is None:
            raise SystemExit(f"eco_patch: {neighbour} ends its chain; no place for {name}")
        successor_si = scan_inputs.get(successor, layout.netlist.instances[successor][1]["SI"])
        connections_of[name]["CLK"] = layout_pins["CLK"]
        connections_of[name]["SE"] = layout_pins["SE"]
        connections_of[name]["SI"] = successor_si
        scan_inputs[successor] = q_net
        report.append(f"new flop {name}: scan in from the net of {successor}/SI, scan out to {successor}/SI")
    for successor, net in sorted(scan_inputs.items()):
        commands.append((successor, "SI", net))

    # ------------------------------------------------------------------
    # Gates left without loads
    # ------------------------------------------------------------------

    patched = Netlist()
    patched.ports = layout.netlist.ports
    patched.vectors = layout.netlist.vectors
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in layout.netlist.instances.items()}
    for cell_name, master, connections in new_cells:
        patched.instances[cell_name] = (master, dict(connections))
    for instance, pin, net in commands:
        patched.instances[instance][1][pin] = net
    graph = Graph(patched, cells)

    loads = defaultdict(set)
    for net, items in graph.loads.items():
        loads[net].update(items)
    removed = []
    worklist = sorted(net for net in graph.driver if not loads[net])
    while worklist:
        net = worklist.pop()
        driver = graph.driver.get(net)
        if loads[net] or driver is None or driver[0] == "port" or driver[0] not in patched.instances:
            continue
        instance = driver[0]
        if graph.kind(instance) not in ("logic", "tie"):
            continue
        master, pins = patched.instances[instance]
        if any(loads[pins[p]] for p in cells[master].outputs if p in pins):
            continue
        removed.append(instance)
        del patched.instances[instance]
        for pin, input_net in pins.items():
            if pin in cells[master].inputs:
                loads[input_net].discard((instance, pin))
                if not loads[input_net]:
                    worklist.append(input_net)

    # Nets whose pins the patch changes: new, rewired or left without pins
    def pin_sets(instances, ports):
        sets = defaultdict(set)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                sets[net].add((name, pin))
        for port in ports:
            sets[port].add(("port", port))
        return sets

    before_pins = pin_sets(layout.netlist.instances, layout.netlist.ports)
    after_pins = pin_sets(patched.instances, patched.ports)
    nets_changed = sorted(net for net in set(before_pins) | set(after_pins)
                          if not net.startswith("1'") and before_pins.get(net) != after_pins.get(net))

    # ------------------------------------------------------------------
    # Check: the patched netlist against the changed RTL's, on new patterns
    # ------------------------------------------------------------------

    graph = Graph(patched, cells)
    patched_value = simulate(graph, held, salt="check")
    synth_check = simulate(synth, held, salt="check")
    differ = []
    for name in sorted(synth_flops):
        if synth_check(synth.netlist.instances[name][1]["D"]) != patched_value(patched.instances[name][1]["D"]):
            differ.append(name)
    for port, kind in sorted(synth.netlist.ports.items()):
        if kind == "output" and not any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
            if synth_check(resolve_alias(synth.netlist, port)) != patched_value(resolve_alias(patched, port)):
                differ.append(port)
    if differ:
        raise SystemExit(f"eco_patch: {len(differ)} registers or outputs differ after the patch: {differ[:5]}")
    report.append(f"check: every register and output of the changed RTL equal on {WIDTH} new patterns")

    proof_targets = []
    for name in added_flops + changed_flops:
        proof_targets.append((name, synth.netlist.instances[name][1]["D"], patched.instances[name][1]["D"]))
    counterexample = prove(proof_targets, synth, graph, held, arguments.work)
    if counterexample is not None:
        raise Retry(counterexample)
    report.append(f"proof: the next state of the {len(proof_targets)} registers of the change equal to the"
                  f" resynthesized netlist's, after {len(FORCED)} counterexamples as patterns")

    # ------------------------------------------------------------------
    # Script and report
    # ------------------------------------------------------------------

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# nets")
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines.append("")
    lines.append("# cells")
    for cell_name, master, connections in new_cells:
        x, y = placed[cell_name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(cell_name)}]")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(connections.items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
    lines.append("")
    lines.append("# connections")
    for instance, pin, net in commands:
        lines.append(f"set iterm [[$block findInst {tcl_name(instance)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(net)}]")
    lines.append("")
    lines.append("# gates left without loads")
    for instance in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(instance)}]")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = defaultdict(int)
    for cell_name, master, _ in new_cells:
        kinds[master] += 1
    removed_kinds = defaultdict(int)
    for instance in removed:
        removed_kinds[layout.netlist.instances[instance][0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"registers added      {len(added_flops)}\n")
        for name in added_flops:
            handle.write(f"  {name}\n")
        handle.write(f"registers changed    {len(changed_flops)}\n")
        for name in changed_flops:
            handle.write(f"  {name}\n")
        handle.write(f"cells added          {len(new_cells)}\n")
        for master in sorted(kinds):
            handle.write(f"  {kinds[master]:5d} {master}\n")
        handle.write(f"cells removed        {len(removed)}\n")
        for master in sorted(removed_kinds):
            handle.write(f"  {removed_kinds[master]:5d} {master}\n")
        for instance in sorted(removed):
            handle.write(f"  removed {instance.lstrip(chr(92))}\n")
        handle.write(f"layout nets reused   {len(reused)}\n")
        handle.write(f"connections changed  {len(commands)}\n")
        handle.write(f"nets changed         {len(nets_changed)}\n")
        for line in report:
            handle.write(line + "\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    for attempt in range(40):
        try:
            main()
            break
        except Retry as retry:
            FORCED.append(retry.args[0])
            print(f"eco_patch: counterexample {len(FORCED)} taken as a pattern, patch made again")
    else:
        raise SystemExit("eco_patch: no proof after 40 counterexamples")
