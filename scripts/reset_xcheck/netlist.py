"""Instance trees of structural Verilog netlists, and the registers the RTL resets."""

import re
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "module", "endmodule"}
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A name as it must appear in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    """Instances of a netlist module, and its declared nets by plain name as (net as connected, width)."""
    __slots__ = ("name", "instances", "nets")

    def __init__(self, name, instances, nets):
        self.name = name
        self.instances = instances
        self.nets = nets


def net_text(net):
    """A connection as a key, with the spacing of escaped names made uniform."""
    return re.sub(r"\s+", " ", net.strip())


def read_modules(paths):
    """Module name to its Module, over every file given."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
        found = 0
        for match in MODULE.finditer(text):
            name = plain(match[1])
            body = match[2]
            instances = []
            for cell, inst, pins in INSTANCE.findall(body):
                if cell in KEYWORDS:
                    continue
                connections = {pin: net_text(net) for pin, net in CONNECTION.findall(pins)}
                instances.append(Instance(plain(cell), plain(inst), connections))
            nets = {}
            for high, low, net in DECLARATION.findall(body):
                width = abs(int(high) - int(low)) + 1 if high else 1
                nets[plain(net)] = (net, width)
            modules[name] = Module(name, instances, nets)
            found += 1
        if not found:
            raise NetlistError(f"{path}: no module found")
    return modules


def walk(modules, top, prefix=()):
    """Every leaf instance below top as (path tuple, instance, parent module)."""
    if top not in modules:
        raise NetlistError(f"module {top} is not defined")
    for inst in modules[top].instances:
        path = prefix + (inst.name,)
        if inst.cell in modules:
            yield from walk(modules, inst.cell, path)
        else:
            yield path, inst, top


def rtl_module(netlist_module):
    """branch_regs$pimc_branch.u_regs is the uniquified copy of branch_regs."""
    return netlist_module.split("$", 1)[0]


def register_name(flop_name):
    """Base register name of a mapped flop, for example g_tap[0].g_term[1].weight_re[3]$_SDFF_PP0_."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop_name)
    depth = 0
    last = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            last = index + 1
    base = name[last:]
    return base.split("[", 1)[0]


def scopes(flop_name):
    """Generate scopes around a flop, innermost first, for example ("g_tap[0].g_term[1].", "g_tap[0].", "")."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop_name)
    depth = 0
    found = [""]
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            found.append(name[:index + 1])
    return found[::-1]


def bit_index(flop_name):
    """Last index of a mapped flop's name, which is its bit within the register, or None for a scalar."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop_name)
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else None


# rtl side

RESET_CONDITION = re.compile(r"\b(rst|reset|core_reset|fabric_reset)\b")
WORD = re.compile(r"\bbegin\b|\bend\b|\bcase\b|\bendcase\b")
INDEX = r"\[(?:[^\[\];\n]|\[[^\[\];\n]*\])*\]"
ASSIGNED = re.compile(rf"(?:^|[;\s])([A-Za-z_]\w*)\s*(?:{INDEX}\s*)*(?:\.\w+\s*)?<=", re.M)
CONCATENATED = re.compile(r"(?:^|[;\s])\{([^{};]*)\}\s*<=", re.M)
VALUE = re.compile(rf"(?:^|[;\s])([A-Za-z_]\w*)\s*(?:{INDEX}\s*)*<=([^;]*);", re.M)
ALIAS = re.compile(rf"\bassign\s+([A-Za-z_]\w*)\s*(?:{INDEX}\s*)*=\s*([A-Za-z_]\w*)\s*(?:{INDEX}\s*)*;")


def matching_end(text, start):
    """Index just past the end that closes the begin at start."""
    depth = 0
    for match in re.finditer(r"\bbegin\b|\bend\b", text[start:]):
        depth += 1 if match[0] == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise NetlistError("unbalanced begin and end")


def assigned(code):
    names = set(ASSIGNED.findall(code))
    for group in CONCATENATED.findall(code):
        names.update(re.findall(r"[A-Za-z_]\w*", re.sub(INDEX, " ", group)))
    return names


def assigned_values(code):
    """Register and assigned text of each whole-register or element assignment in code. A struct field or
    a concatenation gives None, as its bits cannot be told apart here."""
    values = [(name, value.strip()) for name, value in VALUE.findall(code)]
    values += [(name, None) for name in re.findall(rf"(?:^|[;\s])([A-Za-z_]\w*)\s*(?:{INDEX}\s*)*\.\w+\s*<=", code)]
    for group in CONCATENATED.findall(code):
        values += [(name, None) for name in re.findall(r"[A-Za-z_]\w*", re.sub(INDEX, " ", group))]
    return values


def rtl_registers(rtl_dir):
    """Per RTL module: every register assigned in an always_ff, those assigned under a reset with each
    reset condition and assigned text, and the plain assigns that give a register another name (a port,
    say), which synthesis may keep instead."""
    registers, reset, aliases = {}, {}, {}
    files = sorted(Path(rtl_dir).glob("*.sv"))
    if not files:
        raise NetlistError(f"no RTL in {rtl_dir}")
    for path in files:
        text = COMMENT.sub(" ", path.read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name = module[1]
            body = module[2]
            all_names, reset_names = set(), {}
            for block in re.finditer(r"\balways_ff\s*@\s*\([^)]*\)\s*begin\b", body):
                start = block.end() - len("begin")
                end = matching_end(body, start)
                code = body[start:end]
                all_names.update(assigned(code))
                for branch in re.finditer(r"\bif\s*\(([^;]*?)\)\s*(begin\b)?", code):
                    if not RESET_CONDITION.search(branch[1]):
                        continue
                    if branch[2] is None:
                        raise NetlistError(f"{path.name}: reset branch without begin in {name}")
                    branch_end = matching_end(code, branch.start(2))
                    reset_code = code[branch.start(2):branch_end]
                    for register in assigned(reset_code):
                        reset_names.setdefault(register, [])
                    for register, value in assigned_values(reset_code):
                        entry = (" ".join(branch[1].split()), value)
                        if entry not in reset_names[register]:
                            reset_names[register].append(entry)
            registers[name] = all_names
            reset[name] = reset_names
            aliases[name] = {alias: source for alias, source in ALIAS.findall(body) if source in all_names}
    return registers, reset, aliases
