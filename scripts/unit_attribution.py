#!/usr/bin/env python3
# Cells by unit

import argparse
import collections
import re
import sys
from pathlib import Path

RTL_TOP = "twinspot_sched.sv"
RANK_ENGINE_PARTS = {"u_events": "events", "u_compute": "compute", "u_vector": "vector"}
FLOP_NAME = re.compile(r"^([A-Za-z_]\w*)(\[\d+\])*\$_")


def unit_of_instance(instance):
    """Unit of an RTL instance name of the top level, or None."""
    if instance in ("u_rank_ram_cur", "u_rank_ram_last"):
        return "rank_ram"
    if instance.startswith("u_"):
        return instance[2:]
    return None


def output_ports(module_file):
    """Names of the output ports declared in one module."""
    text = module_file.read_text()
    return set(re.findall(r"\boutput\s+(?:logic|wire|reg|\w+_t)?\s*(?:\[[^\]]*\]\s*)*(\w+)", text))


def driven_nets(rtl_dir):
    """Top-level nets driven by an output port of a unit, as net: unit.

    Yosys names a flop whose output reaches the top level after the top-level
    net, so such a flop loses its instance path when the design is flattened.
    Instances inside generate loops are left out, because the net alone does
    not give their bank.
    """
    top = (rtl_dir / RTL_TOP).read_text()
    nets = {}
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(u_\w+)\s*\((.*?)\);", re.S | re.M)
    for module, instance, ports in pattern.findall(top):
        module_file = rtl_dir / f"{module}.sv"
        unit = unit_of_instance(instance)
        if unit in (None, "bank_window") or not module_file.exists():
            continue
        outputs = output_ports(module_file)
        for port, expression in re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_]\w*)", ports):
            if port in outputs:
                nets[expression] = unit
    return nets


def unit_by_name(name, nets):
    """Unit given by a cell's own name, or None."""
    match = re.match(r"^u_window\[(\d+)\]\.", name)
    if match:
        return f"bank_window{int(match.group(1)) // 4}"
    if name.startswith("u_queue_g["):
        return "queue"
    match = re.match(r"^u_rank_engine\.(u_\w+)\.", name)
    if match and match.group(1) in RANK_ENGINE_PARTS:
        return RANK_ENGINE_PARTS[match.group(1)]
    match = re.match(r"^(u_\w+)\.", name)
    if match:
        return unit_of_instance(match.group(1))
    match = FLOP_NAME.match(name)
    if match:
        return nets.get(match.group(1))
    return None


def read_cells(path):
    die = None
    cells = []
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "cell" and len(fields) == 8:
                name = fields[2].replace("\\", "")
                cells.append([name, fields[3]] + [float(value) for value in fields[4:]])
            elif fields[0] == "net" and len(fields) == 4:
                members = [int(value) for field in fields[1:3] if field != "-" for value in field.split(",")]
                ports = [] if fields[3] == "-" else fields[3].split(",")
                nets.append((members, ports))
            else:
                sys.exit(f"unit_attribution: {path}:{number}: line not understood")
    if die is None or not cells:
        sys.exit(f"unit_attribution: {path} has no die or no cells")
    return die, cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cell_list")
    parser.add_argument("unit_map")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--summary")
    args = parser.parse_args()

    die, cells, nets = read_cells(args.cell_list)
    print(f"unit_attribution: read {len(cells)} instances and {len(nets)} nets")

    # Seed units from instance names
    rtl_nets = driven_nets(Path(args.rtl))
    if not rtl_nets:
        sys.exit("unit_attribution: no unit outputs found in the RTL")
    units = [None] * len(cells)
    by_name = 0
    by_port = 0
    logic = 0
    for index, (name, kind, *_) in enumerate(cells):
        if kind == "macro":
            units[index] = "macro"
        elif kind == "logic":
            logic += 1
            units[index] = unit_by_name(name, rtl_nets)
            by_name += units[index] is not None
            by_port += units[index] is not None and not name.startswith("u_")
        else:
            units[index] = kind
    print(f"unit_attribution: {by_name} of {logic} logic cells named by unit")

    # Let the register files vote for their own unit, so that the tie cells
    # on their pins are attributed
    votes_for = list(units)
    for index, (name, kind, *_) in enumerate(cells):
        if kind == "macro":
            votes_for[index] = unit_by_name(name, rtl_nets)

    # Neighbours over signal nets, logic cells and register files only. An
    # output port votes for the unit that drives it in the RTL.
    neighbours = [[] for _ in cells]
    port_votes = [[] for _ in cells]
    for members, ports in nets:
        members = [member for member in members if cells[member][1] in ("logic", "macro")]
        port_units = [rtl_nets.get(re.sub(r"\[\d+\]$", "", port)) for port in ports]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
            port_votes[member].extend(unit for unit in port_units if unit is not None)

    # Spread units outwards one level a round. Each open cell takes the unit
    # that most of its attributed neighbours hold, ties going to the unit
    # first in name order so that reruns agree.
    rounds = 0
    open_cells = [index for index, unit in enumerate(units) if unit is None]
    while open_cells:
        decided = {}
        for index in open_cells:
            votes = collections.Counter(votes_for[other] for other in neighbours[index] if votes_for[other] is not None)
            votes.update(port_votes[index])
            if votes:
                top = max(votes.values())
                decided[index] = min(unit for unit, count in votes.items() if count == top)
        if not decided:
            break
        for index, unit in decided.items():
            units[index] = unit
            votes_for[index] = unit
        open_cells = [index for index in open_cells if index not in decided]
        rounds += 1
        print(f"unit_attribution: round {rounds}, {len(decided)} cells attributed, {len(open_cells)} open")

    by_connectivity = logic - by_name - len(open_cells)
    for index in open_cells:
        units[index] = "unattributed"

    # Write the map and the summary
    with open(args.unit_map, "w") as out:
        out.write("die {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*die))
        for (name, kind, x0, y0, x1, y1), unit in zip(cells, units):
            label = name if kind == "macro" else "-"
            out.write(f"{unit} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {label}\n")
    counts = collections.Counter(units)
    lines = [
        f"logic cells          {logic}",
        f"by name              {by_name} ({100.0 * by_name / logic:.1f}%)",
        f"  instance path      {by_name - by_port}",
        f"  unit output net    {by_port}",
        f"by connectivity      {by_connectivity} ({100.0 * by_connectivity / logic:.1f}%) in {rounds} rounds",
        f"unattributed         {len(open_cells)} ({100.0 * len(open_cells) / logic:.1f}%)",
        f"clock tree cells     {counts['clock']}",
        f"taps                 {counts['tap']}",
        f"fillers              {counts['filler']}",
        f"macros               {counts['macro']}",
        "",
        "cells by unit, logic only",
    ]
    for unit, count in sorted(counts.items()):
        if unit not in ("clock", "tap", "filler", "macro"):
            lines.append(f"  {unit:20s} {count}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).write_text(text)
    print(f"unit_attribution: wrote {args.unit_map}")


if __name__ == "__main__":
    main()
