# ============================================================================
# scan_chains.py : scan chain lengths and polarities from a netlist
# ============================================================================
"""Scan chain lengths and polarities, traced from scan_out to scan_in."""

import argparse
import re
import sys

SCAN_FLOP  = re.compile(r"^SDFH")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

# Output pins of the kit's cells and of the memory macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"scan_chains: FAIL: {message}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def net_name(items):
    """Joins a connection's tokens (a name and an optional bit select)."""
    return "".join(items)


def read_netlist(path):
    """Returns the ports and the instances {name: (cell, {pin: net})}."""
    try:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    ports = {}
    instances = {}
    assigns = {}
    position = 0
    count = len(stream)
    modules = 0

    def statement_end(start):
        end = start
        while end < count and stream[end] != ";":
            end += 1
        if end == count:
            fail(f"{path}: statement at token {start} has no end")
        return end

    while position < count:
        token = stream[position]
        if token == "module":
            modules += 1
            position = statement_end(position) + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = statement_end(position)
            body = stream[position + 1:end]
            width = 1
            if body and body[0] == "[":
                close = body.index("]")
                msb, lsb = int(body[1]), int(body[3])
                width = abs(msb - lsb) + 1
                low = min(msb, lsb)
                body = body[close + 1:]
            else:
                low = 0
            if token != "wire":
                for name in body:
                    if name == ",":
                        continue
                    ports[name] = (token, width, low)
            position = end + 1
            continue
        if token == "assign":
            end = statement_end(position)
            body = stream[position + 1:end]
            equal = body.index("=")
            assigns[net_name(body[:equal])] = net_name(body[equal + 1:])
            position = end + 1
            continue

        # Instance: CELL NAME ( .PIN(NET), ... ) ;
        end = statement_end(position)
        body = stream[position:end]
        if len(body) < 3 or body[2] != "(":
            fail(f"{path}: unparsed statement starting '{' '.join(body[:6])}'")
        cell, name = body[0], body[1]
        pins = {}
        index = 3
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"{path}: unparsed connection in {name} near '{' '.join(body[index:index + 6])}'")
            pin = body[index + 1]
            depth = 1
            inner = index + 3
            while depth:
                if body[inner] == "(":
                    depth += 1
                elif body[inner] == ")":
                    depth -= 1
                inner += 1
            pins[pin] = net_name(body[index + 3:inner - 1])
            index = inner
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
        position = end + 1

    if modules != 1:
        fail(f"{path}: expected one flat module, found {modules}")
    return ports, instances, assigns


def drivers_of(instances, assigns, ports):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    for target, source in assigns.items():
        drivers[target] = ("assign", source)
    for port, (direction, width, low) in ports.items():
        if direction != "input":
            continue
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(low, low + width)]
        for net in names:
            drivers[net] = ("port", net)
    return drivers


def clock_root(net, drivers, instances):
    """Follows a clock net back through buffers and clock gates to a port."""
    seen = set()
    while True:
        if net in seen:
            fail(f"clock net {net} is on a loop")
        seen.add(net)
        if net not in drivers:
            fail(f"clock net {net} has no driver")
        name, pin = drivers[net]
        if name == "port":
            return pin
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if BUFFER.match(cell) or CLOCK_GATE.match(cell):
            net = pins["A"] if BUFFER.match(cell) else pins["CLK"]
            continue
        fail(f"clock net {net} is driven by {cell} {name}")


def trace(index, drivers, instances):
    """Returns the flip-flops from scan_in to scan_out and the inversions.

    A chain may pass scan flip-flops (QN to SI), buffers and inverters
    only; any other driver, an open input or a loop fails the run.
    """
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"chain {index} meets net {net} twice")
        seen.add(net)
        if net not in drivers:
            fail(f"chain {index}: net {net} has no driver")
        name, pin = drivers[net]
        if name == "port":
            if pin != f"scan_in[{index}]":
                fail(f"chain {index} starts at port {pin}, not scan_in[{index}]")
            break
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
            if not net:
                fail(f"chain {index}: {name} has no SI connection")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {index}: net {net} is driven by {cell} {name}, not by a scan path cell")
        if not net:
            fail(f"chain {index}: {name} has an open input")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", help="Verilog header to write")
    arguments = parser.parse_args()

    ports, instances, assigns = read_netlist(arguments.netlist)
    for bus in ("scan_in", "scan_out"):
        if bus not in ports or ports[bus][1] != arguments.chains:
            fail(f"{arguments.netlist}: port {bus} is not {arguments.chains} bits wide")
    drivers = drivers_of(instances, assigns, ports)

    owner = {}
    chains = []
    for index in range(arguments.chains):
        flops, inversions = trace(index, drivers, instances)
        if not flops:
            fail(f"chain {index} holds no scan flip-flop")
        for flop in flops:
            if flop in owner:
                fail(f"{flop} lies on chains {owner[flop]} and {index}")
            owner[flop] = index
        roots = {clock_root(instances[flop][1]["CLK"], drivers, instances) for flop in flops}
        if len(roots) != 1:
            fail(f"chain {index} mixes clocks {sorted(roots)}")
        chains.append((len(flops), inversions % 2, roots.pop(), flops[0], flops[-1]))

    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        fail(f"{len(missing)} scan flip-flops lie on no chain, e.g. {missing[0]}")

    print(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'inverts':<7}  first / last")
    for index, (length, polarity, clock, first, last) in enumerate(chains):
        print(f"{index:>5}  {clock:<8} {length:>6}  {'yes' if polarity else 'no':<7}  {first} / {last}")
    print(f"scan_chains: {len(scan_flops)} scan flip-flops on {arguments.chains} chains")

    if arguments.header:
        lengths = ", ".join(f"16'd{chains[index][0]}" for index in reversed(range(arguments.chains)))
        polarity = "".join(str(chains[index][1]) for index in reversed(range(arguments.chains)))
        with open(arguments.header, "w") as handle:
            handle.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n")
            handle.write(f"localparam integer CHAINS        = {arguments.chains};\n")
            handle.write(f"localparam [{16 * arguments.chains - 1}:0] CHAIN_LENGTHS = {{{lengths}}};\n")
            handle.write(f"localparam [{arguments.chains - 1}:0] CHAIN_INVERTS = {arguments.chains}'b{polarity};\n")


if __name__ == "__main__":
    main()
