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


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


# Rewrite the except list and its reason in place
# Fillers are not placement changes to the check, and an exception that
# matches no change fails, so only the gates are listed
names = removed_gates
if not names:
    sys.exit(f"FROZEN EXCEPT FAIL: no removed gate in {report}")
listing = "except = [\n" + "".join(f"  {quoted(name)},\n" for name in names) + "]"
reason = (f"reason = \"the ECO removes {len(removed_gates)} gates of the old read path of ahb_hrdata[1], "
          "which drive nothing once the new read path is in; every other start cell keeps its place, and the "
          f"{len(removed_fillers)} fillers removed where new cells go are not placement changes to this check "
          "(list written by eco/frozen_except.py from the ECO's patch report)\"")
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
print(f"FROZEN EXCEPT: {len(removed_gates)} gates written to {toml}, {len(removed_fillers)} removed fillers not listed")
