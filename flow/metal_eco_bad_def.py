#!/usr/bin/env python3
# ============================================================================
# metal_eco_bad_def.py : a bad input for the held-wiring check
# ============================================================================
# Copies a held DEF of the metal-only change (every unchanged net as
# special wires) and makes one wire segment of the first held signal net
# in SPECIALNETS longer by a given length in database units, so that
# make metal-eco-negative can see flow/metal_eco_held.py fail on it. The
# changed net, the line before and the line after are printed.
#
#   metal_eco_bad_def.py HELD.def BAD.def [--extend DBU]

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ \d+ )\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("held")
    parser.add_argument("bad")
    parser.add_argument("--extend", type=int, default=2000)
    args = parser.parse_args()

    in_special = False
    net = None
    changed = None
    with open(args.held) as source, open(args.bad, "w") as target:
        for line in source:
            if changed is None:
                if line.startswith("SPECIALNETS"):
                    in_special = True
                elif line.startswith("END SPECIALNETS"):
                    in_special = False
                elif in_special and line.lstrip().startswith("- "):
                    name = line.split()[1]
                    net = name if "USE SIGNAL" in line else None
                elif in_special and net is not None:
                    match = SEGMENT.match(line.rstrip("\n"))
                    if match and match.group(4) != "*" and match.group(5) != "*":
                        head, x0, y0, x1, y1, tail = match.groups()
                        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                        if x0 == x1:
                            y1 = y1 + args.extend if y1 >= y0 else y1 - args.extend
                        else:
                            x1 = x1 + args.extend if x1 >= x0 else x1 - args.extend
                        new = f"{head}( {x0} {y0} ) ( {x1} {y1} ){tail}\n"
                        changed = (net, line.strip(), new.strip())
                        line = new
            target.write(line)
    if changed is None:
        print(f"metal_eco_bad_def: no wire segment of a held signal net in {args.held}", file=sys.stderr)
        return 1
    print(f"metal_eco_bad_def: net {changed[0]}: '{changed[1]}' became '{changed[2]}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
