"""Compares two extractions net by net, or two timing runs endpoint by endpoint, and holds
the filled layout's worst slacks to zero."""
import argparse
import pathlib
import re
import sys

import net_classes


# SPEF TOTALS
def net_totals(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                if line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                    in_map = False
                    continue
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    if unit is None:
        sys.exit(f"{path}: no *C_UNIT line")
    if not totals:
        sys.exit(f"{path}: no *D_NET line")
    return {name: total * unit for name, total in totals.items()}


def compare_caps(arguments):
    before = net_totals(arguments.before)
    after = net_totals(arguments.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"the extractions hold different nets, for example {missing[:5]}")
    changes = sorted(((after[name] - before[name], name) for name in before), reverse=True)
    total_before = sum(before.values())
    total_after = sum(after.values())
    changed = [delta for delta, _ in changes if abs(delta) > 1e-6]
    raised = [delta for delta in changed if delta > 0]
    print(f"nets                 {len(before)}")
    print(f"nets changed         {len(changed)} ({len(raised)} up)")
    print(f"total capacitance    {total_before / 1e3:.3f} pF -> {total_after / 1e3:.3f} pF "
          f"({100 * (total_after / total_before - 1):+.2f}%)")
    ratios = sorted((after[name] / before[name] - 1 for name in before if before[name] > 0))
    for share in (0.5, 0.9, 0.99):
        print(f"increase, {int(share * 100)}th percentile  {100 * ratios[int(share * (len(ratios) - 1))]:+.2f}%")
    print(f"largest increase     {100 * ratios[-1]:+.2f}%")
    print("nets with the largest increase (fF):")
    for delta, name in changes[:arguments.count]:
        print(f"  {name:60s} {before[name]:9.3f} -> {after[name]:9.3f}  {delta:+8.3f}")

    # By net class, against the specification's limits
    classes = net_classes.class_table(arguments.def_file)
    named = {net_classes.plain(name): name for name in before}
    unknown = sorted(set(named) - set(classes))
    if unknown:
        sys.exit(f"FAIL {len(unknown)} nets of the extraction are not in {arguments.def_file}, for example {unknown[:5]}")
    increases = {}
    print("by class              nets    before pF   after pF   increase")
    for kind in net_classes.CLASSES:
        members = [name for plain, name in named.items() if classes[plain] == kind]
        if not members:
            sys.exit(f"FAIL no {kind} nets in {arguments.def_file}")
        kind_before = sum(before[name] for name in members)
        kind_after = sum(after[name] for name in members)
        increases[kind] = kind_after / kind_before - 1
        print(f"  {kind:18s} {len(members):6d} {kind_before / 1e3:10.3f} {kind_after / 1e3:10.3f}   {100 * increases[kind]:+6.2f}%")
    failures = []
    total_increase = total_after / total_before - 1
    if total_increase > arguments.total_limit:
        failures.append(f"FAIL total capacitance rises {100 * total_increase:+.2f}%, "
                        f"more than {100 * arguments.total_limit:.0f}%")
    if increases[net_classes.CLOCK] > arguments.clock_limit:
        failures.append(f"FAIL clock nets' capacitance rises {100 * increases[net_classes.CLOCK]:+.2f}%, "
                        f"more than {100 * arguments.clock_limit:.0f}%")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"FILL CAPACITANCE PASSED: total {100 * total_increase:+.2f}%, clock nets {100 * increases[net_classes.CLOCK]:+.2f}%")


