#!/usr/bin/env python3
"""SDF of a netlist cut"""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(pin):
    # The pin follows the last divider that is not escaped
    for index in range(len(pin) - 1, 0, -1):
        if pin[index] == "." and pin[index - 1] != "\\":
            return pin[:index], pin[index + 1:]
    return None, pin


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: sdf_cut.py FULL_SDF CELL_MAP TOP_MODULE CUT_SDF")
    full_sdf, cell_map, top, cut_sdf = sys.argv[1:]

    # Read the map from cut names to routed instance names
    local = {}
    with open(cell_map) as lines:
        for line in lines:
            if line.strip():
                cut_name, routed_name = line.split(None, 1)
                local[unescape(routed_name.strip())] = cut_name
    print(f"sdf_cut: {len(local)} cells of the cut")

    def rename(pin):
        # Map a cell pin onto the cut, or keep a port; None drops the entry
        instance, name = split_pin(pin)
        if instance is None:
            return pin
        instance = unescape(instance)
        return f"{local[instance]}.{name}" if instance in local else None

    # Split the file into its CELL entries, which OpenSTA writes one
    # parenthesis level below DELAYFILE, and keep those of the cut
    with open(full_sdf) as source:
        text = source.read()
    header_end = text.index("(CELL")
    header = re.sub(r'\(DESIGN "[^"]*"\)', f'(DESIGN "{top}")', text[:header_end])
    kept = []
    found = set()
    interconnects = 0
    dropped = []
    position = header_end
    while True:
        start = text.find("(CELL", position)
        if start < 0:
            break
        depth = 0
        index = start
        while True:
            character = text[index]
            if character == "\\":
                index += 2
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        entry = text[start:index + 1]
        position = index + 1
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", entry).group(1).strip()
        if instance == "":
            # Top cell: keep the interconnects inside the cut
            lines = []
            for line in entry.splitlines():
                match = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)", line)
                if match:
                    source_pin, load_pin = rename(match.group(2)), rename(match.group(3))
                    if source_pin is None or load_pin is None:
                        continue

                    # Icarus cannot place a wire delay behind a flop output,
                    # which its models drive through a primitive, so these
                    # wires are left out and their largest delay is reported
                    if source_pin.endswith((".QN", ".Q")):
                        delays = [float(value) for value in re.findall(r"[\d.]+(?=::|\))", match.group(4))]
                        dropped.append(max(delays) if delays else 0.0)
                        continue
                    interconnects += 1
                    line = f"{match.group(1)}{source_pin} {load_pin}{match.group(4)}"
                lines.append(line)
            entry = re.sub(r'\(CELLTYPE "[^"]*"\)', f'(CELLTYPE "{top}")', "\n".join(lines))
            kept.append(entry)
        elif unescape(instance) in local:
            name = unescape(instance)
            found.add(name)
            kept.append(entry.replace(f"(INSTANCE {instance})", f"(INSTANCE {local[name]})"))

    if dropped:
        print(f"sdf_cut: {len(dropped)} wires from flop outputs left out, at most {max(dropped):.2f} ps")
    missing = sorted(set(local) - found)
    # Give the late delay as all three values, since the simulator takes the
    # typical one, which OpenSTA leaves empty
    text = re.sub(r"([-\d.]+)::([-\d.]+)", r"\2:\2:\2", header + "\n".join(kept))

    # Replace each cell's conditional paths, which the simulator's SDF reader
    # does not parse, by one path per pin pair: the unconditional one where
    # OpenSTA writes it, else the slowest of the conditions
    def triple_max(values):
        numbers = [float(value.split(":")[0]) for value in values if value]
        return f"({max(numbers):.4f}:{max(numbers):.4f}:{max(numbers):.4f})" if numbers else "()"

    cut_text = []
    conditions = 0
    paths = None
    for line in text.splitlines():
        stripped = line.strip()
        if stripped == "(ABSOLUTE":
            paths = {}
            cut_text.append(line)
            continue
        if paths is not None and stripped.startswith("(COND"):
            conditions += 1
            continue
        match = re.match(r"\s*\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)+$", line)
        if paths is not None and match:
            pair = (match.group(1), match.group(2))
            unconditional = stripped.startswith("(IOPATH") and not line.rstrip().endswith(")))")
            paths.setdefault(pair, {"plain": None, "rise": [], "fall": []})
            if unconditional:
                paths[pair]["plain"] = (match.group(3), match.group(4))
            paths[pair]["rise"].append(match.group(3))
            paths[pair]["fall"].append(match.group(4))
            continue
        if paths is not None and stripped == ")":
            for (source_pin, load_pin), entry in paths.items():
                if entry["plain"]:
                    rise, fall = (f"({value})" for value in entry["plain"])
                else:
                    rise, fall = triple_max(entry["rise"]), triple_max(entry["fall"])
                cut_text.append(f"    (IOPATH {source_pin} {load_pin} {rise} {fall})")
            paths = None
        cut_text.append(line)

    with open(cut_sdf, "w") as target:
        target.write("\n".join(cut_text) + "\n)\n")
    print(f"sdf_cut: {conditions} conditional paths folded into one path per pin pair")
    print(f"sdf_cut: {len(found)} cells and {interconnects} interconnects written to {cut_sdf}")
    if missing:
        sys.exit(f"sdf_cut: {len(missing)} cells of the cut have no SDF entry, first {missing[0]}")


if __name__ == "__main__":
    main()
