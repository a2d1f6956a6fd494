#!/usr/bin/env python3
"""CR1 as a delta on the nets of a revision's final netlist.

Usage: find_delta.py NETLIST OUT_TCL

CR1_DELTA_FAULT=hold_leaf builds a wrong delta (the hold enable taken at
a leaf of its buffer tree), which the check must reject.

Finds, by function, the existing nets that CR1's change connects to (the
error-clear term, the ERR_COUNT hold enable, the ERR_COUNT bit 0 toggle
term, the register-port access and the address decode of the read mux),
builds the delta of spare gates (cell kinds and connections, no cell
placed), checks it by random simulation against CR1's next-state
functions (interface, register map; specification, registers) for every
register whose cone the delta touches, and writes it as a Tcl list for
flow/cr1_change.tcl, which maps each gate onto the nearest free spare.

The check compares, for each register whose D input lies in the fan-out
of a changed net, the patched cone with the base cone and the change:
  ERR_COUNT[k], k > 0   D' = D and not err_clear
  ERR_COUNT[0]          D' = err_event if err_clear, else D
  core_rdata[0]         D' = D or (access and port_addr == ID)
  every other register  D' = D
where err_clear = write and port_addr == STATUS and port_wdata[0],
write = access and port_we, access = request seen, not acknowledged, and
out of reset. The signoff command's equivalence check against the
patched RTL is the proof; this check only selects the delta. A delta
that fails it, or a term that is not found, stops the script.
"""

import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_cone as nc

ADDR_ID, ADDR_STATUS, ADDR_ERR_COUNT = 0, 2, 3
WIDTH = 2048


class Terms:
    """Reference terms from register states, for one batch of patterns."""

    def __init__(self, cone):
        self.cone = cone
        self.mask = cone.mask

    def state(self, inst):
        cell, pins = self.cone.n.cells[inst]
        if "QN" in pins:
            return ~self.cone.value(pins["QN"]) & self.mask
        return self.cone.value(pins["Q"])

    def compute(self):
        s = self.state
        m = self.mask
        self.rst = s("u_rst_sync_core.stage2_n")
        self.access = s("u_regs.core_request_seen") & ~s("u_regs.core_ack") & self.rst & m
        self.write = self.access & s("u_regs.port_we")
        self.addr = [s(f"u_regs.port_addr[{i}]") for i in range(8)]
        self.err_event = s("err_event")
        self.wdata0 = s("u_regs.port_wdata[0]")
        self.err_clear = self.write & self.eq(ADDR_STATUS) & self.wdata0
        self.write_err_count = self.write & self.eq(ADDR_ERR_COUNT)

    def eq(self, value):
        result = self.mask
        for i in range(8):
            result &= self.addr[i] if (value >> i) & 1 else ~self.addr[i]
        return result & self.mask


def batches(cone, netlist):
    """Pattern batches: the address held at 0 to 7 in turn, then free."""
    addr_nets = []
    for i in range(8):
        cell, pins = netlist.cells[f"u_regs.port_addr[{i}]"]
        addr_nets.append(pins["QN"])
    for value in list(range(8)) + [None, None]:
        cone.free.clear()
        cone.values.clear()
        if value is not None:
            for i, net in enumerate(addr_nets):
                # QN is the complement of the state
                cone.free[net] = 0 if (value >> i) & 1 else cone.mask
        yield value


def match_terms(netlist, cone, roots, terms, wanted):
    """Nets of the cones of roots equal to a reference term or its
    complement in every batch of patterns. terms computes the reference
    values of a batch; wanted(terms) gives them by name."""
    nets = sorted(cone.cone_nets(roots))
    matches = {}
    first = True
    for _ in batches(cone, netlist):
        terms.compute()
        for net in nets:
            value = cone.value(net)
            for name, target in wanted(terms).items():
                for polarity, t in (("", target), ("~", ~target & cone.mask)):
                    key = (name, polarity, net)
                    ok = value == t
                    if first:
                        if ok:
                            matches[key] = True
                    elif key in matches and not ok:
                        del matches[key]
        first = False
    found = {}
    for name, polarity, net in matches:
        found.setdefault(name, []).append((polarity, net, len(netlist.loads[net])))
    return found


