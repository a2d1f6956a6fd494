#!/usr/bin/env python3
"""CR2 as a delta on the nets of a CR1 revision's final netlist.

Usage: find_delta.py NETLIST OUT_TCL

CR2_DELTA_FAULT=ack_free builds a wrong delta (core_ack left as it was,
so a waiting PIC_SIZE write is acknowledged and lost), which the check
must reject.

CR2 ("luma_mc change requests CR1 and CR2", section 6) is made on the
final database of eco1 or revb_eco1, which carry CR1. The script finds,
by function, the existing nets that CR2 connects to: the PIC_SIZE write
term (the load select of the picture size registers), STATUS.idle and
its complement, core_ack's next state, and core_rdata[0] and [1]'s next
states behind CR1's ID gates. It builds the delta (cell kinds and
connections, no cell placed), checks it by random simulation against
CR2's next-state functions for every register whose cone the delta
touches, and writes it as a Tcl list for flow/spare_change.tcl, which
maps each gate onto the nearest free spare.

The check compares, for each register whose D input lies in the fan-out
of a changed net, the patched cone with the start cone and the change:
  pic_height[k], pic_width[k]   D' = Q if write_pic and not idle, else D
  u_regs.core_ack               D' = D and not (write_pic and not idle)
  u_regs.core_rdata[0]          D' = D and not (access and port_addr == ID)
  u_regs.core_rdata[1]          D' = D or (access and port_addr == ID)
  every other register          D' = D
where write_pic = access and port_we and port_addr == PIC_SIZE, access =
request seen, not acknowledged, and out of reset, and idle is the
register behind STATUS.idle. The ID's bit 0 goes back to 0 and bit 1 to
1 (0x4C4D0101 to 0x4C4D0102): CR1's two ID gates, which set bit 0 on an
access to ID, are moved to bit 1, and bit 0 takes its first next state
again. The signoff command's equivalence check against the patched RTL
is the proof; this check only selects the delta. A delta that fails it,
or a term that is not found, stops the script.
"""

import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CR1_DIR = os.path.join(HERE, "..", "cr1_metal")
sys.path.insert(0, CR1_DIR)
import netlist_cone as nc

_spec = importlib.util.spec_from_file_location("cr1_delta", os.path.join(CR1_DIR, "find_delta.py"))
cr1 = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cr1)

# CR1's masters and the spare groups' AOI22
cr1.MASTERS["AOI22"] = "AOI22x1_ASAP7_75t_L"

ADDR_ID, ADDR_PIC_SIZE = 0, 1
WIDTH = 2048
SIZE_REGISTERS = [f"pic_height[{k}]" for k in range(13)] + [f"pic_width[{k}]" for k in range(1, 13)]
IDLE_REGISTER = "seq_idle"


class Terms(cr1.Terms):
    """CR1's reference terms and CR2's."""

    def compute(self):
        super().compute()
        s = self.state
        self.idle = s(IDLE_REGISTER)
        self.write_pic = self.write & self.eq(ADDR_PIC_SIZE)
        self.size_wait = self.write_pic & ~self.idle & self.mask
        self.access_id = self.access & self.eq(ADDR_ID)


def find_terms(netlist, cone, roots):
    """Nets of the cones of roots equal to one of CR2's terms or its complement."""
    def wanted(terms):
        return {"write_pic": terms.write_pic, "idle": terms.idle}
    return cr1.match_terms(netlist, cone, roots, Terms(cone), wanted)


def driver_of(netlist, net, kind):
    """Instance and input connections of the cell that drives net, which
    must be of the given kind (a master name prefix)."""
    source = netlist.driver.get(net)
    if source is None:
        raise SystemExit(f"find_delta: net {net} has no driver")
    cell, pins = netlist.cells[source[0]]
    if not cell.startswith(kind):
        raise SystemExit(f"find_delta: net {net} is driven by {source[0]} ({cell}), not by a {kind} cell")
    return source[0], pins


def cr1_id_gates(netlist):
    """CR1's ID gates on core_rdata[0]: the OAI22 that drives its D input,
    the INV in front of it, and the D net that the INV reads."""
    d0 = netlist.register_input("u_regs.core_rdata[0]")
    oai, oai_pins = driver_of(netlist, d0, "OAI22")
    if oai_pins["A1"] != oai_pins["A2"]:
        raise SystemExit(f"find_delta: {oai} does not take one net on A1 and A2")
    inv, inv_pins = driver_of(netlist, oai_pins["A1"], "INV")
    return oai, inv, inv_pins["A"], d0


