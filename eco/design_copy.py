#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design.json of a patched source copy
# ============================================================================
# Reads the project's design.json and writes the copy's, in which every
# source that the copy holds (RTL, include folders, bench files, bench
# data, specification, model) is named under the copy's folder. The sign-off
# command resolves the paths of a design file from the project's root, not
# from the file's folder, so the copy's paths carry the folder as a prefix.
# The flow settings and constraints stay those of the project. The bench
# reads its cases from tests/cases under the root unless +cases names
# another folder, so each run of the copy names the copy's cases. Each RUN
# given after the output is one more bench run (its plusargs), appended
# to the project's list.
#
#   design_copy.py SOURCE_JSON COPY_DIR OUTPUT_JSON [RUN ...]
#
# Every path written must exist in the copy; a missing one stops the script.

import json
import os
import sys


def under(copy_dir, path):
    moved = os.path.join(copy_dir, path)
    if not os.path.exists(moved):
        sys.exit(f"design_copy: {moved} is not in the copy")
    return moved


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: design_copy.py SOURCE_JSON COPY_DIR OUTPUT_JSON [RUN ...]")
    source, copy_dir, output = sys.argv[1:4]
    runs = sys.argv[4:]
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [under(copy_dir, path) for path in design["files"]]
    design["inc"] = [under(copy_dir, path) for path in design["inc"]]
    bench = design["bench"]
    if "tests/cases" not in bench["data"]:
        sys.exit("design_copy: the bench data holds no tests/cases")
    for key in ("files", "inc", "data"):
        bench[key] = [under(copy_dir, path) for path in bench[key]]
    cases = under(copy_dir, "tests/cases")
    for run in runs:
        if not run.startswith("+test=") or run in bench["plusargs"]:
            sys.exit(f"design_copy: run '{run}' is not a new +test= entry")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"] + runs]
    for key in ("spec", "model"):
        if design[key] is not None:
            design[key] = under(copy_dir, design[key])

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
