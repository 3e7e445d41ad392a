"""Figures behind the workload power of a sign-off run: held registers and what gating
them could save, SRAM accesses against the schedule, register banks that toggle more
often than their unit takes items, and the cells that layout added."""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import register_census  # noqa: E402

# Accesses of one macro kind per item, from the specification's SRAM schedule. The four
# partial-magnitude macros share two reads and one write per slot, and two more reads in
# slots 57 to 63 of every 64.
SCHEDULE = {
    "u_polyphase.u_history": ("channelizer history", 4.0, "write and three reads"),
    "u_correlator.u_history": ("correlator history", 2.0, "read and masked write"),
    "u_correlator.u_state": ("correlator state", 2.0, "read and full write"),
    "u_combiner.u_store": ("partial magnitudes (4)", 3.0 + 2.0 * 7 / 64, "two reads, write, extra reads"),
    "u_cfar.u_rows": ("CFAR rows", 4.0, "15 reads and a write per 4 items"),
}
SWEEP_WRITES = 256                          # per macro at each restart

# Logic whose result is taken in fewer cycles of the slot than its inputs change: the
# registers that take the result, the cycles of four in which they take it, and why.
CONES = [
    ("correlator raw sums", r"u_correlator\.raw_(re|im)\[", 1, "each sum loaded once a slot, inputs change every cycle"),
    ("twiddle sums", r"u_transform\.u_twiddle_\d\.(real|imaginary)_sum\[", 1, "each sum loaded once a slot"),
    ("polyphase rounding", r"u_polyphase\.branch_(re|im)\[", 1, "branch output loaded once a slot, sum changes every cycle"),
    ("combiner lane comparison", r"u_combiner\.metric(_track)?\[", 1, "metric loaded once a slot"),
    ("memory-test read-back", r"u_bist\.bist_dout\[", 0, "read data shown on bist_dout, used only in a BIST session"),
]
DELAYED_PRODUCTS = r"\.product_last\["  # loaded every cycle, read in two cycles of four

LAYOUT_STEPS = [
    ("rebuffer", "timing-driven placement's buffers and inverters"),
    ("fanout", "repair for the fanout limit"),
    ("load_slew", "repair for load and slew"),
    ("max_cap", "repair for capacitance"),
    ("hold", "hold repair"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("remap", "timing repair's remapped gates"),
    ("split", "timing repair's split loads"),
    ("wire", "repair for wire length"),
    ("clone", "timing repair's clones"),
]


def fail(message):
    print(f"FAIL {message}")
    print("POWER CAUSES FAILED")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as source:
            for line in source:
                match = pattern.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_table(path):
    rows = []
    try:
        with open(path) as source:
            header = source.readline().rstrip("\n").split("\t")
            for line in source:
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no rows in {path}")
    return rows


def clock_energy(liberty):
    """The SRAM clock pin's rising energy (pJ) by its when condition."""
    text = pathlib.Path(liberty).read_text()
    start = text.find("pin(A_CLK)")
    if start < 0:
        fail(f"no pin A_CLK in {liberty}")
    end = min(position for position in (text.find("bus(", start + 1), text.find("pin(A_", start + 1)) if position > 0)
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE+]+)\)',
                                  text[start:end]):
        state = tuple("!" + pin not in when.replace(" ", "") for pin in ("A_MEN", "A_WEN", "A_REN"))
        energies[state] = float(value)
    if len(energies) != 8:
        fail(f"{liberty}: {len(energies)} A_CLK conditions, expected 8")
    return energies


