#!/usr/bin/env python3
# Revision B cone patch

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk"}
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def log(text):
    print(f"cones: {text}", flush=True)


# Liberty functions

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)


def parse_function(text):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def python_expression(node):
    kind = node[0]
    if kind == "pin":
        return f"v['{node[1]}']"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(node[1])} {operator} {python_expression(node[2])})"


def read_liberty(directory):
    cells = {}
    for name in sorted(os.listdir(directory)):
        if "_SS_" not in name or not re.search(r"\.lib(\.gz)?$", name):
            continue
        if not re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|RVT|SLVT)_SS_", name):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(directory, name), "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = block[: block.index(")")].strip().strip('"')
            pins = {}
            for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
                pin = pin_block[: pin_block.index(")")].strip().strip('"')
                direction = re.search(r"direction\s*:\s*(\w+)", pin_block)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_block)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[cell] = pins
    return cells


class CellLibrary:
    def __init__(self, directory):
        self.pins = read_liberty(directory)
        self.compiled = {}
        self.trees = {}

    def is_sequential(self, master):
        return bool(SEQUENTIAL.match(master))

    def is_physical(self, master):
        return bool(PHYSICAL.match(master))

    def outputs(self, master):
        return [pin for pin, (direction, _) in self.pins.get(master, {}).items() if direction == "output"]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.pins.get(master, {}).get(pin, ("", None))[1]
            if function is None:
                raise KeyError(f"no function for {master}/{pin}")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            code = python_expression(self.tree(master, pin))
            self.compiled[key] = eval(f"lambda v: {code}", {"M": MASK})
        return self.compiled[key]

    def is_buffer(self, master):
        outputs = self.outputs(master)
        if self.is_sequential(master) or len(outputs) != 1:
            return False
        function = self.pins[master][outputs[0]][1]
        return function is not None and re.fullmatch(r"\(?\s*A\s*\)?", function) is not None


# Gate-level Verilog

