#!/usr/bin/env python3
"""Parasitic correlation: compare the two sides that parasitic_correlation.tcl wrote.

Usage: parasitic_correlation.py EXTRACTED_DIR ESTIMATE_DIR EXTRACTED_SPEF ROUTED_DEF

EXTRACTED_DIR and ESTIMATE_DIR hold what parasitic_correlation.tcl wrote in
the two modes; the estimate's SPEF is ESTIMATE_DIR/estimate.spef.

Per net, from the two SPEF files: wire capacitance (the D_NET total, pins
excluded), the largest driver-to-load resistance and the largest Elmore delay
to a load (coupling capacitance grounded, pin capacitance left out). Nets are
grouped by their dominant routing layer and length in the routed DEF. Per
layer, the extracted capacitance and resistance per micron come from a least
squares fit of each net's extracted total on its routed length per layer.
Then the endpoint slacks, the pick loop and the slew lists of the two sides.
Writes tables in reStructuredText to ESTIMATE_DIR/tables.rst, the per-net
figures to ESTIMATE_DIR/nets.tsv and the slew pins to ESTIMATE_DIR/slew.tsv.
"""

import collections
import csv
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUCKETS = [(0, 10), (10, 25), (25, 50), (50, 100), (100, 1e9)]
# setRC.tcl of the platform: kohm/um and pF/um
SET_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
UNIT = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0, "NF": 1e6}


def clean(name):
    return name.replace("\\", "")


