#!/usr/bin/env python3
"""Timing model with the clock port's driver counted in."""

import re
import sys

source, target, delay = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as stream:
    text = stream.read()

# Shift every clk_mc arc as a driving cell on the clock port would: the
# clock reaches each register later, so setup margins fall, hold margins
# rise and clock-to-output grows. Transition tables stay as they are.
sign = {"setup_rising": -1.0, "hold_rising": 1.0, "rising_edge": 1.0}


def shift(match):
    group = match.group(0)
    kind = re.search(r"timing_type : (\w+);", group)
    if 'related_pin : "clk_mc"' not in group or kind is None or kind.group(1) not in sign:
        return group
    step = sign[kind.group(1)] * delay

    def table(found):
        numbers = [f"{float(number) + step:.5f}" for number in found.group(2).split(",")]
        return f'{found.group(1)}values("{",".join(numbers)}")'

    return re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{[^}]*?)values\("([^"]*)"\)',
                  table, group)


text, count = re.subn(r"timing\(\) \{.*?\n      \}", shift, text, flags=re.DOTALL)
print(f"Shifted the clk_mc arcs in {count} timing groups by {delay} ps")
with open(target, "w") as stream:
    stream.write(text)
