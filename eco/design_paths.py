#!/usr/bin/env python3
# Design description of the patched copy

import json
import sys

source, path, prefix = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/") + "/"
with open(source) as handle:
    design = json.load(handle)


# Prefix one name unless it names the copy already
def in_copy(name):
    return name if name.startswith(prefix) else prefix + name


# Rewrite every path that the copy holds
# Sign-off reads these paths from the project root, so they must name the copy's
# files. The copy keeps its own description for the tools that run inside it.
# The flow configuration is not copied and keeps its path.
design["files"] = [in_copy(name) for name in design["files"]]
design["inc"] = [in_copy(name) for name in design.get("inc", [])]
for key in ("files", "inc", "data"):
    design["bench"][key] = [in_copy(name) for name in design["bench"].get(key, [])]
for key in ("spec", "model"):
    if key in design:
        design[key] = in_copy(design[key])
design["flow"]["sdc"] = [in_copy(name) for name in design["flow"]["sdc"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_paths: {path} names the files under {prefix}")
