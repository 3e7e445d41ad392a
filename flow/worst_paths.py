"""Worst setup and hold paths of each mode and corner, from the sign-off's timing reports.

Prints one reStructuredText table: for every mode, corner and check, or for every report
named with --report, the worst path of each path group, with its start, end, unit and slack.
"""
import argparse
import pathlib
import re
import sys


def unit_of(pin):
    name = pin.split("/")[0]
    parts = name.split(".")
    if len(parts) > 1 and parts[0].startswith("u_"):
        if parts[1].startswith("u_") or parts[1].startswith("g_"):
            return parts[0] + "." + parts[1].split("[")[0]
        return parts[0]
    return "port" if "." not in name and "/" not in pin else name


def short(point):
    match = re.match(r"^(\S+) \((input|output) port clocked by (\S+)\)$", point)
    if match:
        return f"{match.group(1)} ({match.group(2)})"
    return point.split(" ")[0]


def paths_of(report):
    paths = []
    current = {}
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": short(line.split(":", 1)[1].strip())}
        elif line.startswith("Endpoint:"):
            current["end"] = short(line.split(":", 1)[1].strip())
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match and current:
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = {}
    return paths


def worst_rows(report, labels):
    if not report.exists():
        sys.exit(f"worst_paths: {report} is missing")
    paths = paths_of(report)
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    worst = {}
    for path in paths:
        group = path.get("group", "-")
        if group not in worst or path["slack"] < worst[group]["slack"]:
            worst[group] = path
    return [labels + (group, path["start"], path["end"], unit_of(path["end"]), f"{path['slack']:+.3f}")
            for group, path in sorted(worst.items(), key=lambda item: item[1]["slack"])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", nargs="?", help="the sign-off's timing folder (MODE/CORNER/setup.rpt)")
    parser.add_argument("--report", action="append", default=[], metavar="LABEL=FILE",
                        help="a single timing report of the flow, such as build/place/setup_slow.rpt")
    arguments = parser.parse_args()
    rows = []
    if arguments.timing:
        root = pathlib.Path(arguments.timing)
        if not root.is_dir():
            sys.exit(f"worst_paths: {root} is not a folder")
        for mode in sorted(path.name for path in root.iterdir() if path.is_dir()):
            for corner in sorted(path.name for path in (root / mode).iterdir() if path.is_dir()):
                for check in ("setup", "hold"):
                    rows += worst_rows(root / mode / corner / f"{check}.rpt", (mode, corner.split("_")[0], check))
        header = ("mode", "corner", "check", "group", "start", "end", "unit", "slack (ns)")
    else:
        for item in arguments.report:
            label, _, name = item.partition("=")
            rows += worst_rows(pathlib.Path(name), (label,))
        header = ("report", "group", "start", "end", "unit", "slack (ns)")
    if not rows:
        sys.exit("worst_paths: nothing to read")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
