#!/usr/bin/env python3
# Usage: arc_bad.py PAIR_MODEL UNFILLED_MODEL GROUNDED_MODEL OUTPUT_FOLDER
# Writes three bad copies of the pair's timing model. In lowered.lib the first setup_rising
# value of m_axis_tready lies 1 ps under the larger of the two single models, and the
# hold_rising group of s_axis_tvalid is gone. In widened.lib the first early cell_fall value
# of bist_dout[45] lies 5 ps earlier, beyond what the slews on its path explain, and the
# first late cell_rise value of m_axis_tvalid 2 ps later, on a path whose slews the bound
# leaves as they are. truncated.lib ends in the middle of the cell.

import re
import sys
from pathlib import Path

pair, unfilled, grounded, folder = sys.argv[1:5]
Path(folder).mkdir(parents=True, exist_ok=True)
NUMBER = re.compile(r"-?[\d.]+")


def pin_span(text, name):
    start = text.index(f'pin("{name}") {{')
    return start, text.index("\n    }\n", start)


def group_span(text, pin, timing_type):
    start, end = pin_span(text, pin)
    kind = text.index(f"timing_type : {timing_type};", start, end)
    opening = text.rindex("timing() {", start, kind)
    line_start = text.rindex("\n", 0, opening) + 1
    closing = text.index("\n      }\n", kind) + len("\n      }\n")
    return line_start, closing


def first_value(text, pin, timing_type):
    start, _ = group_span(text, pin, timing_type)
    position = text.index('values("', start) + len('values("')
    return position, NUMBER.match(text, position)


def moved_output(text, pin, early, table, shift):
    """The text with the first value of a clock-to-output table moved by shift (ns)."""
    start, end = pin_span(text, pin)
    while True:
        opening = text.index("timing() {", start, end)
        closing = text.index("\n      }\n", opening)
        group = text[opening:closing]
        if "timing_type : rising_edge;" in group and ("sdf_cond" in group) == early:
            break
        start = closing
    position = text.index('values("', text.index(f"{table}(", opening, closing)) + len('values("')
    match = NUMBER.match(text, position)
    moved = f"{float(match.group(0)) + shift:.5f}"
    print(f"{pin} {'early' if early else 'late'} {table} {match.group(0)} -> {moved} ns")
    return text[:position] + moved + text[match.end():]


text = Path(pair).read_text()
larger = max(float(first_value(Path(path).read_text(), "m_axis_tready", "setup_rising")[1].group(0))
             for path in (unfilled, grounded))
position, match = first_value(text, "m_axis_tready", "setup_rising")
lowered = f"{larger - 0.001:.5f}"
edited = text[:position] + lowered + text[match.end():]

start, end = group_span(edited, "s_axis_tvalid", "hold_rising")
edited = edited[:start] + edited[end:]
Path(folder, "lowered.lib").write_text(edited)
print(f"m_axis_tready setup {match.group(0)} -> {lowered} ns (larger model {larger:.5f}), s_axis_tvalid hold_rising removed")

widened = moved_output(text, "bist_dout[45]", True, "cell_fall", -0.005)
widened = moved_output(widened, "m_axis_tvalid", False, "cell_rise", 0.002)
Path(folder, "widened.lib").write_text(widened)

cell = text.index("cell (")
Path(folder, "truncated.lib").write_text(text[:cell + (len(text) - cell) // 2])
