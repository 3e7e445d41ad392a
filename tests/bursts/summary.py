#!/usr/bin/env python3
import collections
import sys

ROW_EARLY = -7
ROW_LATE = 1
SUBBAND_LIMIT = 1.0
PATH_LIMIT = 1.5
SECOND_LOW = 48
SECOND_HIGH = 60

FIELDS = {
    "run": (str, str, int, int, int, int, int),
    "burst": (int, int, int, int, float, float, float, float, int),
    "report": (int, int, int, int, int, float, float),
    "stray": (int, int, int, int),
    "end": (int, int, int, int),
}


class ParseError(Exception):
    pass


def parse_line(path, number, line):
    parts = line.strip().split(",")
    kind = parts[0]
    if kind not in FIELDS or len(parts) - 1 != len(FIELDS[kind]):
        raise ParseError(f"{path}:{number}: cannot parse {line.strip()!r}")
    try:
        values = [convert(text) for convert, text in zip(FIELDS[kind], parts[1:])]
    except ValueError:
        raise ParseError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    return kind, values


def read_run(path):
    with open(path) as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if line.strip()]
    if not lines:
        raise ParseError(f"{path}: empty")

    run = None
    bursts = []
    strays = []
    end = None
    for number, line in lines:
        kind, values = parse_line(path, number, line)
        if end is not None:
            raise ParseError(f"{path}:{number}: line after the end line")
        if kind == "run":
            if run is not None:
                raise ParseError(f"{path}:{number}: second run line")
            run = dict(zip(("kind", "label", "lanes", "seed", "min_metric", "first_slot", "slots"), values))
            continue
        if run is None:
            raise ParseError(f"{path}:{number}: no run line before it")
        if kind == "burst":
            burst = dict(zip(("index", "slot", "start_row", "peak_row", "amplitude", "first_subband",
                              "rate", "phase", "count"), values))
            if burst["index"] != len(bursts):
                raise ParseError(f"{path}:{number}: burst {burst['index']} out of order")
            burst["reports"] = []
            bursts.append(burst)
        elif kind == "report":
            report = dict(zip(("burst", "row", "subband", "track", "metric", "subband_distance",
                               "path_distance"), values))
            if not 0 <= report["burst"] < len(bursts):
                raise ParseError(f"{path}:{number}: report of unknown burst {report['burst']}")
            bursts[report["burst"]]["reports"].append(report)
        elif kind == "stray":
            strays.append(dict(zip(("row", "subband", "track", "metric"), values)))
        else:
            end = dict(zip(("samples", "hits", "lost_hits", "reports"), values))

    if end is None:
        raise ParseError(f"{path}: no end line, the run did not finish")
    if not bursts:
        raise ParseError(f"{path}: no bursts")
    for burst in bursts:
        if burst["count"] != len(burst["reports"]):
            raise ParseError(f"{path}: burst {burst['index']} counts {burst['count']} reports, "
                             f"{len(burst['reports'])} listed")
    listed = sum(len(burst["reports"]) for burst in bursts) + len(strays)
    if listed != end["reports"]:
        raise ParseError(f"{path}: {end['reports']} reports in the model, {listed} listed")

    slot_sizes = collections.Counter(burst["slot"] for burst in bursts)
    for burst in bursts:
        burst["paired"] = slot_sizes[burst["slot"]] > 1
        burst["seed"] = run["seed"]
        burst["best"] = best_report(burst["reports"])
    return {"run": run, "bursts": bursts, "strays": strays, "end": end}


def best_report(reports):
    best = None
    for report in reports:
        if best is None or report["metric"] > best["metric"] or \
                (report["metric"] == best["metric"] and report["row"] < best["row"]):
            best = report
    return best


def meets_rule(burst):
    if len(burst["reports"]) != 1:
        return False
    report = burst["reports"][0]
    return (ROW_EARLY <= report["row"] <= ROW_LATE
            and report["subband_distance"] <= SUBBAND_LIMIT
            and report["path_distance"] <= PATH_LIMIT)


def describe(report):
    return (f"{report['row']:+d}/{report['subband']}/{report['track']}/{report['metric']}"
            f" ({report['subband_distance']:.2f}, {report['path_distance']:.2f})")


