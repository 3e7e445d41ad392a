#!/usr/bin/env python3
import argparse
import re

CLUSTER = [
    ('sg13g2_sdfrbp_1', 2), ('sg13g2_mux2_1', 2), ('sg13g2_xor2_1', 1), ('sg13g2_nand2_1', 2),
    ('sg13g2_nor2_1', 2), ('sg13g2_nand3_1', 1), ('sg13g2_nor4_1', 1), ('sg13g2_a21oi_1', 1),
    ('sg13g2_inv_1', 2), ('sg13g2_buf_4', 1), ('sg13g2_dlygate4sd3_1', 1), ('sg13g2_antennanp', 1),
]
UNITS = [('u_counters', 'clk'), ('u_registers', 'axil_clk')]
OFFSETS = [(-40.0, 0.0), (40.0, 0.0)]
PITCH = 4.8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    sums = {unit: [0.0, 0.0, 0] for unit, _ in UNITS}
    scale = 1000.0
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            match = re.match(r'\s*- (u_\w+)\.\S+ \S+ .*?\+ PLACED \( (\d+) (\d+) \)', line)
            if match and match.group(1) in sums:
                total = sums[match.group(1)]
                total[0] += int(match.group(2)) / scale
                total[1] += int(match.group(3)) / scale
                total[2] += 1
            if line.startswith('END COMPONENTS'):
                break

    lines = ['# Stand-in spare list, written by tests/cases/spare_list.py: two clusters beside the',
             '# centroid of each unit\'s cells in the DEF, until the layout writes the real list.']
    for unit, domain in UNITS:
        x_sum, y_sum, count = sums[unit]
        if count == 0:
            raise SystemExit(f'spare_list: no cells of {unit} in the DEF')
        centre = (x_sum / count, y_sum / count)
        for number, (dx, dy) in enumerate(OFFSETS):
            cluster = f'{unit[2:]}{number}'
            position = 0
            for master, count_in_cluster in CLUSTER:
                for copy in range(count_in_cluster):
                    name = f'spare_{cluster}_{master[7:]}_{copy}'
                    x = centre[0] + dx + (position % 6) * PITCH
                    y = centre[1] + dy + (position // 6) * 3.78
                    lines.append(f'{name} {master} {x:.2f} {y:.2f} {cluster} {domain}')
                    position += 1
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