def find_terms(netlist, cone, roots):
    """Nets of the cones of roots equal to one of CR1's terms or its complement."""
    def wanted(terms):
        return {
            "err_clear": terms.err_clear,
            "access": terms.access,
            "access_id": terms.access & terms.eq(ADDR_ID),
            "id_decode": terms.eq(ADDR_ID),
            "write_err_count": terms.write_err_count,
            "hold_enable": terms.rst & ~terms.write_err_count & cone.mask,
            "err_event": terms.err_event,
        }
    return match_terms(netlist, cone, roots, Terms(cone), wanted)


MASTERS = {
    "INV": "INVx1_ASAP7_75t_L",
    "NAND2": "NAND2x1_ASAP7_75t_L",
    "NOR2": "NOR2x1_ASAP7_75t_L",
    "AO22": "AO22x1_ASAP7_75t_L",
    "OAI22": "OAI22x1_ASAP7_75t_L",
}


def one(found, name, polarity):
    """The net of a term with the given polarity and the fewest loads."""
    nets = [(fanout, net) for p, net, fanout in found.get(name, []) if p == polarity]
    if not nets:
        raise SystemExit(f"find_delta: no net for term {polarity}{name}")
    return sorted(nets)[0][1]


def root(netlist, found, name, polarity):
    """The net of a term that no other net of the term drives through a
    buffer: the root of its buffer tree, whose loads are all the term's."""
    nets = {net for p, net, fanout in found.get(name, []) if p == polarity}
    roots = []
    for net in nets:
        source = netlist.driver.get(net)
        if source is None:
            continue
        cell, pins = netlist.cells[source[0]]
        inputs = {q for p, q in pins.items() if p not in nc.OUTPUT_PINS}
        if not inputs & nets:
            roots.append(net)
    if len(roots) != 1:
        raise SystemExit(f"find_delta: {len(roots)} root nets for term {polarity}{name}: {sorted(roots)}")
    return roots[0]


def build_delta(netlist, found, decodes):
    """CR1's delta: spare gates with their connections, and moved pins."""
    err_clear = one(found, "err_clear", "")
    not_access = one(found, "access", "~")
    err_event = one(found, "err_event", "")
    hold = root(netlist, found, "hold_enable", "")
    if os.environ.get("CR1_DELTA_FAULT") == "hold_leaf":
        # A bad delta on purpose, to see the check fail: the hold enable
        # taken at a leaf buffer of its tree, which misses most bits.
        hold = one(found, "hold_enable", "")
    not_id = decodes
    hold_driver = netlist.driver[hold]
    count0_d = netlist.register_input("u_regs.err_count[0]")
    rdata0_d = netlist.register_input("u_regs.core_rdata[0]")
    return [
        # ERR_COUNT[31:1] hold enable: E' = E and not err_clear
        ("move_driver", hold_driver[0], hold_driver[1], "cr1_hold_raw"),
        ("gate", "cr1_hold_inv", "INV", {"A": "cr1_hold_raw"}, "Y", "cr1_hold_raw_n"),
        ("gate", "cr1_hold_nor", "NOR2", {"A": "cr1_hold_raw_n", "B": err_clear}, "Y", hold),
        # ERR_COUNT[0]: err_event on a clear, else as before
        ("move_load", "u_regs.err_count[0]", "D", "cr1_count0_d"),
        ("gate", "cr1_clear_inv", "INV", {"A": err_clear}, "Y", "cr1_err_clear_n"),
        ("gate", "cr1_count0_mux", "AO22",
         {"A1": err_clear, "A2": err_event, "B1": "cr1_err_clear_n", "B2": count0_d}, "Y", "cr1_count0_d"),
        # core_rdata[0]: one on an access to ID
        ("move_load", "u_regs.core_rdata[0]", "D", "cr1_rdata0_d"),
        ("gate", "cr1_rdata0_inv", "INV", {"A": rdata0_d}, "Y", "cr1_rdata0_n"),
        ("gate", "cr1_rdata0_or", "OAI22",
         {"A1": "cr1_rdata0_n", "A2": "cr1_rdata0_n", "B1": not_access, "B2": not_id}, "Y", "cr1_rdata0_d"),
    ]


