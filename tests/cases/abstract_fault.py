#!/usr/bin/env python3
"""Abstract fault."""

import re
import sys

source, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# Move iss_valid from the east edge to the west edge, as the floorplan fault does
pin = re.search(r"(  PIN iss_valid\n.*?LAYER \S+ ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.DOTALL)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
moved = f"0.000 60.000 {x1 - x0:.3f} {60.0 + y1 - y0:.3f}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]
print(f"Moved iss_valid from {x0:.3f} {y0:.3f} to the west edge")

# Drop the M3 obstruction, which opens the block to routing on M3
text, count = re.subn(r"    LAYER M3 ;\n(        RECT[^\n]*\n)+", "", text)
print(f"Dropped {count} M3 obstruction")

with open(target, "w") as stream:
    stream.write(text)
