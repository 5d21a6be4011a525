#!/usr/bin/env python3
"""Workload power of one level by class, by unit and by register group, from
a sign-off run's instance table, pin activity and final netlist."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import (InputError, Library, Netlist, pin_internal_power, read_activity,  # noqa: E402
                           read_instances, read_trace)

PHYSICAL = re.compile(r'sg13g2_(fill|decap|antenna|tap|filler)')

# Units of each level, by the first scope of an instance name
TOP_UNITS = {
    'u_filer': 'filer', 'u_road': 'extractor (road)', 'u_road_port': 'road port',
    'u_seed_port': 'seed port', 'u_merge': 'merge', 'u_cfg': 'configuration',
    'u_store_high': 'store banks', 'u_store_low': 'store banks',
    'u_reset_sync_core': 'reset synchronizers', 'u_reset_sync_bx': 'reset synchronizers',
}
PARTITION_UNITS = {
    'u_hit_cdc': 'hit CDC', 'u_arrival': 'arrival', 'gen_lane': 'lanes',
    'u_retire_merge': 'retire merge', 'u_cluster': 'cluster builder', 'u_part_regs': 'registers',
    'u_bank_0': 'history banks', 'u_bank_1': 'history banks', 'u_bank_2': 'history banks',
    'u_bank_3': 'history banks', 'u_reset_sync_core': 'reset synchronizers',
    'u_reset_sync_bx': 'reset synchronizers',
}


# Units of last resort, for logic between ports and partition pins
PARTITION_INPUTS = 'top ports to partition inputs'
INPUT_PORTS = 'input ports'
PORTS = (PARTITION_INPUTS, INPUT_PORTS)


def fail(text):
    print(f'power_breakdown: FAIL ({text})')
    sys.exit(1)


def scope_of(name):
    if '.' not in name:
        return None
    return re.sub(r'\[\d+\]$', '', name.split('.', 1)[0])


def group_of(name):
    """Register group: the RTL name with the register suffix dropped and every index folded."""
    base = name.split('$', 1)[0]
    return re.sub(r'\[\d+\]', '[]', base)


def word_of(name):
    """One register word: the RTL name without its last bit index."""
    base = name.split('$', 1)[0]
    return re.sub(r'\[\d+\]$', '', base)


def run_files(run):
    power_tcl = os.path.join(run, 'power', 'power.tcl')
    text = open(power_tcl).read()
    match = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', text)
    if not match:
        raise InputError(f'{power_tcl} names no Liberty files')
    libs = re.findall(r'"([^"]*)"', match.group(1))
    # The power run reads the final database; its Verilog beside it is the same netlist.
    odb = re.search(r'set ::so::odb "([^"]*)"', text)
    if not odb:
        raise InputError(f'{power_tcl} names no database')
    netlist = os.path.join(os.path.dirname(odb.group(1)), 'final.v')
    return libs, netlist


def clock_roots(run):
    path = os.path.join(run, 'power', 'mode.sdc')
    roots = {}
    for line in open(path):
        match = re.match(r'create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]', line)
        if match:
            roots[match.group(2).strip()] = match.group(1)
    if not roots:
        raise InputError(f'{path} creates no clock on a port')
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='sign-off run folder of one level')
    parser.add_argument('--out', required=True, help='folder for the tables')
    parser.add_argument('--instances', help='instance table instead of the run\'s own')
    parser.add_argument('--activity', help='pin activity instead of the run\'s own')
    parser.add_argument('--label', help='name of the run in the tables')
    parser.add_argument('--partitions-mw', type=float,
                        help='power of the four partitions beside the given instance table (top only)')
    parser.add_argument('--power-mw', type=float,
                        help='the run\'s power_mw, for a run without a report')
    parser.add_argument('--trace', help='VCD of the RTL over the workload, for exact word changes')
    parser.add_argument('--clock-slew', type=float, default=0.15, help='slew (ns) at clock pins')
    parser.add_argument('--data-slew', type=float, default=0.15, help='slew (ns) at data pins')
    args = parser.parse_args()
    try:
        tables = breakdown(args)
    except (InputError, OSError, ValueError) as error:
        fail(error)
    write(args, tables)


def breakdown(args):
    run = os.path.abspath(args.run)
    libs, netlist_path = run_files(run)
    library = Library(libs)
    netlist = Netlist(netlist_path)
    level = netlist.module
    if level not in ('cdu_partition', 'cdu_top'):
        raise InputError(f'{netlist_path} holds module {level}, which is no level of the design')

    # A table of our own needs no report. A run that failed a check may have
    # none, and its power figure is then given by hand.
    if args.power_mw is not None or args.instances:
        figures = dict(power_mw=args.power_mw)
    else:
        report = json.load(open(os.path.join(run, 'report.json')))
        if report.get('top') != level:
            raise InputError(f'{run}/report.json names level {report.get("top")!r}, not {level}')
        figures = report.get('figures', {})
        if not isinstance(figures.get('power_mw'), (int, float)):
            raise InputError(f'{run}/report.json has no figure power_mw')
    units_map = TOP_UNITS if level == 'cdu_top' else PARTITION_UNITS
    instances = read_instances(args.instances or os.path.join(run, 'power', 'instances.tsv'))
    activity = read_activity(args.activity or os.path.join(run, 'activity', 'activity.tcl'))
    roots = clock_roots(run)
    voltage = library.voltage

    # Buses on macros come as concatenations, most significant bit first.
    for name, (cell_name, connections) in netlist.instances.items():
        for pin, net in list(connections.items()):
            if isinstance(net, tuple):
                bits = library.cell(cell_name).buses.get(pin)
                if bits is None or len(bits) != len(net):
                    raise InputError(f'{name}.{pin} takes {len(net)} nets, which match no bus of {cell_name}')
                del connections[pin]
                for bit, part in zip(bits, net):
                    if not re.match(r"\d+'[bh]", part):
                        connections[bit] = part

    # Both lists must name the same cells.
    for name, (cell, *_) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if name not in netlist.instances:
            raise InputError(f'{name} ({cell}) is in the instance table but not in {netlist_path}')
        if netlist.instances[name][0] != cell:
            raise InputError(f'{name} is {cell} in the table and {netlist.instances[name][0]} in the netlist')
    for name, (cell, _) in netlist.instances.items():
        if name not in instances and not PHYSICAL.match(cell):
            raise InputError(f'{name} ({cell}) is in {netlist_path} but not in the instance table')

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == 'input':
            drivers[port] = ('port', port)
        else:
            loads[port].append(('port', port))
    for name, (cell_name, connections) in netlist.instances.items():
        if PHYSICAL.match(cell_name):
            continue
        cell = library.cell(cell_name)
        for pin, net in connections.items():
            if pin not in cell.pins:
                raise InputError(f'{name}: pin {pin} is not a pin of {cell_name}')
            direction = cell.pins[pin].direction
            if direction == 'output':
                drivers[net] = (name, pin)
            elif direction == 'input':
                loads[net].append((name, pin))
            else:
                raise InputError(f'{name}.{pin} of {cell_name} is {direction or "of no direction"}')

    def cell_of(name):
        return library.cell(netlist.instances[name][0])

    # Clock network from each clock port through buffers and gates
    clock_buffers = {}
    clock_gates = {}
    queue = [(port, port, None) for port in roots if port in netlist.ports]
    if not queue:
        raise InputError(f'no clock port of {sorted(roots)} is a port of {netlist_path}')
    seen = set()
    while queue:
        net, root, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == 'port':
                continue
            cell = cell_of(name)
            connections = netlist.instances[name][1]
            if cell.buffer:
                clock_buffers[name] = (root, gate)
                out = connections.get(cell.outputs()[0])
                if out:
                    queue.append((out, root, gate))
            elif cell.clock_gate and cell.pins[pin].clock:
                clock_gates[name] = (root, gate)
                out = connections.get(cell.outputs()[0])
                if out:
                    queue.append((out, root, name))

    def clock_source(name):
        """Root port and first gate of a flop's clock pin, walking back through buffers."""
        cell = cell_of(name)
        clock_pins = [pin for pin, info in cell.pins.items() if info.clock and info.direction == 'input']
        net = netlist.instances[name][1].get(clock_pins[0]) if clock_pins else None
        gate = None
        for _ in range(200):
            if net is None:
                return None, None
            driver = drivers.get(net)
            if driver is None:
                return None, None
            if driver[0] == 'port':
                return driver[1], gate
            driver_cell = cell_of(driver[0])
            if driver_cell.buffer:
                net = netlist.instances[driver[0]][1].get(driver_cell.inputs()[0])
            elif driver_cell.clock_gate:
                if gate is None:
                    gate = driver[0]
                net = netlist.instances[driver[0]][1].get('CLK')
            else:
                return f'logic ({driver[0]})', gate
        raise InputError(f'clock of {name} runs through more than 200 buffers')

    def unit_of(name):
        scope = scope_of(name)
        if scope is None:
            return None
        return units_map.get(scope, scope)

    def act(name, pin):
        key = f'{name}.{pin}'
        if key not in activity:
            raise InputError(f'no activity for pin {key}')
        return activity[key]

    root_density = {}
    for port in roots:
        if port in netlist.ports:
            if port not in activity:
                raise InputError(f'no activity for clock port {port}')
            root_density[port] = activity[port][0]

    # Flops and their split
    flops = {}
    for name, (cell_name, connections) in netlist.instances.items():
        if PHYSICAL.match(cell_name):
            continue
        cell = library.cell(cell_name)
        if not cell.flop:
            continue
        root, gate = clock_source(name)
        if root not in roots:
            raise InputError(f'clock pin of {name} traces to {root}, not to a clock port')
        pin_duty = {}
        for pin, info in cell.pins.items():
            if info.direction in ('input', 'output') and pin in connections:
                pin_duty[pin] = act(name, pin)[1]
        internal, switching, leakage, total = instances[name][1:]
        clock_pin = [pin for pin, info in cell.pins.items() if info.clock and info.direction == 'input'][0]
        clock_density = act(name, clock_pin)[0]
        clock_internal = pin_internal_power(cell, clock_pin, args.clock_slew, clock_density, pin_duty)
        data_internal = sum(pin_internal_power(cell, pin, args.data_slew, act(name, pin)[0], pin_duty)
                            for pin, info in cell.pins.items()
                            if info.direction == 'input' and not info.clock and pin in connections)
        # The tables' slew is a guess, so a pin's share never passes the cell's internal power.
        clock_internal = min(clock_internal, internal)
        data_internal = min(data_internal, internal - clock_internal)
        full_density = root_density[root]
        full_clock = pin_internal_power(cell, clock_pin, args.clock_slew, full_density, pin_duty) \
            + 0.5 * cell.pins[clock_pin].capacitance * 1e-12 * voltage ** 2 * full_density
        output_pins = cell.outputs()
        q_density = max(act(name, pin)[0] for pin in output_pins if pin in connections)
        d_density = act(name, 'D')[0] if 'D' in connections else 0.0
        flops[name] = dict(root=root, gate=gate, clock=clock_internal, data=data_internal,
                           d_rate=d_density / (full_density / 2) if full_density else 0.0,
                           output=total - clock_internal - data_internal, total=total,
                           delivered=clock_density / full_density if full_density else 0.0,
                           change=q_density / (full_density / 2) if full_density else 0.0,
                           full_clock=full_clock, unit=unit_of(name) or 'unnamed')

    # Cost of one more gate at its clock pin, clocked in every cycle
    gate_cell = library.cell('sg13g2_slgcp_1')
    gate_duty = {'CLK': 0.5, 'GATE': 0.5, 'SCE': 0.0, 'GCLK': 0.25}
    gate_costs = {root: pin_internal_power(gate_cell, 'CLK', args.clock_slew, density, gate_duty)
                  + 0.5 * gate_cell.pins['CLK'].capacitance * 1e-12 * voltage ** 2 * density
                  for root, density in root_density.items()}

    # Logic: a cell belongs to the units whose registers, gates or macros it
    # drives; a cell that drives only ports belongs to the units that drive it.
    logic = [name for name, (cell_name, _) in netlist.instances.items()
             if not PHYSICAL.match(cell_name) and name not in clock_buffers and name not in clock_gates
             and name not in flops and not library.cell(cell_name).macro
             and not library.cell(cell_name).clock_gate]
    logic_set = set(logic)
    def cones(key_of):
        """Keys reached forward from each logic cell, and keys that reach it."""
        forward = {}
        backward = {}

        def ahead(name, stack):
            if name in forward:
                return forward[name]
            if name in stack:
                return set()
            stack.add(name)
            found = set()
            for pin in cell_of(name).outputs():
                for load, _ in loads.get(netlist.instances[name][1].get(pin), []):
                    if load == 'port' or load in clock_buffers:
                        continue
                    if load in logic_set:
                        found |= ahead(load, stack)
                    elif netlist.instances[load][0] == 'cdu_partition':
                        found.add(PARTITION_INPUTS)
                    elif key_of(load):
                        found.add(key_of(load))
            stack.discard(name)
            forward[name] = frozenset(found)
            return forward[name]

        def behind(name, stack):
            if name in backward:
                return backward[name]
            if name in stack:
                return set()
            stack.add(name)
            found = set()
            for pin in cell_of(name).inputs():
                driver = drivers.get(netlist.instances[name][1].get(pin))
                if driver is None:
                    continue
                if driver[0] == 'port':
                    found.add(INPUT_PORTS)
                elif driver[0] in logic_set:
                    found |= behind(driver[0], stack)
                elif key_of(driver[0]):
                    found.add(key_of(driver[0]))
            stack.discard(name)
            backward[name] = frozenset(found)
            return backward[name]

        share = collections.defaultdict(float)
        left = []
        for name in logic:
            forward_keys = ahead(name, set())
            backward_keys = behind(name, set())
            keys = {key for key in forward_keys if key not in PORTS} \
                or {key for key in backward_keys if key not in PORTS} or forward_keys or backward_keys
            total = instances[name][4]
            if not keys:
                left.append(name)
                share['unattributed'] += total
                continue
            for key in keys:
                share[key] += total / len(keys)
        return share, left

    sys.setrecursionlimit(100000)
    logic_share, unattributed = cones(unit_of)

    def register_of(name):
        if name in flops:
            return group_of(name)
        if name in clock_gates or cell_of(name).clock_gate:
            return group_of(name) + ' (gate enable)'
        return unit_of(name)

    logic_groups, _ = cones(register_of)

    # Classes
    classes = collections.OrderedDict((key, [0, 0.0]) for key in (
        'Clock tree buffers, free tree', 'Clock tree buffers, behind gates', 'Clock gates',
        'Clock wires, free tree', 'Clock wires, behind gates',
        'Flops clocked in every cycle, clock pin', 'Flops clocked in every cycle, data pins',
        'Flops clocked in every cycle, output', 'Flops behind a gate, clock pin',
        'Flops behind a gate, data pins', 'Flops behind a gate, output',
        'Logic', 'Memories', 'Partition instances (4 x partition run)', 'Fill, tap and antenna cells'))
    unit_table = collections.defaultdict(lambda: collections.defaultdict(float))

    def add(key, count, watts):
        classes[key][0] += count
        classes[key][1] += watts

    for name, (cell_name, internal, switching, leakage, total) in instances.items():
        if name in clock_buffers:
            gated = clock_buffers[name][1] is not None
            add('Clock tree buffers, behind gates' if gated else 'Clock tree buffers, free tree', 1,
                internal + leakage)
            add('Clock wires, behind gates' if gated else 'Clock wires, free tree', 0, switching)
            unit = unit_of(clock_buffers[name][1]) if gated else 'free clock tree'
            unit_table[unit]['clock gates and their trees' if gated else 'clock tree'] += total
        elif name in clock_gates or library.cell(cell_name).clock_gate:
            add('Clock gates', 1, internal + leakage)
            add('Clock wires, behind gates', 0, switching)
            unit_table[unit_of(name) or 'unnamed']['clock gates and their trees'] += total
        elif name in flops:
            flop = flops[name]
            if flop['gate']:
                add('Flops behind a gate, clock pin', 1, flop['clock'])
                add('Flops behind a gate, data pins', 0, flop['data'])
                add('Flops behind a gate, output', 0, flop['output'])
                unit_table[flop['unit']]['flops behind a gate'] += total
            else:
                add('Flops clocked in every cycle, clock pin', 1, flop['clock'])
                add('Flops clocked in every cycle, data pins', 0, flop['data'])
                add('Flops clocked in every cycle, output', 0, flop['output'])
                unit_table[flop['unit']]['flops clocked in every cycle'] += total
        elif cell_name == 'cdu_partition':
            add('Partition instances (4 x partition run)', 1, 0.0)
        elif library.cell(cell_name).macro:
            add('Memories', 1, total)
            unit_table[unit_of(name) or 'unnamed']['memories'] += total
        elif PHYSICAL.match(cell_name):
            add('Fill, tap and antenna cells', 1, total)
        else:
            add('Logic', 1, total)
    for unit, watts in logic_share.items():
        unit_table[unit]['logic'] += watts

    own = sum(row[4] for row in instances.values())
    partitions = 0.0
    if level == 'cdu_top' and args.instances:
        if args.partitions_mw is None:
            raise InputError('a top instance table of our own needs --partitions-mw')
        partitions = args.partitions_mw * 1e-3
        classes['Partition instances (4 x partition run)'][1] = partitions
    elif level == 'cdu_top':
        partitions = figures['power_mw'] * 1e-3 - own
        classes['Partition instances (4 x partition run)'][1] = partitions
    if args.instances is None:
        expected = figures['power_mw'] * 1e-3
        if abs(own + partitions - expected) > 1e-6 * expected:
            raise InputError(f'the instance table adds up to {(own + partitions) * 1e3:.4f} mW, '
                             f'the run reports {expected * 1e3:.4f} mW')

    # Register groups
    groups = collections.OrderedDict()
    words = collections.defaultdict(list)
    for name in sorted(flops):
        words[word_of(name)].append(name)

    # With a trace, a word's changes are counted in every instance of the level.
    traced = {}
    if args.trace:
        scopes = ['cdu_tb.dut'] if level == 'cdu_top' else [f'cdu_tb.dut.u_part{index}' for index in range(4)]
        candidates = {}
        for word, members in words.items():
            base = members[0].split('$', 1)[0]
            options = [(word, re.search(r'\[(\d+)\]$', base)), (base, None)]
            candidates[word] = options
        wanted = {f'{scope}.{name}' for scope in scopes for options in candidates.values() for name, _ in options}
        variables, edges = read_trace(args.trace, wanted, 'cdu_tb.clk_core')
        missing = []
        for word, options in candidates.items():
            if flops[words[word][0]]['root'] != 'clk_core':
                continue
            for name, _ in options:
                found = [variables.get(f'{scope}.{name}') for scope in scopes]
                if all(found):
                    traced[word] = sum(entry['changes'] for entry in found) / len(found) / edges
                    break
            else:
                missing.append(word)
        if missing:
            raise InputError(f'{len(missing)} register words are not in {args.trace}, such as {missing[:3]}')
    for word, members in words.items():
        group = group_of(members[0])
        entry = groups.setdefault(group, dict(flops=0, gated=0, unit=flops[members[0]]['unit'],
                                              roots=set(), total=0.0, clock=0.0, data=0.0, dpin=0.0,
                                              d_rate=0.0,
                                              delivered=0.0, change=0.0, word_hold=0.0,
                                              save_low=0.0, save_high=0.0, words=0))
        entry['words'] += 1
        change_sum = min(1.0, sum(flops[name]['change'] for name in members))
        change_max = max(flops[name]['change'] for name in members)
        delivered = sum(flops[name]['delivered'] for name in members) / len(members)
        full = sum(flops[name]['full_clock'] for name in members)
        gated = any(flops[name]['gate'] for name in members)
        root = flops[members[0]]['root']
        if word in traced:
            # The trace and the activity come from two simulations of one workload, so they must agree.
            if not change_max * 0.9 - 0.002 <= traced[word] <= change_sum * 1.1 + 0.002:
                raise InputError(f'{word} changes at {traced[word]:.4f} of the edges in the trace, but its '
                                 f'flops toggle at {change_max:.4f} to {change_sum:.4f} in the activity')
            change_sum = change_max = traced[word]
        low = full * max(0.0, delivered - change_sum)
        high = full * max(0.0, delivered - change_max)
        # Synchronizers and the clk_bx domain stay as they are, so they offer nothing.
        if root != 'clk_core' or 'sync' in group:
            entry['kept'] = True
            low = high = 0.0
        if not gated:
            low -= gate_costs.get(root, 0.0)
            high -= gate_costs.get(root, 0.0)
        entry['save_low'] += max(0.0, low)
        entry['save_high'] += max(0.0, high)
        entry['word_hold'] += (1.0 - change_sum) * len(members)
        for name in members:
            flop = flops[name]
            entry['flops'] += 1
            entry['gated'] += 1 if flop['gate'] else 0
            entry['roots'].add(flop['root'])
            entry['total'] += flop['total']
            entry['clock'] += flop['clock']
            entry['data'] += flop['data'] + flop['output']
            entry['dpin'] += flop['data']
            entry['d_rate'] += flop['d_rate']
            entry['delivered'] += flop['delivered']
            entry['change'] += flop['change']

    return dict(level=level, run=run, label=args.label or run, netlist=netlist_path,
                activity=args.activity or os.path.join(run, 'activity', 'activity.tcl'),
                instances=args.instances or os.path.join(run, 'power', 'instances.tsv'),
                classes=classes, units=unit_table, groups=groups, own=own, partitions=partitions,
                logic_groups=logic_groups,
                power_mw=figures['power_mw'],
                gate_costs=gate_costs, unattributed=unattributed, roots=roots, traced=bool(traced),
                clock_slew=args.clock_slew, data_slew=args.data_slew,
                flop_count=len(flops), gate_count=len(clock_gates), buffer_count=len(clock_buffers))


