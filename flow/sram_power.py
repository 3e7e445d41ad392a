#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

STATES = ["!A_MEN & !A_WEN & !A_REN", "!A_MEN & !A_WEN & A_REN", "!A_MEN & A_WEN & !A_REN",
          "!A_MEN & A_WEN & A_REN", "A_MEN & !A_WEN & !A_REN", "A_MEN & !A_WEN & A_REN",
          "A_MEN & A_WEN & !A_REN", "A_MEN & A_WEN & A_REN"]
BUSES = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_BIST_EN", "A_BIST_MEN",
         "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"]
TOLERANCE_MW = 0.1
ACTIVITY_TOLERANCE = 0.005


class Failure(Exception):
    pass


# LIBERTY
def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    # some simple attributes of the kit's SRAM files end without a semicolon
    text = "\n".join(line + " ;" if re.match(r"^\s*\w+\s*:", line) and not line.rstrip().endswith(";") else line
                      for line in text.splitlines())
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            if position + 1 < len(tokens) and tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = " ".join(t for t in tokens[position + 2:end] if t != ",")
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(token, arguments.strip('"')))
                else:
                    attributes[token] = arguments.strip('"')
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                continue
            raise Failure(f"unparsed Liberty token {token!r} near token {position}")
        if kind != "file":
            raise Failure(f"Liberty group {kind}({name}) not closed")
        return (kind, name, attributes, children)

    return group("file", "")


def pin_energies(liberty_file):
    """Internal energies in pJ of every input pin: {pin: [(when, rise, fall)]}, and the leakage."""
    root = liberty_groups(Path(liberty_file).read_text())
    library = root[3][0]
    # internal energy is capacitive_load_unit times voltage_unit squared
    unit = (library[2].get("capacitive_load_unit", "").replace(" ", ""), library[2].get("voltage_unit", ""))
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{liberty_file}: expected one cell, found {len(cells)}")
    energies = {}

    def visit(group, inherited):
        kind, name, attributes, children = group
        if kind in ("pin", "bus"):
            inherited = re.sub(r"\[.*", "", name)
        for child in children:
            if child[0] == "internal_power" and inherited:
                values = {}
                for part in child[3]:
                    if part[0] in ("rise_power", "fall_power"):
                        if part[1] != "scalar":
                            raise Failure(f"{liberty_file}: {inherited} has a table {part[1]}, not a scalar")
                        values[part[0]] = float(part[2]["values"].strip('"'))
                energies.setdefault(inherited, []).append(
                    (child[2].get("when", ""), values.get("rise_power", 0.0), values.get("fall_power", 0.0)))
            else:
                visit(child, inherited)

    visit(cells[0], "")
    return cells[0][1], energies, unit


def condition_holds(when, values):
    """Evaluates a product term such as 'A_MEN & !A_WEN' on a dict of pin values."""
    if not when:
        return True
    for literal in when.replace("(", " ").replace(")", " ").split("&"):
        literal = literal.strip()
        negated = literal.startswith("!")
        pin = literal.lstrip("!").strip()
        if pin not in values or "|" in pin:
            raise Failure(f"condition {when!r} names {pin!r}, which the count does not hold")
        if values[pin] == negated:
            return False
    return True


def energy_of(pin_table, pin, state):
    """The one energy entry of pin whose condition holds in state, as (rise, fall)."""
    matches = [(rise, fall) for when, rise, fall in pin_table.get(pin, []) if condition_holds(when, state)]
    if len(matches) > 1:
        raise Failure(f"{pin}: {len(matches)} energy entries hold at once in {state}")
    return matches[0] if matches else (0.0, 0.0)


