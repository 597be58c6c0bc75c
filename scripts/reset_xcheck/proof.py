"""Two-state proof that a flop the four-state simulation leaves unknown takes its RTL reset value."""

import re
import subprocess
from pathlib import Path

import netlist

# register value after a clock edge, by flop cell
# the QN cells store D and drive QN = ~D, and the logic reads the register as ~QN, so its next value is D
NEXT_STATE = [
    (re.compile(r"^DFF[HL]Q"), "D"),
    (re.compile(r"^SDF[HL]"), "SE ? SI : D"),
]
CONDITION = re.compile(r"^[\w\s|&!~()]+$")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
LITERAL = re.compile(r"^(\d+)?'s?([bdh])([0-9a-fA-F_]+)$")
CONSTANT = re.compile(r"^\d*'[bh]([01])$")
BASES = {"b": 2, "d": 10, "h": 16}


class SetupError(Exception):
    pass


class Reset:
    """RTL reset of one flop, with the netlist nets of its condition."""
    __slots__ = ("condition", "nets", "bit")

    def __init__(self, condition, nets, bit):
        self.condition = condition
        self.nets = nets
        self.bit = bit


def reset_bit(value, index):
    """Bit at index of a reset value written as a constant, or None."""
    if value is None:
        return None
    if value in ("'0", "'1"):
        return int(value[1])
    if value.isdigit():
        number, width = int(value), 32
    else:
        match = LITERAL.match(value)
        if not match:
            return None
        width = int(match[1]) if match[1] else 32
        number = int(match[3].replace("_", ""), BASES[match[2]])
    if number == 0:
        return 0
    if number == (1 << width) - 1:
        return 1
    if index is None or index >= width:
        return None
    return (number >> index) & 1


def reset_of(module, flop, entries):
    """Reset of a flop from its register's reset branches, or SetupError when it cannot be told."""
    if len(entries) != 1:
        raise SetupError(f"register has {len(entries)} reset branches")
    condition, value = entries[0]
    bit = reset_bit(value, netlist.bit_index(flop.name))
    if bit is None:
        raise SetupError(f"reset value {value} is not a constant")
    if not CONDITION.match(condition):
        raise SetupError(f"reset condition {condition} is not a plain logic expression")
    nets = {}
    for name in sorted(set(IDENTIFIER.findall(condition))):
        found = None
        for scope in netlist.scopes(flop.name):
            found = module.nets.get(scope + name)
            if found:
                break
        if not found or found[1] != 1:
            raise SetupError(f"reset signal {name} is not a 1-bit net of {module.name}")
        nets[name] = found[0]
    return Reset(condition, nets, bit)


def next_state(cell):
    for pattern, expression in NEXT_STATE:
        if pattern.match(cell):
            return expression
    return None


def drivers(module, cells):
    """Net to the combinational cell that drives it."""
    found = {}
    for inst in module.instances:
        if inst.cell in cells:
            for pin in cells[inst.cell][1]:
                if inst.pins.get(pin):
                    found[inst.pins[pin]] = inst
    return found


def cone(roots, driven):
    """Gates in the fan-in of roots up to flops, ports and submodule outputs, and the nets left free."""
    gates, free, seen, taken = [], set(), set(), set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or CONSTANT.match(net):
            continue
        seen.add(net)
        gate = driven.get(net)
        if gate is None:
            free.add(net)
        elif id(gate) not in taken:
            taken.add(id(gate))
            gates.append(gate)
            stack.extend(net for net in gate.pins.values() if net and net not in seen)
    return gates, free


def miter(index, module_name, flop, reset, driven, cells):
    """Module proof_N whose output ok is 1 when the reset condition is false or the next state is the
    reset value, and the cell names it uses."""
    expression = next_state(flop.cell)
    if expression is None:
        raise SetupError(f"no next-state function for {flop.cell}")
    pins = set(IDENTIFIER.findall(expression))
    if not all(flop.pins.get(pin) for pin in pins):
        raise SetupError(f"{flop.cell} has an open pin among {', '.join(sorted(pins))}")
    gates, free = cone([flop.pins[pin] for pin in sorted(pins)] + sorted(reset.nets.values()), driven)

    names = {}

    def name(net):
        constant = CONSTANT.match(net)
        if constant:
            return f"1'b{constant[1]}"
        return names.setdefault(net, f"n{len(names)}")

    inputs = [name(net) for net in sorted(free)]
    outputs = [name(gate.pins[pin]) for gate in gates for pin in sorted(cells[gate.cell][1]) if gate.pins.get(pin)]
    body = []
    for number, gate in enumerate(gates):
        connections = ", ".join(f".{pin}({name(net)})" for pin, net in gate.pins.items() if net)
        body.append(f"  {gate.cell} g{number} ({connections});")
    state = IDENTIFIER.sub(lambda match: name(flop.pins[match[0]]), expression)
    condition = IDENTIFIER.sub(lambda match: name(reset.nets[match[0]]), reset.condition)

    lines = [f"// {module_name} {flop.name}: {reset.condition} gives {reset.bit}"]
    lines += [f"// {short} {net}" for net, short in names.items()]
    lines += [f"module proof_{index} (ok{''.join(', ' + net for net in inputs)});", "  output ok;"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  wire {', '.join(outputs)};")
    lines += body
    lines.append(f"  assign ok = !({condition}) || (({state}) == 1'b{reset.bit});")
    lines += ["endmodule", ""]
    return "\n".join(lines), {gate.cell for gate in gates}, len(gates)


def prove(targets, cells, work, timeout):
    """Prove every target, given as (module, flop instance, Reset). Return "proved" or the reason it is
    not, and the gate count of the cone, both by (module name, flop name)."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    verdicts, sizes, texts, used = {}, {}, [], set()
    driven = {}
    script = ["read_verilog cells.v proofs.v", "hierarchy -check", "flatten"]
    for index, (module, flop, reset) in enumerate(targets):
        key = (module.name, flop.name)
        if module.name not in driven:
            driven[module.name] = drivers(module, cells)
        try:
            text, names, sizes[key] = miter(index, module.name, flop, reset, driven[module.name], cells)
        except SetupError as error:
            verdicts[key] = str(error)
            continue
        texts.append(text)
        used |= names
        script += [f"log PROOF {index}", f"sat -prove ok 1 -show-inputs -timeout {timeout} proof_{index}"]
    if not texts:
        return verdicts, sizes

    (work / "cells.v").write_text("".join(cells[cell][0] for cell in sorted(used)))
    (work / "proofs.v").write_text("".join(texts))
    (work / "prove.ys").write_text("\n".join(script) + "\n")
    log = work / "prove.log"
    try:
        result = subprocess.run(["yosys", "-s", "prove.ys"], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout * (len(texts) + 1))
        output, ended = result.stdout, f"yosys exited with {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        ended = "yosys timed out"
    log.write_text(output)

    parts = dict(re.findall(r"^PROOF (\d+)\n(.*?)(?=^PROOF \d+\n|\Z)", output, re.S | re.M))
    for index, (module, flop, _) in enumerate(targets):
        key = (module.name, flop.name)
        if key in verdicts:
            continue
        part = parts.get(str(index), "")
        if "no model found: SUCCESS!" in part:
            verdicts[key] = "proved"
        elif "model found: FAIL!" in part:
            verdicts[key] = f"the next state differs from the reset value with the reset asserted, see {log}"
        elif "timeout" in part.lower():
            verdicts[key] = f"proof timed out after {timeout} s"
        else:
            verdicts[key] = f"no proof result, {ended}, see {log}"
    return verdicts, sizes
