#!/usr/bin/env python3
# Fault classes against expectations and an exhaustive oracle

import argparse
import sys

UNTESTABLE_IN_CAPTURE = {'chain', 'tied', 'blocked', 'redundant'}


def read_circuit(path):
    nodes = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ['faultsim', '1']:
            raise SystemExit(f'check: {path} is no circuit model')
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == 'chain':
                continue
            index = int(fields[1])
            if fields[0] == 'input':
                nodes[index] = {'kind': 'input', 'site': fields[2], 'mode': fields[3], 'inputs': []}
            elif fields[0] == 'const':
                nodes[index] = {'kind': 'const', 'value': int(fields[2]), 'site': fields[3], 'inputs': []}
            else:
                count = int(fields[2])
                pairs = fields[6:6 + 2 * count]
                nodes[index] = {'kind': 'gate', 'table': int(fields[3], 16), 'site': fields[4],
                                'observed': fields[5] == '1',
                                'inputs': [(int(pairs[2 * pin]), pairs[2 * pin + 1]) for pin in range(count)]}
    return nodes


def topological(nodes):
    order, state = [], {}
    for start in nodes:
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                state[index] = 2
                order.append(index)
                continue
            if state.get(index) == 2:
                continue
            if state.get(index) == 1:
                raise SystemExit('check: the model has a loop')
            state[index] = 1
            stack.append((index, True))
            for driver, _ in nodes[index]['inputs']:
                if state.get(driver) != 2:
                    stack.append((driver, False))
    return order


def oracle(nodes):
    # Evaluate every input combination at once, one bit of a big integer per row
    order = topological(nodes)
    inputs = [index for index in sorted(nodes) if nodes[index]['kind'] == 'input']
    if len(inputs) > 20:
        raise SystemExit(f'check: {len(inputs)} inputs are too many for the exhaustive oracle')
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {}
    for position, index in enumerate(inputs):
        block = (1 << (1 << position)) - 1
        pattern = 0
        for start in range(1 << position, rows, 1 << (position + 1)):
            pattern |= block << start
        columns[index] = pattern

    # Keep the rows that pulse at most one clock
    valid = full
    groups = {}
    for index in inputs:
        mode = nodes[index]['mode']
        if mode.startswith('s'):
            groups.setdefault(mode[1:].split(':')[0], []).append(index)
    for members in groups.values():
        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                valid &= ~(columns[members[first]] & columns[members[second]])

    fanouts = {}
    for index in order:
        for driver, pin in nodes[index]['inputs']:
            if pin != '-':
                fanouts.setdefault(driver, []).append(index)

    def evaluate(stem=None, branch=None, stuck=0):
        value = {}
        for index in order:
            node = nodes[index]
            if stem == index:
                value[index] = full if stuck else 0
                continue
            if node['kind'] == 'input':
                value[index] = columns[index]
            elif node['kind'] == 'const':
                value[index] = full if node['value'] else 0
            else:
                ins = []
                for pin, (driver, _) in enumerate(node['inputs']):
                    ins.append((full if stuck else 0) if branch == (index, pin) else value[driver])
                result = 0
                for row in range(1 << len(ins)):
                    if node['table'] >> row & 1:
                        term = full
                        for pin, word in enumerate(ins):
                            term &= word if row >> pin & 1 else ~word & full
                        result |= term
                value[index] = result
        return value

    good = evaluate()
    observed = [index for index in order if nodes[index]['kind'] == 'gate' and nodes[index]['observed']]
    stems = {node['site']: index for index, node in nodes.items() if node['site'] != '-'}
    branches = {}
    for index, node in nodes.items():
        for pin, (driver, name) in enumerate(node.get('inputs', [])):
            if name != '-':
                branches[name] = (index, pin)

    def detectable(name, stuck):
        if name in stems:
            faulty = evaluate(stem=stems[name], stuck=stuck)
        elif name in branches:
            faulty = evaluate(branch=branches[name], stuck=stuck)
        else:
            raise SystemExit(f'check: the oracle knows no site {name}')
        return any((good[index] ^ faulty[index]) & valid for index in observed)

    return detectable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--circuit', required=True)
    parser.add_argument('--results', required=True)
    parser.add_argument('--expect', required=True)
    parser.add_argument('--oracle', action='store_true')
    args = parser.parse_args()

    summary = {}
    with open(f'{args.results}/summary.txt') as handle:
        for line in handle:
            key, value = line.split()
            summary[key] = value
    classes = {}
    equivalent = {}
    with open(f'{args.results}/faults.txt') as handle:
        for line in handle:
            name, stuck, status, _ = line.split()
            classes[(name, stuck)] = status

    with open(f'{args.results}/equivalent.txt') as handle:
        for line in handle:
            name, stuck, representative, value = line.split()
            if (representative, value) not in classes:
                raise SystemExit(f'check: {representative} {value} is no collapsed fault')
            equivalent[(name, stuck)] = (representative, value)

    # Compare the expected figures and classes, naming any fault of an equivalence class
    failures = 0
    checked = 0
    with open(args.expect) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split('#')[0].split()
            if not fields:
                continue
            checked += 1
            if fields[0] == 'fault':
                name, stuck, want = fields[1:4]
                got = classes.get(equivalent.get((name, stuck), (name, stuck)), 'absent')
                if got != want:
                    print(f'FAIL {name} {stuck} is {got}, expected {want}')
                    failures += 1
            elif len(fields) == 2:
                got = summary.get(fields[0], 'absent')
                if got != fields[1]:
                    print(f'FAIL {fields[0]} is {got}, expected {fields[1]}')
                    failures += 1
            else:
                raise SystemExit(f'check: {args.expect}:{number}: cannot read "{line.strip()}"')
    if checked == 0:
        raise SystemExit(f'check: {args.expect} holds no expectation')
    print(f'check: {checked} expectations compared, {failures} differ')

    passed = checked - failures

    # Prove each class by exhaustive simulation of the model
    if args.oracle:
        detectable = oracle(read_circuit(args.circuit))
        wrong = 0
        for (name, stuck), status in sorted(classes.items()):
            found = detectable(name, int(stuck[-1]))
            if status == 'detected' and not found:
                print(f'FAIL {name} {stuck} is classed detected, but no input combination detects it')
                wrong += 1
            elif status in UNTESTABLE_IN_CAPTURE and found:
                print(f'FAIL {name} {stuck} is classed {status}, but an input combination detects it')
                wrong += 1
            elif status not in UNTESTABLE_IN_CAPTURE and status != 'detected':
                print(f'FAIL {name} {stuck} is classed {status}')
                wrong += 1
        print(f'check: oracle agrees on {len(classes) - wrong} of {len(classes)} collapsed faults')
        failures += wrong
        passed += len(classes) - wrong

        # Equivalent faults must at least share their detectability
        differ = 0
        for (name, stuck), (representative, value) in sorted(equivalent.items()):
            if detectable(name, int(stuck[-1])) != detectable(representative, int(value[-1])):
                print(f'FAIL {name} {stuck} and {representative} {value} are collapsed, but only one is detectable')
                differ += 1
        print(f'check: oracle agrees on {len(equivalent) - differ} of {len(equivalent)} collapsed equivalences')
        failures += differ
        passed += len(equivalent) - differ

    print(f'{passed} passed, {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
