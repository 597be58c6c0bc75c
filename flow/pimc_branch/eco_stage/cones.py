#!/usr/bin/env python3
"""Fan-in cones of two flat netlists, register by register."""
import argparse
import collections
import fnmatch
import gzip
import json
import pathlib
import re
import subprocess
import sys

SCAN_PORTS = ["scan_in*", "scan_out*"]
SCAN_PINS = {"SE", "SI"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False

    @property
    def inputs(self):
        return sorted(pin for pin, way in self.pins.items() if way == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, way in self.pins.items() if way == "output")

    @property
    def combinational(self):
        return not self.sequential and all(self.functions.get(pin) for pin in self.outputs)


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        stack = []
        cell = pin = None
        depth = 0
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                name = name.split(",")[0].strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell.pins.clear()
                    cell.functions.clear()
                elif group in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                    pin = name
                    depth = len(stack)
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                continue
            if close:
                if stack:
                    if pin is not None and len(stack) == depth:
                        pin = None
                    if stack.pop() == "cell":
                        cell = None
                continue
            value = value.strip().strip('"')
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif pin is not None and key == "direction":
                cell.pins[pin] = value
            elif pin is not None and key == "function":
                cell.functions[pin] = value
            elif pin is not None and key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clocks.add(pin)
            elif key == "clocked_on":
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
    return cells


# boolean functions of the liberty: evaluated on truth-table masks, or written as Verilog

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = either()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cones: cannot read the function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~evaluate(tree[1], values, mask)
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


class Function:
    """Truth table of one output over the cell's inputs in name order, and its symmetric input groups."""

    def __init__(self, cell, pin):
        self.inputs = cell.inputs
        self.tree = parse_function(cell.functions[pin])
        count = len(self.inputs)
        rows = 1 << count
        mask = (1 << rows) - 1
        values = {}
        for index, name in enumerate(self.inputs):
            values[name] = sum(1 << row for row in range(rows) if (row >> index) & 1)
        self.table = evaluate(self.tree, values, mask)
        self.identity = count == 1 and self.table == 0b10
        self.inverter = count == 1 and self.table == 0b01
        self.groups = self._symmetric(values, mask)

    def _symmetric(self, values, mask):
        parent = list(range(len(self.inputs)))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(len(self.inputs)):
            for second in range(first + 1, len(self.inputs)):
                if root(first) == root(second):
                    continue
                swapped = dict(values)
                swapped[self.inputs[first]], swapped[self.inputs[second]] = values[self.inputs[second]], values[self.inputs[first]]
                if evaluate(self.tree, swapped, mask) == self.table:
                    parent[root(second)] = root(first)
        groups = collections.defaultdict(list)
        for index in range(len(self.inputs)):
            groups[root(index)].append(index)
        return [tuple(group) for group in groups.values()]


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(self.cells[master], pin)
        return self.functions[key]


# flat gate-level Verilog as OpenROAD and Yosys write it

VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.masters = {}
        aliases = {}
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = []
        # an escaped name keeps its brackets escaped in the database, a bus bit does not
        for escaped, word, constant, number, mark in VERILOG_TOKEN.findall(text):
            if escaped:
                tokens.append(escaped.replace("[", "\\[").replace("]", "\\]"))
            else:
                tokens.append(word or constant or number or mark)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                self._ports(head, statement[1:])
            elif head == "assign":
                left, right = self._names(statement[1:statement.index("=")]), self._names(statement[statement.index("=") + 1:])
                for one, other in zip(left, right):
                    aliases[one] = other
            else:
                self._instance(statement)
        self._resolve(aliases)

    def _ports(self, way, tokens):
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            for name in tokens[5:]:
                if name != ",":
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = way
        else:
            for name in tokens:
                if name != ",":
                    self.ports[name] = way

    @staticmethod
    def _names(tokens):
        names = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                names.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            else:
                names.append(token)
                index += 1
        return names

    def _instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self._names(tokens[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif len(nets) > 1:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                index = end + 1
            else:
                index += 1
        self.insts[name] = pins
        self.masters[name] = master

    def _resolve(self, aliases):
        def final(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.port_nets = {port: final(port) for port in self.ports}
        for pins in self.insts.values():
            for pin, net in pins.items():
                pins[pin] = final(net)


class Graph:
    """Drivers and loads of one netlist under the library."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, way in netlist.ports.items():
            net = netlist.port_nets[port]
            if way == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in netlist.insts.items():
            cell = library.cells.get(netlist.masters[inst])
            if cell is None:
                continue
            for pin, net in pins.items():
                way = cell.pins.get(pin) or cell.pins.get(re.sub(r"\[\d+\]$", "", pin))
                if way == "output":
                    self.driver[net] = (inst, pin)
                elif way == "input":
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.library.cells.get(self.netlist.masters[inst])

    def sequential(self, inst):
        cell = self.cell(inst)
        return cell is not None and not cell.combinational and cell.pins

    def endpoints(self):
        """(inst, pin) of every register, clock gate and macro input, and ('port', name) of every output."""
        found = {}
        for inst, pins in self.netlist.insts.items():
            cell = self.cell(inst)
            if cell is None or cell.combinational:
                continue
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if (cell.pins.get(pin) or cell.pins.get(base)) != "input" or base in cell.clocks:
                    continue
                if base in SCAN_PINS and cell.name.startswith("SDF"):
                    continue
                found[(inst, pin)] = net
        for port, way in self.netlist.ports.items():
            if way == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in SCAN_PORTS):
                found[("port", port)] = self.netlist.port_nets[port]
        return found

    def clock_root(self, inst):
        cell = self.cell(inst)
        pins = self.netlist.insts[inst]
        for pin in sorted(cell.clocks):
            net = pins.get(pin)
            for _ in range(256):
                source = self.driver.get(net)
                if source is None:
                    return None
                if source[0] == "port":
                    return source
                driver = self.cell(source[0])
                if driver is None or not driver.combinational or len(driver.inputs) != 1:
                    return source
                net = self.netlist.insts[source[0]].get(driver.inputs[0])
        return None


class Structure:
    """Hash-consed cone structure shared by several netlists: equal numbers mean equal cones, with
    buffers, inverter pairs, drive strengths, threshold flavours and swaps of like pins set aside."""

    def __init__(self):
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = self.table[key] = len(self.table)
        return number

    def invert(self, child):
        if child in self.inverted:
            return self.inverted[child]
        number = self.intern(("not", child))
        self.inverted[number] = child
        return number

    def cones(self, graph):
        """Number of every net's cone in one netlist."""
        numbers = {}
        library = graph.library
        nets = list(graph.driver)
        for start in nets:
            if start in numbers:
                continue
            stack = [start]
            open_nets = set()
            while stack:
                net = stack[-1]
                if net in numbers:
                    stack.pop()
                    continue
                source = graph.driver.get(net)
                if source is None:
                    numbers[net] = self.intern(("undriven",))
                    stack.pop()
                    continue
                inst, pin = source
                if inst == "port":
                    numbers[net] = self.intern(("in", pin))
                    stack.pop()
                    continue
                cell = graph.cell(inst)
                if not cell.combinational:
                    numbers[net] = self.intern(("q", inst, pin))
                    stack.pop()
                    continue
                pins = graph.netlist.insts[inst]
                waiting = [pins.get(name) for name in cell.inputs if pins.get(name) is not None and pins.get(name) not in numbers]
                if waiting and net not in open_nets:
                    open_nets.add(net)
                    stack.extend(waiting)
                    continue
                if waiting:
                    numbers[net] = self.intern(("loop", inst))
                    stack.pop()
                    continue
                function = library.function(cell.name, pin)
                children = [numbers[pins[name]] if pins.get(name) is not None else self.intern(("open",)) for name in function.inputs]
                if function.identity:
                    numbers[net] = children[0]
                elif function.inverter:
                    numbers[net] = self.invert(children[0])
                else:
                    for group in function.groups:
                        ordered = sorted(children[index] for index in group)
                        for index, value in zip(group, ordered):
                            children[index] = value
                    numbers[net] = self.intern(("f", len(function.inputs), function.table, tuple(children)))
                stack.pop()
        return numbers


# equivalence of cones that differ in structure, by Yosys

def write_cones(path, sides, endpoints, library):
    """Two modules of the same ports, gold and gate, each the cones of the endpoints in one netlist."""
    sources = {}
    bodies = {}
    for side, (graph, nets) in sides.items():
        lines = []
        names = {}
        count = 0

        def name_of(net):
            nonlocal count
            if net not in names:
                count += 1
                names[net] = f"{side}_{count}"
            return names[net]

        done = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            source = graph.driver.get(net)
            if source is None:
                lines.append(f"  assign {name_of(net)} = 1'b0;")
                continue
            inst, pin = source
            cell = graph.cell(inst) if inst != "port" else None
            if cell is None or not cell.combinational:
                key = f"in_{inst}" if inst == "port" else f"q_{inst}/{pin}"
                sources.setdefault(key, f"s_{len(sources)}")
                lines.append(f"  assign {name_of(net)} = {sources[key]};")
                continue
            pins = graph.netlist.insts[inst]
            function = library.function(cell.name, pin)
            inputs = {}
            for name in function.inputs:
                child = pins.get(name)
                if child is None:
                    inputs[name] = "1'b0"
                else:
                    inputs[name] = name_of(child)
                    stack.append(child)
            lines.append(f"  assign {name_of(net)} = {verilog_expression(function.tree, inputs)};")
        outputs = []
        for index, net in enumerate(nets):
            outputs.append(f"  assign e_{index} = {name_of(net)};" if net is not None else f"  assign e_{index} = 1'b0;")
        wires = "".join(f"  wire {name};\n" for name in names.values())
        bodies[side] = wires + "\n".join(lines + outputs)
    ports = ", ".join(list(sources.values()) + [f"e_{index}" for index in range(len(endpoints))])
    declarations = "".join(f"  input {name};\n" for name in sources.values())
    declarations += "".join(f"  output e_{index};\n" for index in range(len(endpoints)))
    text = ""
    for side in sides:
        text += f"module {side} ({ports});\n{declarations}{bodies[side]}\nendmodule\n\n"
    pathlib.Path(path).write_text(text)


def prove(folder, label, sides, endpoints, library, timeout):
    """Endpoints whose cones Yosys proves equal; the rest are taken as changed."""
    proved = set()
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    batch = 256
    for start in range(0, len(endpoints), batch):
        part = endpoints[start:start + batch]
        stem = folder / f"{label}_{start // batch}"
        write_cones(stem.with_suffix(".v"), {side: (graph, [nets[point] for point in part]) for side, (graph, nets) in sides.items()}, part, library)
        script = (f"read_verilog {stem.with_suffix('.v')}\nproc\nopt_clean\n"
                  "equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
        stem.with_suffix(".ys").write_text(script)
        try:
            run = subprocess.run(["yosys", "-q", "-p", f"script {stem.with_suffix('.ys')}", "-l", str(stem.with_suffix(".log"))],
                                 capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            continue
        log = stem.with_suffix(".log").read_text()
        unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?\\e_(\d+)_gold", log))
        total = re.search(r"Found a total of (\d+) unproven", log)
        if run.returncode != 0 or "Found" not in log or total and int(total.group(1)) != len(unproven):
            continue
        proved.update(point for index, point in enumerate(part) if index not in unproven)
    return proved


def compare(frozen, new, library, structure, folder, label, timeout):
    old_numbers = structure.cones(frozen)
    new_numbers = structure.cones(new)
    old_points = frozen.endpoints()
    new_points = new.endpoints()
    same, differ, added = [], [], []
    for point, net in new_points.items():
        if point not in old_points:
            added.append(point)
            continue
        old_net = old_points[point]
        old_value = old_numbers.get(old_net) if old_net is not None else None
        new_value = new_numbers.get(net) if net is not None else None
        (same if old_value == new_value else differ).append(point)
    removed = [point for point in old_points if point not in new_points]
    proved = set()
    if differ:
        proved = prove(folder, label, {"gold": (frozen, old_points), "gate": (new, new_points)}, differ, library, timeout)
    changed = sorted(point for point in differ if point not in proved)
    clocks = []
    for inst in {point[0] for point in new_points if point[0] != "port"}:
        if inst in frozen.netlist.insts and new.cell(inst).clocks:
            old_root, new_root = frozen.clock_root(inst), new.clock_root(inst)
            if old_root != new_root and not (old_root and new_root and old_root[0] == "port" and new_root == old_root):
                clocks.append((inst, old_root, new_root))
    return {"same": len(same), "proved": sorted(proved), "changed": changed, "added": sorted(added),
            "removed": sorted(removed), "old_numbers": old_numbers, "new_numbers": new_numbers,
            "new_points": new_points, "clocks": clocks}


# the ECO: each changed cone copied from the new netlist, reusing the frozen nets of equal cones

def tcl_list(items):
    def word(item):
        if isinstance(item, (list, tuple)):
            return "{" + tcl_list(item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$;\"{}\\]", text) or not text else text
    return " ".join(word(item) for item in items)


class Plan:
    def __init__(self, frozen, new, result, library):
        self.frozen = frozen
        self.new = new
        self.library = library
        self.old_numbers = result["old_numbers"]
        self.new_numbers = result["new_numbers"]
        self.count = 0
        self.insts = []
        self.flops = []
        self.rewires = []
        self.made = {}
        self.flop_nets = {}
        self.representative = {}
        rank = {}
        for net, number in self.old_numbers.items():
            source = frozen.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                score = 2
            else:
                cell = frozen.cell(source[0])
                function = library.function(cell.name, source[1]) if cell.combinational else None
                score = 1 if function is not None and (function.identity or function.inverter) else 0
            key = (score, len(net), net)
            if number not in rank or key < rank[number]:
                rank[number] = key
                self.representative[number] = net

    def name(self, reference, kind):
        self.count += 1
        prefix = reference.rsplit("/", 1)[0] + "/" if "/" in reference else ""
        return f"{prefix}eco_{kind}{self.count}"

    def realize(self, net):
        """The net of the ECO'd database that carries the new netlist's net."""
        if net in self.made:
            return self.made[net]
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit(f"cones: net {net} of the new netlist has no driver")
        inst, pin = source
        tie = inst != "port" and self.new.cell(inst).combinational and not self.new.cell(inst).inputs
        number = self.new_numbers.get(net)
        if number in self.representative and not tie:
            self.made[net] = self.representative[number]
            return self.made[net]
        if inst == "port":
            raise SystemExit(f"cones: port {pin} has no net in the frozen netlist")
        cell = self.new.cell(inst)
        if not cell.combinational:
            if inst in self.frozen.netlist.insts:
                old_net = self.frozen.netlist.insts[inst].get(pin)
                if old_net is None:
                    raise SystemExit(f"cones: {inst}/{pin} drives no net in the frozen netlist")
                self.made[net] = old_net
                return old_net
            if inst not in self.flop_nets:
                self.add_flop(inst)
            self.made[net] = self.flop_nets[inst][pin]
            return self.made[net]
        if len(cell.inputs) == 1 and self.library.function(cell.name, pin).identity:
            self.made[net] = self.realize(self.new.netlist.insts[inst][cell.inputs[0]])
            return self.made[net]
        eco = self.name(inst, "")
        outputs = {}
        for out_pin in cell.outputs:
            out_net = self.new.netlist.insts[inst].get(out_pin)
            if out_net is not None:
                outputs[out_pin] = f"{eco}_{out_pin.lower()}"
                self.made[out_net] = outputs[out_pin]
        connections = dict(outputs)
        for in_pin in cell.inputs:
            child = self.new.netlist.insts[inst].get(in_pin)
            if child is not None:
                connections[in_pin] = self.realize(child)
        self.insts.append((eco, self.new.netlist.masters[inst], inst, connections))
        return self.made[net]

    def add_flop(self, inst):
        cell = self.new.cell(inst)
        if not re.match(r"DFFHQNx\d_ASAP7_75t_[RL]$", cell.name):
            raise SystemExit(f"cones: new {cell.name} {inst}: only new flip-flops are supported")
        prefix = inst.rsplit("/", 1)[0] + "/" if "/" in inst else ""
        self.flop_nets[inst] = {pin: f"{prefix}eco_q{len(self.flops) + 1}_{pin.lower()}"
                                for pin in cell.outputs if self.new.netlist.insts[inst].get(pin) is not None}
        self.flops.append(inst)
        self.waiting.append(inst)

    def add_gate(self, inst):
        cell = self.new.cell(inst)
        if not re.match(r"ICGx\d+\w*_ASAP7_75t_[RL]$", cell.name):
            raise SystemExit(f"cones: new {cell.name} {inst} clocks registers: only new clock gates are supported")
        pins = self.new.netlist.insts[inst]
        prefix = inst.rsplit("/", 1)[0] + "/" if "/" in inst else ""
        connections = {pin: self.realize(pins[pin]) for pin in cell.inputs if pin not in cell.clocks and pins.get(pin)}
        connections["GCLK"] = f"{prefix}eco_gclk{len(self.gates) + 1}"
        root = self.new.clock_root(inst)
        if root is None or root[0] != "port":
            raise SystemExit(f"cones: new clock gate {inst} is not clocked from a port")
        self.gates[inst] = (inst, cell.name, connections, "port", root[1])

    def build(self, result):
        self.waiting = []
        self.gates = {}
        for point in result["changed"]:
            net = result["new_points"][point]
            target = self.realize(net) if net is not None else None
            self.rewires.append((point[0], point[1], target))

        # new registers, and the new clock gates that clock them, until no new cone is left
        flops = []
        while self.waiting:
            inst = self.waiting.pop()
            pins = self.new.netlist.insts[inst]
            root = self.new.clock_root(inst)
            if root is None:
                raise SystemExit(f"cones: new register {inst} has no clock")
            if root[0] == "port":
                kind, name = "port", root[1]
            elif root[0] in self.frozen.netlist.insts:
                kind, name = "inst", root[0]
            else:
                if root[0] not in self.gates:
                    self.add_gate(root[0])
                kind, name = "gate", root[0]
            flops.append((inst, re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", self.new.cell(inst).name),
                          {"D": self.realize(pins["D"]), **self.flop_nets[inst]}, kind, name))
        self.flop_list = sorted(flops)
        self.gate_list = sorted(self.gates.values())
        self.unused = sorted({point[0] for point in result["added"]
                              if point[0] != "port" and point[0] not in self.flop_nets and point[0] not in self.gates})


def anchors(plan):
    """Neighbours of each new cell for its first place: the cells on its nets in the frozen netlist."""
    users = collections.defaultdict(set)
    for eco, _, _, connections in plan.insts:
        for net in connections.values():
            users[net].add(eco)
    for inst, pin, net in plan.rewires:
        if net is not None and inst != "port":
            users[net].add(inst)
    for inst, _, connections, _, _ in plan.flop_list + plan.gate_list:
        for net in connections.values():
            users[net].add(inst)
    for inst, _, _, kind, root in plan.flop_list:
        if kind == "gate":
            users[plan.gates[root][2]["GCLK"]].add(inst)
    neighbours = {}
    for eco, _, _, connections in plan.insts:
        found = set()
        for net in connections.values():
            found.update(users[net])
            source = plan.frozen.driver.get(net)
            if source is not None and source[0] != "port":
                found.add(source[0])
            for load in plan.frozen.loads.get(net, []):
                if load[0] != "port":
                    found.add(load[0])
        found.discard(eco)
        neighbours[eco] = sorted(found)
    for inst, _, connections, _, _ in plan.flop_list + plan.gate_list:
        found = set()
        for net in connections.values():
            found.update(users[net])
        found.discard(inst)
        neighbours[inst] = sorted(found)
    return neighbours


def write_plan(path, plan, removed):
    neighbours = anchors(plan)
    lines = ["set eco_removed {" + tcl_list(removed) + "}"]
    lines.append("set eco_cells {")
    for eco, master, origin, connections in plan.insts:
        lines.append("  " + tcl_list([[eco, master, origin, [item for pair in sorted(connections.items()) for item in pair]]]))
    lines.append("}")
    lines.append("set eco_flops {")
    for inst, master, connections, kind, root in plan.flop_list:
        lines.append("  " + tcl_list([[inst, master, [item for pair in sorted(connections.items()) for item in pair], kind, root]]))
    lines.append("}")
    lines.append("set eco_gates {")
    for inst, master, connections, kind, root in plan.gate_list:
        lines.append("  " + tcl_list([[inst, master, [item for pair in sorted(connections.items()) for item in pair], kind, root]]))
    lines.append("}")
    lines.append("set eco_rewires {")
    for inst, pin, net in plan.rewires:
        lines.append("  " + tcl_list([[inst, pin, net if net is not None else ""]]))
    lines.append("}")
    lines.append("set eco_neighbours {")
    for name, found in neighbours.items():
        lines.append("  " + tcl_list([[name, found]]))
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def point_name(point):
    return point[1] if point[0] == "port" else f"{point[0]}/{point[1]}"


def load(arguments):
    cells = read_liberty(arguments.liberty)
    library = Library(cells)
    structure = Structure()
    return library, structure


def plan_command(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    library, structure = load(arguments)
    frozen = Graph(Netlist(arguments.frozen), library)
    new = Graph(Netlist(arguments.new), library)
    missing = sorted({frozen.netlist.masters[inst] for inst in frozen.netlist.insts} - set(library.cells))
    lost = sorted(inst for inst in frozen.netlist.insts if frozen.sequential(inst) and inst not in new.netlist.insts)
    limit = arguments.max_removed
    if len(lost) > limit:
        raise SystemExit(f"cones: {len(lost)} registers of the frozen netlist are missing from the new one "
                         f"(at most {limit}): are both synthesised with the same settings? first: {lost[:5]}")
    others = [inst for inst in lost if not frozen.netlist.masters[inst].startswith("SDF")]
    if others:
        raise SystemExit(f"cones: only flip-flops may leave the design, not {others[:5]}")
    result = compare(frozen, new, library, structure, out / "equiv", "plan", arguments.timeout)
    if result["clocks"]:
        raise SystemExit(f"cones: registers changed clock: {result['clocks'][:5]}")
    plan = Plan(frozen, new, result, library)
    plan.build(result)
    if plan.unused:
        raise SystemExit(f"cones: new cells that no changed cone reaches: {plan.unused[:5]}")
    write_plan(out / "eco_plan.tcl", plan, lost)
    report = {
        "endpoints_same": result["same"],
        "endpoints_proved": [point_name(point) for point in result["proved"]],
        "endpoints_changed": [point_name(point) for point in result["changed"]],
        "registers_added": [inst for inst, *_ in plan.flop_list],
        "clock_gates_added": [inst for inst, *_ in plan.gate_list],
        "registers_removed": lost,
        "registers_unused": plan.unused,
        "cells_added": len(plan.insts),
        "cells_added_by_master": dict(collections.Counter(master for _, master, _, _ in plan.insts)),
        "masters_without_liberty": missing,
    }
    (out / "eco_cones.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"cones: {result['same']} endpoints equal in structure, {len(result['proved'])} proved equal, "
          f"{len(result['changed'])} changed; {len(plan.flop_list)} registers and {len(plan.gate_list)} clock gates added, "
          f"{len(lost)} registers removed; {len(plan.insts)} cells to copy")
    return 0


def prove_command(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    library, structure = load(arguments)
    layout = Graph(Netlist(arguments.layout), library)
    new = Graph(Netlist(arguments.new), library)
    result = compare(layout, new, library, structure, out / "equiv", "prove", arguments.timeout)
    removed = [point for point in result["removed"] if point[0] != "port"]
    changed = result["changed"]
    report = {
        "endpoints_same": result["same"],
        "endpoints_proved": [point_name(point) for point in result["proved"]],
        "endpoints_differ": [point_name(point) for point in changed],
        "endpoints_missing": [point_name(point) for point in result["added"]],
        "endpoints_extra": [point_name(point) for point in removed],
        "clocks_differ": [list(map(str, item)) for item in result["clocks"]],
    }
    if arguments.focus:
        focus = json.loads(pathlib.Path(arguments.focus).read_text())
        names = set(focus["endpoints_changed"]) | {f"{inst}/D" for inst in focus["registers_added"]}
        points = [point for point in result["new_points"] if point_name(point) in names]
        report["focus"] = len(points)
        report["focus_proved"] = len(prove(out / "equiv", "focus", {"gold": (layout, layout.endpoints()), "gate": (new, result["new_points"])},
                                           [point for point in points if point in layout.endpoints()], library, arguments.timeout))
    (out / "eco_prove.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"cones: {result['same']} endpoints equal in structure, {len(result['proved'])} proved equal, "
          f"{len(changed)} differ, {len(result['added'])} missing, {len(removed)} extra, {len(result['clocks'])} clocks differ")
    if arguments.focus:
        print(f"cones: changed cones of the ECO proved equal by Yosys: {report['focus_proved']} of {report['focus']}")
    failed = changed or result["added"] or removed or result["clocks"]
    if arguments.focus and report["focus_proved"] != report["focus"]:
        failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--frozen", required=True)
    plan.add_argument("--new", required=True)
    plan.add_argument("--max-removed", type=int, default=64)
    check = commands.add_parser("prove")
    check.add_argument("--layout", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--focus")
    for command in (plan, check):
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)
    return plan_command(arguments) if arguments.command == "plan" else prove_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