# COUNTS
def read_counts(log_file):
    counts = {}
    for line in Path(log_file).read_text().splitlines():
        if not line.startswith("SRAM_COUNT "):
            continue
        fields = line.replace("\\", "").split()
        path = re.sub(r"\s+", "", fields[1])
        instance = re.sub(r"^bdet_tb\.dut\.", "", path)
        instance = re.sub(r"\.sram_count$", "", instance)
        if fields[2] != "time_ns" or fields[4] != "unknown_edges" or fields[6] != "edges" or fields[15] != "bist_edges":
            raise Failure(f"unparsed count line: {line[:120]}")
        record = {"time_ns": float(fields[3]), "unknown": int(fields[5]),
                  "edges": [int(v) for v in fields[7:15]], "bist_edges": [int(v) for v in fields[16:24]]}
        position = 24
        for bus in BUSES:
            if fields[position] != bus:
                raise Failure(f"unparsed count line, expected {bus}: {line[:120]}")
            record[bus] = [int(v) for v in fields[position + 1:position + 5]]
            position += 5
        counts[instance] = record
    if not counts:
        raise Failure(f"no SRAM_COUNT line in {log_file}")
    return counts


def read_instances(tsv_file):
    rows = {}
    lines = Path(tsv_file).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        raise Failure(f"{tsv_file}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{tsv_file}: unparsed line {line[:80]}")
        if fields[1].startswith("RM_IHPSG13"):
            rows[fields[0]] = {"cell": fields[1], "internal": float(fields[2]) * 1e3,
                               "switching": float(fields[3]) * 1e3, "leakage": float(fields[4]) * 1e3,
                               "total": float(fields[5]) * 1e3}
    if not rows:
        raise Failure(f"{tsv_file}: no SRAM instance")
    return rows