def apply_delta(netlist, delta):
    """A copy of the netlist with the delta applied."""
    import copy
    patched = copy.copy(netlist)
    patched.cells = dict(netlist.cells)
    patched.driver = dict(netlist.driver)
    patched.loads = nc.defaultdict(list, {k: list(v) for k, v in netlist.loads.items()})
    for op in delta:
        if op[0] == "gate":
            _, name, kind, inputs, out_pin, out_net = op
            pins = dict(inputs)
            pins[out_pin] = out_net
            patched.cells[name] = (MASTERS[kind], pins)
            patched.driver[out_net] = (name, out_pin)
            for pin, net in inputs.items():
                patched.loads[net].append((name, pin))
        elif op[0] == "move_load":
            _, inst, pin, net = op
            cell, pins = patched.cells[inst]
            old = pins[pin]
            pins = dict(pins)
            pins[pin] = net
            patched.cells[inst] = (cell, pins)
            patched.loads[old].remove((inst, pin))
            patched.loads[net].append((inst, pin))
        elif op[0] == "move_driver":
            _, inst, pin, net = op
            cell, pins = patched.cells[inst]
            old = pins[pin]
            pins = dict(pins)
            pins[pin] = net
            patched.cells[inst] = (cell, pins)
            del patched.driver[old]
            patched.driver[net] = (inst, pin)
    return patched


def touched_registers(netlist, patched, delta):
    """Registers whose D cone, in the patched netlist, holds a changed net."""
    changed = set()
    for op in delta:
        if op[0] == "gate":
            changed.add(op[5])
            changed.update(op[3].values())
        else:
            changed.add(op[3])
            cell, pins = netlist.cells[op[1]]
            changed.add(pins[op[2]])
    registers = []
    for name, (cell, pins) in patched.cells.items():
        if nc.SEQUENTIAL.match(cell) and "D" in pins and not cell.startswith("ICG"):
            registers.append(name)
    result = []
    cone = nc.Cone(patched, {}, width=1)
    for name in registers:
        nets = cone.cone_nets([patched.cells[name][1]["D"]])
        if nets & changed:
            result.append(name)
    return sorted(result), sorted(changed)


def check_delta(netlist, patched, functions, registers):
    """Random simulation of the touched registers against CR1."""
    base = nc.Cone(netlist, functions, width=WIDTH, seed=7)
    new = nc.Cone(patched, functions, width=WIDTH, seed=7)
    failures = []
    patterns = 0
    for _ in batches(base, netlist):
        new.free = dict(base.free)
        new.values.clear()
        terms = Terms(base)
        terms.compute()
        m = base.mask
        for name in registers:
            d_base = base.value(netlist.cells[name][1]["D"])
            # Free values drawn lazily in the base cone are shared with the
            # patched cone before it evaluates.
            new.free.update(base.free)
            d_new = new.value(patched.cells[name][1]["D"])
            if name.startswith("u_regs.err_count["):
                k = int(name[len("u_regs.err_count["):-1])
                if k == 0:
                    want = (terms.err_clear & terms.err_event) | (~terms.err_clear & d_base)
                else:
                    want = d_base & ~terms.err_clear
            elif name == "u_regs.core_rdata[0]":
                want = d_base | (terms.access & terms.eq(ADDR_ID))
            else:
                want = d_base
            if (d_new ^ want) & m:
                failures.append(name)
        patterns += WIDTH
        # Patterns in which each change applies, so that a check that never
        # meets its case is seen
        yield_counts = (bin(terms.err_clear).count("1"), bin(terms.access & terms.eq(ADDR_ID)).count("1"))
        check_delta.counts[0] += yield_counts[0]
        check_delta.counts[1] += yield_counts[1]
    return sorted(set(failures)), patterns


check_delta.counts = [0, 0]