def parse_spef(path):
    """Net name -> (C fF, max R ohm, max Elmore ps, total R ohm)."""
    names = {}
    r_unit = 1.0
    c_unit = 1e3
    nets = {}
    section = None
    net = None

    def finish():
        if net is None:
            return
        name, total, drivers, loads, caps, edges = net
        adjacency = collections.defaultdict(list)
        for a, b, r in edges:
            adjacency[a].append((b, r))
            adjacency[b].append((a, r))
        r_sum = sum(r for _, _, r in edges)
        if not drivers or not loads:
            nets[name] = (total, None, None, r_sum)
            return
        root = drivers[0]
        parent = {root: (None, 0.0)}
        order = [root]
        for node in order:
            for other, r in adjacency[node]:
                if other not in parent:
                    parent[other] = (node, r)
                    order.append(other)
        down = {node: caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            down[parent[node][0]] += down[node]
        resistance = {root: 0.0}
        delay = {root: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            resistance[node] = resistance[up] + r
            delay[node] = delay[up] + r * down[node] * 1e-3
        reached = [load for load in loads if load in resistance]
        if not reached:
            nets[name] = (total, None, None, r_sum)
            return
        nets[name] = (total, max(resistance[load] for load in reached),
                      max(delay[load] for load in reached), r_sum)

    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * UNIT[line.split()[2]]
            elif line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * UNIT[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                finish()
                words = line.split()
                net = [clean(names.get(words[1], words[1])), float(words[2]) * c_unit,
                       [], [], {}, []]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "conn":
                words = line.split()
                if len(words) >= 3 and words[0] in ("*I", "*P"):
                    driving = (words[0] == "*I" and words[2] == "O") or \
                              (words[0] == "*P" and words[2] == "I")
                    (net[2] if driving else net[3]).append(words[1])
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    net[4][words[1]] = net[4].get(words[1], 0.0) + float(words[2]) * c_unit
                elif len(words) == 4:
                    value = float(words[3]) * c_unit
                    net[4][words[1]] = net[4].get(words[1], 0.0) + value
                    net[4][words[2]] = net[4].get(words[2], 0.0) + value
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    net[5].append((words[1], words[2], float(words[3]) * r_unit))
    finish()
    return nets


def parse_def(path):
    """Net name -> (use, {layer: length um}, via count)."""
    nets = {}
    scale = 1000.0
    inside = False
    name = None
    use = "SIGNAL"
    lengths = None
    vias = 0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = (use, lengths, vias)
                name = clean(stripped.split()[1])
                use = "SIGNAL"
                lengths = collections.Counter()
                vias = 0
            if "+ USE" in stripped:
                use = stripped.split("+ USE")[1].split()[0]
            words = stripped.split()
            for key in ("ROUTED", "NEW", "FIXED"):
                if key in words:
                    at = words.index(key)
                    layer = words[at + 1]
                    rest = " ".join(words[at + 2:])
                    if "RECT" in rest:
                        rest = rest.split("RECT")[0]
                    if re.search(r"\)\s*VIA", rest):
                        vias += 1
                    previous = None
                    for x, y in point.findall(rest):
                        if previous is not None:
                            x = previous[0] if x == "*" else float(x)
                            y = previous[1] if y == "*" else float(y)
                            lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                        else:
                            x = float(x)
                            y = float(y)
                        previous = (x, y)
                    break
    if name is not None:
        nets[name] = (use, lengths, vias)
    return nets


def quantile(values, q):
    values = sorted(values)
    if not values:
        return float("nan")
    position = q * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def bucket_of(length):
    for low, high in BUCKETS:
        if low <= length < high:
            return f"{low}-{high}" if high < 1e9 else f">{low}"
    return "?"


def read_tsv(path):
    with open(path) as tsv:
        return list(csv.DictReader(tsv, delimiter="\t"))


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def ratio_row(label, group):
    c = [g[0] for g in group]
    r = [g[1] for g in group if g[1] is not None]
    e = [g[2] for g in group if g[2] is not None]
    return [label, len(group),
            f"{quantile(c, 0.5):.2f}", f"{quantile(c, 0.9):.2f}",
            f"{quantile(r, 0.5):.2f}", f"{quantile(r, 0.9):.2f}",
            f"{quantile(e, 0.5):.2f}", f"{quantile(e, 0.9):.2f}"]


RATIO_HEADER = ["group", "nets", "C med", "C p90", "R med", "R p90", "Elmore med", "Elmore p90"]


def main():
    ext_dir, out, extracted_spef, routed_def = sys.argv[1:5]
    estimate = parse_spef(f"{out}/estimate.spef")
    extracted = parse_spef(extracted_spef)
    routed = parse_def(routed_def)
    worst_nets = set()
    for row in read_tsv(f"{ext_dir}/extracted.worst.tsv") + read_tsv(f"{out}/estimate.worst.tsv"):
        worst_nets.update(clean(n) for n in row["nets"].split())

    parts = []
    by_layer = collections.defaultdict(list)
    by_bucket = collections.defaultdict(list)
    by_group = collections.defaultdict(list)
    worst = []
    fit_rows = []
    with open(f"{out}/nets.tsv", "w") as tsv:
        tsv.write("net\tlayer\tlength_um\tC_est_fF\tC_ext_fF\tR_est_ohm\tR_ext_ohm"
                  "\tElmore_est_ps\tElmore_ext_ps\n")
        for name, (use, lengths, vias) in routed.items():
            if use != "SIGNAL" or name not in estimate or name not in extracted:
                continue
            length = sum(lengths.values())
            if length <= 0:
                continue
            layer = max(lengths, key=lengths.get)
            c_est, r_est, e_est, _ = estimate[name]
            c_ext, r_ext, e_ext, r_sum = extracted[name]
            if c_est <= 0 or not r_est or not e_est or r_ext is None:
                continue
            item = (c_ext / c_est, r_ext / r_est, e_ext / e_est if e_est > 0 else None)
            by_layer[layer].append(item)
            by_bucket[bucket_of(length)].append(item)
            by_group[(layer, bucket_of(length))].append(item)
            if name in worst_nets:
                worst.append(item)
            fit_rows.append(([lengths.get(l, 0.0) for l in LAYERS], vias, c_ext, r_sum))
            tsv.write(f"{name}\t{layer}\t{length:.2f}\t{c_est:.4f}\t{c_ext:.4f}\t{r_est:.2f}"
                      f"\t{r_ext:.2f}\t{e_est:.4f}\t{e_ext:.4f}\n")

    everything = [x for group in by_layer.values() for x in group]
    signal = [n for n, (use, _, _) in routed.items() if use == "SIGNAL"]
    parts.append(f"Signal nets in the routed DEF: {len(signal)}; in both SPEF files: "
                 f"{sum(1 for n in signal if n in estimate and n in extracted)}; compared "
                 f"(routed, driven, with a load): {len(everything)}; nets of the 100 worst "
                 f"paths (either side): {len(worst_nets)}\n")
    parts.append(table("Extracted / estimated, by dominant layer", RATIO_HEADER,
                       [ratio_row(l, by_layer[l]) for l in LAYERS if by_layer[l]]
                       + [ratio_row("all", everything),
                          ratio_row("100 worst paths", worst)]))
    parts.append(table("Extracted / estimated, by routed length (um)", RATIO_HEADER,
                       [ratio_row(b, by_bucket[b]) for b in
                        [bucket_of(low) for low, _ in BUCKETS] if by_bucket[b]]))
    parts.append(table("Extracted / estimated, by layer and length (um)", RATIO_HEADER,
                       [ratio_row(f"{l} {b}", by_group[(l, b)]) for l in LAYERS
                        for b in [bucket_of(low) for low, _ in BUCKETS]
                        if len(by_group[(l, b)]) >= 20]))

    # Per-layer fit of the extracted nets on routed length per layer
    lengths = numpy.array([row[0] for row in fit_rows])
    vias = numpy.array([[row[1]] for row in fit_rows])
    c_fit, *_ = numpy.linalg.lstsq(lengths, numpy.array([row[2] for row in fit_rows]), rcond=None)
    r_fit, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, vias]),
                                   numpy.array([row[3] for row in fit_rows]), rcond=None)
    rows = []
    for i, layer in enumerate(LAYERS):
        r_set, c_set = SET_RC[layer]
        rows.append([layer, f"{lengths[:, i].sum():.0f}",
                     f"{c_fit[i] * 1e3:.1f}", f"{c_set * 1e3:.1f}", f"{c_fit[i] / c_set:.2f}",
                     f"{r_fit[i]:.1f}", f"{r_set * 1e3:.1f}", f"{r_fit[i] / (r_set * 1e3):.2f}"])
    parts.append(table("Per layer, extracted fit against setRC (C in aF/um, R in ohm/um)",
                       ["layer", "routed um", "C fit", "C setRC", "C scale",
                        "R fit", "R setRC", "R scale"], rows))
    parts.append(f"Resistance fit, per via segment: {r_fit[-1]:.1f} ohm\n")

    # Endpoint slack
    est = {row["endpoint"]: float(row["slack_ps"]) for row in read_tsv(f"{out}/estimate.endpoints.tsv")}
    ext_rows = read_tsv(f"{ext_dir}/extracted.endpoints.tsv")
    worst100 = ext_rows[:100]
    deltas = []
    pick = []
    missing = 0
    for row in worst100:
        slack = float(row["slack_ps"])
        if row["endpoint"] not in est:
            missing += 1
            continue
        delta = slack - est[row["endpoint"]]
        deltas.append(delta)
        if re.match(r"issue_(tag|row)", row["endpoint"]):
            pick.append(delta)
    rows = [["100 worst (extracted)", len(deltas), f"{numpy.mean(deltas):.1f}",
             f"{min(deltas):.1f}", f"{quantile(deltas, 0.1):.1f}", f"{quantile(deltas, 0.5):.1f}"]]
    if pick:
        rows.append(["of which pick loop", len(pick), f"{numpy.mean(pick):.1f}",
                     f"{min(pick):.1f}", f"{quantile(pick, 0.1):.1f}", f"{quantile(pick, 0.5):.1f}"])
    parts.append(table("Setup slack, extracted - estimated, ps (90th percentile of the loss is "
                       "the 10th percentile of the difference)",
                       ["endpoints", "count", "mean", "worst", "p90 loss", "median"], rows))
    parts.append(f"Endpoints of the 100 worst with no estimate under 200 ps slack: {missing}\n"
                 f"Worst slack: estimate {min(est.values()):.1f} ps, "
                 f"extracted {float(ext_rows[0]['slack_ps']):.1f} ps\n")

    # Pick loop: the 20 worst start and end pairs, each timed on both sides
    est_pick = {}
    for row in read_tsv(f"{out}/estimate.pairs.tsv"):
        est_pick[(row["endpoint"], row["startpoint"])] = float(row["slack_ps"])
    seen = set()
    ext_pick = []
    for row in read_tsv(f"{ext_dir}/extracted.pick.tsv"):
        key = (row["endpoint"], row["startpoint"])
        if key not in seen:
            seen.add(key)
            ext_pick.append(row)
    ext_pick.sort(key=lambda row: float(row["slack_ps"]))
    rows = []
    groups = collections.defaultdict(list)
    for row in ext_pick[:20]:
        key = (row["endpoint"], row["startpoint"])
        slack = float(row["slack_ps"])
        estimated = est_pick.get(key)
        start = row["startpoint"]
        group = re.sub(r"\[\d+\]", "[*]", start.split("/")[0].split("$")[0])
        groups[group].append((slack, estimated))
        rows.append([row["endpoint"].split("$")[0], start.split("$")[0], f"{slack:.1f}",
                     f"{estimated:.1f}" if estimated is not None else "n/a",
                     f"{slack - estimated:.1f}" if estimated is not None else "n/a"])
    parts.append(table("20 worst pick-loop paths, one a start and end pair (ps)",
                       ["endpoint", "start point", "extracted", "estimated", "difference"], rows))
    rows = []
    for group, items in sorted(groups.items(), key=lambda kv: min(s for s, _ in kv[1])):
        known = [s - e for s, e in items if e is not None]
        rows.append([group, len(items), f"{min(s for s, _ in items):.1f}",
                     f"{sum(-s for s, _ in items if s < 0):.1f}",
                     f"{min(e for _, e in items if e is not None):.1f}" if known else "n/a",
                     f"{numpy.mean(known):.1f}" if known else "n/a"])
    parts.append(table("Pick-loop start-point groups among the 20 worst (ps)",
                       ["start point group", "paths", "worst extracted", "sum short",
                        "worst estimated", "mean difference"], rows))

    # Slew
    def slews(path):
        result = {}
        with open(path) as report:
            for line in report:
                words = line.split()
                if len(words) >= 4 and re.match(r"^-?\d+\.\d+$", words[2]) \
                        and re.match(r"^\d+\.\d+$", words[1]):
                    result[words[0]] = float(words[2])
        return result
    ext_slew = slews(f"{ext_dir}/extracted.slew.rpt")
    est_slew = slews(f"{out}/estimate.slew.rpt")
    ports = sorted(p for p in ext_slew if "/" not in p)
    over = sorted(((p, s) for p, s in ext_slew.items() if "/" in p), key=lambda kv: -kv[1])
    ratios = [s / est_slew[p] for p, s in over if p in est_slew]
    over320 = [p for p, s in over if s > 320]
    ratios320 = [ext_slew[p] / est_slew[p] for p in over320 if p in est_slew]
    parts.append("Ports over 256 ps (no Liberty limit, left out below): "
                 + ", ".join(f"{p} {ext_slew[p]:.0f} ps (estimate {est_slew.get(p, 0):.0f})"
                             for p in ports) + "\n")
    est_over320 = [p for p, s in est_slew.items() if s > 320 and "/" in p]
    parts.append(f"Estimate: {len(est_over320)} pins over 320 ps\n")
    parts.append(f"Slew at SS: {len(over)} pins over 256 ps extracted, {len(over320)} over 320 ps; "
                 f"{len(ratios)} of them over 120 ps on the estimate\n"
                 f"Extracted / estimated slew over 256 ps: median {quantile(ratios, 0.5):.3f}, "
                 f"p90 {quantile(ratios, 0.9):.3f}, max {max(ratios) if ratios else float('nan'):.3f}\n"
                 f"Over 320 ps: median {quantile(ratios320, 0.5):.3f}, "
                 f"p90 {quantile(ratios320, 0.9):.3f}\n")
    kinds = collections.Counter(p.split("/")[-1] for p, _ in over)
    parts.append("Pins over 256 ps by pin name: "
                 + ", ".join(f"{k} {n}" for k, n in kinds.most_common(8)) + "\n")
    rows = [[p, f"{s:.1f}", f"{est_slew[p]:.1f}" if p in est_slew else "<120",
             f"{s / est_slew[p]:.2f}" if p in est_slew else "n/a"] for p, s in over[:30]]
    parts.append(table("30 worst slew pins at SS (ps)",
                       ["pin", "extracted", "estimated", "ratio"], rows))
    with open(f"{out}/slew.tsv", "w") as tsv:
        tsv.write("pin\textracted_ps\testimated_ps\n")
        for p, s in over:
            tsv.write(f"{p}\t{s:.1f}\t{est_slew.get(p, float('nan')):.1f}\n")

    with open(f"{out}/tables.rst", "w") as rst:
        rst.write("\n".join(parts))
    print("\n".join(parts))


if __name__ == "__main__":
    main()
