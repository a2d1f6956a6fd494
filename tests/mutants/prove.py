# ============================================================================
# prove.py : mutant equivalence proof in the module's own context
# ============================================================================
"""Proves that a mutated module behaves exactly as the original in its context.

The mutation is a patch against rtl/. It is applied to a copy of the RTL
in the output folder, whose modules are renamed with a _mutant suffix.
The miter holds one copy of the context module (the original, with its
inputs free) and, beside it, mutant copies of the region: one or more
instances of the context. Region inputs come from the original
instances' own ports by hierarchical reference, except where a region
instance feeds a region instance, and every region output that is read
outside the region is compared with the original's in every cycle.

Until the first cycle in which a compared output differs, the mutant
design and the original are in the same state outside the region, so
the mutant region sees exactly the inputs that the original region sees.
A proof that the compared outputs never differ is therefore a proof that
the mutated design behaves as the original at every port, under any
inputs. The context may be a module written for the proof (--context-file)
that holds some instances of an RTL module (--parent) with the parent's
wiring and free inputs in place of the rest; it allows more than the
parent does, so a proof in it holds in the parent too.

Both designs start with every register and memory word at zero, as in
the sign-off command's own mutant proofs, and the reset is asserted in
the first cycle; after it every input, the reset included, is free.
Yosys builds the miter as an AIG. ABC merges the registers that provably
match (&scorr) and then proves the rest unbounded (pdr); a counterexample
is searched with bounded model checking (bmc3).

Exit status 0 means that the result matched --expect: "equal" needs a
proof, "differ" needs a counterexample. A patch that does not apply, a
tool error, an undecided proof and a time-out all exit 1.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"prove: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

def copy_rtl(root, files, folder):
    for name in files:
        if os.path.isabs(name) or ".." in name.split("/"):
            fail(f"{name} is not a path inside the project")
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(root, name), target)


def module_sources(folder, files):
    sources = {}
    for name in files:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            sources[match.group(1)] = match.group(0)
    return sources


def rename_modules(folder, files, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for name in files:
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(pattern.sub(r"\1_mutant", text))


# ----------------------------------------------------------------------------
# Region instances in the context module
# ----------------------------------------------------------------------------

def balanced(text, start):
    """Index just past the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses in the context module")


def find_instance(source, instance):
    match = re.search(r"^\s*(\w+)\s+" + re.escape(instance) + r"\s*\(", source, re.M)
    if not match:
        fail(f"no instance {instance} in the context module")
    end = balanced(source, match.end() - 1)
    body = source[match.end():end - 1]
    connections = {}
    position = 0
    while True:
        port = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not port:
            break
        close = balanced(body, port.end() - 1)
        connections[port.group(1)] = body[port.end():close - 1].strip()
        position = close
    return match.group(1), connections, (match.start(), end)


def read_ports(folder, files, module, log):
    json_path = os.path.join(folder, module + ".ports.json")
    script = (f"read_slang --top {module} --ignore-assertions " + " ".join(files) +
              f"; write_json {json_path}")
    if run(["yosys", "-q", "-p", script], log, cwd=folder) != 0 or not os.path.exists(json_path):
        fail(f"yosys could not read {module}, see {log}")
    with open(json_path) as handle:
        ports = json.load(handle)["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def check_against_parent(context, context_source, context_ports, parent, parent_source, port_lists,
                         known):
    """A context written for the proof must wire its instances as the parent does.

    An instance input is driven either by a free input of the context,
    which allows more than the parent does, or by the same instance
    output as in the parent. An instance output goes to the same net as
    in the parent or straight to an output of the context. A proof in
    such a context therefore holds in the parent too.
    """
    inputs = {n for n, d, b in context_ports if d == "input"}
    outputs = {n for n, d, b in context_ports if d == "output"}
    if re.search(r"\b(assign|always|initial|generate)\b", context_source):
        fail(f"{context} holds logic of its own; it may hold only instances")
    names = [(module, instance) for module, instance in
             re.findall(r"^\s*(\w+)\s+(\w+)\s*\(", context_source, re.M) if module in known]
    if not names:
        fail(f"{context} holds no instance")
    wiring = {}
    drivers = {}
    for module, instance in names:
        parent_module, parent_connections, span = find_instance(parent_source, instance)
        if parent_module != module:
            fail(f"{context}.{instance} is a {module}, but {parent}.{instance} is a {parent_module}")
        module_, connections, span = find_instance(context_source, instance)
        directions = {n: d for n, d, b in port_lists(module)}
        if set(connections) != set(directions) or set(parent_connections) != set(directions):
            fail(f"{context}.{instance} or {parent}.{instance} does not name every port")
        wiring[instance] = (connections, parent_connections, directions)
        for port, net in connections.items():
            if directions[port] == "output" and net == parent_connections[port] and re.fullmatch(r"\w+", net):
                drivers[net] = (instance, port)
    for instance, (connections, parent_connections, directions) in wiring.items():
        for port, net in connections.items():
            if directions[port] == "input":
                if net in inputs or (net in drivers and net == parent_connections[port]):
                    continue
            else:
                if net in outputs or net == "" or net in drivers:
                    continue
            fail(f"{context}.{instance}.{port} is wired to '{net}', "
                 f"and {parent} wires it to '{parent_connections[port]}'")
    return len(names)


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def read_outside(net, texts):
    """True where a net is used in any text other than by its own declaration."""
    declaration = re.compile(r"^\s*(wire|reg)\s+(\[[^\]]*\]\s*)?" + re.escape(net) + r"\s*;\s*$", re.M)
    return any(re.search(r"\b" + re.escape(net) + r"\b", declaration.sub("", text)) for text in texts)


