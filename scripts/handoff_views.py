#!/usr/bin/env python3
# ============================================================================
# handoff_views.py : checks of the hand-off views, Liberty supply pins
# ============================================================================
"""Each command checks one hand-off view against the final database's facts
(check/ports.txt and check/routed_nets.txt, written by flow/handoff.tcl) and
prints what it compared. A failed comparison, an unreadable file or a missing
section ends with FAIL and exit status 1."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

CELL = "luma_mc"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
TOLERANCE_UM = 0.0005


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


def read_text(path):
    require(os.path.isfile(path), f"{path} does not exist")
    require(os.path.getsize(path) > 0, f"{path} is empty")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Database facts
# ----------------------------------------------------------------------------

def read_ports(path):
    """die box and {port: {direction, use, shapes [(layer, box)]}}"""
    die = None
    ports = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields and fields[0] == "port" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            port = ports.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            port["shapes"].append((layer, tuple(float(value) for value in fields[5:])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    require(die is not None, f"{path} has no die line")
    require(ports, f"{path} lists no ports")
    return die, ports


def signal_ports(ports):
    return {name: port for name, port in ports.items() if name not in SUPPLIES}


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


# ----------------------------------------------------------------------------
# Copies: GDS and netlist
# ----------------------------------------------------------------------------

def check_gds(args):
    die, _ = read_ports(args.ports)
    require(os.path.getsize(args.gds) > 0, f"{args.gds} is empty")
    require(sha256(args.gds) == sha256(args.source), f"{args.gds} differs from {args.source}")
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    require(tops == [CELL], f"top cells are {tops}, not [{CELL}]")
    box = layout.top_cell().dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    require(same_box(outline, die), f"top cell outline {outline} differs from the die {die}")
    print(f"gds: identical to {args.source}; one top cell {CELL}; outline {outline} equals the die")


VERILOG_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def check_netlist(args):
    _, ports = read_ports(args.ports)
    require(sha256(args.netlist) == sha256(args.source), f"{args.netlist} differs from {args.source}")
    text = read_text(args.netlist)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
    require(modules == [CELL], f"modules are {modules}, not the one flat module {CELL}")
    require(re.search(r"^\s*endmodule\b", text, re.M), "no endmodule")
    header = text.split(";\n", 1)[1].split("\n wire ", 1)[0]
    declared = {}
    for line in header.splitlines():
        match = VERILOG_PORT.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        direction = direction.upper()
        if high is None:
            declared[name] = direction
        else:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                declared[f"{name}[{bit}]"] = direction
    expected = {name: port["direction"] for name, port in signal_ports(ports).items()}
    missing = sorted(set(expected) - set(declared))
    extra = sorted(set(declared) - set(expected))
    require(not missing, f"ports of the database missing from the netlist: {missing[:10]}")
    require(not extra, f"netlist ports that the database lacks: {extra[:10]}")
    wrong = sorted(name for name in expected if expected[name] != declared[name])
    require(not wrong, f"port directions differ: {wrong[:10]}")
    print(f"netlist: identical to {args.source}; module {CELL} with the database's {len(expected)} signal ports and directions")


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "MACRO":
            macro = {"size": None, "class": None, "pins": {}, "obs": set()}
            macros[fields[1]] = macro
        elif macro is None:
            continue
        elif word == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif word == "CLASS" and pin is None:
            macro["class"] = fields[1]
        elif word == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][fields[1]] = pin
            section = "pin"
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = fields[1]
        elif word == "USE" and pin is not None:
            pin["use"] = fields[1]
        elif word == "OBS":
            section = "obs"
        elif word == "LAYER":
            layer = fields[1]
            if section == "obs":
                macro["obs"].add(layer)
        elif word == "RECT":
            values = fields[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            require(len(values) == 4, f"{path}:{number}: unparsed RECT")
            if section == "pin" and pin is not None:
                pin["shapes"].append((layer, tuple(float(value) for value in values)))
        elif word == "END" and len(fields) > 1 and pin is not None and fields[1] in macro["pins"]:
            pin = None
            section = None
        elif word == "END" and len(fields) == 1 and section == "obs":
            section = None
    return macros


def check_lef(args):
    die, ports = read_ports(args.ports)
    macros = read_lef(args.lef)
    require(list(macros) == [CELL], f"macros are {list(macros)}, not [{CELL}]")
    macro = macros[CELL]
    require(macro["class"] == "BLOCK", f"class {macro['class']}, not BLOCK")
    width, height = die[2] - die[0], die[3] - die[1]
    require(macro["size"] and same_box(macro["size"], (width, height)),
            f"size {macro['size']} differs from the die {width} x {height}")
    require(macro["obs"], "no obstruction")

    missing = sorted(set(ports) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(ports))
    require(not missing, f"ports of the database missing from the LEF: {missing[:10]}")
    require(not extra, f"LEF pins that the database lacks: {extra[:10]}")
    shapes = 0
    for name, port in ports.items():
        pin = macro["pins"][name]
        require(pin["direction"] == port["direction"], f"{name}: direction {pin['direction']}, database {port['direction']}")
        require(pin["use"] == port["use"], f"{name}: use {pin['use']}, database {port['use']}")
        for layer, box in port["shapes"]:
            found = any(layer == lef_layer and same_box(box, lef_box) for lef_layer, lef_box in pin["shapes"])
            require(found, f"{name}: the database's {layer} shape {box} is not in the LEF")
            shapes += 1
        require(len(pin["shapes"]) == len(port["shapes"]),
                f"{name}: {len(pin['shapes'])} LEF shapes, database {len(port['shapes'])}")
    for name, use in SUPPLIES.items():
        require(name in macro["pins"], f"no supply pin {name}")
        pin = macro["pins"][name]
        require(pin["use"] == use, f"{name}: use {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        require(layers == {SUPPLY_LAYER}, f"{name}: pin shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    supplies = ", ".join(f"{name} {len(macro['pins'][name]['shapes'])} {SUPPLY_LAYER} straps" for name in SUPPLIES)
    print(f"lef: macro {CELL} CLASS BLOCK, {width:.3f} x {height:.3f} um as the die; "
          f"{len(signal_ports(ports))} signal pins and {supplies}; "
          f"all {shapes} database port shapes found with their layer and position; "
          f"obstructions on {len(macro['obs'])} layers")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def check_spef(args):
    routed = None
    for line in read_text(args.routed).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "routed_nets":
            routed = int(fields[1])
    require(routed, f"{args.routed} has no routed_nets line")
    nets = 0
    design = None
    comment = ""
    require(os.path.getsize(args.spef) > 0, f"{args.spef} is empty")
    with open(args.spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("//") and not design:
                comment += line
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    require(design == CELL, f"design {design}, not {CELL}")
    require(f"for the {args.corner} corner" in comment, f"the header does not name the {args.corner} corner")
    require(nets == routed, f"{nets} *D_NET sections for {routed} routed signal nets")
    print(f"spef {args.corner}: design {CELL}; {nets} *D_NET sections, one for each routed signal net of the database")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


STATEMENT = re.compile(
    r"\s*(?:(?P<close>\})|(?P<name>[A-Za-z_][\w.]*)\s*"
    r"(?:\((?P<args>[^)]*)\)\s*(?P<end>\{|;)?|:\s*(?P<value>[^;\n]*);?))")


def unquote(text):
    return text.strip().strip('"')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1
        if position >= len(text):
            break
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"Liberty line {line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("close"):
            require(len(stack) > 1, "Liberty: unbalanced '}'")
            stack.pop()
        elif match.group("value") is not None:
            stack[-1].attributes[match.group("name")] = unquote(match.group("value"))
        elif match.group("end") == "{":
            names = [unquote(name) for name in match.group("args").split(",") if name.strip()]
            group = Group(match.group("name"), names)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex.setdefault(match.group("name"), []).append(unquote(match.group("args")))
    require(len(stack) == 1, "Liberty: unclosed group")
    return root


def liberty_cell(path):
    root = parse_liberty(read_text(path))
    libraries = root.children("library")
    require(len(libraries) == 1, f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = library.children("cell")
    require([cell.names[0] for cell in cells] == [CELL], f"{path}: cells {[cell.names[0] for cell in cells]}, not [{CELL}]")
    return library, cells[0]


def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    return pins


def arcs(pin, timing_type, related=None):
    return [timing for timing in pin.children("timing")
            if timing.attributes.get("timing_type") == timing_type
            and (related is None or timing.attributes.get("related_pin") == related)]


def table_values(timing, table):
    groups = timing.children(table)
    require(len(groups) == 1, f"{len(groups)} {table} tables")
    values = groups[0].complex.get("values")
    require(values, f"{table} has no values")
    return [float(value) for row in values for value in row.replace('"', "").split(",") if value.strip()]


# Ports whose arcs every model must hold: {port: [(timing_type, related pin)]}
REQUIRED_ARCS = {
    "clk":             [("min_clock_tree_path", None), ("max_clock_tree_path", None)],
    "cfg_clk":         [("min_clock_tree_path", None), ("max_clock_tree_path", None)],
    "cmd_valid":       [("setup_rising", "clk"), ("hold_rising", "clk")],
    "fetch_rsp_valid": [("setup_rising", "clk"), ("hold_rising", "clk")],
    "resid_valid":     [("setup_rising", "clk"), ("hold_rising", "clk")],
    "cfg_req":         [("setup_rising", "cfg_clk"), ("hold_rising", "cfg_clk")],
    "pix_valid":       [("rising_edge", "clk")],
    "fetch_req_valid": [("rising_edge", "clk")],
    "cmd_ready":       [("rising_edge", "clk")],
    "cfg_ack":         [("rising_edge", "cfg_clk")],
}


def corner_library(corner):
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        f"platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    text = read_text(path)
    facts = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        require(match, f"{path} has no {key}")
        facts[key] = float(match.group(1))
    return facts


def check_liberty(args):
    _, ports = read_ports(args.ports)
    library, cell = liberty_cell(args.liberty)
    require(library.names == [f"{CELL}_{args.corner}"], f"library {library.names}, not {CELL}_{args.corner}")

    expected = corner_library(args.corner)
    for key, value in expected.items():
        found = float(library.attributes.get(key, "nan"))
        require(abs(found - value) < 1e-6, f"{key} {found}, the {args.corner} cell libraries' is {value}")

    pins = cell_pins(cell)
    names = {name for name in pins if name not in SUPPLIES}
    expected_names = set(signal_ports(ports))
    require(names == expected_names,
            f"pins differ from the database's signal ports: missing {sorted(expected_names - names)[:5]}, extra {sorted(names - expected_names)[:5]}")
    supplies = {group.names[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    require(supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, f"supply pins {supplies}")
    for name in ("clk", "cfg_clk"):
        require(pins[name].attributes.get("clock") == "true", f"{name} is not a clock pin")
    checked = []
    for name, wanted in REQUIRED_ARCS.items():
        for timing_type, related in wanted:
            require(arcs(pins[name], timing_type, related), f"{name} has no {timing_type} arc" + (f" from {related}" if related else ""))
            checked.append(f"{name} {timing_type}")
    outputs = [name for name, port in signal_ports(ports).items() if port["direction"] == "OUTPUT"]
    clocked = [name for name in outputs if arcs(pins[name], "rising_edge")]

    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_liberty {{{os.path.abspath(args.liberty)}}}\n"
                     f"puts \"Cell [get_name [get_lib_cells {library.names[0]}/{CELL}]]\"\n")
        script.flush()
        reader = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=120)
    messages = re.findall(r"^.*\b(?:Error|Warning|error)\b.*$", reader.stdout + reader.stderr, re.M)
    require(reader.returncode == 0 and not messages and f"Cell {CELL}" in reader.stdout,
            f"OpenSTA does not read the model cleanly: {messages[:3]}")

    constraints = read_text(args.constraints)
    require(not re.search(r"^\s*set_driving_cell\b", constraints, re.M),
            f"{args.constraints}: the model was written with input drivers")
    delays = re.findall(r"^\s*set_(?:input|output)_delay\b.*$", constraints, re.M)
    require(delays, f"{args.constraints}: no port delays")
    unreferenced = [line for line in delays if "-reference_pin" not in line]
    require(not unreferenced, f"{args.constraints}: {len(unreferenced)} port delays without a reference register (tree not built)")
    print(f"liberty {args.corner}: library {CELL}_{args.corner}, nom_voltage {expected['nom_voltage']} V and "
          f"nom_temperature {expected['nom_temperature']} C as the corner's cell libraries; "
          f"read by OpenSTA without warnings; pins equal the database's {len(expected_names)} signal ports, VDD and VSS as pg_pin; clk and cfg_clk are clocks; "
          f"arcs found: {', '.join(checked)}; {len(clocked)} of {len(outputs)} outputs have a clock-to-output arc; "
          f"written without set_driving_cell, {len(delays)} port delays against a reference register")


def clock_to_output(path):
    _, cell = liberty_cell(path)
    found = {}
    for name, pin in cell_pins(cell).items():
        for timing in arcs(pin, "rising_edge"):
            key = (name, timing.attributes.get("related_pin"))
            found[key] = {table: table_values(timing, table) for table in ("cell_rise", "cell_fall")}
    for name in ("clk", "cfg_clk"):
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            timings = arcs(cell_pins(cell)[name], timing_type)
            require(timings, f"{path}: {name} has no {timing_type}")
            found[(name, timing_type)] = {table: table_values(timings[0], table) for table in ("cell_rise", "cell_fall")}
    require(found, f"{path}: no clock-to-output arc")
    return found


def check_corners(args):
    """Every clock-to-output and clock tree value: FF below TT below SS."""
    models = {corner: clock_to_output(path) for corner, path in (("SS", args.ss), ("TT", args.tt), ("FF", args.ff))}
    keys = set(models["SS"])
    for corner in ("TT", "FF"):
        require(set(models[corner]) == keys, f"{corner} and SS model different arcs")
    compared = 0
    worst = None
    for key in sorted(keys):
        for table in ("cell_rise", "cell_fall"):
            slow, typical, fast = (models[corner][key][table] for corner in ("SS", "TT", "FF"))
            require(len(slow) == len(typical) == len(fast), f"{key} {table}: tables of different sizes")
            for s, t, f in zip(slow, typical, fast):
                require(f < t < s, f"{key[0]} ({key[1]}) {table}: FF {f:.1f} ps, TT {t:.1f} ps, SS {s:.1f} ps are not in order")
                ratio = f / s
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key, table, f, s)
                compared += 1
    ratio, key, table, fast, slow = worst
    print(f"corners: {len(keys)} clock-to-output and clock tree arcs, {compared} table values, FF < TT < SS in each; "
          f"largest FF/SS ratio {ratio:.2f} at {key[0]} ({key[1]}) {table}, FF {fast:.1f} ps against SS {slow:.1f} ps")


def supply_pins(args):
    """write_timing_model gives VDD and VSS as plain input pins; they become pg_pin."""
    text = read_text(args.liberty)
    library, _ = liberty_cell(args.liberty)
    voltage = library.attributes.get("nom_voltage")
    require(voltage, "no nom_voltage")
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        plain = re.compile(r'( *)pin\("%s"\) \{\s*direction : input;\s*capacitance : [\d.]+;\s*\}' % name)
        require(len(plain.findall(text)) == 1, f"no plain input pin {name} to rewrite")
        text = plain.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                         f'{match.group(1)}  voltage_name : {name};\n'
                         f'{match.group(1)}  pg_type : {kind};\n'
                         f'{match.group(1)}}}', text)
    maps = f"  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0.0);\n"
    text, count = re.subn(r"(\n  nom_voltage[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
    require(count == 1, "no nom_voltage line to follow with the voltage maps")
    # The writer ends the cell's area line without a semicolon.
    text = re.sub(r"(\n\s*area : [\d.]+) *\n", r"\1;\n", text, count=1)
    with open(args.liberty, "w") as handle:
        handle.write(text)
    print(f"liberty: VDD and VSS written as pg_pin at {voltage} V and 0 V")


# ----------------------------------------------------------------------------
# Constraints of a mode
# ----------------------------------------------------------------------------

# Port budgets (Requirements, Targets and Revision B), in ps: each channel's
# figure holds for its inputs and outputs alike, the register port's for
# every cfg_ port but the clock and reset.
CHANNELS     = {"base": {"cmd_": 295.0, "resid_": 295.0, "fetch_rsp_": 337.0, "fetch_req_": 379.0, "pix_": 337.0, "cfg_": 5000.0},
                "revb": {"cmd_": 295.0, "resid_": 295.0, "fetch_rsp_": 438.0, "fetch_req_": 379.0, "pix_": 421.0, "cfg_": 5000.0}}
SHIFT_BUDGET = 5000.0
UNBUDGETED   = ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en")
PERIODS      = {"func": {"clk": 842.0, "cfg_clk": 10000.0}, "shift": {"clk": 10000.0, "cfg_clk": 10000.0}}
CASE         = {"func": "0", "shift": "1"}


def check_sdc(args):
    _, ports = read_ports(args.ports)
    text = read_text(args.sdc)
    for clock, period in PERIODS[args.mode].items():
        match = re.search(r"^create_clock -name %s -period ([\d.]+) \[get_ports \{%s\}\]" % (clock, clock), text, re.M)
        require(match, f"no create_clock {clock} on its port")
        require(abs(float(match.group(1)) - period) < 1e-3, f"{clock} period {match.group(1)}, not {period}")
        require(re.search(r"^set_propagated_clock \[get_clocks \{%s\}\]" % clock, text, re.M), f"{clock} is not propagated")
    require(re.search(r"^set_case_analysis %s \[get_ports \{scan_en\}\]" % CASE[args.mode], text, re.M),
            f"scan_en is not held at {CASE[args.mode]}")

    budgets = {}
    for line in re.findall(r"^set_(?:input|output)_delay .*$", text, re.M):
        direction = "INPUT" if line.startswith("set_input") else "OUTPUT"
        require("-reference_pin" in line, f"port delay without a reference register: {line[:100]}")
        if " -max " not in line:
            continue
        value = float(line.split()[1])
        for name in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
            budgets[(direction, name)] = value
    table = CHANNELS[args.revision] if args.mode == "func" else {"scan_in": SHIFT_BUDGET, "scan_out": SHIFT_BUDGET}
    counted = 0
    for prefix, budget in table.items():
        names = [name for name in signal_ports(ports) if name.startswith(prefix) and name not in UNBUDGETED]
        require(names, f"no port {prefix}*")
        for name in names:
            direction = signal_ports(ports)[name]["direction"]
            found = budgets.get((direction, name))
            require(found is not None, f"{name} has no -max delay")
            require(abs(found - budget) < 1e-3, f"{name}: -max delay {found}, the {args.revision} budget is {budget}")
            counted += 1
    print(f"sdc {args.mode} ({args.revision}): clk and cfg_clk propagated at {PERIODS[args.mode]['clk']:.0f} and "
          f"{PERIODS[args.mode]['cfg_clk']:.0f} ps; scan_en at {CASE[args.mode]}; {counted} port budgets as the "
          f"{args.revision} figures; every port delay names a reference register")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gds")
    command.add_argument("gds")
    command.add_argument("source")
    command.add_argument("ports")
    command.set_defaults(run=check_gds)

    command = commands.add_parser("netlist")
    command.add_argument("netlist")
    command.add_argument("source")
    command.add_argument("ports")
    command.set_defaults(run=check_netlist)

    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("ports")
    command.set_defaults(run=check_lef)

    command = commands.add_parser("spef")
    command.add_argument("spef")
    command.add_argument("corner", choices=["SS", "TT", "FF"])
    command.add_argument("routed")
    command.set_defaults(run=check_spef)

    command = commands.add_parser("supply-pins")
    command.add_argument("liberty")
    command.set_defaults(run=supply_pins)

    command = commands.add_parser("liberty")
    command.add_argument("liberty")
    command.add_argument("corner", choices=["SS", "TT", "FF"])
    command.add_argument("ports")
    command.add_argument("constraints")
    command.set_defaults(run=check_liberty)

    command = commands.add_parser("corners")
    command.add_argument("ss")
    command.add_argument("tt")
    command.add_argument("ff")
    command.set_defaults(run=check_corners)

    command = commands.add_parser("sdc")
    command.add_argument("sdc")
    command.add_argument("mode", choices=["func", "shift"])
    command.add_argument("revision", choices=["base", "revb"])
    command.add_argument("ports")
    command.set_defaults(run=check_sdc)

    args = parser.parse_args()
    try:
        args.run(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