def mw(watts):
    return f'{watts * 1e3:.3f}'


def csv_row(cells):
    return '   ' + ', '.join('"' + str(cell).replace('"', '""') + '"' for cell in cells)


def write(args, tables):
    os.makedirs(args.out, exist_ok=True)
    own = ' and our own power run' if args.instances else ''
    source = (f'.. Generated by scripts/power_breakdown.py (make power-breakdown) from the sign-off run '
              f'{tables["label"]}{own}. Do not edit.')
    level = tables['level']
    total = tables['own'] + tables['partitions']

    lines = [source, '', f'.. csv-table:: Power of {level} by class ({tables["label"]})',
             '   :header: "Class", "Cells", "mW", "Share"', '   :widths: 50, 10, 10, 10', '']
    for key, (count, watts) in tables['classes'].items():
        if count == 0 and watts == 0.0:
            continue
        lines.append(csv_row([key, count or '', mw(watts), f'{100 * watts / total:.1f}%']))
    lines.append(csv_row(['Total', '', mw(total), '100.0%']))
    open(os.path.join(args.out, 'classes.rst'), 'w').write('\n'.join(lines) + '\n')

    columns = ['clock tree', 'clock gates and their trees', 'flops clocked in every cycle',
               'flops behind a gate', 'logic', 'memories']
    lines = [source, '', f'.. csv-table:: Power of {level} by unit in mW ({tables["label"]})',
             '   :header: "Unit", "Clock tree", "Gates and gated trees", "Flops, every cycle", '
             '"Flops, gated", "Logic", "Memories", "Total"', '']
    rows = sorted(tables['units'].items(), key=lambda item: -sum(item[1].values()))
    for unit, values in rows:
        lines.append(csv_row([unit] + [mw(values.get(column, 0.0)) for column in columns]
                             + [mw(sum(values.values()))]))
    if level == 'cdu_top':
        lines.append(csv_row(['u_part0 to u_part3 (4 x partition run)', '', '', '', '', '', '',
                              mw(tables['partitions'])]))
    lines.append(csv_row(['Total', '', '', '', '', '', '', mw(total)]))
    open(os.path.join(args.out, 'units.rst'), 'w').write('\n'.join(lines) + '\n')

    header = ['group', 'unit', 'flops', 'gated_flops', 'clock', 'power_mw', 'clock_pin_mw', 'data_pins_mw',
              'output_mw', 'd_toggles_per_edge',
              'edges_delivered', 'state_change_per_flop', 'word_hold_at_least', 'saving_low_mw',
              'saving_high_mw']
    csv_lines = [','.join(header)]
    ordered = sorted(tables['groups'].items(), key=lambda item: -item[1]['total'])
    for group, entry in ordered:
        count = entry['flops']
        gating = 'gated' if entry['gated'] == count else ('every cycle' if entry['gated'] == 0 else 'mixed')
        csv_lines.append(','.join(str(value) for value in [
            group, entry['unit'], count, entry['gated'], '+'.join(sorted(entry['roots'])),
            f'{entry["total"] * 1e3:.5f}', f'{entry["clock"] * 1e3:.5f}', f'{entry["dpin"] * 1e3:.5f}',
            f'{(entry["data"] - entry["dpin"]) * 1e3:.5f}', f'{entry["d_rate"] / count:.4f}',
            f'{entry["delivered"] / count:.4f}', f'{entry["change"] / count:.4f}',
            f'{entry["word_hold"] / count:.4f}', f'{entry["save_low"] * 1e3:.5f}',
            f'{entry["save_high"] * 1e3:.5f}']))
        entry['gating'] = gating
    open(os.path.join(args.out, 'registers.csv'), 'w').write('\n'.join(csv_lines) + '\n')

    basis = 'word changes from the RTL trace' if tables['traced'] else 'word holds at least, from toggle rates'
    lines = [source, '', f'.. csv-table:: Register groups of {level} above 5 uW ({tables["label"]}, {basis})',
             '   :header: "Group", "Flops", "Clock", "mW", "Clock pin mW", "Data pins mW", "Output mW", '
             '"D toggles per edge", '
             '"Edges delivered", "Changes per edge", "Word holds", "New gate saves mW", '
             '"Tighter enable saves mW"', '']

    def span(entry):
        if entry.get('kept'):
            return 'kept'
        if abs(entry['save_low'] - entry['save_high']) < 5e-7:
            return mw(entry['save_low'])
        return f'{mw(entry["save_low"])} to {mw(entry["save_high"])}'

    shown = 0.0
    sums = collections.defaultdict(float)
    for group, entry in ordered:
        new_gate = entry['gating'] != 'gated'
        sums['low_new' if new_gate else 'low_tight'] += entry['save_low']
        sums['high_new' if new_gate else 'high_tight'] += entry['save_high']
        if entry['total'] < 5e-6 and entry['save_high'] < 5e-6:
            continue
        count = entry['flops']
        shown += entry['total']
        lines.append(csv_row([group, count, entry['gating'], mw(entry['total']), mw(entry['clock']),
                              mw(entry['dpin']), mw(entry['data'] - entry['dpin']),
                              f'{entry["d_rate"] / count:.3f}', f'{entry["delivered"] / count:.3f}',
                              f'{entry["change"] / count:.3f}', f'{entry["word_hold"] / count:.3f}',
                              span(entry) if new_gate else '', '' if new_gate else span(entry)]))
    rest = sum(entry['total'] for entry in tables['groups'].values()) - shown
    lines.append(csv_row(['Other groups', '', '', mw(rest), '', '', '', '', '', '', '', '', '']))
    lines.append(csv_row(['All flops', tables['flop_count'], '',
                          mw(sum(entry['total'] for entry in tables['groups'].values())), '', '', '', '', '', '', '',
                          f'{mw(sums["low_new"])} to {mw(sums["high_new"])}',
                          f'{mw(sums["low_tight"])} to {mw(sums["high_tight"])}']))
    open(os.path.join(args.out, 'registers.rst'), 'w').write('\n'.join(lines) + '\n')

    lines = ['register_group_or_unit,logic_mw']
    for key, watts in sorted(tables['logic_groups'].items(), key=lambda item: -item[1]):
        lines.append(f'"{key}",{watts * 1e3:.5f}')
    open(os.path.join(args.out, 'logic.csv'), 'w').write('\n'.join(lines) + '\n')

    summary = dict(level=level, label=tables['label'], run=tables['run'], power_mw=tables['power_mw'],
                   own_mw=tables['own'] * 1e3, partitions_mw=tables['partitions'] * 1e3,
                   classes={key: value[1] * 1e3 for key, value in tables['classes'].items()},
                   units={unit: sum(values.values()) * 1e3 for unit, values in tables['units'].items()},
                   gate_cost_uw={root: cost * 1e6 for root, cost in tables['gate_costs'].items()},
                   unattributed_logic=len(tables['unattributed']), flops=tables['flop_count'],
                   clock_gates=tables['gate_count'], clock_buffers=tables['buffer_count'],
                   clock_slew_ns=tables['clock_slew'], data_slew_ns=tables['data_slew'])
    json.dump(summary, open(os.path.join(args.out, 'summary.json'), 'w'), indent=1)
    print(f'power_breakdown: PASS ({level}: {total * 1e3:.3f} mW in {len(tables["classes"])} classes, '
          f'{len(tables["units"])} units, {len(tables["groups"])} register groups; '
          f'{len(tables["unattributed"])} logic cells drive no unit; '
          f'{"word changes traced" if tables["traced"] else "word changes bounded"}; tables in {args.out})')


if __name__ == '__main__':
    main()