def build_delta(netlist, found):
    """CR2's delta: spare gates with their connections, and moved pins."""
    write_pic = cr1.root(netlist, found, "write_pic", "")
    not_idle = cr1.one(found, "idle", "~")
    ack_d = netlist.register_input("u_regs.core_ack")
    oai, inv, rdata0_first, rdata0_now = cr1_id_gates(netlist)
    rdata1_d = netlist.register_input("u_regs.core_rdata[1]")
    pic_driver = netlist.driver[write_pic]
    delta = [
        # The picture size registers' load select, in each polarity that
        # the netlist has a tree for: write_pic' = write_pic and idle
        ("move_driver", pic_driver[0], pic_driver[1], "cr2_write_pic_raw"),
    ]
    if any(p == "~" for p, net, fanout in found.get("write_pic", [])):
        not_write_pic = cr1.root(netlist, found, "write_pic", "~")
        not_pic_driver = netlist.driver[not_write_pic]
        delta += [
            ("move_driver", not_pic_driver[0], not_pic_driver[1], "cr2_write_pic_raw_n"),
            ("gate", "cr2_write_pic_nor", "NOR2", {"A": "cr2_write_pic_raw_n", "B": not_idle}, "Y", write_pic),
            ("gate", "cr2_write_pic_inv", "INV", {"A": write_pic}, "Y", not_write_pic),
        ]
    else:
        delta += [
            ("gate", "cr2_write_pic_inv", "INV", {"A": "cr2_write_pic_raw"}, "Y", "cr2_write_pic_raw_n"),
            ("gate", "cr2_write_pic_nor", "NOR2", {"A": "cr2_write_pic_raw_n", "B": not_idle}, "Y", write_pic),
        ]
    delta += [
        # core_ack is not raised while a PIC_SIZE write waits:
        # D' = D and not (write_pic and not idle)
        ("move_load", "u_regs.core_ack", "D", "cr2_ack_d"),
        ("gate", "cr2_ack_inv", "INV", {"A": ack_d}, "Y", "cr2_ack_d_n"),
        ("gate", "cr2_ack_aoi", "AOI22",
         {"A1": "cr2_ack_d_n", "A2": "cr2_ack_d_n", "B1": "cr2_write_pic_raw", "B2": not_idle}, "Y", "cr2_ack_d"),
        # ID: CR1's gates move from bit 0 to bit 1, and bit 0 takes its
        # first next state again
        ("move_load", "u_regs.core_rdata[0]", "D", rdata0_first),
        ("move_load", inv, "A", rdata1_d),
        ("move_load", "u_regs.core_rdata[1]", "D", rdata0_now),
    ]
    if os.environ.get("CR2_DELTA_FAULT") == "ack_free":
        # A bad delta on purpose, to see the check fail: core_ack as it was
        delta = [op for op in delta if not (op[0] == "move_load" and op[1] == "u_regs.core_ack")
                 and not (op[0] == "gate" and op[1].startswith("cr2_ack"))]
    return delta


def check_delta(netlist, patched, functions, registers):
    """Random simulation of the touched registers against CR2."""
    base = nc.Cone(netlist, functions, width=WIDTH, seed=7)
    new = nc.Cone(patched, functions, width=WIDTH, seed=7)
    failures = []
    patterns = 0
    for _ in cr1.batches(base, netlist):
        new.free = dict(base.free)
        new.values.clear()
        terms = Terms(base)
        terms.compute()
        m = base.mask
        for name in registers:
            d_base = base.value(netlist.cells[name][1]["D"])
            new.free.update(base.free)
            d_new = new.value(patched.cells[name][1]["D"])
            if name in SIZE_REGISTERS:
                q = terms.state(name)
                want = (terms.size_wait & q) | (~terms.size_wait & d_base)
            elif name == "u_regs.core_ack":
                want = d_base & ~terms.size_wait
            elif name == "u_regs.core_rdata[0]":
                want = d_base & ~terms.access_id
            elif name == "u_regs.core_rdata[1]":
                want = d_base | terms.access_id
            else:
                want = d_base
            if (d_new ^ want) & m:
                failures.append(name)
        patterns += WIDTH
        check_delta.counts[0] += bin(terms.size_wait).count("1")
        check_delta.counts[1] += bin(terms.write_pic & terms.idle).count("1")
        check_delta.counts[2] += bin(terms.access_id).count("1")
    return sorted(set(failures)), patterns


check_delta.counts = [0, 0, 0]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    netlist = nc.Netlist(sys.argv[1])
    functions = nc.liberty_functions()
    cone = nc.Cone(netlist, functions, width=WIDTH)
    roots = [netlist.register_input(name) for name in SIZE_REGISTERS]
    roots += [netlist.register_input("u_regs.core_ack")]
    roots += [netlist.register_input(f"u_regs.core_rdata[{k}]") for k in range(32)]
    found = find_terms(netlist, cone, roots)
    for name in sorted(found):
        for polarity, net, fanout in sorted(found[name], key=lambda x: x[2]):
            print(f"term {name:10s} {polarity:1s}{net}  fanout {fanout}  driver {netlist.driver.get(net)}")
    oai, inv, rdata0_first, rdata0_now = cr1_id_gates(netlist)
    print(f"CR1 ID gates: {inv} (INV) and {oai} (OAI22) on u_regs.core_rdata[0]; first D net {rdata0_first}")

    delta = build_delta(netlist, found)
    patched = cr1.apply_delta(netlist, delta)
    registers, changed = cr1.touched_registers(netlist, patched, delta)
    # The registers that CR2 must change are checked whether or not the
    # delta reaches them
    required = SIZE_REGISTERS + ["u_regs.core_ack", "u_regs.core_rdata[0]", "u_regs.core_rdata[1]"]
    registers = sorted(set(registers) | set(required))
    print(f"delta: {sum(1 for op in delta if op[0] == 'gate')} gates, changed nets {len(changed)}: {' '.join(changed)}")
    print(f"registers checked (the fan-out of the changed nets and the {len(required)} that CR2 changes): {len(registers)}")
    failures, patterns = check_delta(netlist, patched, functions, registers)
    print(f"check: {patterns} patterns, {check_delta.counts[0]} with a waiting PIC_SIZE write, "
          f"{check_delta.counts[1]} with one that takes effect, {check_delta.counts[2]} with an access to ID")
    if failures or not all(check_delta.counts):
        print("check: FAIL on " + " ".join(failures))
        sys.exit(1)
    print("check: pass on every register checked")

    cr1.write_delta(sys.argv[2], "CR2", "eco/cr2_metal/find_delta.py", sys.argv[1], delta)
    print("wrote " + sys.argv[2])


if __name__ == "__main__":
    main()
