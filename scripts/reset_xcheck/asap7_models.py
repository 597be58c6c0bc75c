"""Run-time copies of the ASAP7 cell models for zero-delay gate simulation in Icarus."""

import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_Q_NS = "0.05"

TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\n", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
MODULE = re.compile(r"^module\s+(\w+)", re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLOP_ERROR = re.compile(r"^\s*altos_dff_err \(xcr_0, \w+, \w+\);\n", re.M)
FLOP_STATE = re.compile(r"altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);")

# the kit's flop UDP spends half its time on a second UDP that only flags clock edges through X,
# so plain flops use this one instead, which keeps Q on such an edge only when D equals it
SIM_DFF = """primitive sim_dff (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (bx) 0 : 0 : -;
    (bx) 1 : 1 : -;
    (x0) b : ? : -;
    (10) ? : ? : -;
    b    * : ? : -;
  endtable
endprimitive
"""
INSTANCE = re.compile(r"^[ \t]*(\\?\S+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.M)
GATES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def storage_cell(module_text):
    name = MODULE.search(module_text)[1]
    return re.match(r"(DFF|SDF|DHL|DLL)", name) is not None


def convert(text):
    """Drop timing checks, wire the delayed pins straight and give storage outputs a clock-to-Q."""
    text = TIMING.sub("", text)
    text = DELAYED.sub(r"\1", text)
    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    out = []
    for part in parts:
        if part.startswith("module") and storage_cell(part):
            part = STORAGE_OUTPUT.sub(rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", part)
            part = FLOP_STATE.sub(r"sim_dff (\1, \2, \3);", FLOP_ERROR.sub("", part))
        out.append(part)
    return "".join(out)


def write_models(build):
    """Write the converted kit in every flavour, return the files and the module names they define."""
    sources = sorted(STDCELL.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        sys.exit(f"asap7_models: cell models missing in {STDCELL}")
    target = Path(build) / "cells"
    target.mkdir(parents=True, exist_ok=True)
    files, names = [], set()
    for source in sources:
        converted = convert(source.read_text())
        if "specify" in converted or "delayed_" in converted or re.search(r"^\s+altos_dff(_err)? \(", converted, re.M):
            sys.exit(f"asap7_models: {source.name} did not convert cleanly")
        for flavour in FLAVOURS:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", converted)
            path = target / f"{source.stem}_{flavour}.v"
            path.write_text(text)
            files.append(path)
            names.update(MODULE.findall(text))

    primitive = target / "sim_dff.v"
    primitive.write_text(SIM_DFF)
    files.append(primitive)

    physical = target / "physical.v"
    lines = []
    for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        for flavour in FLAVOURS:
            name = f"{cell}_ASAP7_75t_{flavour}"
            if name not in names:
                lines.append(f"module {name};\nendmodule\n")
                names.add(name)
    physical.write_text("".join(lines))
    files.append(physical)
    return files, names


def combinational_cells(files):
    """Cell name to its model text and output pins, for every cell built of gate primitives alone."""
    cells = {}
    for path in files:
        for part in re.split(r"(?=^module\s)", Path(path).read_text(), flags=re.M):
            if not part.startswith("module") or storage_cell(part):
                continue
            body = part[:part.index("endmodule") + len("endmodule")]
            gates = set(re.findall(r"^\s*(\w+)\s*\(", body, re.M))
            if not gates <= GATES:
                continue
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            pins = {pin.strip() for group in outputs for pin in group.split(",")}
            cells[MODULE.search(body)[1]] = (body + "\n", pins)
    return cells


def netlist_cells(path):
    """Module names defined in a netlist and cell names it instantiates."""
    text = Path(path).read_text()
    defined = set(name.lstrip("\\") for name in re.findall(r"^module\s+(\\?\S+?)\s*\(", text, re.M))
    used = set()
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            used.add(cell.lstrip("\\"))
    return defined, used


def missing_models(netlists, known):
    defined, used = set(), set()
    for path in netlists:
        module_names, cells = netlist_cells(path)
        defined |= module_names
        used |= cells
    return sorted(used - defined - known)
