#!/usr/bin/env python3
"""Register cones that a patched synthesis changes, and the cells that copy them into a routed database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = {"inputs": [], "outputs": {}, "kind": "comb", "buses": {}}
                    cells[match.group(1)] = cell
                match_pin = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', text)
                if match_pin and cell is not None and pin is None:
                    pin = {"name": match_pin.group(2), "bus": match_pin.group(1) == "bus"}
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch)\s*\(', text):
                    cell["kind"] = "seq"
                if cell is not None and "clock_gating_integrated_cell" in text:
                    cell["kind"] = "gate"
                if pin is not None:
                    match_dir = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match_dir:
                        pin["direction"] = match_dir.group(1)
                    match_fn = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match_fn:
                        pin["function"] = match_fn.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin.get("direction") == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin.get("direction") == "output":
                        cell["outputs"][pin["name"]] = pin.get("function")
                    if pin["bus"]:
                        cell["buses"][pin["name"]] = pin.get("direction")
                    pin = None
                if depth <= 1 and cell is not None and text.startswith("}"):
                    cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = unary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


# And-inverter graph shared by every netlist, so that equal structure gets equal literals

class Graph:
    def __init__(self):
        self.fanins = [(0, 0)]
        self.table = {}
        self.variables = {}
        self.names = ["const"]

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = 2 * len(self.fanins)
            self.fanins.append(None)
            self.names.append(key)
        return self.variables[key]

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.fanins)
            self.fanins.append(key)
            self.table[key] = node
        return 2 * node

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], pins) ^ 1
        left = self.evaluate(tree[1], pins)
        right = self.evaluate(tree[2], pins)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.disjoin(left, right)
        return self.exclusive(left, right)

    def simulate(self, width, seed):
        import random
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] * len(self.fanins)
        for node, fanin in enumerate(self.fanins):
            if node == 0:
                continue
            if fanin is None:
                values[node] = generator.getrandbits(width)
            else:
                a, b = fanin
                left = values[a >> 1] ^ (mask if a & 1 else 0)
                right = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = left & right
        self.values = values
        self.mask = mask

    def signature(self, literal):
        value = self.values[literal >> 1]
        return value ^ self.mask if literal & 1 else value


# Verilog netlists as yosys and OpenROAD write them

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped, True)
        elif word is not None:
            yield ("id", word, False)
        elif based is not None:
            yield ("const", based, False)
        elif number is not None:
            yield ("num", number, False)
        else:
            yield ("sym", symbol, False)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["'%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.escaped = set()
        self.vectors = {}
        tokens = list(tokenize(open(path).read()))
        self.parse(tokens)

    def parse(self, tokens):
        index = 0
        statement = []
        for token in tokens:
            if token == ("sym", ";", False):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def bits(self, tokens):
        # Expression to bit names, most significant first
        out = []
        i = 0
        while i < len(tokens):
            kind, text, escaped = tokens[i]
            if kind == "sym" and text in "{},":
                i += 1
                continue
            if kind == "const":
                out.extend(constant_bits(text))
                i += 1
                continue
            if kind == "num":
                out.append("'%d" % (int(text) & 1))
                i += 1
                continue
            if kind == "id":
                if escaped:
                    self.escaped.add(text)
                if i + 1 < len(tokens) and tokens[i + 1][1] == "[":
                    high = int(tokens[i + 2][1])
                    if tokens[i + 3][1] == ":":
                        low = int(tokens[i + 4][1])
                        step = -1 if high >= low else 1
                        out.extend("%s[%d]" % (text, b) for b in range(high, low + step, step))
                        i += 6
                    else:
                        out.append("%s[%d]" % (text, high))
                        i += 4
                    continue
                if text in self.vectors:
                    high, low = self.vectors[text]
                    step = -1 if high >= low else 1
                    out.extend("%s[%d]" % (text, b) for b in range(high, low + step, step))
                else:
                    out.append(text)
                i += 1
                continue
            i += 1
        return out

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if tokens[0][0] == "id" and head in ("module", "endmodule"):
            if len(tokens) > 1 and tokens[1][1] == "endmodule":
                self.statement(tokens[1:])
            return
        if head == "endmodule":
            return
        if head in ("input", "output", "inout", "wire", "reg"):
            rest = tokens[1:]
            width = None
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, text, escaped in rest:
                if kind != "id":
                    continue
                if escaped:
                    self.escaped.add(text)
                if width:
                    self.vectors[text] = width
                if head in ("input", "output", "inout"):
                    names = self.bits([(kind, text, escaped)])
                    for name in names:
                        self.ports[name] = head
            return
        if head == "assign":
            split = [i for i, token in enumerate(tokens) if token[1] == "="][0]
            left = self.bits(tokens[1:split])
            right = self.bits(tokens[split + 1:])
            for a, b in zip(left, right):
                self.aliases[a] = b
            return
        # Instance: master name ( .pin(expr), ... )
        master = head
        name = tokens[1][1]
        if tokens[1][2]:
            self.escaped.add(name)
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i][1] == "." and tokens[i + 1][0] == "id":
                pin = tokens[i + 1][1]
                depth = 0
                j = i + 2
                start = j + 1
                while True:
                    if tokens[j][1] == "(":
                        depth += 1
                    elif tokens[j][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                bits = self.bits(tokens[start:j])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    for k, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - k)] = bit
                i = j + 1
            else:
                i += 1
        self.instances[name] = (master, pins)


class Dump:
    """Netlist of a database, one line per instance pin, as flow/eco/dump_netlist.tcl writes it."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.escaped = set()
        self.raw = {}
        for line in open(path):
            fields = line.split()
            if fields[0] == "PORT" and len(fields) > 3:
                self.ports[self.name(fields[3])] = fields[1]
            elif fields[0] == "INST":
                pins = {}
                for item in fields[3:]:
                    pin, net = item.split("=", 1)
                    pins[pin.replace("\\", "")] = self.name(net)
                self.instances[self.name(fields[1])] = (fields[2], pins)

    def name(self, raw):
        plain = raw.replace("\\", "")
        self.raw[plain] = raw
        return plain


