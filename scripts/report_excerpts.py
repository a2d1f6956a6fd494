#!/usr/bin/env python3
# ============================================================================
# report_excerpts.py : timing and IR excerpts of a sign-off run
# ============================================================================
"""Writes the committed excerpts of one sign-off run's output folder:
timing_MODE_CORNER.txt (worst setup and hold paths of each path group, as
the run's setup.rpt and hold.rpt list them) for each mode at SS and FF, and
ir.txt (the IR and EM sections of each supply's analysis log). A missing
file, report section or unparsed path fails."""

import argparse
import json
import os
import re
import sys

CORNERS = ("SS", "FF")
SUPPLIES = ("VDD", "VSS")
GENERATOR = "scripts/report_excerpts.py"


class ExcerptError(Exception):
    pass


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ExcerptError(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def run_header(folder, report):
    inputs = report.get("inputs", {})
    layouts = [f"{name} (sha256 {digest[:12]})" for name, digest in sorted(inputs.items())
               if name.endswith((".odb", ".gds"))]
    if not layouts:
        raise ExcerptError(f"{folder}/report.json names no database or GDS among its inputs")
    return [f"Sign-off run {report['name']} (signoff {report['version']}), verdict {report['verdict']}",
            f"Layout: {', '.join(layouts)}",
            f"Written by {GENERATOR} from {folder}"]


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def point(lines, index, label):
    text = lines[index][len(label):].strip()
    if index + 1 < len(lines) and lines[index + 1].startswith(" ") and lines[index + 1].strip().startswith("("):
        text += " " + lines[index + 1].strip()
    match = re.match(r"^(\S+)(?: \((.*)\))?$", text)
    if not match:
        raise ExcerptError(f"unparsed {label} {text!r}")
    name, kind = match.groups()
    kind = kind or ""
    kind = re.sub(r"^rising edge-triggered flip-flop clocked by (\S+)$", r"flop \1", kind)
    kind = re.sub(r"^falling edge-triggered flip-flop clocked by (\S+)$", r"fall flop \1", kind)
    kind = re.sub(r"^(input|output) port clocked by (\S+)$", r"\1 \2", kind)
    kind = re.sub(r"^(input|output) port$", r"\1", kind)
    return f"{name} ({kind})" if kind else name


def paths(path):
    lines = read(path).splitlines()
    found = []
    current = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            current = {"start": point(lines, index, "Startpoint:")}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = point(lines, index, "Endpoint:")
        elif line.startswith("Path Group:") and current is not None:
            current["group"] = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and current is not None:
                if not {"start", "end", "group"} <= set(current):
                    raise ExcerptError(f"{path}: a path without startpoint, endpoint or group before line {index + 1}")
                current["slack"] = float(match.group(1))
                current["status"] = match.group(2)
                found.append(current)
                current = None
    if current is not None:
        raise ExcerptError(f"{path}: the last path has no slack line")
    if not found:
        raise ExcerptError(f"{path} holds no path")
    return found


def timing_excerpt(folder, report, mode, corner):
    figures = report.get("figures", {})
    lines = run_header(folder, report)
    lines.append(f"Mode {mode}, corner {corner}; slack in ns; the worst paths of each path group, at most five, as sign-off reported them")
    for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        source = f"{folder}/timing/{mode}/{corner}/{name}"
        found = paths(source)
        figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if figure is None:
            raise ExcerptError(f"{folder}/report.json has no figure {check}_slack_{mode}_{corner}_ns")
        lines += ["", f"{check} ({source}): worst slack {figure:.4f} ns"]
        width_group = max(len("group"), *(len(entry["group"]) for entry in found))
        width_end = max(len("endpoint"), *(len(entry["end"]) for entry in found))
        lines.append(f"  {'group':<{width_group}}  {'slack':>8}  {'status':<8}  {'endpoint':<{width_end}}  startpoint")
        for entry in found:
            lines.append(f"  {entry['group']:<{width_group}}  {entry['slack']:8.4f}  {entry['status']:<8}  "
                         f"{entry['end']:<{width_end}}  {entry['start']}")
    return lines


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

def ir_excerpt(folder, report):
    figures = report.get("figures", {})
    lines = run_header(folder, report)
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise ExcerptError(f"{folder}/report.json has no IR drop figure")
    lines.append(f"Static IR drop, worst of both supplies: {figures['ir_drop_mv']:.2f} mV ({figures['ir_drop_pct']:.2f}%)")
    for supply in SUPPLIES:
        source = f"{folder}/ir/{supply}.log"
        text = read(source)
        sections = re.findall(r"^#{10} (?:IR report|EM analysis) #+\n.*?^#{38}$", text, re.M | re.S)
        if len(sections) != 2:
            raise ExcerptError(f"{source}: {len(sections)} of the IR and EM sections found")
        if "SCRIPT FINISHED" not in text:
            raise ExcerptError(f"{source}: the analysis did not finish")
        lines += ["", f"{supply} ({source})"] + [line for section in sections for line in section.splitlines()]
    return lines


def run_modes(folder):
    """The modes that the run timed, one folder each under timing/"""
    path = f"{folder}/timing"
    if not os.path.isdir(path):
        raise ExcerptError(f"{path} is missing")
    modes = sorted(name for name in os.listdir(path) if os.path.isdir(os.path.join(path, name)))
    if not modes:
        raise ExcerptError(f"{path} holds no mode")
    return modes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_folder", help="the run's output folder, build/signoff/NAME")
    parser.add_argument("output_folder", help="runs/excerpts/REVISION")
    args = parser.parse_args()
    folder = args.signoff_folder.rstrip("/")
    try:
        report = json.loads(read(f"{folder}/report.json"))
        excerpts = {f"timing_{mode}_{corner}.txt": timing_excerpt(folder, report, mode, corner)
                    for mode in run_modes(folder) for corner in CORNERS}
        excerpts["ir.txt"] = ir_excerpt(folder, report)
    except (ExcerptError, KeyError, ValueError) as error:
        print(f"FAIL excerpts: {error}")
        return 1
    os.makedirs(args.output_folder, exist_ok=True)
    for name, lines in excerpts.items():
        with open(os.path.join(args.output_folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {os.path.join(args.output_folder, name)} ({len(lines)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
