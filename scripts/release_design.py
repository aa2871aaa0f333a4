#!/usr/bin/env python3
# Design file of a release's patched copy

import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: release_design.py COPY_DESIGN_JSON COPY_FOLDER OUT")
source, folder, out = sys.argv[1:]
folder = folder.rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


# Point every path of the copy's design file into the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench.get("data", [])]
bench["plusargs"] = [re.sub(r"\+case=(\S+)", lambda match: "+case=" + moved(match.group(1)), line)
                     for line in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
flow = design.get("flow", {})
if flow.get("config"):
    flow["config"] = moved(flow["config"])
flow["sdc"] = [moved(path) for path in flow.get("sdc", [])]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"release_design: {out} points into {folder}")
