#!/usr/bin/env python3
# usage: scan_bench.py OUTPUT_DIR TOP_MODULE NETLIST... --models MODEL...
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)
VT_SUFFIX = re.compile(r"_(R|L|SL)$")
CLOCKS = ("clk", "ring_clk")
PATTERN_MARGIN = 32
FLUSH_MARGIN = 16


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Tokens:
    def __init__(self, text):
        self.items = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*", "(*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token


def bits_of(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    lsb = msb
    if tokens.peek() == ":":
        tokens.take(":")
        lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens, module):
    token = tokens.peek()
    if token == ")":
        return []
    if token == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    tokens.take()
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
        else:
            text = format(int(digits), "b")
        text = text.rjust(int(width), "0")[-int(width):]
        return [f"'{b}" for b in text]
    if token[0].isdigit():
        raise SyntaxError(f"unsized constant {token} in module {module.name}")
    # Escaped names keep their backslash, so that \a[3] stays apart from bit 3 of a
    name = token
    if tokens.peek() == "[":
        msb, lsb = parse_range(tokens)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return bits_of(module, name)


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(tokens.take())
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                token = tokens.take()
                if token != ",":
                    module.ports.append(token)
            tokens.take(")")
        tokens.take(";")

        while True:
            keyword = tokens.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = parse_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = tokens.take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens.take() == ";":
                        break
            elif keyword == "assign":
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                tokens.take(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                if tokens.peek() == "#":
                    raise SyntaxError(f"parameterised instance of {cell} in {module.name}")
                name = tokens.take()
                tokens.take("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    pins[pin] = parse_expression(tokens, module)
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module


def model_outputs(paths):
    # Output pins of each cell and macro model, from its declarations
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;)", match.group(2), re.S):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("reg", "wire", "logic", "signed"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


# Flat connectivity of the top module and of every netlist module below it
class Design:
    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.leaves = []
        self.modules = modules
        self.outputs = outputs
        self.top = modules[top]
        self.flatten(self.top, "")
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (cell, name, pins) in enumerate(self.leaves):
            pins = {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()}
            self.leaves[index] = (cell, name, pins)
            outputs_of_cell = self.cell_outputs(cell)
            for pin, bits in pins.items():
                for net in bits:
                    if pin in outputs_of_cell:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))
        self.port_nets = defaultdict(list)
        for port in self.top.ports:
            for bit in bits_of(self.top, port):
                net = self.find(bit)
                self.port_nets[net].append(bit)
                if self.top.directions[port] == "input":
                    self.driver[net] = (None, bit)

    def cell_outputs(self, cell):
        key = cell if cell in self.outputs else VT_SUFFIX.sub("_R", cell)
        if key not in self.outputs:
            raise KeyError(f"no model for cell {cell}")
        return self.outputs[key]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix):
        def local(bit):
            return bit if bit.startswith("'") else prefix + bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(local(a), local(b))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    port_bits = bits_of(child, pin)
                    if bits and len(bits) != len(port_bits):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        self.union(child_prefix + port_bit, local(bit))
                self.flatten(child, child_prefix)
            else:
                self.leaves.append((cell, prefix + name, {pin: [local(b) for b in bits] for pin, bits in pins.items()}))


def kind_of(cell):
    base = VT_SUFFIX.sub("", cell)
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def next_stage(design, net):
    # Scan inputs and scan output ports reached from a net through buffers and inverters
    sinks = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.port_nets.get(current, []):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inverted))
        for index, pin in design.loads.get(current, []):
            cell, _, pins = design.leaves[index]
            kind = kind_of(cell)
            if kind == "scan" and pin == "SI":
                sinks.append(("flop", index, inverted))
            elif kind in ("buffer", "inverter") and pin == "A":
                pending.append((pins["Y"][0], inverted ^ (kind == "inverter")))
    return sinks


def clock_root(design, net, cache):
    # The top port behind a clock pin, through buffers, inverters and clock gates, and whether it is inverted
    start = net
    if start in cache:
        return cache[start]
    inverted = 0
    while True:
        driver = design.driver.get(net)
        if driver is None:
            result = ("undriven", inverted)
            break
        index, pin = driver
        if index is None:
            result = (pin, inverted)
            break
        cell, _, pins = design.leaves[index]
        kind = kind_of(cell)
        if kind == "gate":
            net = pins["CLK"][0]
        elif kind in ("buffer", "inverter"):
            net = pins["A"][0]
            inverted ^= kind == "inverter"
        else:
            result = (f"a {cell} output", inverted)
            break
    cache[start] = result
    return result


