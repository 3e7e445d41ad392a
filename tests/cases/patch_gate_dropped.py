#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = ('X', 'Y')


def bypass_assign(text, choice):
    gates = list(re.finditer(r'^assign (\w+) = (.*);  // (\S+)$', text, re.M))
    if not gates:
        return None
    gate = gates[choice % len(gates)]
    operand = re.search(r'[A-Za-z_]\w*', gate.group(2)).group(0)
    replaced = f'assign {gate.group(1)} = {operand};'
    return text[:gate.start()] + replaced + text[gate.end():], f'{gate.group(3)} ({gate.group(1)})'


def bypass_instance(text, choice):
    gates = [match for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S)
             if 'dfrbp' not in match.group(1)]
    if not gates:
        return None
    gate = gates[choice % len(gates)]
    pins = re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', gate.group(3))
    outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
    inputs = [net for pin, net in pins if pin not in OUTPUT_PINS]
    replaced = f'  assign {outputs[0].strip()} = {inputs[0].strip()};'
    return text[:gate.start()] + '\n' + replaced + text[gate.end():], f'{gate.group(2)} ({gate.group(1)})'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--gate', type=int, default=0)
    arguments = parser.parse_args()

    with open(arguments.patch) as handle:
        text = handle.read()
    result = bypass_assign(text, arguments.gate) or bypass_instance(text, arguments.gate)
    if result is None:
        print('patch_gate_dropped: no gate found in the patch')
        return 1
    broken, gate = result

    program = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'patch.py')
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'broken.v')
        with open(path, 'w') as handle:
            handle.write(broken)
        run = subprocess.run([sys.executable, program, 'verify', '--patch', path, '--json', arguments.json],
                             capture_output=True, text=True)
    print(run.stdout + run.stderr, end='')
    # Exit 1 is a difference found; 2 is a run that could not finish, which proves nothing.
    if run.returncode == 1:
        print(f'patch_gate_dropped: verify failed with {gate} bypassed, as it must')
        return 0
    print(f'patch_gate_dropped: verify gave exit {run.returncode} with {gate} bypassed')
    return 1


if __name__ == '__main__':
    sys.exit(main())