GENERIC = re.compile(r"^_\d+_$")


class Design:
    """A netlist on the shared graph: drivers, literals, registers and clock paths."""

    def __init__(self, netlist, graph, label):
        self.netlist = netlist
        self.graph = graph
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        cells = netlist.cells
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["outputs"] or cell["buses"].get(base) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.literals = {}
        self.registers = {}
        self.identity_of = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is not None and cell["kind"] == "seq" and "Q" in pins:
                self.identity_of[name] = self.identity(name, pins)

    def identity(self, name, pins):
        if not GENERIC.match(name):
            return "inst:" + name
        return "net:" + pins["Q"]

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and self.netlist.aliases[net] is not None and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def literal(self, net):
        # Iterative, since adder cones run deep
        graph = self.graph
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.literals[current] = value
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            inputs = {}
            missing = []
            for input_pin in cell["inputs"]:
                source = self.resolve(pins.get(input_pin, "'0"))
                if source in self.literals:
                    inputs[input_pin] = self.literals[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            tree = cell.setdefault("trees", {}).get(pin)
            if tree is None:
                tree = parse_function(cell["outputs"][pin])
                cell["trees"][pin] = tree
            self.literals[current] = graph.evaluate(tree, inputs)
            stack.pop()
        return self.literals[self.resolve(net)]

    def leaf(self, net):
        graph = self.graph
        if net == "'0":
            return 0
        if net == "'1":
            return 1
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return graph.variable(("port", net))
        if net not in self.driver:
            return graph.variable(("open", self.label, net))
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        if cell["kind"] == "seq":
            return graph.variable(("reg", self.register_key(instance), pin))
        if cell["kind"] == "gate":
            return graph.variable(("gclk", self.label, instance))
        if cell["outputs"].get(pin) is None:
            return graph.variable(("macro", instance, pin))
        return None

    def register_key(self, instance):
        return self.keys.get(instance, (self.label, instance))

    def clock_path(self, instance, pin="CLK"):
        # Enables of the clock gates above a clock pin, from the root, and the root
        master, pins = self.netlist.instances[instance]
        net = self.resolve(pins.get(pin, "'0"))
        enables = []
        gates = []
        for _ in range(200):
            if net in self.netlist.ports:
                return (net, tuple(reversed(enables))), list(reversed(gates))
            if net not in self.driver:
                return (("open", net), tuple(reversed(enables))), list(reversed(gates))
            source, source_pin = self.driver[net]
            source_master, source_pins = self.netlist.instances[source]
            cell = self.netlist.cells[source_master]
            if cell["kind"] == "gate":
                enables.append(self.literal(source_pins["GATE"]))
                gates.append(source)
                net = self.resolve(source_pins["CLK"])
            elif cell["outputs"].get(source_pin) == "A":
                net = self.resolve(source_pins["A"])
            else:
                return (("cell", source), tuple(reversed(enables))), list(reversed(gates))
        return (("deep", net), tuple(enables)), gates


# Proofs by ABC on a miter of literal pairs

def prove(graph, pairs, work, conflicts=2000):
    if not pairs:
        return []
    # Cone of every literal in the pairs
    needed = set()
    stack = [literal >> 1 for pair in pairs for literal in pair]
    while stack:
        node = stack.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        fanin = graph.fanins[node]
        if fanin is not None:
            stack.append(fanin[0] >> 1)
            stack.append(fanin[1] >> 1)
    order = sorted(needed)
    inputs = [node for node in order if graph.fanins[node] is None]
    ands = [node for node in order if graph.fanins[node] is not None]
    def name(literal):
        node = literal >> 1
        return "n%d" % node

    def cube(*literals):
        return "".join("0" if literal & 1 else "1" for literal in literals)

    path = os.path.join(work, "miter_in.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs %s\n" % " ".join(name(2 * node) for node in inputs))
        handle.write(".outputs %s\n" % " ".join("o%d" % i for i in range(len(pairs))))
        handle.write(".names n0\n")
        for node in ands:
            a, b = graph.fanins[node]
            handle.write(".names %s %s n%d\n%s 1\n" % (name(a), name(b), node, cube(a, b)))
        for i, (a, b) in enumerate(pairs):
            handle.write(".names %s %s o%d\n%s 1\n%s 1\n" % (name(a), name(b), i, cube(a, b ^ 1), cube(a ^ 1, b)))
        handle.write(".end\n")
    result = os.path.join(work, "miter.blif")
    script = "read_blif %s; strash; fraig -C %d; write_blif %s" % (path, conflicts, result)
    subprocess.run(["yosys-abc", "-c", script], check=True, stdout=subprocess.DEVNULL)
    # An output that fraiging made constant 0 is a proved pair
    proved = [False] * len(pairs)
    text = open(result).read().replace("\\\n", " ")
    constant_zero = set()
    lines = text.split("\n")
    for i, line in enumerate(lines):
        names = line.split()
        if len(names) == 2 and names[0] == ".names":
            body = []
            for row in lines[i + 1:]:
                if row.startswith(".") or not row.strip():
                    break
                body.append(row.strip())
            if body in ([], ["0"]):
                constant_zero.add(names[1])
    outputs_line = re.search(r"\.outputs([^\n]*)", text).group(1).split()
    for i, name in enumerate(outputs_line):
        if name in constant_zero:
            proved[i] = True
    return proved


# The patch plan

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", required=True, help="frozen scan netlist")
    parser.add_argument("--patched", required=True, help="patched scan netlist")
    parser.add_argument("--database", required=True, help="netlist dump of the start database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for name in ("RM_IHPSG13_1P_1024x64_c2_bm_bist",):
        if name in cells:
            cells[name]["kind"] = "macro"
    graph = Graph()
    frozen = Design(Netlist(arguments.frozen, cells), graph, "frozen")
    patched = Design(Netlist(arguments.patched, cells), graph, "patched")
    database = Design(Dump(arguments.database, cells), graph, "database")
    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # Registers of the three netlists on one set of keys. The frozen and patched netlists
    # meet on names: a register is known by its instance name without the _reg suffix, where
    # synthesis kept one, and by its output net, and either may match. The database keeps
    # the frozen instance names.
    def names_of(design, name):
        keys = []
        if not GENERIC.match(name):
            keys.append(re.sub(r"_reg$", "", name))
        keys.append(design.netlist.instances[name][1]["Q"])
        return keys

    frozen_keys = defaultdict(set)
    for name in frozen.identity_of:
        for key in names_of(frozen, name):
            frozen_keys[key].add(name)
    frozen_by_identity = {"reg:" + name: name for name in frozen.identity_of}
    patched_by_identity = {}
    for name in patched.identity_of:
        match = None
        for key in names_of(patched, name):
            if len(frozen_keys.get(key, ())) == 1:
                match = next(iter(frozen_keys[key]))
                break
        identity = "reg:" + match if match else "new:" + name
        patched_by_identity[identity] = name
    patched.identity_of = {name: identity for identity, name in patched_by_identity.items()}
    frozen.identity_of = {name: identity for identity, name in frozen_by_identity.items()}
    frozen.keys = {name: ("register", identity) for name, identity in frozen.identity_of.items()}
    patched.keys = {name: ("register", identity) for name, identity in patched.identity_of.items()}
    database.keys = {}
    for name in database.identity_of:
        if name in frozen.identity_of:
            database.keys[name] = ("register", frozen.identity_of[name])
    new_registers = sorted(set(patched_by_identity) - set(frozen_by_identity))
    removed_registers = sorted(set(frozen_by_identity) - set(patched_by_identity))
    common = sorted(set(patched_by_identity) & set(frozen_by_identity))
    missing_in_database = [frozen_by_identity[i] for i in common if frozen_by_identity[i] not in database.netlist.instances]
    if missing_in_database:
        sys.exit("frozen registers missing in the database: %s" % " ".join(missing_in_database[:10]))
    say("registers: %d frozen, %d patched, %d new, %d gone" % (
        len(frozen_by_identity), len(patched_by_identity), len(new_registers), len(removed_registers)))

    # Literals of every register's data pins and clock path
    data_pins = ("D", "RESET_B", "SET_B")
    checks = []
    clock_paths = {}
    for identity in common:
        p_name = patched_by_identity[identity]
        f_name = frozen_by_identity[identity]
        p_pins = patched.netlist.instances[p_name][1]
        f_pins = frozen.netlist.instances[f_name][1]
        for pin in data_pins:
            if pin in p_pins or pin in f_pins:
                checks.append((identity, pin, patched.literal(p_pins.get(pin, "'0")), frozen.literal(f_pins.get(pin, "'0"))))
        p_path, _ = patched.clock_path(p_name)
        f_path, _ = frozen.clock_path(f_name)
        clock_paths[identity] = (p_path, f_path)
        if p_path[0] != f_path[0] or len(p_path[1]) != len(f_path[1]):
            checks.append((identity, "CLK", 0, 1))
        else:
            for level, (a, b) in enumerate(zip(p_path[1], f_path[1])):
                checks.append((identity, "CLK%d" % level, a, b))
    # Outputs and macro inputs must not change: the plan covers registers only
    for port, direction in patched.netlist.ports.items():
        if direction == "output" and port in frozen.netlist.ports:
            checks.append(("port:" + port, "out", patched.literal(port), frozen.literal(port)))
    for name, (master, pins) in patched.netlist.instances.items():
        if cells.get(master, {}).get("kind") != "macro" or name not in frozen.netlist.instances:
            continue
        f_pins = frozen.netlist.instances[name][1]
        for pin, net in pins.items():
            if pin.startswith("A_DOUT"):
                continue
            checks.append(("macro:" + name, pin, patched.literal(net), frozen.literal(f_pins.get(pin, "'0"))))

    graph.simulate(2048, 1)
    work = tempfile.mkdtemp(prefix="cone_patch_")
    undecided = [(i, a, b) for i, (_, _, a, b) in enumerate(checks)
                 if a != b and graph.signature(a) == graph.signature(b)]
    proved = prove(graph, [(a, b) for _, a, b in undecided], work)
    equal = set(i for (i, _, _), ok in zip(undecided, proved) if ok)
    changed = defaultdict(list)
    for i, (identity, pin, a, b) in enumerate(checks):
        if a != b and i not in equal:
            changed[identity].append(pin)
    say("proved equal after restructuring: %d of %d checks" % (len(equal), len(undecided)))
    pins_changed = defaultdict(int)
    for identity, pins in changed.items():
        for pin in pins:
            pins_changed[pin] += 1
    say("changed pins: %s" % " ".join("%s %d" % item for item in sorted(pins_changed.items())))
    bad = [key for key in changed if key.startswith("port:") or key.startswith("macro:")]
    if bad:
        sys.exit("outputs or macro inputs changed, which this ECO does not handle: %s" % " ".join(bad[:10]))
    # A register that the patched synthesis leaves out stays in the database: whatever
    # reads it was proved not to depend on it above, or is among the changed registers
    if removed_registers:
        say("registers left out by the patched synthesis, kept: %s" % " ".join(i.split(":", 1)[1] for i in removed_registers))

    # Database nets by literal, for reuse
    by_literal = defaultdict(list)
    for net in list(database.driver) + [p for p, d in database.netlist.ports.items() if d == "input"]:
        try:
            literal = database.literal(net)
        except KeyError:
            continue
        by_literal[literal].append(net)
    graph.simulate(2048, 1)
    by_signature = defaultdict(list)
    for literal in by_literal:
        by_signature[graph.signature(literal)].append(literal)

    def informative(signature):
        ones = bin(signature).count("1")
        return 40 < ones < 2048 - 40

    # Nets that the copied cones need: a first pass finds them and the database nets that
    # may equal them, which are proved in one batch
    targets = []
    for identity in new_registers:
        targets.append(identity)
    for identity in changed:
        targets.append(identity)

    def cone_nets(start_nets):
        seen = set()
        stack = list(start_nets)
        while stack:
            net = patched.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            literal = patched.literal(net)
            if literal in (0, 1) or literal in by_literal:
                continue
            if net not in patched.driver:
                continue
            instance, pin = patched.driver[net]
            master, pins = patched.netlist.instances[instance]
            if cells[master]["kind"] != "comb":
                continue
            for input_pin in cells[master]["inputs"]:
                stack.append(pins[input_pin])
        return seen

    starts = []
    gate_starts = []
    for identity in targets:
        name = patched_by_identity[identity]
        pins = patched.netlist.instances[name][1]
        for pin in data_pins + ("SCE",):
            if pin in pins:
                starts.append(pins[pin])
        _, gates = patched.clock_path(name)
        for gate in gates:
            gate_pins = patched.netlist.instances[gate][1]
            gate_starts.extend([gate_pins["GATE"], gate_pins["SCE"]])
    cone = cone_nets(starts + gate_starts)
    graph.simulate(2048, 1)
    candidates = []
    for net in cone:
        literal = patched.literal(net)
        if literal in by_literal or literal in (0, 1):
            continue
        signature = graph.signature(literal)
        if not informative(signature):
            continue
        for other in by_signature.get(signature, [])[:3]:
            candidates.append((literal, other))
    proved = prove(graph, candidates, work)
    alias = {}
    for (literal, other), ok in zip(candidates, proved):
        if ok and literal not in alias:
            alias[literal] = other
    say("cone nets without an equal database net by structure: %d; proved equal to one: %d" % (
        sum(1 for net in cone if patched.literal(net) not in by_literal), len(alias)))

    # Second pass: the plan
    plan = open(arguments.plan, "w")
    signals = {}
    copies = {}
    cell_count = [0]
    net_count = [0]
    new_cells = []
    new_register_q = {}

    def raw(name):
        return database.netlist.raw.get(name, name)

    def odb_name(name):
        if name in patched.netlist.escaped or "." in name:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def signal(literal):
        if literal not in signals:
            index = len(signals)
            signals[literal] = "sig%d" % index
            nets = [raw(net) for net in by_literal[literal]]
            plan.write("SIG sig%d %s\n" % (index, " ".join(nets)))
        return "sig:" + signals[literal]

    def need(net):
        net = patched.resolve(net)
        literal = patched.literal(net)
        if literal in (0, 1):
            return "tie%d" % literal
        if literal in by_literal:
            return signal(literal)
        if literal in alias:
            return signal(alias[literal])
        if literal in copies:
            return copies[literal]
        instance, pin = patched.driver[net]
        master, pins = patched.netlist.instances[instance]
        cell = cells[master]
        if cell["kind"] == "seq":
            return "net:" + use_register(patched.identity_of[instance])
        if cell["kind"] != "comb":
            sys.exit("cone of %s reaches %s (%s)" % (net, instance, master))
        if cell["outputs"][pin] == "A" and len(cell["inputs"]) == 1:
            result = need(pins["A"])
            copies[literal] = result
            return result
        connections = [(input_pin, need(pins[input_pin])) for input_pin in cell["inputs"]]
        cell_count[0] += 1
        name = "%s_%d" % (arguments.prefix, cell_count[0])
        net_count[0] += 1
        output = "%s_net_%d" % (arguments.prefix, net_count[0])
        plan.write("NET %s\n" % output)
        plan.write("CELL %s %s %s=net:%s %s\n" % (name, master, pin, output,
                                                  " ".join("%s=%s" % c for c in connections)))
        new_cells.append(name)
        copies[literal] = "net:" + output
        return "net:" + output

    # A new register is copied only when a changed cone reads it, directly or through other
    # new registers. The patched synthesis can keep a register that the frozen one dropped
    # as unobservable, and such a register has no reader among the changed cones.
    waiting = []

    def register_instance(identity):
        name = patched_by_identity[identity]
        q = patched.netlist.instances[name][1]["Q"]
        return odb_name(q + "_reg") if GENERIC.match(name) else odb_name(name)

    def use_register(identity):
        if identity not in new_register_q:
            name = patched_by_identity[identity]
            q = patched.netlist.instances[name][1]["Q"]
            new_register_q[identity] = odb_name(q)
            plan.write("NET %s\n" % odb_name(q))
            plan.write("FLOP %s %s %s\n" % (register_instance(identity), patched.netlist.instances[name][0], odb_name(q)))
            waiting.append(identity)
        return new_register_q[identity]

    new_gates = {}

    def clock_reference(name):
        path, gates = patched.clock_path(name)
        root, enables = path
        if not enables:
            return "root:%s" % root
        # Every existing gate with the same root and enables, or a copy of the patched gate
        matches = [raw(gate) for gate in database_gates if gate_matches(gate, path)]
        if matches:
            return "gate:" + ",".join(matches)
        # Gates are copied from the top down; a nested gate is not handled
        if len(enables) > 1:
            sys.exit("%s needs a nested clock gate that the database lacks" % name)
        gate = gates[-1]
        if gate not in new_gates:
            gate_master, gate_pins = patched.netlist.instances[gate]
            gate_name = gate
            if gate in database.netlist.instances:
                gate_name = "%s_%s" % (arguments.prefix, gate)
            net_count[0] += 1
            output = "%s_net_%d" % (arguments.prefix, net_count[0])
            plan.write("NET %s\n" % output)
            plan.write("GATE %s %s GCLK=net:%s GATE=%s SCE=%s CLK=root:%s\n" % (
                odb_name(gate_name), gate_master, output, need(gate_pins["GATE"]), need(gate_pins["SCE"]), root))
            new_gates[gate] = "net:" + output
            new_cells.append(gate_name)
        return new_gates[gate]

    proved_enables = {}

    def gate_matches(gate, path):
        root, enables = path
        other_root, other_enables = database_gate_paths[gate]
        if root != other_root or len(enables) != len(other_enables):
            return False
        for a, b in zip(enables, other_enables):
            if a == b:
                continue
            if graph.signature(a) != graph.signature(b):
                return False
            if (a, b) not in proved_enables:
                proved_enables[(a, b)] = prove(graph, [(a, b)], work)[0]
            if not proved_enables[(a, b)]:
                return False
        return True

    # Database gates by the clock path that they give: the enables above each, and its own
    database_gates = []
    database_gate_paths = {}
    for gate, (gate_master, gate_pins) in database.netlist.instances.items():
        if cells.get(gate_master, {}).get("kind") != "gate":
            continue
        (root, enables), _ = database.clock_path(gate)
        database_gates.append(gate)
        database_gate_paths[gate] = (root, enables + (database.literal(gate_pins["GATE"]),))
    graph.simulate(2048, 1)

    for identity in sorted(changed):
        name = patched_by_identity[identity]
        master, pins = patched.netlist.instances[name]
        database_name = raw(frozen_by_identity[identity])
        references = ["%s=%s" % (pin, need(pins[pin])) for pin in data_pins if pin in changed[identity]]
        if any(pin.startswith("CLK") for pin in changed[identity]):
            references.append("CLK=%s" % clock_reference(name))
        plan.write("REWIRE %s %s\n" % (database_name, " ".join(references)))
    while waiting:
        identity = waiting.pop(0)
        name = patched_by_identity[identity]
        master, pins = patched.netlist.instances[name]
        references = ["%s=%s" % (pin, need(pins[pin])) for pin in data_pins + ("SCE",) if pin in pins]
        references.append("CLK=%s" % clock_reference(name))
        plan.write("CONNECT %s %s\n" % (register_instance(identity), " ".join(references)))
    unread = [identity for identity in new_registers if identity not in new_register_q]
    plan.close()

    patched_cells = len(patched.netlist.instances)
    frozen_cells = len(frozen.netlist.instances)
    say("new registers: %s" % " ".join(i.split(":", 1)[1] for i in new_registers if i in new_register_q))
    say("new registers that no changed cone reads, left out: %s" % " ".join(i.split(":", 1)[1] for i in unread))
    say("changed registers: %s" % " ".join("%s(%s)" % (i.split(":", 1)[1], ",".join(changed[i])) for i in sorted(changed)))
    say("cells copied: %d logic, %d flops, %d clock gates" % (cell_count[0], len(new_register_q), len(new_gates)))
    say("patched synthesis: %d cells against %d frozen, %d added" % (patched_cells, frozen_cells, patched_cells - frozen_cells))
    report.close()


if __name__ == "__main__":
    main()
