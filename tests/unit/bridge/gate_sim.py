"""Bit-parallel two-state simulation of a yosys gate netlist: bit l of every net value is lane l."""

import json
import re
import shutil
import subprocess
from pathlib import Path


class NetlistError(Exception):
    pass


ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

# opt_merge is left out, because it would fold two flops with the same D and clock into one, and the fault
# model resolves every storage bit on its own
SYNTH_SCRIPT = """\
{read}
hierarchy -check -top {top}
proc
flatten
opt_clean
write_json {before}
opt_expr
opt_dff -nodffe -nosdff
opt_muxtree
opt_reduce
opt_expr
opt_clean
dffunmap
techmap
opt_expr -mux_undef -mux_bool -fine
opt_clean
write_json {after}
"""

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "{A} ^ M",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "({A} & {B}) ^ M",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "({A} | {B}) ^ M",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "{A} ^ {B} ^ M",
    "$_ANDNOT_": "{A} & ({B} ^ M)",
    "$_ORNOT_": "{A} | ({B} ^ M)",
    "$_MUX_": "({A} & ({S} ^ M)) | ({B} & {S})",
    "$_NMUX_": "(({A} & ({S} ^ M)) | ({B} & {S})) ^ M",
    "$_AOI3_": "(({A} & {B}) | {C}) ^ M",
    "$_OAI3_": "(({A} | {B}) & {C}) ^ M",
    "$_AOI4_": "(({A} & {B}) | ({C} & {D})) ^ M",
    "$_OAI4_": "(({A} | {B}) & ({C} | {D})) ^ M",
}

FLOP = re.compile(r"^\$_DFF_([PN])_$")
FLOP_RESET = re.compile(r"^\$_DFF_([PN])([PN])([01])_$")
FLOP_LOAD = re.compile(r"^\$_ALDFF_([PN])([PN])_$")
LATCH = re.compile(r"^\$_DLATCH_([PN])_$")
LATCH_RESET = re.compile(r"^\$_DLATCH_([PN])([PN])([01])_$")
STORAGE_RTL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
               "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


def synthesize(sources, top, folder, log):
    """Run yosys on the sources and return the path of the mapped JSON and of the one before mapping."""
    if shutil.which("yosys") is None:
        raise NetlistError("yosys is not on PATH")
    for source in sources:
        if not Path(source).is_file():
            raise NetlistError(f"missing source {source}")
    folder.mkdir(parents=True, exist_ok=True)
    before = folder / "proc.json"
    after = folder / "gates.json"
    for stale in (before, after):
        if stale.exists():
            stale.unlink()
    read = "read_slang " + " ".join(str(s) for s in sources)
    script = folder / "synth.ys"
    script.write_text(SYNTH_SCRIPT.format(read=read, top=top, before=before, after=after))
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not after.is_file():
        raise NetlistError(f"yosys failed on {top}, see {log}")
    return before, after


def storage_bits(path, top):
    module = json.loads(Path(path).read_text())["modules"][top]
    count = 0
    for cell in module["cells"].values():
        if cell["type"] in STORAGE_RTL:
            count += len(cell["connections"]["Q"])
        elif cell["type"].startswith("$") and "Q" in cell["connections"]:
            raise NetlistError(f"storage cell type {cell['type']} not expected before mapping")
    return count


class Element:
    """One storage bit: a flop (clock pin C) or a latch (enable pin E)."""

    def __init__(self, kind, name, cell, pins, polarity, asynchronous=None):
        self.kind = kind
        self.name = name
        self.cell = cell
        self.pins = pins
        self.polarity = polarity
        self.asynchronous = asynchronous
        self.domain = None


