#!/usr/bin/env python3
"""Net-by-net wiring comparison of two DEF files"""

import argparse
import collections
import re
import sys

SECTIONS = ("NETS", "SPECIALNETS")
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def read_sections(path, with_components):
    wanted = SECTIONS + ("VIAS",) + (("COMPONENTS",) if with_components else ())
    sections = {}
    current = None
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                word = stripped.split(" ", 1)[0]
                if word in wanted and stripped.endswith(";"):
                    current = word
                    lines = []
            elif stripped == "END " + current:
                sections[current] = " ".join(lines)
                current = None
            else:
                lines.append(stripped)
    if current is not None:
        raise DefError(f"{path}: section {current} has no END line")
    sections.setdefault("VIAS", "")
    for name in wanted:
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
    return sections


def statements(text):
    for chunk in text.split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"unparsed statement: {' '.join(tokens[:12])}")
        yield tokens[1], tokens[2:]


def point(tokens, index, last):
    """Read '( x y [ext] )' at index, '*' standing for the last value"""
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:end + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), end + 1


def via_layers(vias_text, path_layers):
    """Metal layers of each block via, and of tech vias named VIAab or VIA9Pad"""
    layers = {}
    for name, tokens in statements(vias_text):
        found = [tokens[i + 1] for i, token in enumerate(tokens[:-1]) if token in ("RECT", "POLYGON")]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            found += [tokens[at + 1], tokens[at + 3]]
        layers[name] = {layer for layer in found if layer in path_layers}
    return layers


def other_layer(via, layer, layers):
    """Layer that a path is on after a via, or None when the via is unknown"""
    metals = layers.get(via)
    if metals is None:
        tech = re.fullmatch(r"VIA(\d)(\d|Pad)", via)
        if not tech:
            return None
        metals = {"M" + tech.group(1), tech.group(2) if tech.group(2) == "Pad" else "M" + tech.group(2)}
    rest = metals - {layer}
    return rest.pop() if len(rest) == 1 else None


def parse_path(tokens, index, special, layers):
    """One path after ROUTED or NEW. Returns its elements and the next index."""
    elements = []
    layer = tokens[index]
    index += 1
    width = None
    if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
        width = int(tokens[index])
        index += 1
    shape = style = mask = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            break
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "SHAPE":
                shape = tokens[index + 2]
                index += 3
                continue
            if keyword == "STYLE":
                style = tokens[index + 2]
                index += 3
                continue
            break
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token == "(":
            here, index = point(tokens, index, last or (None, None))
            if last is not None:
                ends = sorted([last, here], key=lambda p: (p[0], p[1], p[2] is None, p[2] or 0))
                elements.append(("WIRE", layer, width, shape, style, mask, tuple(ends)))
            last = here
            mask = None
            continue
        if token == "RECT":
            if last is None:
                raise DefError(f"RECT without a point in '{' '.join(tokens[index - 6:index + 6])}'")
            box, index = rect(tokens, index + 1)
            x, y = last[0], last[1]
            elements.append(("RECT", layer, mask,
                             (x + box[0], y + box[1], x + box[2], y + box[3])))
            mask = None
            continue
        if token == "VIRTUAL":
            if last is None:
                raise DefError("VIRTUAL without a point")
            here, index = point(tokens, index + 1, last)
            elements.append(("VIRTUAL", layer, (last[0], last[1]), (here[0], here[1])))
            last = here
            continue
        # A via at the last point
        if last is None:
            raise DefError(f"via {token} without a point")
        via = [token]
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            via.append(tokens[index])
            index += 1
        if index < len(tokens) and tokens[index] == "DO":
            via.extend(tokens[index:index + 7])
            index += 7
        elements.append(("VIA", mask, " ".join(via), (last[0], last[1])))
        layer = other_layer(token, layer, layers) or layer + ">" + token
        mask = None
    return elements, index


def rect(tokens, index):
    if tokens[index] != "(" or tokens[index + 5] != ")":
        raise DefError(f"bad RECT '{' '.join(tokens[index:index + 6])}'")
    return tuple(int(value) for value in tokens[index + 1:index + 5]), index + 6


