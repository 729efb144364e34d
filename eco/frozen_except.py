#!/usr/bin/env python3
"""Write the [frozen] exceptions of the release 1.1 sign-off from the ECO's patch report."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: frozen_except.py PATCH_REPORT SIGNOFF_TOML")
report, toml = sys.argv[1:]

# Read the cells that the ECO removed
removed_gates = []
removed_fillers = []
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "removed_gate":
            removed_gates.append(fields[1])
        elif fields and fields[0] == "removed_filler":
            removed_fillers.append(fields[1])
if not removed_fillers:
    sys.exit(f"FROZEN EXCEPT FAIL: no removed filler in {report}")


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


# Rewrite the except list and its reason in place
names = removed_gates + removed_fillers
listing = "except = [\n" + "".join(f"  {quoted(name)},\n" for name in names) + "]"
reason = (f"reason = \"the ECO removes {len(removed_fillers)} fillers where its new cells are placed, "
          f"and {len(removed_gates)} gates of the old read path of ahb_hrdata[1] that drive nothing once "
          "the new read path is in; every other start cell keeps its place (list written by "
          "eco/frozen_except.py from the ECO's patch report)\"")
with open(toml) as handle:
    text = handle.read()
text, count = re.subn(r"^except = \[.*?^\]|^except = \[[^\n]*\]", listing, text, flags=re.S | re.M)
if count != 1:
    sys.exit(f"FROZEN EXCEPT FAIL: no single except list in {toml}")
text, count = re.subn(r'^reason = "[^\n]*"(?=\s*\n\s*\n# Unused port bits)', reason, text, flags=re.M)
if count != 1:
    sys.exit(f"FROZEN EXCEPT FAIL: no reason line of [frozen] in {toml}")
with open(toml, "w") as handle:
    handle.write(text)
print(f"FROZEN EXCEPT: {len(removed_gates)} gates and {len(removed_fillers)} fillers written to {toml}")
