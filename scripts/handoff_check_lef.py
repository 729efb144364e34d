#!/usr/bin/env python3
"""Abstract against the design's ports and the pin plan."""

import argparse
import gzip
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
EDGE_OF_REGION = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
GRID = 1000

failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}  {detail}")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"LEF CHECK FAIL: {failures} items")
        sys.exit(1)
    print("LEF CHECK PASS")
    sys.exit(0)


def stop(item, detail):
    result(False, item, detail)
    finish()


def read_lef(path):
    """Return the macro's size, pins and obstructions; stop at any line it can't place."""
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            head = words[0]
            if section is None:
                if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END") or line.startswith("DATABASE MICRONS"):
                    continue
                if head == "UNITS":
                    continue
                if head == "MACRO":
                    section = "macro"
                    continue
            elif section == "macro":
                if head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    continue
                if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                    continue
                if head == "PIN":
                    pin = {"direction": None, "use": None, "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                    continue
                if head == "OBS":
                    section = "obs"
                    continue
                if head == "END":
                    section = "done"
                    continue
            elif section == "pin":
                if head == "DIRECTION":
                    pin["direction"] = words[1]
                    continue
                if head == "USE":
                    pin["use"] = words[1]
                    continue
                if head in ("PORT", "SHAPE"):
                    continue
                if head == "LAYER":
                    layer = words[1]
                    continue
                if head == "RECT" and len(words) == 5:
                    pin["shapes"].append((layer, tuple(round(float(value) * GRID) for value in words[1:])))
                    continue
                if head == "END":
                    if len(words) > 1:
                        section = "macro"
                    continue
            elif section == "obs":
                if head == "LAYER":
                    layer = words[1]
                    macro["obs"].setdefault(layer, [])
                    continue
                if head == "RECT" and len(words) == 5:
                    macro["obs"][layer].append(tuple(round(float(value) * GRID) for value in words[1:]))
                    continue
                if head == "END":
                    section = "macro"
                    continue
            elif section == "done" and head == "END":
                continue
            stop("parse", f"{path}:{number}: cannot place '{line}'")
    if macro["size"] is None:
        stop("parse", f"{path} has no MACRO with a SIZE")
    return macro


def read_ports(path):
    """Port bits and directions from the netlist's declarations."""
    ports = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = direction.upper()
            elif re.match(r"\s*wire\b", line):
                break
    if not ports:
        stop("netlist", f"no port declarations in {path}")
    return ports


def read_plan(pins_tcl):
    """Edge and layer plan: prefixes by region, and pins placed by name."""
    with open(pins_tcl) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    prefixes = []
    for region, names in re.findall(r"set_io_pin_constraint\s+-region\s+(\w+):\*\s+-pin_names\s+\[ports_with_prefix\s+([^\]]+)\]", text):
        if region not in EDGE_OF_REGION:
            stop("plan", f"region {region} in {pins_tcl} is not an edge")
        for prefix in names.split():
            prefixes.append((prefix, EDGE_OF_REGION[region]))
    placed = {}
    for name, layer, y in re.findall(r"place_pin -pin_name (\S+) -layer (\S+) -location \[list \[[^\]]+\] (\S+)\]", text):
        if y != "0":
            stop("plan", f"place_pin of {name} in {pins_tcl} is not on the south edge (y {y})")
        placed[name] = ("south", layer)
    if not prefixes or "place_pin" in text and not placed:
        stop("plan", f"cannot read the pin plan in {pins_tcl}")
    return prefixes, placed


def read_value(path, pattern, what):
    with open(path) as stream:
        match = re.search(pattern, stream.read(), re.MULTILINE)
    if not match:
        stop("plan", f"no {what} in {path}")
    return match.group(1)


def union_area(boxes):
    """Area covered by a set of rectangles, by coordinate compression."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    x_index = {value: index for index, value in enumerate(xs)}
    y_index = {value: index for index, value in enumerate(ys)}
    covered = [[False] * len(ys) for _ in xs]
    for x0, y0, x1, y1 in boxes:
        for i in range(x_index[x0], x_index[x1]):
            row = covered[i]
            for j in range(y_index[y0], y_index[y1]):
                row[j] = True
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if covered[i][j]:
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", required=True, help="the platform's config.mk")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.netlist, arguments.pins, arguments.pdn,
                 arguments.config, arguments.platform):
        try:
            open(path).close()
        except OSError as error:
            stop("files", f"{path}: {error.strerror}")

    print(f"Reading {arguments.lef}")
    macro = read_lef(arguments.lef)
    ports = read_ports(arguments.netlist)
    prefixes, placed = read_plan(arguments.pins)
    layer_of_edge = {
        "west": read_value(arguments.platform, r"^export IO_PLACER_H\s*\??=\s*(\S+)", "IO_PLACER_H"),
        "east": read_value(arguments.platform, r"^export IO_PLACER_H\s*\??=\s*(\S+)", "IO_PLACER_H"),
        "south": read_value(arguments.platform, r"^export IO_PLACER_V\s*\??=\s*(\S+)", "IO_PLACER_V"),
        "north": read_value(arguments.platform, r"^export IO_PLACER_V\s*\??=\s*(\S+)", "IO_PLACER_V"),
    }
    die = read_value(arguments.config, r"^export DIE_AREA\s*=\s*(.+)$", "DIE_AREA").split()
    width = round((float(die[2]) - float(die[0])) * GRID)
    height = round((float(die[3]) - float(die[1])) * GRID)

    # Outline
    size = tuple(round(value * GRID) for value in macro["size"])
    result(size == (width, height), "outline",
           f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, die {width / GRID:.3f} x {height / GRID:.3f} um")

    # Ports against pins, with their directions
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    result(not missing, "ports", f"{len(ports)} ports, {len(missing)} without a pin {missing[:5]}")
    result(not extra, "pins", f"{len(signal_pins)} signal pins, {len(extra)} not ports of the design {extra[:5]}")
    wrong = [name for name in sorted(set(ports) & set(signal_pins))
             if signal_pins[name]["direction"] != ports[name]]
    result(not wrong, "directions", f"{len(wrong)} pins differ from the netlist {wrong[:5]}")

    # Each pin on its planned edge and layer
    misplaced = []
    unplanned = []
    for name, pin in sorted(signal_pins.items()):
        if name in placed:
            edge, layer = placed[name]
        else:
            edges = {edge for prefix, edge in prefixes if name.startswith(prefix)}
            if len(edges) != 1:
                unplanned.append(name)
                continue
            edge = edges.pop()
            layer = layer_of_edge[edge]
        if not pin["shapes"]:
            misplaced.append(f"{name} (no shape)")
            continue
        for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
            on_edge = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[edge]
            if shape_layer != layer or not on_edge:
                misplaced.append(f"{name} ({shape_layer} at {x0 / GRID:.3f} {y0 / GRID:.3f}, planned {edge} {layer})")
                break
    result(not unplanned, "plan", f"{len(unplanned)} pins match no single edge of the plan {unplanned[:5]}")
    result(not misplaced, "edges", f"{len(signal_pins) - len(misplaced) - len(unplanned)} pins on their planned"
           f" edge and layer, {len(misplaced)} not {misplaced[:5]}")

    # Supply pins: the M8 and M9 straps of the grid
    stripe_width = {}
    with open(arguments.pdn) as stream:
        for layer, value in re.findall(r"add_pdn_stripe -grid core -layer (M8|M9) -width (\S+)", stream.read()):
            stripe_width[layer] = round(float(value) * GRID)
    if set(stripe_width) != set(SUPPLY_LAYERS):
        stop("plan", f"no M8 and M9 stripe widths in {arguments.pdn}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            result(False, f"supply/{name}", "no pin")
            continue
        counts = {layer: 0 for layer in SUPPLY_LAYERS}
        odd = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in counts or min(x1 - x0, y1 - y0) != stripe_width[layer]:
                odd.append(f"{layer} {x0 / GRID:.3f} {y0 / GRID:.3f}")
                continue
            counts[layer] += 1
        ok = pin["use"] == use and not odd and all(counts.values())
        result(ok, f"supply/{name}", f"USE {pin['use']}, straps {counts}, {len(odd)} other shapes {odd[:3]}")

    # Obstructions: every signal layer covered, pins left free, nothing else
    die_area = width * height
    layers = sorted(macro["obs"])
    result(layers == sorted(SIGNAL_LAYERS), "obstruction layers", f"{' '.join(layers)}")
    for layer in SIGNAL_LAYERS:
        boxes = macro["obs"].get(layer, [])
        if not boxes:
            result(False, f"obstruction/{layer}", "none")
            continue
        inside = all(0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height for x0, y0, x1, y1 in boxes)
        share = union_area(boxes) / die_area
        blocked = [name for name, pin in signal_pins.items()
                   for shape_layer, shape in pin["shapes"]
                   if shape_layer == layer and any(overlaps(shape, box) for box in boxes)]
        result(inside and share >= 0.999 and not blocked, f"obstruction/{layer}",
               f"{len(boxes)} rectangles cover {100 * share:.3f}% of the die, {len(blocked)} pins covered"
               f" {blocked[:3]}{'' if inside else ', some outside the die'}")

    finish()


if __name__ == "__main__":
    main()