def read_activity(activity_file):
    """Toggle rate (per second) and duty of every SRAM pin in sign-off's activity."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*\.u_macro)\.([A-Z_]+)(?:\\\[(\d+)\\\])?\)" \{(\S+) (\S+)\}$')
    for line in Path(activity_file).read_text().splitlines():
        clock = re.match(r'^set "::so::activity\(clk\)" \{(\S+) (\S+)\}$', line)
        if clock:
            activity["clk"] = float(clock.group(1))
        if ".u_macro." not in line:
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{activity_file}: unparsed line {line[:100]}")
        instance, pin, _, rate, duty = match.groups()
        instance = instance.replace("\\", "")
        entry = activity.setdefault(instance, {}).setdefault(pin, [0.0, []])
        entry[0] += float(rate)
        entry[1].append(float(duty))
    return activity


# POWER
# Sign-off's timer takes A_MEN, A_WEN and A_REN as independent in the clock pin's
# conditions, which the wrapper breaks by raising A_MEN exactly with one request.
def count_power(record, energies):
    """Internal power in mW of one instance from its counts: (clock, pins)."""
    nanoseconds = record["time_ns"]
    clock_pj = 0.0
    for index, edges in enumerate(record["edges"]):
        state = {"A_MEN": bool(index & 4), "A_WEN": bool(index & 2), "A_REN": bool(index & 1)}
        rise, fall = energy_of(energies, "A_CLK", state)
        clock_pj += edges * (rise + fall)
    for index, edges in enumerate(record["bist_edges"]):
        state = {"A_BIST_MEN": bool(index & 4), "A_BIST_WEN": bool(index & 2), "A_BIST_REN": bool(index & 1)}
        rise, fall = energy_of(energies, "A_BIST_CLK", state)
        clock_pj += edges * (rise + fall)
    pins_pj = 0.0
    for bus in BUSES:
        enable = "A_BIST_MEN" if bus.startswith("A_BIST") else "A_MEN"
        rises_off, falls_off, rises_on, falls_on = record[bus]
        for level, rises, falls in ((False, rises_off, falls_off), (True, rises_on, falls_on)):
            rise, fall = energy_of(energies, bus, {enable: level})
            pins_pj += rises * rise + falls * fall
    return clock_pj / nanoseconds, pins_pj / nanoseconds


def one_request_estimate(activity_pins, energies, period_ns):
    """The earlier estimate: one request a cycle, from the duties of A_REN and A_WEN alone."""
    duty_read = sum(activity_pins["A_REN"][1]) / len(activity_pins["A_REN"][1])
    duty_write = sum(activity_pins["A_WEN"][1]) / len(activity_pins["A_WEN"][1])
    read = energy_of(energies, "A_CLK", {"A_MEN": True, "A_WEN": False, "A_REN": True})[0]
    write = energy_of(energies, "A_CLK", {"A_MEN": True, "A_WEN": True, "A_REN": False})[0]
    return (duty_read * read + duty_write * write) / period_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="log of the counted workload run")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each macro")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--table", help="tab-separated table to write")
    parser.add_argument("--write", help="write the macro additions as TOML")
    parser.add_argument("--check", help="committed TOML to hold to the recount")
    parser.add_argument("--label", default="", help="run and commit named in the written TOML")
    arguments = parser.parse_args()

    try:
        counts = read_counts(arguments.counts)
        signoff = Path(arguments.signoff)
        instances = read_instances(signoff / "power" / "instances.tsv")
        activity = read_activity(signoff / "activity" / "activity.tcl")
        libraries = {}
        for liberty_file in arguments.liberty:
            cell, energies, unit = pin_energies(liberty_file)
            if unit != ("1pf", "1V"):
                raise Failure(f"{liberty_file}: load and voltage units {unit}, expected 1pf and 1V (energy in pJ)")
            for pin in energies:
                if pin not in BUSES + ["A_CLK", "A_BIST_CLK", "A_DLY"]:
                    if any(rise or fall for _, rise, fall in energies[pin]):
                        raise Failure(f"{liberty_file}: pin {pin} has energy that the count does not cover")
            libraries[cell] = energies

        if set(counts) != set(instances):
            raise Failure(f"counted instances {sorted(counts)} differ from sign-off's {sorted(instances)}")

        # same stimulus: every counted pin's transitions against sign-off's activity
        worst = 0.0
        for instance, record in counts.items():
            pins = activity.get(instance)
            if pins is None:
                raise Failure(f"{instance}: no activity in sign-off's run")
            for bus in BUSES:
                counted = sum(record[bus])
                expected = pins[bus][0] * record["time_ns"] * 1e-9 if bus in pins else 0.0
                difference = abs(counted - expected)
                if difference > 2 + ACTIVITY_TOLERANCE * expected:
                    raise Failure(f"{instance}.{bus}: {counted} transitions counted, "
                                  f"sign-off's activity gives {expected:.1f}")
                worst = max(worst, difference / max(expected, 1.0))
            cycles = sum(record["edges"]) + record["unknown"]
            if "clk" not in activity:
                raise Failure("no activity of clk in sign-off's run")
            expected_cycles = activity["clk"] * record["time_ns"] * 1e-9 / 2
            if abs(cycles - expected_cycles) > 2:
                raise Failure(f"{instance}: {cycles} clock edges counted over {expected_cycles:.1f} cycles")

        rows = []
        for instance in sorted(counts):
            record, row = counts[instance], instances[instance]
            energies = libraries.get(row["cell"])
            if energies is None:
                raise Failure(f"{instance}: no Liberty for {row['cell']}")
            clock, pins = count_power(record, energies)
            estimate = one_request_estimate(activity[instance], energies, arguments.period_ns)
            rows.append({"instance": instance, "cell": row["cell"], "reads": record["edges"][5],
                         "writes": record["edges"][6] + record["edges"][7],
                         "idle": record["edges"][0] + record["edges"][4],
                         "other": record["edges"][1] + record["edges"][2] + record["edges"][3],
                         "signoff": row["internal"], "clock": clock, "pins": pins,
                         "counted": clock + pins, "estimate": estimate,
                         "switching": row["switching"], "leakage": row["leakage"]})

        print(f"counted workload {counts[rows[0]['instance']]['time_ns']:.1f} ns, "
              f"pin transitions within {worst * 100:.3f}% of sign-off's activity")
        header = ("instance", "macro", "reads", "writes", "idle", "other", "signoff_mw",
                  "counted_mw", "clock_mw", "pins_mw", "one_request_mw", "added_mw")
        lines = ["\t".join(header)]
        print(f"{'instance':58} {'reads':>6} {'writes':>6} {'idle':>6} {'sign-off':>9} {'counted':>8} "
              f"{'estimate':>8} {'added':>7}")
        for row in rows:
            added = row["counted"] - row["signoff"]
            row["added"] = added
            lines.append("\t".join([row["instance"], row["cell"], str(row["reads"]), str(row["writes"]),
                                    str(row["idle"]), str(row["other"])]
                                   + [f"{row[key]:.4f}" for key in ("signoff", "counted", "clock", "pins", "estimate")]
                                   + [f"{added:.4f}"]))
            print(f"{row['instance']:58} {row['reads']:6} {row['writes']:6} {row['idle']:6} "
                  f"{row['signoff']:9.3f} {row['counted']:8.3f} {row['estimate']:8.3f} {added:+7.3f}")
        total = {key: sum(row[key] for row in rows) for key in ("signoff", "counted", "estimate", "added")}
        print(f"{'total':58} {'':6} {'':6} {'':6} {total['signoff']:9.3f} {total['counted']:8.3f} "
              f"{total['estimate']:8.3f} {total['added']:+7.3f}")
        if any(row["other"] for row in rows):
            print("note: clock edges with A_WEN or A_REN high and A_MEN low were counted")

        # addition per macro, shared evenly over its instances, since the key adds one figure
        # to every instance of a macro
        additions = {}
        for row in rows:
            additions.setdefault(row["cell"], []).append(row["added"])
        shared = {cell: sum(values) / len(values) for cell, values in sorted(additions.items())}
        for cell, value in shared.items():
            print(f"macro {cell}: {len(additions[cell])} instance(s), {value:+.4f} mW each")
        print(f"addition {sum(v * len(additions[c]) for c, v in shared.items()):+.4f} mW in total")

        if arguments.table:
            Path(arguments.table).write_text("\n".join(lines) + "\n")
        if arguments.write:
            text = ["# Generated by flow/sram_power.py (make sram-power-toml) from the counted SRAM accesses",
                    f"# of the workload {arguments.label}. Do not edit by hand.".replace("  ", " "),
                    "[power]"]
            text += [f"macro_mw.{cell} = {value:.4f}" for cell, value in shared.items()]
            Path(arguments.write).write_text("\n".join(text) + "\n")
            print(f"wrote {arguments.write}")
        if arguments.check:
            committed = {}
            for line in Path(arguments.check).read_text().splitlines():
                match = re.match(r"^macro_mw\.(\S+)\s*=\s*(\S+)$", line.strip())
                if match:
                    committed[match.group(1)] = float(match.group(2))
                elif line.strip() and not line.startswith("#") and line.strip() != "[power]":
                    raise Failure(f"{arguments.check}: unparsed line {line!r}")
            failed = False
            for cell in sorted(set(committed) | set(shared)):
                if cell not in committed or cell not in shared:
                    print(f"FAIL macro {cell} is in only one of the committed additions and the recount")
                    failed = True
                    continue
                difference = committed[cell] - shared[cell]
                verdict = "FAIL" if abs(difference) > TOLERANCE_MW or math.isnan(difference) else "ok"
                failed |= verdict == "FAIL"
                print(f"{verdict} macro {cell}: committed {committed[cell]:.4f} mW, recount "
                      f"{shared[cell]:.4f} mW, difference {difference:+.4f} mW (limit {TOLERANCE_MW} mW)")
            if failed:
                print("FAIL the committed SRAM additions differ from the recount")
                return 1
            print("PASS the committed SRAM additions equal the recount within 0.1 mW")
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