IDENT = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            self.read_statement(statement.strip())
        self.index()

    def read_statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in re.findall(IDENT, match.group(5)):
                name = clean_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    self.ranges[name] = (high, low)
                    bits = [f"{name}[{i}]" for i in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        if statement.startswith("assign"):
            raise ValueError(f"assign statements are not handled: {statement[:80]}")
        match = re.match(rf"(\S+)\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, pins_text = match.group(1), clean_name(match.group(2)), match.group(3)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
            bits = self.expand(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.cells[name] = [master, connections]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            expression = expression[1:expression.rindex("}")]
        bits = []
        for token in re.findall(rf"\d+'[bh][0-9a-fA-FxXzZ]+|(?:{IDENT})(?:\s*\[\d+(?::\d+)?\])?", expression):
            constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
                bits.extend(f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1))
                continue
            select = re.fullmatch(rf"({IDENT})\s*\[(\d+)(?::(\d+))?\]", token)
            if select and not token.startswith("\\"):
                name = select.group(1)
                if select.group(3) is None:
                    bits.append(f"{name}[{select.group(2)}]")
                else:
                    high, low = int(select.group(2)), int(select.group(3))
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                continue
            name = clean_name(token.strip())
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
            else:
                bits.append(name)
        return bits

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, connections) in self.cells.items():
            if self.library.is_physical(master):
                continue
            outputs = set(self.library.outputs(master))
            if not outputs and master not in self.library.pins:
                outputs = {pin for pin in connections if re.match(r"rd_out", pin)}
            for pin, net in connections.items():
                if net is None or net.startswith("1'b"):
                    continue
                if pin.split("[")[0] in outputs or pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads[net].append(("pin", name, pin))

    def combinational(self, name):
        master = self.cells[name][0]
        return not self.library.is_sequential(master) and not self.library.is_physical(master)

    def source_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        if not self.combinational(driver[1]):
            return driver
        return None

    def endpoints(self):
        # Scan outputs are left out: synthesis ties them low, and the chains
        # that drive them in the database come after it
        found = {}
        for bit, direction in self.ports.items():
            if direction == "output" and not bit.startswith("scan_out"):
                found[("port", bit)] = bit
        for name, (master, connections) in self.cells.items():
            if not self.library.is_sequential(master):
                continue
            for pin, net in connections.items():
                if pin in CLOCK_PINS or self.driver.get(net) == ("pin", name, pin):
                    continue
                if master.startswith("SDF") and pin in ("SI", "SE"):
                    continue
                if master.startswith(("SDF", "DFF", "DHL", "DLL")) and pin != "D":
                    continue
                found[("pin", name, pin)] = net
        return found

    def order(self):
        pending = {}
        ready = deque()
        users = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            if not self.combinational(name):
                continue
            inputs = [net for pin, net in connections.items()
                      if net is not None and not net.startswith("1'b") and pin not in self.library.outputs(master)]
            waiting = 0
            for net in inputs:
                driver = self.driver.get(net)
                if driver and driver[0] == "pin" and self.combinational(driver[1]):
                    users[driver[1]].append(name)
                    waiting += 1
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.popleft()
            ordered.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(pending):
            self.loop_cells = [name for name, waiting in pending.items() if waiting > 0]
            raise ValueError(f"{len(pending) - len(ordered)} cells sit on a combinational loop")
        return ordered

    def simulate(self, source_values):
        values = {}
        for net, driver in self.driver.items():
            key = self.source_key(net)
            if key is not None:
                values[net] = source_values(key)
        for name in self.order():
            master, connections = self.cells[name]
            outputs = self.library.outputs(master)
            inputs = {}
            for pin, net in connections.items():
                if pin in outputs:
                    continue
                if net is None:
                    inputs[pin] = 0
                elif net.startswith("1'b"):
                    inputs[pin] = MASK if net.endswith("1") else 0
                else:
                    inputs[pin] = values.get(net, 0)
            for pin in outputs:
                net = connections.get(pin)
                if net is not None:
                    values[net] = self.library.evaluator(master, pin)(inputs)
        return values


# Equivalence by ABC, one miter output a compared pair

class Miter:
    def __init__(self):
        self.lines = []
        self.sources = {}
        self.outputs = []
        self.count = 0
        self.caches = {}

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
        return self.sources[key]

    def gate(self, kind, inputs):
        out = self.fresh()
        covers = {"and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"], "not": ["0 1"], "buf": ["1 1"]}
        self.lines.append(f".names {' '.join(inputs)} {out}\n" + "\n".join(covers[kind]))
        return out

    def constant(self, value):
        out = self.fresh()
        self.lines.append(f".names {out}" + ("\n1" if value else ""))
        return out

    def tree(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return self.constant(node[1])
        if kind == "not":
            return self.gate("not", [self.tree(node[1], pins)])
        return self.gate(kind, [self.tree(node[1], pins), self.tree(node[2], pins)])

    def cone(self, netlist, library, roots):
        signals = self.caches.setdefault(id(netlist), {})

        def signal(net):
            if net is None:
                return self.constant(0)
            if net.startswith("1'b"):
                return self.constant(int(net[-1]))
            if net in signals:
                return signals[net]
            key = netlist.source_key(net)
            if key is not None:
                signals[net] = self.source(key)
                return signals[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signals:
                    stack.pop()
                    continue
                driver = netlist.driver[current]
                master, connections = netlist.cells[driver[1]]
                outputs = library.outputs(master)
                missing = []
                for pin, input_net in connections.items():
                    if pin in outputs or input_net is None or input_net.startswith("1'b") or input_net in signals:
                        continue
                    if netlist.source_key(input_net) is not None:
                        signals[input_net] = self.source(netlist.source_key(input_net))
                        continue
                    missing.append(input_net)
                if missing:
                    stack.extend(missing)
                    continue
                pins = {}
                for pin, input_net in connections.items():
                    if pin in outputs:
                        continue
                    if input_net is None:
                        pins[pin] = self.constant(0)
                    elif input_net.startswith("1'b"):
                        pins[pin] = self.constant(int(input_net[-1]))
                    else:
                        pins[pin] = signals[input_net]
                for pin in outputs:
                    if connections.get(pin) is not None:
                        signals[connections[pin]] = self.tree(library.tree(master, pin), pins)
                stack.pop()
            return signals[net]

        return [signal(root) for root in roots]

    def compare(self, label, first, second, invert=False):
        difference = self.gate("xor", [first, second])
        if invert:
            difference = self.gate("not", [difference])
        name = f"d{len(self.outputs)}"
        self.lines.append(f".names {difference} {name}\n1 1")
        self.outputs.append((name, label))

    def prove(self, work, abc):
        path = os.path.join(work, "miter.blif")
        result = os.path.join(work, "miter_swept.blif")
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.sources.values()) + "\n")
            handle.write(".outputs " + " ".join(name for name, _ in self.outputs) + "\n")
            handle.write("\n".join(self.lines) + "\n.end\n")
        script = f"read_blif {path}; strash; fraig -C 20000; write_blif {result}"
        run = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise RuntimeError(f"ABC failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        return self.unproven(result)

    def unproven(self, path):
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        definitions = {}
        for block in re.split(r"\n(?=\.)", text):
            words = block.split("\n")
            header = words[0].split()
            if header and header[0] == ".names":
                definitions[header[-1]] = (header[1:-1], [line.split() for line in words[1:] if line.strip()])

        def constant_value(signal, depth=0):
            if signal not in definitions or depth > 50:
                return None
            inputs, covers = definitions[signal]
            if not inputs:
                return 1 if any(cover == ["1"] for cover in covers) else 0
            if len(inputs) == 1 and len(covers) == 1 and covers[0][1] == "1":
                value = constant_value(inputs[0], depth + 1)
                if value is None:
                    return None
                return value if covers[0][0] == "1" else 1 - value
            return None

        failed = []
        for name, label in self.outputs:
            if constant_value(name) != 0:
                failed.append(label)
        return failed


# Patch

class Patch:
    def __init__(self, base, revision, library, base_values, revision_values, new_flops, blocked):
        self.base = base
        self.revision = revision
        self.library = library
        self.base_values = base_values
        self.revision_values = revision_values
        self.new_flops = new_flops
        self.blocked = blocked
        self.cells = {}
        self.new_nets = {}
        self.used_matches = {}
        self.memo = {}
        self.index_base()

    def index_base(self):
        # Nets of the database by their simulated value, registers and ports
        # ahead of logic, and logic ahead of buffers
        self.by_value = {}
        ranks = {}
        for net, driver in self.base.driver.items():
            value = self.base_values.get(net)
            if value is None or value in (0, MASK) or net.startswith("clknet") or "clk" in net:
                continue
            if driver[0] == "port":
                rank = 0
            else:
                master = self.base.cells[driver[1]][0]
                if master.startswith(("ICG", "TIE")) or driver[1].startswith(("clkbuf", "clkload")):
                    continue
                if self.library.is_sequential(master):
                    rank = 0
                else:
                    rank = 2 if self.library.is_buffer(master) else 1
            if value not in self.by_value or rank < ranks[value]:
                self.by_value[value] = net
                ranks[value] = rank

    def base_reference(self, net):
        # A port is taken behind its input buffer
        driver = self.base.driver[net]
        if driver[0] == "port":
            loads = self.base.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] == "pin" and loads[0][1].startswith("input"):
                buffer = loads[0][1]
                if self.library.is_buffer(self.base.cells[buffer][0]):
                    out = self.library.outputs(self.base.cells[buffer][0])[0]
                    return ("pin", buffer, out)
            return ("port", driver[1])
        return ("pin", driver[1], driver[2])

    def reference_net(self, reference):
        if reference[0] in ("new", "port"):
            return reference[1]
        return self.base.cells[reference[1]][1][reference[2]]

    def realize(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            raise ValueError("a literal constant reached the cone")

        # Registers, ports and macro outputs by name
        key = self.revision.source_key(net)
        if key is not None:
            if key[0] == "port":
                reference = self.base_reference(key[1])
            elif key[0] == "pin" and key[1] in self.base.cells:
                reference = ("pin", key[1], key[2])
            elif key[0] == "pin" and key[1] in self.new_flops:
                reference = ("new", f"{key[1]}_q")
            else:
                raise ValueError(f"cone source {key} has no place in the database")
            self.memo[net] = reference
            return reference

        # A database net of the same function, or of the inverse one
        value = self.revision_values[net]
        if value not in (0, MASK) and ("direct", net) not in self.blocked and value in self.by_value:
            base_net = self.by_value[value]
            self.used_matches[net] = (base_net, False)
            self.memo[net] = self.base_reference(base_net)
            return self.memo[net]
        if value not in (0, MASK) and ("inverse", net) not in self.blocked and (MASK ^ value) in self.by_value:
            base_net = self.by_value[MASK ^ value]
            name = f"eco_b_inv_{len(self.cells)}"
            out_net = f"eco_b_net_{len(self.new_nets)}"
            self.new_nets[out_net] = name
            self.cells[name] = ["INVx2_ASAP7_75t_L", {"A": self.base_reference(base_net), "Y": ("new", out_net)}]
            self.used_matches[net] = (base_net, True)
            self.memo[net] = ("new", out_net)
            return self.memo[net]

        # Otherwise copy the driving cell, skipping buffers
        driver = self.revision.driver[net]
        master, connections = self.revision.cells[driver[1]]
        outputs = self.library.outputs(master)
        if self.library.is_buffer(master):
            self.memo[net] = self.realize(connections["A"])
            return self.memo[net]
        pins = {}
        for pin, pin_net in connections.items():
            if pin not in outputs:
                pins[pin] = self.realize(pin_net)
        name = f"eco_b_{driver[1].strip('_')}"
        for pin in outputs:
            pin_net = connections.get(pin)
            if pin_net is not None:
                out_net = f"eco_b_net_{len(self.new_nets)}"
                self.new_nets[out_net] = name
                pins[pin] = ("new", out_net)
                self.memo[pin_net] = ("new", out_net)
        self.cells[name] = [master, pins]
        return self.memo[net]


def endpoint_pin(netlist, library, key):
    # Move back through a single-load buffer chain, so that hold and output
    # buffers stay in front of the endpoint
    if key[0] == "port":
        net = key[1]
        target = ("port", key[1])
    else:
        net = netlist.cells[key[1]][1][key[2]]
        target = key
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "pin":
            return target
        master, connections = netlist.cells[driver[1]]
        if not library.is_buffer(master) or len(netlist.loads[net]) != 1:
            return target
        target = ("pin", driver[1], "A")
        net = connections["A"]


def apply_patch(base, library, patch, rewires):
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.ports = dict(base.ports)
    patched.ranges = dict(base.ranges)
    patched.cells = {name: [master, dict(connections)] for name, (master, connections) in base.cells.items()}
    for name, (master, pins) in patch.cells.items():
        patched.cells[name] = [master, {pin: patch.reference_net(reference) for pin, reference in pins.items()}]
    for target, reference in rewires.items():
        if target[0] == "port":
            raise ValueError(f"port {target[1]} has no buffer to rewire")
        patched.cells[target[1]][1][target[2]] = patch.reference_net(reference)
    patched.index()
    return patched


def sweep(netlist, library, nets):
    removed = []
    pending = list(nets)
    while pending:
        net = pending.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "pin" or netlist.loads.get(net):
            continue
        name = driver[1]
        if name not in netlist.cells or not netlist.combinational(name):
            continue
        master, connections = netlist.cells[name]
        outputs = library.outputs(master)
        if any(netlist.loads.get(connections[pin]) for pin in outputs if connections.get(pin)):
            continue
        del netlist.cells[name]
        removed.append(name)
        for pin, input_net in connections.items():
            if pin in outputs or input_net is None:
                continue
            netlist.loads[input_net] = [load for load in netlist.loads[input_net] if load[1] != name]
            pending.append(input_net)
        for pin in outputs:
            if connections.get(pin):
                netlist.driver.pop(connections[pin], None)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--check", action="store_true", help="fail unless the database already equals revision B")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(arguments.work, exist_ok=True)

    library = CellLibrary(arguments.liberty)
    log(f"{len(library.pins)} library cells read")
    base = Netlist(arguments.base, library)
    revision = Netlist(arguments.revision, library)
    log(f"database netlist {len(base.cells)} cells, revision B netlist {len(revision.cells)} cells")
    for netlist in (base, revision):
        unknown = {master for master, _ in netlist.cells.values()
                   if master not in library.pins and not master.startswith("fakeram") and not library.is_physical(master)}
        if unknown:
            raise ValueError(f"cells without a Liberty view: {sorted(unknown)}")

    # Simulate both netlists from the same register, port and macro values.
    # A quarter of the patterns hold sparse ones and a quarter sparse zeros,
    # where sums and differences of registers come out small and compares
    # of wide fields meet their rare cases.
    generator = random.Random(2024)
    quarter = WIDTH // 4
    sparse_ones = ((1 << quarter) - 1) << (2 * quarter)
    sparse_zeros = ((1 << quarter) - 1) << (3 * quarter)
    shared = {}

    def sparse():
        value = MASK
        for _ in range(4):
            value &= generator.getrandbits(WIDTH)
        return value

    def source_values(key):
        if key not in shared:
            value = generator.getrandbits(WIDTH) & (MASK ^ sparse_ones ^ sparse_zeros)
            value |= sparse() & sparse_ones
            value |= (MASK ^ sparse()) & sparse_zeros
            shared[key] = value
        return shared[key]

    base_values = base.simulate(source_values)
    revision_values = revision.simulate(source_values)
    log(f"simulated {WIDTH} patterns")

    base_endpoints = base.endpoints()
    revision_endpoints = revision.endpoints()
    new_flops = sorted({key[1] for key in revision_endpoints if key[0] == "pin" and key[1] not in base.cells})

    # How much of revision B's logic the database already holds
    base_set = set(base_values.values())
    counts = {"same": 0, "inverse": 0, "none": 0}
    for net, value in revision_values.items():
        if revision.source_key(net) is None:
            counts["same" if value in base_set else "inverse" if MASK ^ value in base_set else "none"] += 1
    log(f"revision B logic nets: {counts['same']} found in the database, {counts['inverse']} inverted, "
        f"{counts['none']} not found")

    def patched_endpoint(patched, key):
        if key[0] == "port":
            return key[1]
        return patched.cells[key[1]][1][key[2]]

    changed = set()
    for key, net in revision_endpoints.items():
        if key not in base_endpoints or base_values.get(base_endpoints[key]) != revision_values.get(net):
            changed.add(key)
    log(f"{len(revision_endpoints)} endpoints, {len(changed)} differ in simulation, {len(new_flops)} new flops")

    # Copy the cones of the changed endpoints and prove the result. An
    # endpoint that fails the proof is copied too, and a reused net that
    # fails it is not reused again.
    blocked = set()
    for round_index in range(arguments.rounds):
        patch = Patch(base, revision, library, base_values, revision_values, set(new_flops), blocked)
        rewires = {}
        for key in sorted(changed):
            reference = patch.realize(revision_endpoints[key])
            if key[0] == "pin" and key[1] in new_flops:
                master = revision.cells[key[1]][0].replace("DFFHQNx", "SDFHx")
                patch.cells[key[1]] = [master, {"QN": ("new", f"{key[1]}_q"), "D": reference}]
                patch.new_nets[f"{key[1]}_q"] = key[1]
                continue
            target = endpoint_pin(base, library, key)
            current = target[1] if target[0] == "port" else base.cells[target[1]][1][target[2]]
            if patch.reference_net(reference) != current:
                rewires[target] = reference
        patched = apply_patch(base, library, patch, rewires)
        old_nets = [base.cells[target[1]][1][target[2]] for target in rewires]
        removed = sweep(patched, library, old_nets)
        log(f"round {round_index}: {len(patch.cells)} cells added, {len(removed)} removed, "
            f"{len(rewires)} pins reconnected, {len(patch.used_matches)} nets reused")

        # Check by simulation first, then prove every endpoint and every reused net
        patched_values = patched.simulate(source_values)
        failed = [("endpoint", key) for key, net in revision_endpoints.items()
                  if patched_values.get(patched_endpoint(patched, key)) != revision_values.get(net)]
        if failed:
            log(f"round {round_index}: {len(failed)} endpoints differ in simulation")
        else:
            miter = Miter()
            for key, net in revision_endpoints.items():
                first = miter.cone(patched, library, [patched_endpoint(patched, key)])[0]
                second = miter.cone(revision, library, [net])[0]
                miter.compare(("endpoint", key), first, second)
            for revision_net, (base_net, inverted) in patch.used_matches.items():
                first = miter.cone(base, library, [base_net])[0]
                second = miter.cone(revision, library, [revision_net])[0]
                miter.compare(("match", revision_net, inverted), first, second, inverted)
            failed = miter.prove(arguments.work, arguments.abc)
            log(f"round {round_index}: {len(miter.outputs)} pairs compared, {len(failed)} not proven equal")
            for label in failed[:8]:
                log(f"  not proven: {label}")
            if not failed:
                break
        progress = False
        for label in failed:
            if label[0] == "match":
                blocked.add(("inverse" if label[2] else "direct", label[1]))
                progress = True
                continue
            if label[1] not in changed:
                changed.add(label[1])
                progress = True
        if not progress:
            raise RuntimeError(f"patched endpoints differ from revision B: {failed[:10]}")
    else:
        raise RuntimeError("the patch was not proven within the rounds allowed")

    if arguments.check:
        if patch.cells or rewires:
            raise RuntimeError(f"the database differs from revision B: {len(changed)} endpoints")
        log(f"check: the database equals revision B at all {len(revision_endpoints)} endpoints")
        return

    # Write the patch for the database
    def reference_text(reference):
        return "\t".join(reference)

    siblings = {}
    for flop in new_flops:
        clock = revision.cells[flop][1]["CLK"]
        siblings[flop] = sorted(load[1] for load in revision.loads[clock]
                                if load[0] == "pin" and load[2] == "CLK" and load[1] in base.cells
                                and revision.cells[load[1]][0].startswith("DFF"))
    with open(arguments.patch, "w") as handle:
        for name, (master, pins) in sorted(patch.cells.items()):
            handle.write(f"cell\t{name}\t{master}\n")
            for pin, reference in sorted(pins.items()):
                handle.write(f"pin\t{name}\t{pin}\t{reference_text(reference)}\n")
        for target, reference in sorted(rewires.items()):
            handle.write(f"rewire\t{target[1]}\t{target[2]}\t{reference_text(reference)}\n")
        for name in sorted(removed):
            handle.write(f"remove\t{name}\n")
        for flop in new_flops:
            handle.write(f"flop\t{flop}\t" + "\t".join(siblings[flop]) + "\n")
        for key in sorted(changed):
            handle.write(f"changed\t{'/'.join(key[1:])}\n")
    flops_changed = sorted({key[1] for key in changed if key[0] == "pin" and key[1] not in new_flops})
    log(f"changed endpoints {len(changed)}: {len(flops_changed)} existing registers and macro pins, "
        f"{len([k for k in changed if k[0] == 'port'])} ports, {len(new_flops)} new flops")
    log(f"patch: {len(patch.cells)} cells to add, {len(rewires)} pins to reconnect, {len(removed)} cells to remove")
    log(f"wrote {arguments.patch}")


if __name__ == "__main__":
    main()