def parse_net(tokens, special, layers):
    """Every connection, attribute and routing element of one net, as a multiset"""
    elements = collections.Counter()
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        elements[("PIN",) + tuple(tokens[index + 1:end])] += 1
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"unparsed net text at '{' '.join(tokens[index:index + 8])}'")
        keyword = tokens[index + 1]
        if keyword in ROUTE_STATUS:
            status = keyword
            index += 2
            while True:
                path, index = parse_path(tokens, index, special, layers)
                for element in path:
                    elements[(status,) + element] += 1
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
            continue
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        elements[("ATTR",) + tuple(tokens[index + 1:end])] += 1
        index = end
    return elements


def read_nets(path, with_components):
    print(f"def_net_compare: reading {path}", flush=True)
    sections = read_sections(path, with_components)
    path_layers = set()
    for section in SECTIONS:
        path_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", sections[section]))
    layers = via_layers(sections["VIAS"], path_layers)
    nets = {}
    for section in SECTIONS:
        for name, tokens in statements(sections[section]):
            try:
                nets[(section, name)] = parse_net(tokens, section == "SPECIALNETS", layers)
            except (DefError, ValueError, IndexError) as error:
                raise DefError(f"{path}: {section} net {name}: {error}") from None
    if with_components:
        for name, tokens in statements(sections["COMPONENTS"]):
            nets[("COMPONENTS", name)] = collections.Counter([tuple(tokens)])
    counts = collections.Counter(section for section, _ in nets)
    print("def_net_compare:   " + ", ".join(f"{counts[s]} in {s}" for s in sorted(counts)), flush=True)
    return nets


def describe(element):
    return " ".join(str(part) for part in element if part is not None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", action="append", default=[],
                        help="net that may change (repeatable)")
    parser.add_argument("--allow-file", help="file of nets that may change, one a line")
    parser.add_argument("--ignore-status", action="store_true",
                        help="compare routing without its ROUTED, FIXED or COVER status")
    parser.add_argument("--components", action="store_true",
                        help="compare the COMPONENTS section too")
    parser.add_argument("--show", type=int, default=10, help="changed nets to print")
    parser.add_argument("--lines", type=int, default=6, help="differences to print a net")
    args = parser.parse_args()

    allowed = set(args.allow)
    if args.allow_file:
        with open(args.allow_file) as handle:
            allowed.update(line.strip() for line in handle if line.strip())

    try:
        before = read_nets(args.before, args.components)
        after = read_nets(args.after, args.components)
        if args.ignore_status:
            for nets in (before, after):
                for key, elements in nets.items():
                    nets[key] = collections.Counter(
                        {(("ROUTED",) + element[1:] if element[0] in ROUTE_STATUS else element): count
                         for element, count in elements.items()})
    except (DefError, OSError) as error:
        print(f"def_net_compare: ERROR {error}", flush=True)
        return 2

    changed = []
    allowed_changed = []
    kinds = collections.Counter()
    for key in sorted(set(before) | set(after)):
        old = before.get(key)
        new = after.get(key)
        if old == new:
            continue
        (allowed_changed if key[1] in allowed else changed).append(key)
        if old is None or new is None:
            kinds["net only in one file"] += 1
            continue
        for side, elements in (("gone", old - new), ("new", new - old)):
            for element, count in elements.items():
                kind = element[1] if element[0] in ROUTE_STATUS else element[0]
                kinds[f"{kind} {side}"] += count

    for key in changed[:args.show]:
        section, name = key
        old = before.get(key)
        new = after.get(key)
        if old is None or new is None:
            print(f"  {section} {name}: only in {'after' if old is None else 'before'}")
            continue
        removed = sorted((old - new).elements(), key=str)
        added = sorted((new - old).elements(), key=str)
        print(f"  {section} {name}: {len(removed)} elements gone, {len(added)} new")
        for element in removed[:args.lines]:
            print(f"    - {describe(element)}")
        for element in added[:args.lines]:
            print(f"    + {describe(element)}")

    total = len(set(before) | set(after))
    what = "nets and components" if args.components else "nets"
    print(f"def_net_compare: {total} {what} compared, {len(changed)} changed,"
          f" {len(allowed_changed)} allowed to change ({len(allowed)} listed)")
    if kinds:
        print("def_net_compare: differing elements by kind: "
              + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    missing = sorted(allowed - {name for _, name in before} - {name for _, name in after})
    if missing:
        print(f"def_net_compare: ERROR {len(missing)} listed nets are in neither file: {missing[:5]}")
        return 2
    if changed:
        print("def_net_compare: FAIL")
        return 1
    print("def_net_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