class Netlist:
    def __init__(self, path, top):
        module = json.loads(Path(path).read_text())["modules"][top]
        self.index = {"0": 0, "1": 1}
        self.size = 2
        self.ports = {}
        self.inputs = set()
        self.names = {}
        self.driver = {}

        for name, port in module["ports"].items():
            bits = [self.net(b) for b in port["bits"]]
            self.ports[name] = bits
            if port["direction"] == "input":
                for bit in bits:
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", name)
            elif port["direction"] != "output":
                raise NetlistError(f"port {name} is {port['direction']}")

        for name, entry in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0),
                                                                                 len(item[0]))):
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                net = self.net(bit)
                if net not in self.names:
                    label = name if len(entry["bits"]) == 1 else f"{name}[{position + entry.get('offset', 0)}]"
                    self.names[net] = label

        self.gates = []
        self.elements = []
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1:
                    raise NetlistError(f"cell {cell_name} ({kind}) pin {pin} is {len(bits)} bits wide")
                if bits[0] in ("x", "z"):
                    raise NetlistError(f"cell {cell_name} ({kind}) pin {pin} is tied to {bits[0]}")
                pins[pin] = self.net(bits[0])
            output = "Y" if kind in GATES else "Q"
            if output not in pins:
                raise NetlistError(f"unsupported cell type {kind} ({cell_name})")
            if pins[output] in self.driver:
                raise NetlistError(f"net {self.label(pins[output])} has two drivers")
            self.driver[pins[output]] = ("cell", len(self.gates) if kind in GATES else None)

            if kind in GATES:
                self.gates.append((kind, pins))
                continue
            if FLOP.match(kind):
                element = Element("flop", None, cell_name, pins, FLOP.match(kind).group(1))
            elif FLOP_RESET.match(kind):
                clock, reset, value = FLOP_RESET.match(kind).groups()
                element = Element("flop", None, cell_name, pins, clock, ("R", reset, int(value)))
            elif FLOP_LOAD.match(kind):
                clock, load = FLOP_LOAD.match(kind).groups()
                element = Element("flop", None, cell_name, pins, clock, ("L", load, "AD"))
            elif LATCH.match(kind):
                element = Element("latch", None, cell_name, pins, LATCH.match(kind).group(1))
            elif LATCH_RESET.match(kind):
                enable, reset, value = LATCH_RESET.match(kind).groups()
                element = Element("latch", None, cell_name, pins, enable, ("R", reset, int(value)))
            else:
                raise NetlistError(f"unsupported cell type {kind} ({cell_name})")
            element.name = self.label(pins["Q"])
            self.driver[pins["Q"]] = ("element", len(self.elements))
            self.elements.append(element)

        for kind, pins in self.gates:
            for pin, net in pins.items():
                if pin != "Y" and net > 1 and net not in self.driver:
                    raise NetlistError(f"net {self.label(net)} has no driver")
        for element in self.elements:
            for pin, net in element.pins.items():
                if pin != "Q" and net > 1 and net not in self.driver:
                    raise NetlistError(f"net {self.label(net)} at {element.name} has no driver")

        self.order = self.sort_gates()

    def net(self, bit):
        key = bit if isinstance(bit, str) else int(bit)
        if key not in self.index:
            self.index[key] = self.size
            self.size += 1
        return self.index[key]

    def label(self, net):
        return self.names.get(net, f"net{net}")

    def sort_gates(self):
        gate_of = {}
        for position, (kind, pins) in enumerate(self.gates):
            gate_of[pins["Y"]] = position
        state = {}
        order = []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, iter(self.inputs_of(start)))]
            state[start] = "open"
            while stack:
                gate, pending = stack[-1]
                advanced = False
                for net in pending:
                    upstream = gate_of.get(net)
                    if upstream is None:
                        continue
                    if state.get(upstream) == "open":
                        raise NetlistError(f"combinational loop through {self.label(net)}")
                    if upstream not in state:
                        state[upstream] = "open"
                        stack.append((upstream, iter(self.inputs_of(upstream))))
                        advanced = True
                        break
                if not advanced:
                    state[gate] = "done"
                    order.append(gate)
                    stack.pop()
        return order

    def inputs_of(self, gate):
        return [net for pin, net in self.gates[gate][1].items() if pin != "Y"]

    def fan_in(self, net):
        """Ports and storage bits that reach net through gates only."""
        ports = set()
        elements = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current <= 1:
                continue
            seen.add(current)
            kind, where = self.driver[current]
            if kind == "port":
                ports.add(where)
            elif kind == "element":
                elements.add(where)
            else:
                stack.extend(self.inputs_of(where))
        return ports, elements