def default_libraries():
    import os
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    for kind in ("256x32", "256x48", "256x64", "64x64"):
        name = f"RM_IHPSG13_1P_{kind}_c2_bm_bist_typ_1p20V_25C.lib"
        libraries.append(platform / name if (platform / name).exists() else kit / name)
    return libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder (activity and bench log)")
    parser.add_argument("--power", required=True, help="instances.tsv of flow/power_units.tcl")
    parser.add_argument("--held", required=True, help="held registers of flow/register_census.py")
    parser.add_argument("--liberty", required=True, help="folder of the SRAM Liberty copies of flow/power_units.tcl")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the logic cones")
    arguments = parser.parse_args()
    signoff = pathlib.Path(arguments.signoff)

    activity = read_activity(signoff / "activity/activity.tcl")
    instances = read_table(arguments.power)
    held = read_table(arguments.held)
    try:
        log = (signoff / "activity/run.log").read_text()
    except OSError as error:
        fail(f"cannot read the bench log: {error}")
    cycles = re.search(r"^SIGNOFF clock clk \S+ (\d+)$", log, re.M)
    samples = re.search(r"\] (\d+) samples", log)
    if not cycles or not samples:
        fail("the bench log gives no clk cycle count or sample count")
    cycles, samples = int(cycles.group(1)), int(samples.group(1))
    clock_rate = activity["clk"][0] / 2
    print(f"Workload: {cycles} clk cycles, {samples} samples ({samples / cycles:.4f} items a cycle, "
          f"{4 * samples / cycles:.4f} a slot), clk {clock_rate / 1e6:.3f} MHz in the activity")

    power = {row["instance"]: row for row in instances}
    total = sum(float(row["total_mw"]) for row in instances)

    # HELD REGISTERS
    # Gating a held register stops its clock pin in the cycles it would hold. Two bounds:
    # the ideal gate opens only in the cycles where Q changes, and a gate on the one input
    # that holds the register opens as often as that input loads.
    print()
    print("Held registers on clk (register census), power and what a clock gate could leave")
    print(f"{'unit':14s} {'count':>6s} {'power':>8s} {'clock pin':>9s} {'Q/cycle':>8s} {'ideal':>8s} "
          f"{'enabled':>8s} {'load':>6s} {'by enable':>9s}")
    units = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    for row in held:
        name = row["register"]
        if name not in power:
            missing += 1
            continue
        entry = units[row["unit"]]
        clock_pin = float(power[name]["clock_pin_mw"])
        q_rate = activity.get(f"{name}.Q", (0, 0))[0] / clock_rate
        entry["count"] += 1
        entry["power"] += float(power[name]["total_mw"])
        entry["clock pin"] += clock_pin
        entry["q rate"] += q_rate
        entry["ideal"] += clock_pin * max(0.0, 1 - q_rate)
        if row["enable_driver"] not in ("-", "port"):
            pin = activity.get(f"{row['enable_driver']}.{row['enable_pin']}")
            if pin:
                load = pin[1] if row["hold_value"] == "0" else 1 - pin[1]
                entry["enabled"] += 1
                entry["load"] += load
                entry["by enable"] += clock_pin * (1 - load)
    grand = collections.Counter()
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["clock pin"]):
        grand.update(entry)
        print(f"{unit:14s} {entry['count']:6d} {entry['power']:8.3f} {entry['clock pin']:9.3f} "
              f"{entry['q rate'] / entry['count']:8.4f} {entry['ideal']:8.3f} {entry['enabled']:8d} "
              f"{(entry['load'] / entry['enabled'] if entry['enabled'] else 0):6.3f} {entry['by enable']:9.3f}")
    print(f"{'total':14s} {grand['count']:6d} {grand['power']:8.3f} {grand['clock pin']:9.3f} "
          f"{grand['q rate'] / max(1, grand['count']):8.4f} {grand['ideal']:8.3f} {grand['enabled']:8d} "
          f"{(grand['load'] / grand['enabled'] if grand['enabled'] else 0):6.3f} {grand['by enable']:9.3f}")
    print(f"  'ideal': clock-pin power in the cycles where Q stays; 'by enable': the same for the {grand['enabled']} "
          f"registers with one holding input, in the cycles where it holds; {missing} held registers are not in the layout")

    # STILL REGISTERS
    # Registers whose output never changed in the workload, yet whose clock ran.
    print()
    print("Registers whose output never toggled in the workload, by unit and clock")
    print(f"{'unit':14s} {'still':>6s} {'clocked':>8s} {'power':>8s} {'clock pin':>9s} {'held':>6s}")
    held_names = {row["register"] for row in held}
    still = collections.defaultdict(lambda: collections.Counter())
    for row in instances:
        if row["group"] != "register":
            continue
        name = row["instance"]
        if activity.get(f"{name}.Q", (1, 0))[0] != 0:
            continue
        entry = still[row["unit"]]
        entry["still"] += 1
        entry["clocked"] += activity.get(f"{name}.CLK", (0, 0))[0] > 0
        entry["power"] += float(row["total_mw"])
        entry["clock pin"] += float(row["clock_pin_mw"])
        entry["held"] += name in held_names
    grand = collections.Counter()
    for unit, entry in sorted(still.items(), key=lambda item: -item[1]["clock pin"]):
        grand.update(entry)
        print(f"{unit:14s} {entry['still']:6d} {entry['clocked']:8d} {entry['power']:8.3f} {entry['clock pin']:9.3f} "
              f"{entry['held']:6d}")
    print(f"{'total':14s} {grand['still']:6d} {grand['clocked']:8d} {grand['power']:8.3f} {grand['clock pin']:9.3f} "
          f"{grand['held']:6d}")

    # SRAM ACCESSES
    print()
    print("SRAM accesses per item against the schedule, and the clock pin's power by enable model (mW)")
    print(f"{'SRAM':54s} {'MEN':>6s} {'REN':>6s} {'WEN':>6s} {'per item':>8s} {'spare':>6s} "
          f"{'both':>6s} {'indep.':>7s} {'exclus.':>7s}")
    liberty = pathlib.Path(arguments.liberty)
    macros = sorted(name for name, row in power.items() if row["group"] == "sram")
    if not macros:
        fail("no SRAM in the power table")
    groups = collections.defaultdict(lambda: collections.Counter())
    for macro in macros:
        kind = re.search(r"RM_IHPSG13_1P_(\w+?)_c2", power[macro]["cell"]).group(1)
        files = list(liberty.glob(f"RM_IHPSG13_1P_{kind}_c2_bm_bist_*.lib"))
        if len(files) != 1:
            fail(f"no single Liberty copy for {kind} in {liberty}")
        energy = clock_energy(files[0])
        duty = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            if f"{macro}.{pin}" not in activity:
                fail(f"no activity for {macro}.{pin}")
            duty[pin] = activity[f"{macro}.{pin}"][1]
        men, wen, ren = duty["A_MEN"], duty["A_WEN"], duty["A_REN"]
        rise = activity[f"{macro}.A_CLK"][0] / 2
        independent = 0.0
        for state, value in energy.items():
            probability = 1.0
            for on, pin_duty in zip(state, (men, wen, ren)):
                probability *= pin_duty if on else 1 - pin_duty
            independent += probability * value
        # The wrapper enables the macro for exactly one request a cycle, read or write.
        exclusive = ren * energy[(True, False, True)] + wen * energy[(True, True, False)] \
            + (1 - men) * energy[(False, False, False)]
        both = men * wen * ren
        owner = next((key for key in SCHEDULE if macro.startswith(key)), None)
        per_item = men * cycles / samples
        print(f"{macro:54s} {men:6.4f} {ren:6.4f} {wen:6.4f} {per_item:8.3f} {men - ren - wen:+6.3f} "
              f"{both:6.4f} {independent * rise * 1e-9:7.3f} {exclusive * rise * 1e-9:7.3f}")
        if owner:
            group = groups[owner]
            group["per item"] += per_item
            group["independent"] += independent * rise * 1e-9
            group["exclusive"] += exclusive * rise * 1e-9
            group["sign-off"] += float(power[macro]["total_mw"])
            group["macros"] += 1
    print()
    print(f"{'SRAM':24s} {'per item':>8s} {'needed':>7s} {'sweep':>6s} {'unused':>7s} {'sign-off':>8s} {'indep.':>7s} "
          f"{'exclus.':>7s}  schedule")
    for owner, (title, needed, accesses) in SCHEDULE.items():
        group = groups[owner]
        sweep = group["macros"] * SWEEP_WRITES / samples
        print(f"{title:24s} {group['per item']:8.3f} {needed:7.3f} {sweep:6.3f} {group['per item'] - needed - sweep:+7.3f} "
              f"{group['sign-off']:8.3f} {group['independent']:7.3f} {group['exclusive']:7.3f}  {accesses}")
    all_groups = collections.Counter()
    for group in groups.values():
        all_groups.update(group)
    print(f"{'total':24s} {'':8s} {'':7s} {'':6s} {'':7s} {all_groups['sign-off']:8.3f} {all_groups['independent']:7.3f} "
          f"{all_groups['exclusive']:7.3f}")
    print("  'indep.': the clock pin's power with the enables taken as independent, as the timer takes them;"
          " 'exclus.': with one request a cycle, as the wrapper asserts")

    # REGISTER BANKS BY TOGGLE RATE
    print()
    print("Register banks whose outputs toggle most often, per bit and cycle (items come every 4 cycles)")
    banks = collections.defaultdict(lambda: collections.Counter())
    for row in instances:
        if row["group"] != "register":
            continue
        name = row["instance"]
        bank = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$[^.]*$", "", name))
        entry = banks[bank]
        entry["bits"] += 1
        entry["q"] += activity.get(f"{name}.Q", (0, 0))[0] / clock_rate
        entry["clock"] += activity.get(f"{name}.CLK", (0, 0))[0] / 2 / clock_rate
        entry["power"] += float(row["total_mw"])
    print(f"{'bank':64s} {'bits':>5s} {'Q/cycle':>8s} {'clocked':>8s} {'power':>7s}")
    ranked = sorted(banks.items(), key=lambda item: -item[1]["q"])
    for bank, entry in ranked[:30]:
        print(f"{bank:64s} {entry['bits']:5d} {entry['q'] / entry['bits']:8.4f} {entry['clock'] / entry['bits']:8.4f} "
              f"{entry['power']:7.3f}")

    # RESULTS TAKEN LESS OFTEN THAN THEIR INPUTS CHANGE
    # The logic in front of each bank, from the synthesized netlist back to registers,
    # SRAMs and ports, with its power where the layout kept the cell's name. Layout's own
    # buffers in the cone are not counted.
    try:
        cells = {}
        for library in default_libraries():
            register_census.read_liberty(library, cells)
        netlist = register_census.Netlist(arguments.netlist)
        census = register_census.Census(netlist, cells, 3, 3)
    except (register_census.CensusError, OSError) as error:
        fail(str(error))
    print()
    print("Logic whose result is taken less often than its inputs change (mW)")
    print(f"{'logic':26s} {'regs':>5s} {'reg power':>9s} {'cells':>6s} {'kept':>6s} {'logic':>7s} {'used':>5s} "
          f"{'unused':>7s}  reason")
    for title, pattern, uses, reason in CONES:
        banks_found = [index for index, instance in enumerate(netlist.instances)
                       if re.search(pattern, instance[0]) and cells[instance[1]]["ff"]]
        if not banks_found:
            fail(f"no register matches {pattern} in {arguments.netlist}")
        register_power = sum(float(power[netlist.instances[index][0]]["total_mw"]) for index in banks_found
                             if netlist.instances[index][0] in power)
        cone = set()
        frontier = []
        for index in banks_found:
            name, cell, pins, _ = netlist.instances[index]
            library = cells[cell]
            data_pins = set(re.findall(r"[A-Za-z_]\w*", library["ff"]["next_state"])) - library["scan_enable"] - library["scan_in"]
            frontier.extend(net for pin in data_pins for net in pins.get(pin, []))
        while frontier:
            net = frontier.pop()
            source = census.driver.get(net)
            if not source or source[0] in cone or census.is_state(source[0]):
                continue
            cone.add(source[0])
            frontier.extend(census.input_nets(source[0]))
        kept = [netlist.instances[index][0] for index in cone if netlist.instances[index][0] in power]
        logic = sum(float(power[name]["total_mw"]) for name in kept)
        unused = logic * (4 - uses) / 4
        print(f"{title:26s} {len(banks_found):5d} {register_power:9.3f} {len(cone):6d} {len(kept):6d} {logic:7.3f} "
              f"{uses:3d}/4 {unused:7.3f}  {reason}")
    delayed = [row for row in instances if row["group"] == "register" and re.search(DELAYED_PRODUCTS, row["instance"])]
    data_power = sum(float(row["total_mw"]) - float(row["clock_pin_mw"]) for row in delayed)
    print(f"{'delayed products':26s} {len(delayed):5d} {sum(float(row['total_mw']) for row in delayed):9.3f} "
          f"{'':6s} {'':6s} {'':7s} {2:3d}/4 {data_power / 2:7.3f}  loaded every cycle, read in two; "
          f"the unused part is half their data power")
    print("  'unused': the logic's power times the share of cycles whose result is not taken, an estimate that"
          " takes its transitions as spread evenly over the slot")

    # CELLS THAT LAYOUT ADDED
    print()
    print("Cells that layout added, by the step that named them")
    steps = collections.defaultdict(lambda: collections.Counter())
    for row in instances:
        unit = row["unit"]
        if unit == "clock tree":
            name = row["instance"]
            if name.startswith("clkbuf_leaf"):
                key = "clock tree: leaf buffers"
            elif name.startswith("clkbuf"):
                key = "clock tree: buffers above the leaves"
            else:
                prefix = re.match(r"([a-z_]+?)_?\d", name)
                key = prefix.group(1) if prefix else name
                key = "clock tree: " + {"sram_clock_buffer": "SRAM clock buffers",
                                        "sram_clock_repeater": "SRAM clock repeaters",
                                        "axil_clock_delay": "axil_clk delay buffers"}.get(key, key)
        elif unit == "layout-added":
            prefix = re.match(r"([a-z_]+?)_?\d", row["instance"])
            key = prefix.group(1) if prefix else row["instance"]
        else:
            continue
        steps[key]["cells"] += 1
        steps[key]["power"] += float(row["total_mw"])
        steps[key]["switching"] += float(row["switching_mw"])
    titles = dict(LAYOUT_STEPS)
    print(f"{'step':48s} {'cells':>6s} {'power':>8s} {'switching':>9s} {'share':>6s}")
    added = collections.Counter()
    for key, entry in sorted(steps.items(), key=lambda item: -item[1]["power"]):
        added.update(entry)
        print(f"{(titles.get(key, key)):48s} {entry['cells']:6d} {entry['power']:8.3f} {entry['switching']:9.3f} "
              f"{100 * entry['power'] / total:5.1f}%")
    print(f"{'total':48s} {added['cells']:6d} {added['power']:8.3f} {added['switching']:9.3f} "
          f"{100 * added['power'] / total:5.1f}%")
    placed = sum(1 for row in instances if row["group"] != "sram" and not re.match(r"sg13g2_(fill|decap)", row["cell"]))
    print(f"  standard cells in the layout without fill: {placed}")
    print("POWER CAUSES DONE")


if __name__ == "__main__":
    main()
