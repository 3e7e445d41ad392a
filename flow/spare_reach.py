"""Distance from each unit's standard cells to the nearest complete spare cluster, against the reach
that the specification derives for the unit (section Spare cells). Exit 1 when a unit's
farthest cell lies beyond its reach, or when a unit has no cell or no cluster is complete."""
import argparse
import collections
import re
import sys


def components(def_path):
    """Yields name, master, x and y (um) of every placed component."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"FAIL {def_path}: no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {def_path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            yield (match.group(1).replace("\\", ""), match.group(2),
                   int(match.group(3)) / scale, int(match.group(4)) / scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", help="spare list of the same layout; by default the DEF's spare_ cells")
    parser.add_argument("--reach", required=True, nargs="+", help="unit=um, by instance prefix")
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()

    placed = list(components(args.def_path))
    clusters = collections.defaultdict(list)
    if args.spares:
        with open(args.spares) as spares:
            for number, line in enumerate(spares, 1):
                fields = line.split()
                if len(fields) != 6:
                    raise SystemExit(f"FAIL {args.spares}:{number}: unparsed line")
                clusters[fields[4]].append((fields[1], float(fields[2]), float(fields[3])))
    else:
        for name, master, x, y in placed:
            match = re.match(r"spare_(\d+_b?\d+)_", name)
            if match and "_tie_" not in name:
                clusters[match.group(1)].append((master, x, y))
    if not clusters:
        raise SystemExit(f"FAIL {args.spares}: no spare")
    mixes = collections.Counter(tuple(sorted(collections.Counter(m for m, _, _ in members).items()))
                                for members in clusters.values())
    full_mix = mixes.most_common(1)[0][0]
    centres = []
    for label, members in clusters.items():
        if tuple(sorted(collections.Counter(m for m, _, _ in members).items())) != full_mix:
            print(f"cluster {label} is not complete")
            continue
        centres.append((sum(x for _, x, _ in members) / len(members), sum(y for _, _, y in members) / len(members)))
    print(f"{len(centres)} complete clusters of {len(clusters)}, "
          f"{sum(count for _, count in full_mix)} spares each")

    reach = {}
    for item in args.reach:
        unit, _, value = item.partition("=")
        reach[unit] = float(value)
    distances = collections.defaultdict(list)
    for name, master, x, y in placed:
        unit = name.split(".")[0]
        if unit in reach and not master.startswith("RM_IHPSG13"):
            distances[unit].append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))

    rows = []
    failures = 0
    for unit, limit in reach.items():
        values = sorted(distances.get(unit, []))
        if not values:
            print(f"FAIL {unit}: no cell")
            failures += 1
            continue
        farthest = values[-1]
        share = values[int(0.99 * (len(values) - 1))]
        mean = sum(values) / len(values)
        status = "within" if farthest <= limit else "BEYOND"
        if farthest > limit:
            failures += 1
            print(f"FAIL {unit}: farthest cell {farthest:.0f} um from a complete cluster, reach {limit:.0f} um")
        rows.append((unit, len(values), mean, share, farthest, limit, status))
        print(f"{unit:16} {len(values):6d} cells  mean {mean:5.0f} um  99% {share:5.0f} um  "
              f"farthest {farthest:5.0f} um  reach {limit:5.0f} um  {status}")

    if args.table:
        with open(args.table, "w") as table:
            table.write(".. Written by flow/spare_reach.py (make spare-reach).\n\n")
            table.write(".. list-table:: Distance to the nearest complete cluster (Manhattan)\n")
            table.write("   :header-rows: 1\n   :widths: 24 12 14 14 14 14\n\n")
            table.write("   * - unit\n     - cells\n     - mean\n     - 99%\n     - farthest\n     - reach\n")
            for unit, count, mean, share, farthest, limit, status in rows:
                table.write(f"   * - ``{unit}``\n     - {count:,}\n     - {mean:.0f} um\n     - {share:.0f} um\n"
                            f"     - {farthest:.0f} um\n     - {limit:.0f} um\n")
    if failures:
        print(f"SPARE REACH FAILED for {failures} units")
        return 1
    print("SPARE REACH PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
