#!/usr/bin/env python3
"""Hand-off timing models from the flat block's port timing."""

import argparse
import re
import sys

FIXES = ("drivers", "tables", "uncertainty", "resets", "early", "derates")
WAYS = ("derated", "plain")
MARGIN_MATCH_PS = 0.1


def fail(message):
    print(f"HANDOFF MODEL FAIL: {message}")
    sys.exit(1)


def read_sdc(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    uncertainty = {}
    budget_clock = {}
    reset_bound = {}
    for line in text.split("\n"):
        match = re.match(r"set_clock_uncertainty -setup ([0-9.]+) (\S+)$", line)
        if match:
            uncertainty[match.group(2)] = float(match.group(1))
        match = re.match(r"set_input_delay [-0-9.]+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            budget_clock[match.group(2)] = match.group(1)
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and " -to " not in line:
            body = re.sub(r" -comment \{[^}]*\}", "", line)
            match = re.search(r"\]+ ([0-9.]+)$", body)
            ports = re.findall(r"get_ports \{([^}]+)\}", body)
            if not match or not ports:
                fail(f"reset bound not understood: {line[:120]}")
            for port in ports:
                reset_bound[port] = float(match.group(1))
    return uncertainty, budget_clock, reset_bound


def number(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text} is not a number")


def read_measures(paths):
    loads = []
    outputs = {way: {} for way in WAYS}
    inputs = {way: {} for way in WAYS}
    pins = {way: {} for way in WAYS}
    margins = {way: {} for way in WAYS}
    for path in paths:
        load = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                way = "derated"
                if fields[0] == "plain":
                    way = "plain"
                    fields = fields[1:]
                if fields[0] == "pin" and len(fields) == 6:
                    pins[way][fields[1]] = tuple(float(field) for field in fields[2:])
                elif fields[0] == "output" and len(fields) == 11:
                    load = float(fields[2])
                    values = [number(field, path) for field in fields[3:]]
                    outputs[way].setdefault(fields[1], {})[load] = values
                elif fields[0] == "input" and len(fields) == 4:
                    inputs[way].setdefault(fields[1], {})[fields[2]] = float(fields[3])
                elif fields[0] == "margin" and len(fields) == 6 and fields[3] in ("max", "min") \
                        and fields[4] in ("rise", "fall"):
                    margins[way][tuple(fields[1:5])] = float(fields[5])
                else:
                    fail(f"{path}: line not understood: {line.strip()}")
        if load is not None:
            loads.append((load, path))
    if not loads:
        fail("no output measured")
    for way in WAYS:
        if not pins[way]:
            fail(f"no pin delay measured, {way}")
        if not margins[way]:
            fail(f"no input margin measured, {way}")
        if not inputs[way]:
            fail(f"no input slack measured, {way}")
        if set(outputs[way]) != set(outputs["derated"]):
            fail(f"outputs measured {way} are not those measured with derates")
    return sorted(loads), outputs, inputs, pins, margins


def format_values(values):
    return ",".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="model written by write_timing_model")
    parser.add_argument("sdc", help="hand-off SDC of the view")
    parser.add_argument("late", help="model to write, late arrivals")
    parser.add_argument("early", help="model to write, early arrivals")
    parser.add_argument("measures", nargs="+", help="handoff_measure.tcl outputs: the inputs, and one for each load")
    parser.add_argument("--without", action="append", default=[], choices=FIXES,
                        help="leave out a fix, for the checks' bad inputs")
    parser.add_argument("--note", default="", help="generator note for the header")
    args = parser.parse_args()

    uncertainty, budget_clock, reset_bound = read_sdc(args.sdc)
    loads, outputs, inputs, pins, margins = read_measures(args.measures)

    # Figures of the flat block with its derates, or without them
    way = "plain" if "derates" in args.without else "derated"
    outputs, inputs, pins = outputs[way], inputs[way], pins[way]
    if "drivers" in args.without:
        pins = {port: (0.0, 0.0, 0.0, 0.0) for port in pins}
    load_values = [load for load, _ in loads]
    print(f"Loads measured: {' '.join(f'{load:g}' for load in load_values)} fF")

    # Capture domain's uncertainty, where the top applies the budget clock's
    folds = {}
    for port, slacks in inputs.items():
        clock = budget_clock.get(port)
        if clock is None or port in reset_bound:
            continue
        groups = {name: slack for name, slack in slacks.items() if name != "all"}
        if not groups:
            continue
        for name in list(groups) + [clock]:
            if name not in uncertainty:
                fail(f"no setup uncertainty of {name}")
        model = min(slack + uncertainty[name] - uncertainty[clock] for name, slack in groups.items())
        flat = min(groups.values())
        if abs(model - flat) > 0.001:
            folds[port] = model - flat

    # Resets bounded without the clock's latency
    resets = {}
    for port, bound in reset_bound.items():
        if port not in inputs or "all" not in inputs[port]:
            fail(f"reset {port} has no measured slack")
        resets[port] = bound - inputs[port]["all"]

    with open(args.raw) as stream:
        raw = stream.read().split("\n")

    late = []
    early = []
    pin = None
    related = None
    kind = None
    table = None
    changes = {"clock_driver": 0, "tables": 0, "uncertainty": 0, "resets": 0, "derates": 0}
    derate_shift = {}
    largest_mismatch = (0.0, None)
    template_checked = False
    for line in raw:
        late_line = early_line = line
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            related = kind = table = None
        match = re.match(r'\s*related_pin : "?([^";]+)"?;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*)index_1\("([^"]+)"\);', line)
        if match and kind == "rising_edge":
            index = [float(value) for value in match.group(2).split(",")]
            if len(index) != len(load_values) or any(abs(a - b) > 1e-4 for a, b in zip(index, load_values)):
                fail(f"{pin}: table loads {index} are not the measured loads {load_values}")
            template_checked = True
        match = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if match and pin is not None:
            indent, text = match.groups()
            values = [float(value) for value in text.split(",")]

            # Clock-to-output tables at each load
            if kind == "rising_edge" and table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                if pin not in outputs or set(outputs[pin]) != set(load_values):
                    fail(f"output {pin} is not measured at every load")
                edge = 0 if table in ("cell_rise", "rise_transition") else 1
                new_late = []
                new_early = []
                for load in load_values:
                    measured = outputs[pin][load]
                    if table.startswith("cell"):
                        late_value, early_value = measured[edge], measured[2 + edge]
                        if late_value is None or early_value is None:
                            fail(f"output {pin} has no arrival at {load} fF")
                        if related not in pins:
                            fail(f"output {pin} refers to {related}, whose pin delay was not measured")
                        late_value -= pins[related][0]
                        early_value -= pins[related][2]
                    else:
                        late_value, early_value = measured[4 + edge], measured[6 + edge]
                        if late_value is None or early_value is None:
                            fail(f"output {pin} has no transition at {load} fF")
                    new_late.append(late_value)
                    new_early.append(early_value)
                if "tables" not in args.without:
                    late_line = f'{indent}values("{format_values(new_late)}");'
                    changes["tables"] += 1
                else:
                    new_early = values
                early_line = late_line if "early" in args.without else f'{indent}values("{format_values(new_early)}");'

            # Checks of inputs, and the clock pins' insertion delays
            elif kind in ("setup_rising", "hold_rising", "max_clock_tree_path", "min_clock_tree_path"):
                data = 0 if table in ("rise_constraint", "cell_rise") else 1
                clock = pin if kind.endswith("clock_tree_path") else related
                for name in (pin, clock):
                    if name not in pins:
                        fail(f"{pin} {kind}: no driver delay measured at {name}")
                if kind == "setup_rising" and pin in resets and "resets" not in args.without:
                    values = [resets[pin] - pins[pin][data] for _ in values]
                    changes["resets"] += 1
                else:
                    # Derates of the flat block, as the change in the margin that
                    # write_timing_model finds, since it times the block without them
                    if kind in ("setup_rising", "hold_rising"):
                        key = (pin, related, "max" if kind == "setup_rising" else "min",
                               "rise" if data == 0 else "fall")
                        for table_way in WAYS:
                            if key not in margins[table_way]:
                                fail(f"{pin} {kind} {key[3]}: no margin measured at {related}, {table_way}")
                        for value in values:
                            mismatch = value - margins["plain"][key]
                            if abs(mismatch) > abs(largest_mismatch[0]):
                                largest_mismatch = (mismatch, f"{pin} {kind} {key[3]}")
                        shift = margins[way][key] - margins["plain"][key]
                        values = [value + shift for value in values]
                        previous = derate_shift.get((pin, kind), shift)
                        derate_shift[(pin, kind)] = max(previous, shift)
                        if way == "derated":
                            changes["derates"] += 1
                    if kind == "setup_rising":
                        values = [value + pins[clock][0] - pins[pin][data] for value in values]
                    elif kind == "hold_rising":
                        values = [value - pins[clock][2] + pins[pin][2 + data] for value in values]
                    else:
                        delay = pins[clock][0 if kind.startswith("max") else 2]
                        values = [value - delay for value in values]
                    changes["clock_driver"] += 1
                    if kind == "setup_rising" and pin in folds and "uncertainty" not in args.without:
                        values = [value + folds[pin] for value in values]
                        changes["uncertainty"] += 1
                late_line = early_line = f'{indent}values("{format_values(values)}");'
        late.append(late_line)
        early.append(early_line)

    if not template_checked:
        fail("no clock-to-output table found in the raw model")

    # The derates move the checks by the change in the measured margins, which
    # holds only while the margins without derates are write_timing_model's own
    if abs(largest_mismatch[0]) > MARGIN_MATCH_PS:
        fail(f"the measured margins differ from write_timing_model's checks by "
             f"{largest_mismatch[0]:+.3f} ps at {largest_mismatch[1]}")
    for port in resets:
        if "resets" not in args.without and not any(f'pin("{port}")' in line or f"pin({port})" in line for line in raw):
            fail(f"reset {port} has no pin in the raw model")

    # Name the libraries and their generator
    def finish(lines, suffix, what):
        text = "\n".join(lines)
        text = re.sub(r"^library \((\w+)\)", lambda m: f"library ({m.group(1)}{suffix})", text, count=1, flags=re.M)
        note = f"{args.note}, {what}" if args.note else what
        text = re.sub(r'^/\* (.*) \*/', f"/* {note} */", text, count=1)
        text = re.sub(r'^(\s*comment : )"[^"]*";', lambda m: f'{m.group(1)}"{note}";', text, count=1, flags=re.M)
        return text

    if way == "derated":
        late_what = "late arrivals with the block's late derates, not to be derated at the top (setup view, read_liberty)"
        early_what = "early arrivals with the block's early derates, not to be derated at the top (hold view, read_liberty -min)"
    else:
        late_what = "late arrivals without derates (setup view, read_liberty)"
        early_what = "early arrivals without derates (hold view, read_liberty -min)"
    with open(args.late, "w") as stream:
        stream.write(finish(late, "", late_what))
    with open(args.early, "w") as stream:
        stream.write(finish(early, "_early", early_what))

    print(f"Driver delays at the top measured at {len(pins)} pins")
    print(f"Arcs less the drivers' delays at the top: {changes['clock_driver']}")
    print(f"Output tables rewritten: {changes['tables']}")
    print(f"Checks moved by the block's derates: {changes['derates']}")
    for kind in ("setup_rising", "hold_rising"):
        shifts = [(shift, pin) for (pin, check), shift in derate_shift.items() if check == kind]
        if shifts and way == "derated":
            shift, pin = max(shifts)
            print(f"Largest derate shift, {kind}: {shift:+.3f} ps at {pin}")
    print(f"Largest difference of write_timing_model's checks from the measured margins: "
          f"{largest_mismatch[0]:+.3f} ps at {largest_mismatch[1]}")
    for port, fold in sorted(folds.items()):
        print(f"Capture uncertainty folded into {port}: {fold:+.3f} ps")
    for port, margin in sorted(resets.items()):
        print(f"Reset {port}: setup {margin:.3f} ps without the clock's latency")
    print(f"Models written to {args.late} and {args.early}")


if __name__ == "__main__":
    main()
