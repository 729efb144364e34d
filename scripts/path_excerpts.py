#!/usr/bin/env python3
# Report excerpts for run records

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("SS", "setup"), ("FF", "hold"))
STAGES_SHOWN = 4

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((.+)\)$")
LABEL_ROW = re.compile(rf"^\s+(?:({NUMBER})\s+)?({NUMBER})\s+(?:[v^]\s+)?([a-z_].*)$")
SLACK_ROW = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
OTHER_LINES = [
    re.compile(r"^\s*$"),
    re.compile(r"^-+$"),
    re.compile(r"^\[WARNING STA-\d+\] "),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^Time Borrowing Information$"),
    re.compile(rf"^[a-z_][\w ]*?\s+{NUMBER}$"),
]


class ExcerptError(Exception):
    pass


def read_paths(path):
    """Every path of a timing report, as dictionaries."""
    if not path.is_file():
        raise ExcerptError(f"{path}: missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"start": line[12:].strip(), "rows": [], "where": where}
            paths.append(current)
            last_key = "start"
        elif line.startswith("Endpoint: "):
            current["end"] = line[10:].strip()
            last_key = "end"
        elif re.match(r"^\s+\(.*\)$", line) and current is not None and last_key in ("start", "end"):
            current[last_key] += " " + line.strip()
            last_key = None
        elif line.startswith("Path Group: "):
            current["group"] = line[12:].strip()
        elif line.startswith("Path Type: "):
            current["type"] = line[11:].strip()
        elif SLACK_ROW.match(line):
            match = SLACK_ROW.match(line)
            current["slack"] = float(match.group(1))
            current["status"] = match.group(2)
        elif PIN_ROW.match(line):
            match = PIN_ROW.match(line)
            current["rows"].append(("pin", float(match.group(4)), match.group(7), match.group(8)))
        elif LABEL_ROW.match(line):
            match = LABEL_ROW.match(line)
            label = match.group(3).strip()
            current["rows"].append(("label", float(match.group(2)), label, None))
            if label == "data arrival time" and "arrival" not in current:
                current["arrival"] = float(match.group(2))
            if label == "data required time":
                current["required"] = float(match.group(2))
        elif any(pattern.match(line) for pattern in OTHER_LINES):
            continue
        else:
            raise ExcerptError(f"{where}: line not understood: {line.strip()}")
    if not paths:
        raise ExcerptError(f"{path}: no paths")
    for item in paths:
        for key in ("end", "group", "type", "slack", "arrival", "required"):
            if key not in item:
                raise ExcerptError(f"{item['where']}: path without {key}")
    return paths


def data_stages(item):
    """Pin rows of the data path, after the startpoint's clock pin or port."""
    start = item["start"].split()[0]
    rows = []
    begun = False
    for kind, value, pin, cell in item["rows"]:
        if kind == "label" and pin == "data arrival time":
            break
        if kind != "pin":
            continue
        if begun:
            rows.append((value, pin, cell))
        elif pin == start or pin.startswith(start + "/"):
            begun = True
    if not rows:
        raise ExcerptError(f"{item['where']}: no data path rows after {start}")
    return rows


def path_excerpt(signoff):
    lines = [f"Worst paths, from the sign-off reports in {signoff}/timing (times in ns)", ""]
    for mode in MODES:
        for corner, check in CHECKS:
            report = Path(signoff) / "timing" / mode / corner / f"{check}.rpt"
            paths = read_paths(report)
            worst = min(paths, key=lambda item: item["slack"])
            stages = data_stages(worst)
            lines += [
                f"{mode} {corner} {check}: worst of {len(paths)} paths in the report, path group {worst['group']}",
                f"  start     {worst['start']}",
                f"  end       {worst['end']}",
                f"  slack     {worst['slack']:.4f} ({worst['status']}), arrival {worst['arrival']:.4f}, "
                f"required {worst['required']:.4f}, {len(stages)} data path rows",
                "  largest delays on the data path:",
            ]
            for value, pin, cell in sorted(stages, key=lambda row: -row[0])[:STAGES_SHOWN]:
                lines.append(f"    {value:.4f}  {pin} ({cell})")
            lines.append("")
            print(f"path_excerpts: {mode} {corner} {check} read, worst slack {worst['slack']:.4f}")
    return lines


def congestion_excerpt(log, reports, congestion_map=None):
    """Congestion table of the first global route, and the hot-spot count."""
    if not log.is_file():
        raise ExcerptError(f"{log}: missing")
    text = log.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if "[INFO GRT-0096] Final congestion report:" in line]
    if not starts:
        raise ExcerptError(f"{log}: no final congestion report")
    table = []
    for line in text[starts[0] + 1:]:
        table.append(line)
        if line.startswith("Total"):
            break
    else:
        raise ExcerptError(f"{log}: congestion table has no Total line")
    wirelength = next((line for line in text[starts[0]:] if "GRT-0018" in line), None)
    if wirelength is None:
        raise ExcerptError(f"{log}: no total wirelength after the congestion table")
    lines = [f"Global route congestion, from {log}", ""] + table + ["", wirelength, ""]
    print(f"path_excerpts: congestion table read, {len(table)} lines")

    # Count hot spots in the report that global_route writes, or take them
    # from the congestion map of make congestion-map, which counts every tile
    report = reports / "congestion.rpt"
    missing = not report.is_file()
    if congestion_map is not None:
        if not congestion_map.is_file():
            raise ExcerptError(f"{congestion_map}: missing")
        text = congestion_map.read_text().splitlines()
        if not any(line.startswith("Hot spots:") for line in text):
            raise ExcerptError(f"{congestion_map}: no hot-spot line")
        lines += [""] + text
        missing = False
    elif missing:
        lines.append(f"Hot spots: not counted, {report} is missing.")
    else:
        markers = [line for line in report.read_text().splitlines() if line.startswith("violation type:")]
        if report.stat().st_size and not markers:
            raise ExcerptError(f"{report}: no markers found in a non-empty report")
        lines.append(f"Hot spots: {len(markers)} markers in {report}.")
    return lines, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--grt-log")
    parser.add_argument("--reports")
    parser.add_argument("--map", help="congestion map of make congestion-map")
    args = parser.parse_args()
    if not args.signoff and not args.grt_log:
        sys.exit("path_excerpts: give --signoff, --grt-log or both")

    lines = [
        f"Report excerpts of run {args.run}",
        "Generated by scripts/path_excerpts.py (make excerpts), do not edit.",
        "",
    ]
    incomplete = False
    try:
        if args.signoff:
            lines += path_excerpt(args.signoff)
        if args.grt_log:
            if not args.reports:
                sys.exit("path_excerpts: --grt-log needs --reports")
            congestion, incomplete = congestion_excerpt(Path(args.grt_log), Path(args.reports),
                                                      Path(args.map) if args.map else None)
            lines += congestion
    except ExcerptError as error:
        sys.exit(f"path_excerpts: {error}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"path_excerpts: wrote {args.output}")

    # Keep the excerpt but fail, so that a missing report is never taken
    # for a clean one
    if incomplete:
        sys.exit("path_excerpts: congestion report missing, hot spots not counted")


if __name__ == "__main__":
    main()
