#!/usr/bin/env python3
"""Point a patched copy's design description at its own files"""

import json
import os
import sys

copy = sys.argv[1]
root = os.getcwd()


def inside(path):
    return os.path.relpath(os.path.join(copy, path), root)


# Rewrite the design's files, the bench's files and the model
with open(os.path.join(copy, "design.json")) as handle:
    design = json.load(handle)
design["files"] = [inside(path) for path in design["files"]]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["model"] = inside(design["model"])
with open(os.path.join(copy, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# Write the file list that synthesis reads
with open(os.path.join(copy, "files.f"), "w") as handle:
    for path in design["files"]:
        handle.write(path + "\n")

for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"eco_copy: FAIL, {path} is missing")
print(f"eco_copy: {copy}/design.json names {len(design['files'])} RTL files of the patched copy")
