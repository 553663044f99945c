#!/usr/bin/env python3
# Capture-cycle model of a full-scan netlist

import argparse
import fnmatch
import sys
import time

import liberty
import verilog


class ModelError(Exception):
    pass


class Circuit:
    def __init__(self):
        self.lines = []
        self.count = 0
        self.counts = {}

    def node(self):
        self.count += 1
        return self.count - 1

    def input(self, site, mode, kind):
        index = self.node()
        self.lines.append(f'input {index} {site or "-"} {mode}')
        self.counts[kind] = self.counts.get(kind, 0) + 1
        return index

    def const(self, value, site):
        index = self.node()
        self.lines.append(f'const {index} {value} {site or "-"}')
        return index

    def gate(self, table, inputs, site=None, observed=False, index=None):
        # Inputs are (driver, pin name or None); the table holds bit m for the row whose input j is bit j of m
        if index is None:
            index = self.node()
        fields = [f'gate {index} {len(inputs)} {table:x} {site or "-"} {int(observed)}']
        fields += [f'{driver} {pin or "-"}' for driver, pin in inputs]
        self.lines.append(' '.join(fields))
        return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top')
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[], help='PORT=VALUE held in capture')
    parser.add_argument('--weight', action='append', default=[], help='PORT=K, 1 except once in 2^K random patterns')
    parser.add_argument('--scan-out', default='scan_out*')
    parser.add_argument('--macro-mode', action='append', default=[],
                        help='ENABLE:GLOB, macro inputs matching GLOB are unobserved while ENABLE is tied low')
    parser.add_argument('--macro-inputs', choices=('observe', 'ignore'), default='observe',
                        help='observe macro inputs as capture points, or leave them unobserved')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    started = time.time()

    # Read the libraries and the netlist
    cells = liberty.read_cells(args.liberty)
    modules = verilog.read(args.netlist)
    if args.top:
        if args.top not in modules:
            raise ModelError(f'{args.netlist} has no module {args.top}')
        module = modules[args.top]
    elif len(modules) == 1:
        module = next(iter(modules.values()))
    else:
        raise ModelError(f'{args.netlist} holds {len(modules)} modules, name the top one')
    print(f'model: read {len(module.instances)} instances of {module.name} in {time.time() - started:.1f} s')

    # Merge the nets joined by assignments
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            alias[net] = alias.get(alias[net], alias[net])
            net = alias[net]
        return net

    for left, right in module.assigns:
        first, second = find(left), find(right)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            alias[second] = first

    # Collect drivers and loads per net
    drivers = {}
    loads = {}
    constants = dict(item.split('=') for item in args.constant)
    weights = dict(item.split('=') for item in args.weight)
    clocks = set(args.clock)
    for name in list(constants) + list(weights) + list(clocks):
        if name not in module.ports or module.ports[name] != 'input':
            raise ModelError(f'{name} is no input port of {module.name}')

    def add_driver(net, entry):
        net = find(net)
        if net in drivers:
            raise ModelError(f'net {net} has two drivers: {drivers[net]} and {entry}')
        drivers[net] = entry

    for port, direction in module.ports.items():
        for bit in verilog.bits(module, port):
            if direction == 'input':
                add_driver(bit, ('port', bit))
            elif direction == 'output':
                loads.setdefault(find(bit), []).append(('port', bit, None))
            else:
                raise ModelError(f'{direction} port {port} is not modelled')

    unknown = {}
    physical = 0
    instances = []
    for inst in module.instances:
        cell = cells.get(inst.master)
        if cell is None:
            unknown.setdefault(inst.master, inst)
            continue
        if cell.problem:
            raise ModelError(f'{inst.name} ({inst.master}): {cell.problem}')
        if cell.latch:
            raise ModelError(f'{inst.name} ({inst.master}): latches are not modelled')
        if cell.physical and not cell.memory:
            physical += 1
            continue
        pins = {}
        for pin, nets in inst.pins.items():
            width = len(nets)
            if pin in cell.buses:
                names = [f'{pin}[{width - 1 - index}]' for index in range(width)]
                direction = cell.buses[pin]
            elif pin in cell.inputs:
                names, direction = [pin], 'input'
            elif pin in cell.outputs:
                names, direction = [pin], 'output'
            else:
                raise ModelError(f'{inst.name} ({inst.master}) has no pin {pin} in the library')
            if len(nets) != len(names):
                raise ModelError(f'{inst.name}: pin {pin} has {len(nets)} nets')
            for bit, net in zip(names, nets):
                net = find(net)
                pins[bit] = net
                if direction == 'output':
                    add_driver(net, ('cell', inst, bit))
                else:
                    loads.setdefault(net, []).append(('cell', inst, bit))
        instances.append((inst, cell, pins))
    if unknown:
        for master, inst in sorted(unknown.items()):
            print(f'model: cannot model {inst.name}: cell {master} is in no library', file=sys.stderr)
        raise ModelError(f'{len(unknown)} cell types cannot be modelled')
    for net in list(loads):
        if net.startswith("1'b") and net not in drivers:
            drivers[net] = ('constant', int(net[-1]))
    for net, entries in loads.items():
        if net not in drivers:
            kind, inst, pin = entries[0]
            where = inst if kind == 'port' else f'{inst.name}/{pin}'
            raise ModelError(f'net {net} has {len(entries)} loads, such as {where}, and no driver')
    by_name = {inst.name: (inst, cell, pins) for inst, cell, pins in instances}

    # Trace the clock networks from the clock ports
    def single_input(cell):
        if len(cell.outputs) != 1 or cell.flop or cell.gate or cell.memory:
            return None
        expression = next(iter(cell.outputs.values()))
        if expression is None or len(expression.names) != 1:
            return None
        table = expression.table(expression.names)
        return {0b10: 0, 0b01: 1}.get(table)

    clock_net = {}
    clock_cells = set()
    flop_clock = {}
    macro_clock = {}
    for clock in sorted(clocks):
        queue = [(find(clock), clock, (), 0)]
        clock_net[find(clock)] = (clock, (), 0)
        while queue:
            net, root, gates, parity = queue.pop()
            for kind, inst, pin in loads.get(net, []):
                if kind == 'port':
                    raise ModelError(f'clock {root} reaches output port {inst}')
                _, cell, pins = by_name[inst.name]
                following = None
                if cell.flop and pin == cell.flop['clock']:
                    if parity:
                        raise ModelError(f'{inst.name} takes an inverted clock, which is not modelled')
                    flop_clock[inst.name] = (root, gates)
                elif cell.memory and pin in cell.clock_pins:
                    macro_clock.setdefault(inst.name, {})[pin] = (root, gates)
                elif cell.gate and pin in cell.clock_pins:
                    if parity:
                        raise ModelError(f'{inst.name} takes an inverted clock, which is not modelled')
                    following = (pins.get(cell.gate['output']), gates + (inst.name,), parity)
                elif single_input(cell) is not None:
                    output = next(iter(cell.outputs))
                    following = (pins.get(output), gates, parity ^ single_input(cell))
                else:
                    raise ModelError(f'clock {root} reaches data pin {inst.name}/{pin}')
                if following:
                    clock_cells.add(inst.name)
                    out_net = following[0]
                    if out_net is None:
                        continue
                    if out_net in clock_net:
                        raise ModelError(f'clock net {out_net} is reached twice')
                    clock_net[out_net] = (root,) + following[1:]
                    queue.append((out_net, root) + following[1:])

    # Build the circuit: ports, constants and capture selects first
    circuit = Circuit()
    node_of = {}
    for port, direction in module.ports.items():
        if direction != 'input':
            continue
        for bit in verilog.bits(module, port):
            if bit in clocks:
                continue
            if port in constants or bit in constants:
                node_of[find(bit)] = circuit.const(int(constants.get(bit, constants.get(port))), bit)
            else:
                weight = weights.get(bit, weights.get(port, '0'))
                node_of[find(bit)] = circuit.input(bit, f'w{weight}', 'port')
    for net, entry in drivers.items():
        if entry[0] == 'constant':
            node_of[net] = circuit.const(entry[1], None)
    domain_flops = {}
    for root, _ in flop_clock.values():
        domain_flops[root] = domain_flops.get(root, 0) + 1
    select = {root: circuit.input(None, f's{root}:{count}', 'select') for root, count in sorted(domain_flops.items())}

    # Reserve a node for every cell output, so that loads can refer to drivers in any order
    state = {}
    for inst, cell, pins in instances:
        if inst.name in clock_cells:
            continue
        if cell.flop:
            state[inst.name] = circuit.input(None, 'w0', 'state')
        for pin, net in pins.items():
            if drivers.get(net, (None, None, None))[1] is inst:
                if cell.memory:
                    node_of[net] = circuit.input(f'{inst.name}/{pin}', 'w0', 'macro output')
                else:
                    node_of[net] = circuit.node()

    def driver(net, where):
        if net in clock_net:
            raise ModelError(f'clock net {net} reaches data pin {where}')
        if net not in node_of:
            raise ModelError(f'net {net} at {where} has no modelled driver')
        return node_of[net]

    # Build the capture enables: a clock's select and every clock gate on the way
    gate_enable = {}
    enable_of = {}

    def enable(root, gates):
        key = (root, gates)
        if key in enable_of:
            return enable_of[key]
        terms = [select[root]] + [gate_enable[name] for name in gates]
        while len(terms) > 6:
            terms = [circuit.gate(1 << 63, [(term, None) for term in terms[:6]])] + terms[6:]
        count = len(terms)
        node = circuit.gate(1 << ((1 << count) - 1), [(term, None) for term in terms]) if count > 1 else terms[0]
        enable_of[key] = node
        return node

    for inst, cell, pins in instances:
        if cell.gate and inst.name not in clock_cells:
            raise ModelError(f'clock gate {inst.name} is clocked by no clock port')
        if cell.gate:
            names = cell.gate['enables']
            for pin in names:
                if pin not in pins:
                    raise ModelError(f'{inst.name}/{pin} is not connected')
            inputs = [(driver(pins[pin], f'{inst.name}/{pin}'), f'{inst.name}/{pin}') for pin in names]
            gate_enable[inst.name] = circuit.gate(cell.gate['table'], inputs)
    for name, clocked in macro_clock.items():
        for root, _ in clocked.values():
            if root not in select:
                raise ModelError(f'{name} is clocked by {root}, which clocks no flip-flop')

    # Model the combinational cells, flip-flops and macros
    tied = {net: entry[1] for net, entry in drivers.items() if entry[0] == 'constant'}
    for net, entry in drivers.items():
        if entry[0] == 'cell':
            expression = by_name[entry[1].name][1].outputs.get(entry[2])
            if expression is not None and expression.text.strip() in ('0', '1'):
                tied[net] = int(expression.text.strip())
    macro_table = liberty.Expression('(_enable*_pin)+(!_enable*_old)').table(['_pin', '_enable', '_old'])
    modes = [item.split(':', 1) for item in args.macro_mode]
    unobserved = 0
    for inst, cell, pins in instances:
        if inst.name in clock_cells or cell.gate:
            continue
        name = inst.name
        if cell.flop:
            if name not in flop_clock:
                raise ModelError(f'{name} is clocked by no clock port')
            flop = cell.flop
            used = []
            for expression in (flop['next'], flop['clear'], flop['preset']):
                if expression is not None:
                    used += [pin for pin in expression.names if pin not in used]
            variables = used + ['_enable', '_state']
            if len(variables) > 6:
                raise ModelError(f'{inst.master} has more than four pins in its next state, clear and preset')
            full = (1 << (1 << len(variables))) - 1
            next_table = flop['next'].table(variables)
            enable_table = liberty.Expression('_enable').table(variables)
            state_table = liberty.Expression('_state').table(variables)
            value = (enable_table & next_table) | (~enable_table & full & state_table)
            if flop['preset'] is not None:
                value |= flop['preset'].table(variables)
            if flop['clear'] is not None:
                value &= ~flop['clear'].table(variables) & full
            inputs = []
            for pin in used:
                if pin not in pins:
                    raise ModelError(f'{name}/{pin} is not connected')
                inputs.append((driver(pins[pin], f'{name}/{pin}'), f'{name}/{pin}'))
            inputs += [(enable(*flop_clock[name]), None), (state[name], None)]
            circuit.gate(value, inputs, observed=True)
            for pin, net in pins.items():
                if drivers.get(net, (None, None))[1] is not inst:
                    continue
                text = cell.outputs[pin].text.strip()
                if text == flop['state']:
                    table = 0b10
                elif text == flop['inverted']:
                    table = 0b01
                else:
                    raise ModelError(f'{inst.master}/{pin} has function {text}, which is not modelled')
                circuit.gate(table, [(state[name], None)], site=f'{name}/{pin}', index=node_of[net])
            continue
        if cell.memory:
            clocked = macro_clock.get(name, {})
            if len(clocked) != 1:
                raise ModelError(f'{name} has {len(clocked)} clock pins on clock networks, not one')
            root_gates = next(iter(clocked.values()))
            skip = set()
            for enable_pin, pattern in modes:
                if tied.get(pins.get(enable_pin)) == 0:
                    skip.update(pin for pin in pins if fnmatch.fnmatch(pin, pattern) and pin != enable_pin)
            for pin, net in pins.items():
                if drivers.get(net, (None, None))[1] is inst or pin in clocked:
                    continue
                where = f'{name}/{pin}'
                if pin in cell.clock_pins:
                    if net not in tied:
                        raise ModelError(f'clock pin {where} is driven by logic')
                    skip.add(pin)
                if pin in skip or args.macro_inputs == 'ignore':
                    circuit.gate(0b10, [(driver(net, where), where)])
                    unobserved += 1
                else:
                    old = circuit.input(None, 'w0', 'macro input')
                    circuit.gate(macro_table, [(driver(net, where), where), (enable(*root_gates), None), (old, None)],
                                 observed=True)
            continue
        for pin, net in pins.items():
            if drivers.get(net, (None, None))[1] is not inst:
                continue
            expression = cell.outputs[pin]
            if expression is None:
                raise ModelError(f'{inst.master}/{pin} has no function')
            site = f'{name}/{pin}'
            text = expression.text.strip()
            if text in ('0', '1'):
                circuit.lines.append(f'const {node_of[net]} {text} {site}')
                continue
            variables = [input_pin for input_pin in cell.inputs if input_pin in expression.names]
            if len(variables) > 6:
                raise ModelError(f'{inst.master} has more than six inputs')
            inputs = []
            for input_pin in variables:
                if input_pin not in pins:
                    raise ModelError(f'{name}/{input_pin} is not connected')
                inputs.append((driver(pins[input_pin], f'{name}/{input_pin}'), f'{name}/{input_pin}'))
            circuit.gate(expression.table(variables), inputs, site=site, index=node_of[net])

    # Observe the output ports
    for port, direction in module.ports.items():
        if direction != 'output':
            continue
        for bit in verilog.bits(module, port):
            circuit.gate(0b10, [(driver(find(bit), bit), bit)], observed=True)

    # Mark the scan paths, which the chain test shifts through
    chain_sites = {}

    def trace_back(net, mark=None):
        # Follow buffers and inverters back to the source, marking each stem and pin on the way
        parity = 0
        while True:
            entry = drivers[net]
            if entry[0] == 'port':
                if mark:
                    chain_sites.setdefault(entry[1], set()).update(mark(parity))
                return entry, parity
            if entry[0] != 'cell':
                return entry, parity
            inst, pin = entry[1], entry[2]
            cell = by_name[inst.name][1]
            kind = single_input(cell)
            if mark and (kind is not None or cell.flop):
                chain_sites.setdefault(f'{inst.name}/{pin}', set()).update(mark(parity))
            if kind is None:
                return entry, parity
            input_pin = next(iter(cell.outputs[pin].names))
            parity ^= kind
            if mark:
                chain_sites.setdefault(f'{inst.name}/{input_pin}', set()).update(mark(parity))
            net = by_name[inst.name][2][input_pin]

    both = lambda parity: {0, 1}
    chains = []
    for inst, cell, pins in instances:
        if not cell.flop or not cell.scan_in:
            continue
        chain_sites.setdefault(f'{inst.name}/{cell.scan_in}', set()).update({0, 1})
        trace_back(pins[cell.scan_in], both)
        # Leave the scan enable to test generation where D and the scan input carry the same signal
        # The chain test cannot tell the two inputs apart there.
        data = [pin for pin in cell.flop['next'].names if pin not in (cell.scan_in, cell.scan_enable)]
        same = len(data) == 1 and trace_back(pins[data[0]]) == trace_back(pins[cell.scan_in])
        source, parity = trace_back(pins[cell.scan_enable])
        if source[0] == 'port' and source[1] in constants and not same:
            capture = int(constants[source[1]]) ^ parity
            chain_sites.setdefault(f'{inst.name}/{cell.scan_enable}', set()).add(capture)
            trace_back(pins[cell.scan_enable], lambda p, c=capture: {c ^ p})
    for port, direction in module.ports.items():
        if direction == 'output' and fnmatch.fnmatch(port, args.scan_out):
            for bit in verilog.bits(module, port):
                chain_sites.setdefault(bit, set()).update({0, 1})
                end, _ = trace_back(find(bit), both)
                chains.append((bit, end[1].name if end[0] == 'cell' else end[1]))
    for site, values in sorted(chain_sites.items()):
        circuit.lines.append(f'chain {site} {"".join(str(value) for value in sorted(values))}')

    # Write the model
    with open(args.out, 'w') as handle:
        handle.write(f'faultsim 1 {module.name} {circuit.count}\n')
        handle.write('\n'.join(circuit.lines) + '\n')
    counts = ', '.join(f'{count} {kind}' for kind, count in sorted(circuit.counts.items()))
    print(f'model: {len(instances)} cells, {len(clock_cells)} of them on clock networks, {physical} physical cells left out')
    print(f'model: inputs {counts}; {unobserved} macro inputs unobserved')
    print(f'model: {len(flop_clock)} flip-flops on clocks ' +
          ', '.join(f'{root} ({count})' for root, count in sorted(domain_flops.items())) +
          f', {len(gate_enable)} clock gates, {len(chains)} scan outputs traced')
    print(f'model: wrote {circuit.count} nodes to {args.out} in {time.time() - started:.1f} s')


if __name__ == '__main__':
    try:
        main()
    except (ModelError, liberty.LibertyError, verilog.VerilogError) as error:
        print(f'model: FAIL {error}', file=sys.stderr)
        sys.exit(1)