def trace_chains(design):
    chains = {}
    problems = []
    on_chain = set()
    cache = {}
    for bit in sorted(bits_of(design.top, "scan_in"), key=lambda name: int(name[name.index("[") + 1:-1])):
        chain = int(bit[bit.index("[") + 1:-1])
        net = design.find(bit)
        flops = []
        inverted = 0
        end = None
        while True:
            sinks = next_stage(design, net)
            if len(sinks) != 1:
                after = design.leaves[flops[-1]][1] if flops else bit
                if sinks:
                    problems.append(f"chain {chain} forks after {after} into {len(sinks)} scan inputs")
                else:
                    problems.append(f"chain {chain} ends after {after} ({len(flops)} flops) without a scan output")
                break
            kind, target, path_inverted = sinks[0]
            inverted ^= path_inverted
            if kind == "port":
                end = int(target[target.index("[") + 1:-1])
                break
            if target in on_chain:
                problems.append(f"chain {chain} enters {design.leaves[target][1]} a second time")
                break
            on_chain.add(target)
            flops.append(target)
            inverted ^= 1
            net = design.leaves[target][2]["QN"][0]

        clocks = set()
        for index in flops:
            root, root_inverted = clock_root(design, design.leaves[index][2]["CLK"][0], cache)
            clocks.add(root if not root_inverted else f"inverted {root}")
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes clocks: {', '.join(sorted(clocks))}")
        clock = clocks.pop() if len(clocks) == 1 else None
        if clock is not None and clock not in CLOCKS:
            problems.append(f"chain {chain} is clocked from {clock}")
        if end is not None and end != chain:
            problems.append(f"scan_in[{chain}] reaches scan_out[{end}] through {len(flops)} flops")
        chains[chain] = {"length": len(flops), "inverted": inverted, "clock": clock, "end": end}

    # Spare flops stay out of the chains by design; a spare on a chain, or any other flop off one, is a fault.
    spare = [is_spare(name) for cell, name, _ in design.leaves]
    scan_flops = [name for index, (cell, name, _) in enumerate(design.leaves)
                  if kind_of(cell) == "scan" and not spare[index]]
    spares_chained = sorted(design.leaves[index][1] for index in on_chain if spare[index])
    if spares_chained:
        problems.append(f"{len(spares_chained)} spare flops are on a chain, such as {spares_chained[0]}")
    if len(on_chain) - len(spares_chained) != len(scan_flops):
        missing = sorted(name for index, (cell, name, _) in enumerate(design.leaves)
                         if kind_of(cell) == "scan" and not spare[index] and index not in on_chain)
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    return chains, problems, len(scan_flops)


def is_spare(name):
    return name.lstrip("\\").split("/")[-1].split(".")[-1].startswith("spare_")


def write_bench(directory, design, chains):
    count = len(chains)
    longest = max(entry["length"] for entry in chains.values())
    pattern_bits = longest + PATTERN_MARGIN
    shift_cycles = longest + pattern_bits + FLUSH_MARGIN
    order = range(count)

    def array(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    traced = [chains[c]["length"] if chains[c]["end"] == c else -1 for c in order]
    with open(f"{directory}/scan_parameters.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int PATTERN_BITS = {pattern_bits};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        handle.write(f"localparam int TRACED_LENGTH [CHAINS] = {array(traced)};\n")
        handle.write(f"localparam bit TRACED_INVERSION [CHAINS] = {array(chains[c]['inverted'] for c in order)};\n")
        handle.write(f"localparam bit RING_CHAIN [CHAINS] = {array(int(chains[c]['clock'] == 'ring_clk') for c in order)};\n")

    connections = []
    for port in design.top.ports:
        direction = design.top.directions[port]
        if port in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    with open(f"{directory}/scan_dut.svh", "w") as handle:
        handle.write(f"{design.top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse_netlist(path, modules)
    design = Design(modules, arguments.top, model_outputs(arguments.models))
    chains, problems, scan_flops = trace_chains(design)

    print(f"{arguments.top}: {len(design.leaves)} cells, {scan_flops} scan flops, {len(chains)} chains")
    print("chain  clock     traced  output  inversion")
    for chain, entry in sorted(chains.items()):
        end = f"scan_out[{entry['end']}]" if entry["end"] is not None else "none"
        print(f"{chain:5d}  {entry['clock'] or '-':8s}  {entry['length']:6d}  {end:12s}  "
              f"{'inverting' if entry['inverted'] else 'true'}")
    for problem in problems:
        print(f"TRACE FAIL {problem}")

    write_bench(arguments.directory, design, chains)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
