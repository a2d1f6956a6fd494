#!/usr/bin/env python3
"""Combinational cones of a gate-level netlist, evaluated in parallel.

Reads a flat netlist written by the flow (one module, ASAP7 cells) and the
kit's Liberty functions, and evaluates the logic in front of chosen
register inputs on random register states and input values. A register's
output and an input port are the cone's free variables; scan_en is held
at 0 (functional mode). Values are Python integers used as bit vectors,
one bit a pattern.

Used by find_delta.py to find the nets that CR1's change connects to and
to check a delta against the reference next-state functions.
"""

import gzip
import os
import random
import re
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "CLKOUT"}


def liberty_functions():
    """Cell name -> {output pin: function string}, from the kit's TT views."""
    functions = {}
    names = [n for n in os.listdir(LIB_DIR) if "_TT_" in n and n.endswith(".lib.gz")
             and any(k in n for k in ("_AO_", "_OA_", "_SIMPLE_", "_INVBUF_"))]
    if not names:
        raise SystemExit("netlist_cone: no Liberty views in " + LIB_DIR)
    for name in names:
        with gzip.open(os.path.join(LIB_DIR, name), "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    functions.setdefault(cell, {})
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if m and cell and pin:
                    functions[cell][pin] = m.group(1)
    for tie, value in (("TIEHIx1", "1"), ("TIELOx1", "0")):
        for vt in ("L", "R", "SL"):
            functions.setdefault(f"{tie}_ASAP7_75t_{vt}", {})
    return functions


def compile_function(text):
    """Liberty function -> Python expression over pin names and MASK."""
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expr).strip()


class Netlist:
    """Instances, drivers and loads of a flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports_in = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip().lstrip("\\").strip()
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (cell, connections)

    def register_input(self, name, pin="D"):
        cell, pins = self.cells[name]
        return pins[pin]


class Cone:
    """Evaluates the logic that drives a set of nets, back to registers and ports."""

    def __init__(self, netlist, functions, width=4096, seed=1):
        self.n = netlist
        self.f = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.free = {}
        self.compiled = {}

    def free_value(self, net):
        if net not in self.free:
            if net == "scan_en":
                self.free[net] = 0
            elif net in ("1'b1",):
                self.free[net] = self.mask
            elif net in ("1'b0",):
                self.free[net] = 0
            else:
                self.free[net] = self.random.getrandbits(self.width)
        return self.free[net]

    def set_free(self, net, value):
        self.free[net] = value & self.mask
        self.values.clear()

    def value(self, net, overrides=None):
        if overrides and net in overrides:
            return overrides[net]
        if not overrides and net in self.values:
            return self.values[net]
        stack = [net]
        cache = {} if overrides else self.values
        while stack:
            top = stack[-1]
            if top in cache or (overrides and top in overrides):
                stack.pop()
                continue
            source = self.n.driver.get(top)
            if source is None:
                cache[top] = self.free_value(top)
                stack.pop()
                continue
            inst, pin = source
            cell, pins = self.n.cells[inst]
            if SEQUENTIAL.match(cell) or cell.startswith("fake"):
                cache[top] = self.free_value(top)
                stack.pop()
                continue
            if cell.startswith("TIEHI"):
                cache[top] = self.mask
                stack.pop()
                continue
            if cell.startswith("TIELO"):
                cache[top] = 0
                stack.pop()
                continue
            inputs = {p: q for p, q in pins.items() if p not in OUTPUT_PINS}
            pending = [q for q in inputs.values()
                       if q not in cache and not (overrides and q in overrides)]
            if pending:
                stack.extend(pending)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                function = self.f.get(cell, {}).get(pin)
                if function is None:
                    raise SystemExit(f"netlist_cone: no function for {cell}/{pin}")
                self.compiled[key] = compile(compile_function(function), key[0], "eval")
            v = {p: (overrides[q] if overrides and q in overrides else cache[q]) for p, q in inputs.items()}
            cache[top] = eval(self.compiled[key], {"v": v}) & self.mask
            stack.pop()
        return overrides[net] if overrides and net in overrides else cache[net]

    def cone_nets(self, roots):
        """Every net in the combinational cone of the roots."""
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.n.driver.get(net)
            if source is None:
                continue
            cell, pins = self.n.cells[source[0]]
            if SEQUENTIAL.match(cell):
                continue
            stack.extend(q for p, q in pins.items() if p not in OUTPUT_PINS)
        return seen
