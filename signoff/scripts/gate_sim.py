"""Netlist reading, kit cell models and Icarus runs shared by the project's own gate-level checks."""
import os
import re
import subprocess


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def verdict(label, run):
    """Run a check, print each failure and the verdict line, and give the exit code."""
    try:
        failures = run()
    except CheckError as error:
        failures = [f"cannot run: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{label} FAIL" if failures else f"{label} PASS")
    return 1 if failures else 0


# Netlist

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    for match in _TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", other)


class Netlist:
    """One flat module: ports, instances with their pin connections, and assigns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        with open(path) as handle:
            self._parse(list(_tokens(handle.read())))
        if self.module is None:
            raise CheckError(f"{path} holds no module")

    def _expression(self, tokens, position, stop):
        """Bits of an expression up to one of the stop marks, as net names or constants."""
        bits = []
        while not (tokens[position][0] == "mark" and tokens[position][1] in stop):
            kind, value = tokens[position]
            if kind == "mark" and value in "{},":
                position += 1
                continue
            if kind == "name":
                position += 1
                if tokens[position] == ("mark", "["):
                    end = position
                    while tokens[end] != ("mark", "]"):
                        end += 1
                    index = "".join(value for _, value in tokens[position + 1:end])
                    if ":" in index:
                        high, low = (int(part) for part in index.split(":"))
                        step = -1 if high >= low else 1
                        bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                        position = end + 1
                        continue
                    value = f"{value}[{index}]"
                    position = end + 1
                elif value in self.ports and self.ports[value][1] > 1:
                    width = self.ports[value][1]
                    bits.extend(f"{value}[{bit}]" for bit in range(width - 1, -1, -1))
                    continue
                bits.append(value)
                continue
            if kind == "number":
                bits.append(value)
                position += 1
                continue
            raise CheckError(f"{self.path}: cannot read '{value}' in an expression")
        return bits, position

    def _parse(self, tokens):
        tokens.append(("mark", ";"))
        position = 0
        count = len(tokens) - 1
        while position < count:
            kind, value = tokens[position]
            if value == "module" and self.module is None:
                self.module = tokens[position + 1][1]
                while tokens[position] != ("mark", ";"):
                    position += 1
                position += 1
            elif value in ("input", "output", "inout"):
                position += 1
                width = 1
                if tokens[position] == ("mark", "["):
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    width = abs(high - low) + 1
                    position += 5
                while tokens[position] != ("mark", ";"):
                    if tokens[position][0] == "name":
                        self.ports[tokens[position][1]] = (value, width)
                    position += 1
                position += 1
            elif value in ("wire", "reg", "supply0", "supply1", "tri"):
                while tokens[position] != ("mark", ";"):
                    position += 1
                position += 1
            elif value == "assign":
                left, position = self._expression(tokens, position + 1, "=")
                right, position = self._expression(tokens, position + 1, ";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: an assign of {len(right)} bits to {len(left)}")
                self.assigns.update(zip(left, right))
                position += 1
            elif value == "endmodule":
                break
            elif kind == "name":
                cell = value
                name = tokens[position + 1][1]
                position += 2
                if tokens[position] != ("mark", "("):
                    raise CheckError(f"{self.path}: cannot read the statement at {cell} {name}")
                position += 1
                pins = {}
                while tokens[position] != ("mark", ")"):
                    if tokens[position] == ("mark", ","):
                        position += 1
                        continue
                    if tokens[position] != ("mark", "."):
                        raise CheckError(f"{self.path}: instance {name} has a connection by order")
                    pin = tokens[position + 1][1]
                    if tokens[position + 2] != ("mark", "("):
                        raise CheckError(f"{self.path}: cannot read pin {pin} of {name}")
                    bits, position = self._expression(tokens, position + 3, ")")
                    pins[pin] = bits
                    position += 1
                self.instances[name] = (cell, pins)
                position += 2
            else:
                raise CheckError(f"{self.path}: cannot read the statement at '{value}'")

    def verilog(self, net):
        """A net name as the netlist writes it: plain, a port bit, or escaped."""
        base = net.split("[")[0]
        if re.fullmatch(r"[A-Za-z_][\w$]*", net):
            return net
        if base in self.ports and re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", net):
            return net
        return f"\\{net} "

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits.extend([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
        return bits


def edit_pin(text, instance, pin, expression):
    """A copy of netlist text with one pin of one instance connected to another expression."""
    escaped = re.escape(instance)
    head = re.search(r"(?m)^\s*\w+\s+(?:\\%s\s|%s\s)\s*\(" % (escaped, escaped), text)
    if head is None:
        raise CheckError(f"instance {instance} not found in the netlist text")
    end = text.index(";", head.end())
    body = text[head.end():end]
    new_body, count = re.subn(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), lambda _: f".{pin}({expression})", body)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance} not found in the netlist text")
    return text[:head.end()] + new_body + text[end:]


# Kit models

def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)
    if not os.path.exists(path):
        raise CheckError(f"no kit file {path}")
    return path


def cell_models(work_dir):
    """The kit's cell models, with a run-time copy of the standard cells in which every
    flip-flop and latch output has 100 ps of delay. With the kit's zero-delay outputs, a flop
    twelve clock buffers deep captured the new value of a neighbour one buffer deep in Icarus,
    so a shift register behind a clock tree loses bits."""
    stdcell = kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    with open(stdcell) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\)", r"buf #(0.1) (\1, \2)", text)
    if count < 10:
        raise CheckError(f"only {count} sequential outputs found in {stdcell}")
    os.makedirs(work_dir, exist_ok=True)
    copy = os.path.join(work_dir, "sg13g2_stdcell_qdelay.v")
    with open(copy, "w") as handle:
        handle.write(text)
    files = [copy]
    udp = os.path.join(os.path.dirname(stdcell), "sg13g2_udp.v")
    if os.path.exists(udp):
        files.append(udp)
    files.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"))
    files.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


def cell_outputs():
    """Output pins of every kit cell and of the SRAM, from the models' port declarations."""
    outputs = {}
    for path in (kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
                 kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v")):
        with open(path) as handle:
            text = re.sub(r"(?m)//.*$", "", handle.read())
        for module, body in re.findall(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule", text):
            pins = set()
            for names in re.findall(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body):
                pins.update(name.strip() for name in names.split(","))
            outputs[module] = pins
    if "sg13g2_sdfrbpq_1" not in outputs or not outputs["sg13g2_sdfrbpq_1"]:
        raise CheckError("the kit's models give no outputs for sg13g2_sdfrbpq_1")
    return outputs


# Icarus

def run_icarus(sources, top, work_dir, timeout):
    os.makedirs(work_dir, exist_ok=True)
    image = os.path.abspath(os.path.join(work_dir, f"{top}.vvp"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image] + sources
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog took more than {timeout} s")
    with open(os.path.join(work_dir, "iverilog.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "ifnone" not in line]
        raise CheckError("iverilog failed: " + " | ".join(errors[:5]))
    try:
        ran = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=timeout, cwd=work_dir)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {timeout} s")
    with open(os.path.join(work_dir, "vvp.log"), "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise CheckError(f"vvp ended with code {ran.returncode}: {ran.stderr.strip()[:300]}")
    return ran.stdout
