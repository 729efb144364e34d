#!/usr/bin/env python3
"""DEF wire fault."""

import re
import sys

source, target = sys.argv[1:]
with open(source) as stream:
    lines = stream.readlines()

start = lines.index(next(line for line in lines if re.match(r"NETS \d+ ;", line)))
net = None
faults = {}
for number in range(start, len(lines)):
    line = lines[number]
    name = re.match(r"\s+- (\S+) ", line)
    if name:
        net = name.group(1)
        continue
    if net in faults.values():
        continue

    # Move one M2 segment up by one track (36 nm)
    segment = re.match(r"(\s+NEW M2 \( )(\d+) (\d+)( \) \( \S+ )\*( \)| \d+ \))(.*)$", line, re.DOTALL)
    if "wire" not in faults and segment:
        y = int(segment.group(3)) + 36
        lines[number] = f"{segment.group(1)}{segment.group(2)} {y}{segment.group(4)}*{segment.group(5)}{segment.group(6)}"
        faults["wire"] = net
        continue

    # Drop one patch
    if "patch" not in faults and "RECT" in line and line.rstrip().endswith(")"):
        lines[number] = ""
        faults["patch"] = net
        continue

    # Swap one VIA23 for a VIA34 at the same point
    if "via" not in faults and re.search(r"\) VIA23\s*$", line):
        lines[number] = line.replace("NEW M2", "NEW M3").replace("VIA23", "VIA34")
        faults["via"] = net
        continue

    if len(faults) == 3 or line.startswith("END NETS"):
        break

if len(faults) != 3:
    sys.exit(f"def_wire_fault: found only {sorted(faults)} to change")
for kind, name in sorted(faults.items()):
    print(f"def_wire_fault: {kind} changed in net {name}")

with open(target, "w") as stream:
    stream.writelines(lines)
