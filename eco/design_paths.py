#!/usr/bin/env python3
"""Point a patched design description at the patched copy of its sources."""

import json
import sys

path, root = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{root}/{name}" if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco-src: {path} reads {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {root}")