# ENDPOINT SLACKS
def endpoint_slacks(path):
    slacks = {}
    row = re.compile(r"^(\S+) .*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
    for line in pathlib.Path(path).read_text().splitlines():
        match = row.match(line.strip())
        if match:
            pin, slack = match.group(1), float(match.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
        elif re.match(r"^\S+ \(", line.strip()):
            sys.exit(f"{path}: cannot read '{line.strip()}'")
    if not slacks:
        sys.exit(f"{path}: no endpoint found")
    return slacks


def compare_slacks(arguments):
    before = endpoint_slacks(arguments.before)
    after = endpoint_slacks(arguments.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"the runs time different endpoints, for example {missing[:5]}")
    changes = sorted((after[pin] - before[pin], pin) for pin in before)
    worst_before = min(before.values())
    worst_after = min(after.values())
    print(f"endpoints {len(before)}  worst {worst_before:.4f} -> {worst_after:.4f} ns")
    for label, slacks in (("worst before", before), ("worst after", after)):
        pin = min(slacks, key=slacks.get)
        print(f"  {label:12s} {pin:57s} {before[pin]:8.4f} -> {after[pin]:8.4f}  {(after[pin] - before[pin]) * 1e3:+7.1f} ps")
    print("  largest changes")
    for delta, pin in changes[:arguments.count]:
        print(f"  {pin:70s} {before[pin]:8.4f} -> {after[pin]:8.4f}  {delta * 1e3:+7.1f} ps")


# WORST SLACKS
def check_summaries(arguments):
    expected = {(mode, corner, check) for mode in arguments.modes.split(",")
                for corner in arguments.corners.split(",") for check in ("setup", "hold")}
    row = re.compile(r"^(\S+) (\S+) (\S+) (setup|hold) WNS (-?\d+\.\d+) TNS (-?\d+\.\d+)$")
    found = {}
    failures = []
    for path in arguments.summaries:
        for line in pathlib.Path(path).read_text().splitlines():
            match = row.match(line.strip())
            if not match:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            mode, corner, layout, check, worst, total = match.groups()
            if layout != arguments.layout:
                continue
            found[(mode, corner, check)] = float(worst)
            if float(worst) < 0:
                failures.append(f"FAIL {mode} {corner} {check}: worst slack {float(worst):+.4f} ns")
    for key in sorted(expected - set(found)):
        failures.append(f"FAIL {' '.join(key)}: no figure for the {arguments.layout} layout")
    for key in sorted(found):
        print(f"{arguments.layout} {' '.join(key)} worst slack {found[key]:+.4f} ns")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"FILL TIMING PASSED: {len(found)} worst slacks of the {arguments.layout} layout at or above zero")


# SETUP LOSS
def check_setup_loss(arguments):
    row = re.compile(r"^(\S+) (\S+) (\S+) (setup|hold) WNS (-?\d+\.\d+) TNS (-?\d+\.\d+)$")
    found = {}
    for path in arguments.summaries:
        for line in pathlib.Path(path).read_text().splitlines():
            match = row.match(line.strip())
            if not match:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            mode, corner, layout, check, worst, _ = match.groups()
            if check == "setup" and corner == arguments.corner:
                found[(mode, layout)] = float(worst)
    failures = []
    for mode in arguments.modes.split(","):
        figures = [found.get((mode, layout)) for layout in (arguments.before, arguments.after)]
        if None in figures:
            failures.append(f"FAIL {mode} {arguments.corner}: no setup figure for the {arguments.before} "
                            f"and {arguments.after} layouts")
            continue
        loss = figures[0] - figures[1]
        print(f"{mode} {arguments.corner} worst setup {figures[0]:+.4f} -> {figures[1]:+.4f} ns, "
              f"loss {1e3 * loss:.1f} ps")
        if loss > arguments.limit:
            failures.append(f"FAIL {mode} {arguments.corner}: the fill takes {1e3 * loss:.1f} ps of setup, "
                            f"more than {1e3 * arguments.limit:.0f} ps")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"FILL SETUP LOSS PASSED: at most {1e3 * arguments.limit:.0f} ps in every mode at {arguments.corner}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
caps = commands.add_parser("caps", help="total capacitance of each net in two SPEF files")
caps.add_argument("before")
caps.add_argument("after")
caps.add_argument("--count", type=int, default=10)
caps.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the nets' classes")
caps.add_argument("--total-limit", type=float, default=0.08)
caps.add_argument("--clock-limit", type=float, default=0.03)
caps.set_defaults(run=compare_caps)
slacks = commands.add_parser("slacks", help="slack of each endpoint in two endpoint reports")
slacks.add_argument("before")
slacks.add_argument("after")
slacks.add_argument("--count", type=int, default=5)
slacks.set_defaults(run=compare_slacks)
summary = commands.add_parser("summary", help="every worst slack of one layout at or above zero")
summary.add_argument("summaries", nargs="+")
summary.add_argument("--layout", default="bounded")
summary.add_argument("--modes", default="func,shift")
summary.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
summary.set_defaults(run=check_summaries)
loss = commands.add_parser("setup-loss", help="worst setup of the filled layout against the unfilled one")
loss.add_argument("summaries", nargs="+")
loss.add_argument("--before", default="unfilled")
loss.add_argument("--after", default="grounded")
loss.add_argument("--corner", default="slow_1p08V_125C")
loss.add_argument("--modes", default="func,shift")
loss.add_argument("--limit", type=float, default=0.150, help="ns")
loss.set_defaults(run=check_setup_loss)
arguments = parser.parse_args()
arguments.run(arguments)