class Simulator:
    """Holds one value per net, each an int whose bit l is the value in lane l."""

    def __init__(self, netlist, ties=()):
        self.netlist = netlist
        self.lanes = 1
        self.mask = 1
        self.values = [0] * netlist.size
        self.values[1] = 1
        self.ties = list(ties)
        self.flops = [e for e in netlist.elements if e.kind == "flop"]
        self.held = [e for e in netlist.elements if e.kind == "latch" or e.asynchronous]
        groups = {}
        for position, flop in enumerate(self.flops):
            groups.setdefault((flop.pins["C"], flop.polarity), []).append((position, flop.pins["D"], flop.pins["Q"]))
        self.clock_groups = [(clock, polarity, members) for (clock, polarity), members in groups.items()]
        cache = netlist.__dict__.setdefault("compiled", {})
        key = tuple(self.ties)
        if key not in cache:
            cache[key] = self.compile()
        self.comb = cache[key]

    def compile(self):
        netlist = self.netlist
        lines = ["def comb(v, M):"]
        for dst, src in self.ties:
            lines.append(f"    v[{dst}] = v[{src}]")
        computed = set()
        loaded = set()
        body = []
        for position in netlist.order:
            kind, pins = netlist.gates[position]
            operands = {}
            for pin, net in pins.items():
                if pin == "Y":
                    continue
                if net not in computed and net not in loaded:
                    loaded.add(net)
                    lines.append(f"    n{net} = v[{net}]")
                operands[pin] = f"n{net}"
            body.append(f"    n{pins['Y']} = " + GATES[kind].format(**operands))
            computed.add(pins["Y"])
        lines += body
        for net in sorted(computed):
            lines.append(f"    v[{net}] = n{net}")
        if len(lines) == 1:
            lines.append("    pass")
        scope = {}
        exec(compile("\n".join(lines), "<netlist>", "exec"), scope)
        return scope["comb"]

    def widen(self, lanes):
        """Copy the value of lane 0 into every one of lanes lanes."""
        mask = (1 << lanes) - 1
        self.values = [mask if value & 1 else 0 for value in self.values]
        self.lanes = lanes
        self.mask = mask

    def active(self, level, polarity):
        return level if polarity == "P" else level ^ self.mask

    def settle(self):
        values = self.values
        mask = self.mask
        for _ in range(16):
            self.comb(values, mask)
            changed = False
            for element in self.held:
                pins = element.pins
                old = values[pins["Q"]]
                new = old
                if element.kind == "latch":
                    open_lanes = self.active(values[pins["E"]], element.polarity)
                    new = (new & (open_lanes ^ mask)) | (values[pins["D"]] & open_lanes)
                if element.asynchronous:
                    pin, polarity, value = element.asynchronous
                    forced = self.active(values[pins[pin]], polarity)
                    source = values[pins["AD"]] if value == "AD" else (mask if value else 0)
                    new = (new & (forced ^ mask)) | (source & forced)
                if new != old:
                    values[pins["Q"]] = new
                    changed = True
            for dst, src in self.ties:
                changed |= values[dst] != values[src]
            if not changed:
                return
        raise NetlistError("netlist does not settle (latch or tie loop)")

    def sample_d(self):
        return [self.values[f.pins["D"]] for f in self.flops]

    def sample_clocks(self):
        return [self.values[f.pins["C"]] for f in self.flops]

    def step(self, changes, d_before=None, after_edge=None):
        """Apply input changes at one instant, clock every flop whose clock net moves to its active level,
        then call after_edge, whose input changes settle together with the new flop values. d_before can
        give each flop the D value it takes at this instant."""
        values = self.values
        mask = self.mask
        before = values[:]
        for net, value in changes:
            values[net] = value
        self.settle()
        overrides = d_before
        for _ in range(16):
            edges = []
            for clock, polarity, members in self.clock_groups:
                if polarity == "P":
                    edge = (before[clock] ^ mask) & values[clock]
                else:
                    edge = before[clock] & (values[clock] ^ mask)
                if edge:
                    edges.append((edge, members))
            if not edges and after_edge is None:
                return
            sampled = values[:]
            for edge, members in edges:
                keep = edge ^ mask
                for position, d, q in members:
                    d_value = overrides[position] if overrides is not None else before[d]
                    values[q] = (values[q] & keep) | (d_value & edge)
            if after_edge is not None:
                after_edge()
                after_edge = None
            self.settle()
            before = sampled
            overrides = None
        raise NetlistError("clock nets keep moving within one instant")

    def set_port(self, name, value):
        """Drive a port with the same value in every lane."""
        mask = self.mask
        for position, net in enumerate(self.netlist.ports[name]):
            self.values[net] = mask if (value >> position) & 1 else 0

    def set_port_lanes(self, name, bit_values):
        for net, value in zip(self.netlist.ports[name], bit_values):
            self.values[net] = value

    def port(self, name):
        """Per-bit lane vectors of a port, bit 0 first."""
        return [self.values[net] for net in self.netlist.ports[name]]

    def bit(self, name):
        return self.values[self.netlist.ports[name][0]]