def print_listing(bursts):
    print("Every report as row - P/subband/track/metric (subband distance, path distance):")
    ordered = sorted(bursts, key=lambda burst: (burst["slot"], burst["seed"]))
    for burst in ordered:
        reports = "; ".join(describe(report) for report in sorted(burst["reports"], key=lambda r: r["row"]))
        print(f"  A {burst['amplitude']:7.1f}  k0 {burst['first_subband']:6.2f}  r {burst['rate']:+.3f}"
              f"  seed {burst['seed']}: {len(burst['reports'])}  {reports or '-'}")


def print_counts(title, bursts):
    none = sum(1 for burst in bursts if not burst["reports"])
    one = sum(1 for burst in bursts if len(burst["reports"]) == 1)
    more = sum(1 for burst in bursts if len(burst["reports"]) > 1)
    met = sum(1 for burst in bursts if meets_rule(burst))
    print(f"  {title:<22} {len(bursts):6} {none:6} {one:6} {more:6} {met:9}")


def print_summary(runs):
    first = runs[0]["run"]
    bursts = [burst for run in runs for burst in run["bursts"]]
    seeds = sorted(run["run"]["seed"] for run in runs)
    print(f"{first['kind']} run, model {first['label']}, {first['lanes']} lanes, "
          f"MIN_METRIC {first['min_metric']}, seeds {' '.join(str(seed) for seed in seeds)}")

    if first["kind"] == "table":
        print_listing(bursts)

    print(f"  {'bursts':<22} {'total':>6} {'none':>6} {'one':>6} {'more':>6} {'rule met':>9}")
    print_counts("all", bursts)
    if any(burst["paired"] for burst in bursts):
        print_counts("alone in their slot", [burst for burst in bursts if not burst["paired"]])
        print_counts("two in their slot", [burst for burst in bursts if burst["paired"]])
    if first["kind"] == "table":
        for slot in sorted({burst["slot"] for burst in bursts}):
            same = [burst for burst in bursts if burst["slot"] == slot]
            print_counts(f"A {same[0]['amplitude']:.0f}, r {same[0]['rate']:+.3f}", same)

    reported = [burst for burst in bursts if burst["best"] is not None]
    if reported:
        rows = [burst["best"]["row"] for burst in reported]
        subband = max(burst["best"]["subband_distance"] for burst in reported)
        path = max(burst["best"]["path_distance"] for burst in reported)
        print(f"  best report: row - P from {min(rows):+d} to {max(rows):+d}, subband distance up to "
              f"{subband:.2f}, track path distance up to {path:.2f}")
        outside = collections.Counter(
            "row" if not ROW_EARLY <= burst["best"]["row"] <= ROW_LATE else
            "subband" if burst["best"]["subband_distance"] > SUBBAND_LIMIT else
            "path" if burst["best"]["path_distance"] > PATH_LIMIT else "inside"
            for burst in reported)
        print("  best report rows (row - P: count): "
              + ", ".join(f"{row:+d}: {count}" for row, count in sorted(collections.Counter(rows).items())))
        print(f"  best report inside the bounds: {outside['inside']}, row outside: {outside['row']}, "
              f"subband outside: {outside['subband']}, path outside: {outside['path']}")

    others = [report for burst in reported for report in burst["reports"] if report is not burst["best"]]
    if others:
        window = sum(1 for report in others if SECOND_LOW <= report["row"] <= SECOND_HIGH)
        rows = collections.Counter(report["row"] for report in others)
        print(f"  other reports: {len(others)}, {window} of them {SECOND_LOW} to {SECOND_HIGH} rows after P")
        print("  their rows (row - P: count): "
              + ", ".join(f"{row:+d}: {count}" for row, count in sorted(rows.items())))
    else:
        print("  other reports: none")

    strays = sum(len(run["strays"]) for run in runs)
    lost = sum(run["end"]["lost_hits"] for run in runs)
    print(f"  reports outside every slot: {strays}, hits lost for a full cluster table: {lost}")
    print()


def main(paths):
    if not paths:
        print("usage: summary.py RESULTS.csv ...", file=sys.stderr)
        return 2
    try:
        runs = [read_run(path) for path in paths]
    except (OSError, ParseError) as error:
        print(f"summary: {error}", file=sys.stderr)
        return 1

    groups = collections.defaultdict(list)
    for run in runs:
        settings = run["run"]
        groups[(settings["kind"], settings["label"], settings["lanes"], settings["min_metric"])].append(run)
    for key in groups:
        print_summary(groups[key])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
