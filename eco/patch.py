#!/usr/bin/env python3
"""Functional patch from the resynthesized netlist to the routed database."""

import argparse
import json
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


def sequential(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "DLL", "fakeregfile"))


def flop(cell_type):
    return cell_type.startswith("DFF")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def db_name(name):
    """Instance name as the database spells it, with escaped brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the new flat netlist")
    parser.add_argument("--old-cells", required=True, help="instance and master of every cell of the routed database")
    parser.add_argument("--kept", required=True, help="instance path of the module kept apart in synthesis")
    parser.add_argument("--new-registers", nargs="+", required=True,
                        help="name patterns of the registers that the change adds")
    parser.add_argument("--clock-group", nargs="*", default=[],
                        help="NEW=REGEX: take a new register's clock from the database registers that match")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both sides
    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m, body in design["modules"].items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module in {args.netlist}, found {tops}")
    module = design["modules"][tops[0]]
    cells = module["cells"]
    old = {}
    with open(args.old_cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {args.old_cells}: {line.rstrip()}")
            old[unescape(fields[0])] = fields[1]
    if not old:
        fail(f"no cells in {args.old_cells}")

    # Index drivers and loads by bit
    drivers = {}
    loads = defaultdict(list)
    port_bits = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            label = bit_name(name, index, width)
            if port["direction"] == "input":
                drivers[bit] = ("port", label, None)
            else:
                port_bits.setdefault(bit, []).append(label)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for bit in bits:
                if isinstance(bit, str):
                    fail(f"constant {bit} on {name}/{pin}: hilomap should have tied it")
                if direction == "output":
                    if bit in drivers:
                        fail(f"bit {bit} has two drivers")
                    drivers[bit] = ("cell", name, pin)
                else:
                    loads[bit].append((name, pin))

    kept = {name for name in cells if args.kept + "." in name}
    if not kept:
        fail(f"no cell under {args.kept}")
    new_flops = sorted(n for n, c in cells.items() if flop(c["type"])
                       and any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), n)
                               for pattern in args.new_registers))
    if len(new_flops) != len(args.new_registers):
        fail(f"{len(args.new_registers)} new register patterns matched {new_flops}")
    for name in new_flops:
        if name in old:
            fail(f"new register {name} is already in the database")
    renamed = sorted(n for n, c in cells.items() if flop(c["type"]) and n not in old and n not in new_flops)
    if renamed:
        print(f"ECO patch: {len(renamed)} registers named otherwise than in the database, "
              f"for example {renamed[0]}; a cone that reaches one fails")
    missing = sorted(n for n, c in cells.items() if sequential(c["type"]) and not flop(c["type"])
                     and not c["type"].startswith("ICG") and n not in old)
    if missing:
        fail(f"sequential cells without a counterpart in the database: {missing[:5]}")
    print(f"ECO patch: {len(kept)} cells kept apart under {args.kept}, new registers {new_flops}")

    # Mark every bit that the new registers or the kept cells reach
    tainted = set()
    queue = deque()
    for name in list(kept) + new_flops:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    tainted.add(bit)
                    queue.append(bit)
    sinks = []
    while queue:
        bit = queue.popleft()
        for label in port_bits.get(bit, []):
            sinks.append(("port", label, bit))
        for name, pin in loads[bit]:
            cell = cells[name]
            if cell["type"].startswith("ICG") or cell["type"].startswith("fakeregfile") \
                    or cell["type"].startswith("DLL"):
                fail(f"the change reaches {name}/{pin} ({cell['type']})")
            if flop(cell["type"]):
                if pin == "CLK":
                    fail(f"the change reaches the clock of {name}")
                if name not in new_flops:
                    sinks.append(("flop", name, bit))
                continue
            for out_pin, bits in cell["connections"].items():
                if cell["port_directions"][out_pin] == "output":
                    for out_bit in bits:
                        if out_bit not in tainted:
                            tainted.add(out_bit)
                            queue.append(out_bit)
    for name in new_flops:
        sinks.append(("newflop", name, cells[name]["connections"]["D"][0]))
    sinks = sorted(set(sinks))

    # Copy cones backward from each changed sink. A bit that enters a kept
    # cell from unchanged logic is a cut: its function is the old next state
    # of the register that the cone ends in.
    copied = {}
    net_of_bit = {}
    cuts_of_sink = defaultdict(set)
    order = []

    def copy_bit(bit, sink, into_kept):
        kind, name, pin = drivers.get(bit, (None, None, None))
        if kind is None:
            fail(f"bit {bit} has no driver")
        if kind == "port":
            return ("port", name)
        cell = cells[name]
        if sequential(cell["type"]):
            if name in new_flops:
                return ("newq", name, pin)
            if name not in old:
                fail(f"leaf register {name} is not in the database")
            return ("q", name, pin)
        if into_kept and name not in kept and bit not in tainted:
            cuts_of_sink[sink].add(bit)
            return ("cut", bit)
        if cell["type"].startswith("BUF"):
            # Skip synthesis buffers, since the ECO builds its own tree by place
            return copy_bit(cell["connections"]["A"][0], sink, into_kept)
        if bit in net_of_bit:
            return net_of_bit[bit]
        net_of_bit[bit] = ("new", f"eco_net_{len(net_of_bit)}")
        if name not in copied:
            copied[name] = {"name": f"eco_{'force' if name in kept else 'cone'}_{len(copied)}",
                            "master": cell["type"], "pins": {}}
            order.append(name)
            for in_pin, bits in cell["connections"].items():
                if cell["port_directions"][in_pin] == "output":
                    continue
                copied[name]["pins"][in_pin] = copy_bit(bits[0], sink, name in kept)
        return net_of_bit[bit]

    sink_refs = []
    for kind, name, bit in sinks:
        ref = copy_bit(bit, name, False)
        sink_refs.append((kind, name, ref))

    # Map each cut to the D net of its register in the database
    cut_map = {}
    for sink, bits in cuts_of_sink.items():
        if len(bits) != 1:
            fail(f"cone of {sink} has {len(bits)} cuts, expected one")
        bit = next(iter(bits))
        if bit in cut_map and cut_map[bit] != sink:
            fail(f"cut bit {bit} serves {cut_map[bit]} and {sink}")
        if sink not in old or not flop(cells[sink]["type"]):
            fail(f"cut in the cone of {sink}, which is not a register of the database")
        cut_map[bit] = sink

    def resolve(ref):
        if ref[0] == "cut":
            return ("d", cut_map[ref[1]])
        return ref

    def tcl_ref(ref):
        ref = resolve(ref)
        kind, name = ref[0], ref[1]
        if kind in ("q", "newq", "d"):
            name = db_name(name)
        parts = [kind, name] + [str(part) for part in ref[2:]]
        return "{" + " ".join("{" + part + "}" for part in parts) + "}"

    # Write the patch as Tcl for the ECO session
    lines = ["# Generated by eco/patch.py from the resynthesized netlist"]
    for bit_ref in sorted({ref[1] for ref in net_of_bit.values()}, key=lambda n: int(n.split("_")[-1])):
        lines.append(f"eco_new_net {bit_ref}")
    groups = {}
    for entry in args.clock_group:
        pattern, _, regex = entry.partition("=")
        groups[pattern] = regex
    for name in new_flops:
        cell = cells[name]
        regex = next((r for p, r in groups.items()
                      if re.fullmatch(re.escape(p).replace(r"\*", ".*"), name)), None)
        if regex is not None:
            siblings = sorted(n for n in old if re.fullmatch(regex, n))
        else:
            clock = cell["connections"]["CLK"][0]
            siblings = sorted(n for n, _ in loads[clock] if n in old and flop(cells[n]["type"]))
        if not siblings:
            fail(f"no register of the database to take the clock of {name} from")
        print(f"ECO patch: {name} takes its clock from one of {len(siblings)} registers such as {siblings[0]}")
        lines.append(f"eco_new_flop {{{db_name(name)}}} {cell['type']} "
                     f"{{{' '.join('{' + db_name(n) + '}' for n in siblings)}}}")
    for name in order:
        entry = copied[name]
        lines.append(f"eco_new_cell {entry['name']} {entry['master']} {{{name}}}")
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                lines.append(f"eco_connect {entry['name']} {pin} {tcl_ref(net_of_bit[bits[0]])}")
            else:
                lines.append(f"eco_connect {entry['name']} {pin} {tcl_ref(entry['pins'][pin])}")
    for kind, name, ref in sink_refs:
        if kind == "newflop":
            lines.append(f"eco_connect {{{db_name(name)}}} D {tcl_ref(ref)}")
        elif kind == "flop":
            lines.append(f"eco_rewire_d {{{db_name(name)}}} {tcl_ref(ref)}")
        else:
            lines.append(f"eco_rewire_output {{{name}}} {tcl_ref(ref)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summarize
    masters = defaultdict(int)
    for name in order:
        masters[copied[name]["master"]] += 1
    with open(args.report, "w") as handle:
        handle.write("# Generated by eco/patch.py\n")
        handle.write(f"new registers {len(new_flops)}: {' '.join(new_flops)}\n")
        handle.write(f"changed registers {sum(1 for k, _, _ in sinks if k == 'flop')}\n")
        handle.write(f"changed outputs {' '.join(n for k, n, _ in sinks if k == 'port')}\n")
        handle.write(f"copied cells {len(order)} (kept apart {sum(1 for n in order if n in kept)})\n")
        handle.write(f"cuts mapped to old D nets {len(cut_map)}\n")
        for master in sorted(masters):
            handle.write(f"  {master} {masters[master]}\n")
    print(f"ECO patch: {len(order)} cells copied, {len(new_flops)} new registers, "
          f"{len(cut_map)} cuts, {len(sinks)} changed sinks")


if __name__ == "__main__":
    main()
