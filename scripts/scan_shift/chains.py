"""Scan chains of flat OpenROAD netlists: parsing, tracing and the shift cone."""

import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?);", re.M)
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "module", "endmodule"}
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class ChainError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Instance:
    __slots__ = ("cell", "name", "pins", "span")

    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    """One flat module: ports, instances with every pin resolved to bit nets, and assigns."""

    def __init__(self, path, macro_ports):
        self.path = Path(path)
        self.text = self.path.read_text()
        headers = re.findall(r"^\s*module\s+(\\?\S+?)\s*\(", self.text, re.M)
        if len(headers) != 1:
            raise ChainError(f"{path}: expected one flat module, found {len(headers)}")
        self.name = unescape(headers[0])
        self.ports = {}
        self.widths = {}
        for direction, _, high, low, names in PORT.findall(self.text):
            for name in names.split(","):
                name = unescape(name)
                if high:
                    self.widths[name] = (int(high), int(low))
                    bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    self.ports[bit] = direction
        for high, low, names in re.findall(r"^\s*wire\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*?);", self.text, re.M):
            for name in names.split(","):
                self.widths[unescape(name)] = (int(high), int(low))

        self.macro_ports = macro_ports
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match[1], match[2], match[3]
            if cell in DECLARATION:
                continue
            cell = unescape(cell)
            pins = {}
            for pin, expression in PIN.findall(body):
                bits = self.expand(expression)
                width = macro_ports.get(cell, {}).get(pin)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise ChainError(f"{path}: {unescape(name)}.{pin} has {len(bits)} bits for {len(names)}")
                pins.update(zip(names, bits))
            self.instances.append(Instance(cell, unescape(name), pins, match.span()))
        if not self.instances:
            raise ChainError(f"{path}: no instances found")

        self.assigns = []
        for left, right in ASSIGN.findall(self.text):
            left_bits, right_bits = self.expand(left), self.expand(right)
            if len(left_bits) != len(right_bits):
                raise ChainError(f"{path}: assign {left} = {right} differs in width")
            self.assigns.extend(zip(left_bits, right_bits))
        self.build()

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise ChainError(f"{self.path}: unparsed connection {expression!r}")
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
            return [f"const:{char.lower()}" for char in expression.split("'")[1][1:]]
        if expression.startswith("\\"):
            return [unescape(expression)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
        if not match:
            raise ChainError(f"{self.path}: unparsed connection {expression!r}")
        name, high, low = match[1], match[2], match[3]
        if high is None:
            if name in self.widths:
                top, bottom = self.widths[name]
                step = -1 if top >= bottom else 1
                return [f"{name}[{index}]" for index in range(top, bottom + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]

    def build(self):
        """Driver and loads of every net, with assigns merged into one net."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.assigns:
            parent[find(left)] = find(right)
        self.find = find
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = find(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for inst in self.instances:
            for pin, net in inst.pins.items():
                net = find(net)
                if self.is_output(inst, pin):
                    if net in self.driver:
                        raise ChainError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def is_output(self, inst, pin):
        if inst.cell in self.macro_ports:
            return self.macro_ports[inst.cell].get(pin.split("[")[0] + "#dir") == "output"
        return pin in CELL_OUTPUTS

    def net_of(self, inst, pin):
        if pin not in inst.pins:
            raise ChainError(f"{self.path}: {inst.name} has no {pin} connection")
        return self.find(inst.pins[pin])

    def scan_flops(self):
        return [inst for inst in self.instances if SCAN_FLOP.match(inst.cell)]

    def clock_root(self, inst):
        """The port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.net_of(inst, "CLK")
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "port":
                return pin
            if BUFFER.match(owner.cell) or INVERTER.match(owner.cell):
                net = self.net_of(owner, "A")
            elif CLOCK_GATE.match(owner.cell):
                net = self.net_of(owner, "CLK")
            else:
                return None
        return None


def macro_ports_of(module):
    """Port widths and directions of a partition module, for the parent that instantiates it."""
    ports = {}
    for bit, direction in module.ports.items():
        name = bit.split("[")[0]
        ports[name + "#dir"] = direction
        ports[name] = module.widths.get(name)
    return ports


def ansi_ports(path):
    """Port widths and directions of a behavioural model with an ANSI header."""
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ChainError(f"{path}: no module header")
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", header[1]):
        ports[name + "#dir"] = direction
        ports[name] = (int(high), int(low)) if high else None
    if not ports:
        raise ChainError(f"{path}: no ports in the module header")
    return ports


def next_terminals(module, net, macro_chains):
    """Scan pins reached from a net through buffers and inverters, with the inversion on the way."""
    found = []
    pending = [(module.find(net), 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in module.loads.get(current, []):
            if owner == "port":
                found.append(("port", pin, parity))
            elif SCAN_FLOP.match(owner.cell) and pin == "SI":
                found.append((owner, pin, parity))
            elif owner.cell in macro_chains and pin.startswith("scan_in["):
                found.append((owner, pin, parity))
            elif BUFFER.match(owner.cell):
                pending.append((module.net_of(owner, "Y"), parity))
            elif INVERTER.match(owner.cell):
                pending.append((module.net_of(owner, "Y"), parity ^ 1))
    return [item for item in found if item[0] != "port" or item[1].startswith("scan_out[")]


def trace(module, scan_in, scan_out, macro_chains):
    """Follow one chain from its scan_in port to its scan_out port.

    Returns the ordered elements (flop instances, or (partition instance, chain index)), the number of
    scan flops and the parity from scan_in to scan_out."""
    elements = []
    flops = 0
    parity = 0
    net = module.find(scan_in)
    visited = set()
    for _ in range(1_000_000):
        terminals = next_terminals(module, net, macro_chains)
        if not terminals:
            raise ChainError(f"chain {scan_in}: ends at net {net} after {flops} flops, reaching neither a flop "
                             f"nor {scan_out}")
        if len(terminals) > 1:
            names = ", ".join(f"{t[1]}" if t[0] == "port" else f"{t[0].name}.{t[1]}" for t in terminals[:4])
            raise ChainError(f"chain {scan_in}: net {net} after {flops} flops branches to {names}")
        owner, pin, inversion = terminals[0]
        parity ^= inversion
        if owner == "port":
            if pin != scan_out:
                raise ChainError(f"chain {scan_in}: ends at {pin} instead of {scan_out} after {flops} flops")
            return elements, flops, parity
        if owner.name in visited and SCAN_FLOP.match(owner.cell):
            raise ChainError(f"chain {scan_in}: loops back to {owner.name}")
        if SCAN_FLOP.match(owner.cell):
            visited.add(owner.name)
            elements.append(owner)
            flops += 1
            parity ^= 1
            net = module.net_of(owner, "QN")
        else:
            index = int(pin[len("scan_in["):-1])
            length, inner_parity = macro_chains[owner.cell][index]
            elements.append((owner, index))
            flops += length
            parity ^= inner_parity
            net = module.net_of(owner, f"scan_out[{index}]")
    raise ChainError(f"chain {scan_in}: no end found")


def shift_cone(module, macro_keep):
    """Instances that can affect shifting: the fan-in of every scan flop's SI, SE and CLK pin and of the
    scan_out ports. Flop D pins and clock gate enables are left out of the walk, because with scan_en
    at 1 neither reaches a flop or a gated clock, and the nets they leave undriven simulate as X."""
    keep = set()
    pending = [module.find(port) for port in module.ports if port.startswith("scan_out[")]
    for inst in module.scan_flops():
        pending += [module.net_of(inst, pin) for pin in ("SI", "SE", "CLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = module.driver.get(net)
        if source is None or source[0] == "port":
            continue
        inst, pin = source
        if id(inst) in keep:
            continue
        keep.add(id(inst))
        if SCAN_FLOP.match(inst.cell):
            inputs = ["SI", "SE", "CLK"]
        elif CLOCK_GATE.match(inst.cell):
            inputs = ["CLK", "SE"]
        elif inst.cell in macro_keep:
            inputs = [name for name in inst.pins if macro_keep[inst.cell](name)]
        else:
            inputs = [name for name in inst.pins if not module.is_output(inst, name)]
        for name in inputs:
            if name in inst.pins:
                pending.append(module.net_of(inst, name))
    return keep


def write_pruned(module, keep, target):
    """The netlist text with every instance outside keep removed."""
    pieces = []
    position = 0
    removed = 0
    for inst in module.instances:
        if id(inst) in keep:
            continue
        start, end = inst.span
        pieces.append(module.text[position:start])
        position = end
        removed += 1
    pieces.append(module.text[position:])
    Path(target).write_text("".join(pieces))
    return removed
