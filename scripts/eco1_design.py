#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco1_design.py  Design description of the patched copy
# ---------------------------------------------------------------------------
"""Write design.json with its sources, bench and model taken from the patched copy."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco1_design.py DESIGN_JSON SOURCE_FOLDER OUTPUT")
    source, folder, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    moved = lambda path: f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if not any(path.startswith(folder) for path in design["files"] + design["bench"]["files"]):
        sys.exit("eco1_design: FAIL no source of the design lies in rtl/ or tb/")
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
