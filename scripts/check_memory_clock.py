# ============================================================================
# check_memory_clock.py : memory clock branch and memory input hold targets
# ============================================================================
"""Holds a stage's memory clock offsets and memory input hold to the plan.

Reads the two reports that flow/stage_report.tcl writes for a stage
(STAGE_memory_offsets.txt, from memory_clock_offsets in flow/backend.tcl,
and STAGE_memory_hold.txt, from scripts/memory_hold.tcl) and checks:

- every memory clock pin stands at least 45 ps ahead of the mean register
  clock at the fast corner (luma_mc plan, section 7.1);
- every timed class of memory input has positive hold slack at both
  corners (a class whose pins are all tied is reported and not judged).

A missing file, a line that does not parse, or a report without the
expected rows fails the check.
"""

import argparse
import re
import sys

OFFSET_LEAST_PS = 45.0
MEMORY_PINS = 20


def fail(message):
    sys.exit(f"check_memory_clock: FAIL: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def offsets(path):
    """Fast-corner offsets of the memory clock pins: {pin: ps}."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("memory clock pin"):
        fail(f"{path}: no header line")
    found = {}
    mean_seen = False
    for line in lines[1:]:
        fields = line.split()
        if fields[:2] == ["register", "mean"]:
            mean_seen = True
            continue
        if len(fields) != 5:
            fail(f"{path}: line does not parse: {line}")
        try:
            found[fields[0]] = float(fields[4])
        except ValueError:
            fail(f"{path}: line does not parse: {line}")
    if not mean_seen:
        fail(f"{path}: no register mean line")
    if len(found) != MEMORY_PINS:
        fail(f"{path}: {len(found)} memory clock pins, {MEMORY_PINS} expected")
    return found


def hold_classes(path):
    """Worst hold slack per timed class: {class: (slow, fast)}; tied classes None."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("class"):
        fail(f"{path}: no header line")
    found = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) >= 5 and fields[3] == "--" and fields[4] == "--":
            found[fields[0]] = None
            continue
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s+\S+)?$", line)
        if not match:
            fail(f"{path}: line does not parse: {line}")
        found[match.group(1)] = (float(match.group(4)), float(match.group(5)))
    if not any(value is not None for value in found.values()):
        fail(f"{path}: no timed memory input class")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("offsets", help="STAGE_memory_offsets.txt")
    parser.add_argument("hold", help="STAGE_memory_hold.txt")
    arguments = parser.parse_args()

    faults = []
    pins = offsets(arguments.offsets)
    least_pin = min(pins, key=pins.get)
    for pin, offset in sorted(pins.items()):
        if offset < OFFSET_LEAST_PS:
            faults.append(f"{pin} {offset:.1f} ps ahead at FF (at least {OFFSET_LEAST_PS:.0f})")
    print(f"memory clock: {len(pins)} pins, {min(pins.values()):.1f} to {max(pins.values()):.1f} ps "
          f"ahead of the register mean at FF (least at {least_pin})")

    for name, slack in hold_classes(arguments.hold).items():
        if slack is None:
            print(f"memory hold: {name}: every pin tied, not judged")
            continue
        slow, fast = slack
        print(f"memory hold: {name}: {slow:.1f} ps at SS, {fast:.1f} ps at FF")
        if slow <= 0.0 or fast <= 0.0:
            faults.append(f"{name} hold {slow:.1f} ps at SS, {fast:.1f} ps at FF")

    if faults:
        fail("; ".join(faults))
    print("check_memory_clock: PASS")


if __name__ == "__main__":
    main()