def write_delta(path, change, generator, netlist_path, delta):
    """The delta as the Tcl list <change>_delta for flow/spare_change.tcl."""
    with open(path, "w") as out:
        out.write(f"# {change} delta, written by {generator} from {netlist_path}\n")
        out.write("# Do not edit: run the generator again.\n")
        out.write(f"set {change.lower()}_delta {{\n")
        for op in delta:
            if op[0] == "gate":
                _, name, kind, inputs, out_pin, out_net = op
                pins = " ".join(f"{p} {{{n}}}" for p, n in inputs.items())
                out.write(f"    {{gate {name} {MASTERS[kind]} {{{pins}}} {out_pin} {{{out_net}}}}}\n")
            else:
                out.write(f"    {{{op[0]} {{{op[1]}}} {op[2]} {{{op[3]}}}}}\n")
        out.write("}\n")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    netlist = nc.Netlist(sys.argv[1])
    functions = nc.liberty_functions()
    cone = nc.Cone(netlist, functions, width=WIDTH)
    roots = [netlist.register_input(f"u_regs.err_count[{k}]") for k in range(32)]
    roots += [netlist.register_input("u_regs.core_rdata[0]")]
    roots += [netlist.register_input(n) for n in ("u_regs.err", "u_regs.err_first[0]")]
    found = find_terms(netlist, cone, roots)
    for name in sorted(found):
        for polarity, net, fanout in sorted(found[name], key=lambda x: x[2]):
            print(f"term {name:16s} {polarity:1s}{net}  fanout {fanout}  driver {netlist.driver.get(net)}")

    # The decode of ID: the net that is low at address 0 alone
    decode_cone = nc.Cone(netlist, functions, width=2048)
    rdata_roots = [netlist.register_input(f"u_regs.core_rdata[{k}]") for k in range(32)]
    tables = address_decodes(netlist, decode_cone, rdata_roots)
    not_id = None
    for (net, kind), table in sorted(tables.items()):
        if kind == "address" and table == [0] + [1] * 255:
            if not_id is None or len(netlist.loads[net]) < len(netlist.loads[not_id]):
                not_id = net
    if not_id is None:
        raise SystemExit("find_delta: no net decodes port_addr != ID")
    print(f"term not_id           {not_id}  fanout {len(netlist.loads[not_id])}  driver {netlist.driver.get(not_id)}")

    delta = build_delta(netlist, found, not_id)
    patched = apply_delta(netlist, delta)
    registers, changed = touched_registers(netlist, patched, delta)
    print(f"delta: {sum(1 for op in delta if op[0] == 'gate')} gates, changed nets {len(changed)}: {' '.join(changed)}")
    print(f"registers in the fan-out of the changed nets: {len(registers)}")
    failures, patterns = check_delta(netlist, patched, functions, registers)
    print(f"check: {patterns} patterns, {check_delta.counts[0]} with a clear, {check_delta.counts[1]} with an access to ID")
    if failures or not check_delta.counts[0] or not check_delta.counts[1]:
        print("check: FAIL on " + " ".join(failures))
        sys.exit(1)
    print("check: pass on every register in the fan-out")

    write_delta(sys.argv[2], "CR1", "eco/cr1_metal/find_delta.py", sys.argv[1], delta)
    print("wrote " + sys.argv[2])




def address_decodes(netlist, cone, roots, backgrounds=8):
    """Nets of the cones that depend on the address alone (or on the
    address and access), as truth tables over the 256 addresses."""
    width = 256 * backgrounds
    cone.width = width
    cone.mask = (1 << width) - 1
    cone.free.clear()
    cone.values.clear()
    for i in range(8):
        cell, pins = netlist.cells[f"u_regs.port_addr[{i}]"]
        bits = 0
        for p in range(width):
            if not ((p % 256) >> i) & 1:
                bits |= 1 << p
        cone.free[pins["QN"]] = bits
    terms = Terms(cone)
    terms.compute()
    access = terms.access
    result = {}
    for net in sorted(cone.cone_nets(roots)):
        value = cone.value(net)
        for gate, gate_name in ((cone.mask, "address"), (access, "access")):
            table = []
            consistent = True
            for a in range(256):
                seen = set()
                for b in range(backgrounds):
                    p = b * 256 + a
                    if gate_name == "access" and not (access >> p) & 1:
                        continue
                    seen.add((value >> p) & 1)
                if len(seen) > 1:
                    consistent = False
                    break
                table.append(seen.pop() if seen else None)
            if consistent:
                result[(net, gate_name)] = table
                break
    return result


def cube_of(table):
    """Literals (bit, value) of a table that is an AND of address literals."""
    ones = [a for a in range(256) if table[a] == 1]
    if not ones or any(table[a] is None for a in range(256)):
        return None
    literals = []
    for i in range(8):
        values = {(a >> i) & 1 for a in ones}
        if len(values) == 1:
            literals.append((i, values.pop()))
    count = 1 << (8 - len(literals))
    return literals if count == len(ones) else None


if __name__ == "__main__":
    main()