def without(source, spans):
    for start, end in sorted(spans, reverse=True):
        source = source[:start] + source[end:]
    return source


def write_miter(path, context, context_ports, region, outside_texts, clock, reset, reset_active):
    """region: list of (instance, module, connections, ports)."""
    driven = {}
    for instance, module, connections, ports in region:
        for name, direction, bits in ports:
            if direction == "output" and re.fullmatch(r"\w+", connections[name]):
                driven[connections[name]] = (instance, name)

    region_inputs = {connections[name] for instance, module, connections, ports in region
                     for name, direction, bits in ports if direction == "input"}

    lines = ["// Generated by tests/mutants/prove.py", "", "module mutant_miter ("]
    lines.append(",\n".join([f"    input  wire {width(b)}{n}" for n, d, b in context_ports if d == "input"] +
                            ["    output wire bad"]))
    lines += [");", ""]
    lines.append("    // Reset in the first cycle")
    lines.append("    reg first = 1'b1;")
    lines.append("")
    lines.append(f"    always @(posedge {clock}) begin")
    lines.append("        first <= 1'b0;")
    lines.append("    end")
    lines.append("")
    active = "1'b1" if reset_active == "high" else "1'b0"
    lines.append(f"    wire start_{reset} = first ? {active} : {reset};")
    lines.append("")
    pins = []
    for name, direction, bits in context_ports:
        if direction == "input":
            pins.append(f"        .{name}({f'start_{reset}' if name == reset else name})")
        else:
            pins.append(f"        .{name}()")
    lines.append(f"    {context} u_original (")
    lines.append(",\n".join(pins))
    lines += ["    );", ""]

    for instance, module, connections, ports in region:
        for name, direction, bits in ports:
            if direction == "output":
                lines.append(f"    wire {width(bits)}mutant_{instance}_{name};")
    lines.append("")

    compared = []
    for instance, module, connections, ports in region:
        pins = []
        for name, direction, bits in ports:
            net = connections[name]
            if direction == "output":
                pins.append(f"        .{name}(mutant_{instance}_{name})")
                internal = (re.fullmatch(r"\w+", net) and net in region_inputs and
                            not read_outside(net, outside_texts))
                if not internal:
                    compared.append((f"u_original.{instance}.{name}", f"mutant_{instance}_{name}"))
            elif net in driven:
                pins.append(f"        .{name}(mutant_{driven[net][0]}_{driven[net][1]})")
            else:
                pins.append(f"        .{name}(u_original.{instance}.{name})")
        lines.append(f"    {module}_mutant mutant_{instance} (")
        lines.append(",\n".join(pins))
        lines += ["    );", ""]

    if not compared:
        fail("the region has no output to compare")
    lines.append("    // Region outputs read outside the region, in every cycle")
    lines.append("    assign bad = " + "\n               | ".join(f"({a} != {b})" for a, b in compared) + ";")
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return compared


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="mutation, a patch against rtl/")
    parser.add_argument("--context", required=True, help="module that holds the region")
    parser.add_argument("--region", required=True, help="instances of the context, comma-separated")
    parser.add_argument("--expect", required=True, choices=["equal", "differ"])
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    parser.add_argument("--context-file", action="append", default=[],
                        help="extra source that holds the context module")
    parser.add_argument("--parent", help="RTL module whose wiring the context file copies")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-active", default="low", choices=["low", "high"])
    parser.add_argument("--timeout", type=int, default=300, help="seconds for ABC")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    root = os.getcwd()
    with open(args.design) as handle:
        files = json.load(handle)["files"]
    files = files + args.context_file
    patch = os.path.abspath(args.patch)
    if not os.path.isfile(patch):
        fail(f"missing patch {args.patch}")

    out = os.path.abspath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    original = os.path.join(out, "original")
    mutant = os.path.join(out, "mutant")
    copy_rtl(root, files, original)
    copy_rtl(root, files, mutant)

    # Mutation on the copy; fuzz 0, so that a moved line stops the run
    status = run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", mutant, "-i", patch],
                 os.path.join(out, "patch.log"))
    if status != 0:
        fail(f"{args.patch} does not apply to rtl/, see {out}/patch.log")
    changed = [f for f in files
               if open(os.path.join(original, f)).read() != open(os.path.join(mutant, f)).read()]
    if not changed:
        fail(f"{args.patch} changes nothing")
    sources = module_sources(original, files)
    rename_modules(mutant, files, list(sources))
    if args.context not in sources:
        fail(f"no module {args.context} in the RTL")

    # Region instances and their ports
    region = []
    spans = []
    for instance in args.region.split(","):
        module, connections, span = find_instance(sources[args.context], instance)
        ports = read_ports(original, files, module, os.path.join(out, f"{module}.ports.log"))
        if set(connections) != {name for name, direction, bits in ports}:
            fail(f"{instance} does not connect every port by name")
        region.append((instance, module, connections, ports))
        spans.append(span)
    outside_texts = [without(sources[args.context], spans)]
    suffix = re.compile(r"\b(" + "|".join(sources) + r")_mutant\b")
    mutated = [name for name, text in module_sources(mutant, files).items()
               if suffix.sub(r"\1", text) != sources.get(suffix.sub(r"\1", name))]
    foreign = [name for name in mutated if suffix.sub(r"\1", name) not in [r[1] for r in region]]
    if foreign:
        fail(f"the patch changes {', '.join(foreign)}, outside the region")
    context_ports = read_ports(original, files, args.context, os.path.join(out, "context.ports.log"))
    if args.context_file:
        if not args.parent or args.parent not in sources:
            fail("a context file needs --parent, the RTL module whose wiring it copies")
        port_lists = lambda module: read_ports(original, files, module,
                                               os.path.join(out, f"{module}.ports.log"))
        check_against_parent(args.context, sources[args.context], context_ports, args.parent,
                             sources[args.parent], port_lists, set(sources))
        parent_spans = [find_instance(sources[args.parent], r[0])[2] for r in region]
        outside_texts.append(without(sources[args.parent], parent_spans))

    compared = write_miter(os.path.join(out, "mutant_miter.sv"), args.context, context_ports, region,
                           outside_texts, args.clock, args.reset, args.reset_active)

    # AIG of the miter, every register starting at zero
    sources_list = [f"original/{f}" for f in files] + [f"mutant/{f}" for f in files]
    script = "; ".join([
        "read_slang --top mutant_miter --ignore-assertions " + " ".join(sources_list + ["mutant_miter.sv"]),
        "hierarchy -top mutant_miter",
        "proc",
        "flatten",
        "opt",
        "memory_map",
        "opt",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "async2sync",
        "zinit -all",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -map mutant_miter.aim mutant_miter.aig",
    ])
    if run(["yosys", "-p", script], os.path.join(out, "yosys.log"), cwd=out) != 0:
        fail(f"yosys could not build the miter, see {out}/yosys.log")

    started = time.time()
    # A proof needs an unbounded engine; a counterexample may come from a bounded one.
    engine = f"pdr -T {args.timeout}" if args.expect == "equal" else f"bmc3 -T {args.timeout}"
    abc = f"read_aiger mutant_miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; {engine}"
    status = run(["yosys-abc", "-c", abc], os.path.join(out, "abc.log"), cwd=out, timeout=args.timeout + 60)
    seconds = time.time() - started
    with open(os.path.join(out, "abc.log")) as handle:
        log = handle.read()
    if status != 0:
        result = "ERROR"
    elif re.search(r"^Property proved\.", log, re.M):
        result = "proved"
    elif re.search(r"^Output 0 of miter .* was asserted in frame \d+", log, re.M):
        frame = re.search(r"was asserted in frame (\d+)", log).group(1)
        result = f"counterexample in frame {frame}"
    else:
        result = "undecided"
    stats = re.findall(r"lat =\s*(\d+)", log)

    summary = (f"{os.path.basename(args.patch)}: {', '.join(changed)}; region {args.region} of "
               f"{args.context}, {len(compared)} outputs compared; "
               f"latches {' -> '.join(stats) if stats else 'unknown'} after &scorr; "
               f"ABC {result} in {seconds:.0f} s")
    expected = "proved" if args.expect == "equal" else "counterexample"
    if not result.startswith(expected):
        fail(f"{summary}; expected {'a proof' if expected == 'proved' else 'a counterexample'}, "
             f"see {out}/abc.log")
    verdict = "equal to the original at every compared output" if expected == "proved" else \
        "differs from the original, as expected"
    print(f"prove: PASS: {summary}: {verdict}")


if __name__ == "__main__":
    main()
