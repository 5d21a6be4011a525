#!/usr/bin/env python3
"""Workload power of both levels over the whole workload and over its
hit-carrying window, from our own netlist simulation and the sign-off runs'
database, parasitics, libraries and port loads."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import InputError, Netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(text):
    print(f'power_window: FAIL ({text})')
    sys.exit(1)


def hit_window(case, bench):
    """First and last hit of the workload, as times of the clk_bx edges that take them."""
    text = open(bench).read()
    period = re.search(r'localparam real BX_PERIOD = ([0-9.]+);', text)
    first = re.search(r'initial begin\s*#([0-9.]+);\s*forever begin\s*clk_bx = 1\'b1;', text)
    if not period or not first:
        raise InputError(f'{bench}: the clk_bx period or first edge is not found')
    period, first = float(period.group(1)), float(first.group(1))
    crossings = []
    for number, line in enumerate(open(os.path.join(case, 'hits.hex')), 1):
        line = line.strip()
        if not line or line.startswith('//'):
            continue
        if not re.fullmatch(r'[0-9a-fA-F]{16}', line):
            raise InputError(f'{case}/hits.hex:{number}: line not understood: {line}')
        word = int(line, 16)
        if word == (1 << 64) - 1:
            break
        if (word >> 36) & 0xF == 0:
            crossings.append(word >> 40)
    if not crossings:
        raise InputError(f'{case}/hits.hex holds no hit')
    # A hit line for crossing b is driven after edge b and taken at edge b + 1 (time first + b * period).
    start = first + min(crossings) * period
    end = first + (max(crossings) + 1) * period
    return start, end, len(crossings), min(crossings), max(crossings)


def read_saif(path):
    """Net activity by scope: {scope: {net: (toggles, high_ps)}}, and the duration in ps."""
    scopes = {}
    stack = []
    duration = None
    in_net = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith('(DURATION'):
                duration = float(text.split()[1].rstrip(')'))
            elif text.startswith('(INSTANCE'):
                stack.append(text.split(None, 1)[1].replace('\\', ''))
            elif text == '(NET':
                in_net = True
            elif text == ')':
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = re.match(r'\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$', text)
                if not match:
                    raise InputError(f'{path}:{number}: net line not understood: {text[:80]}')
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                scopes.setdefault('/'.join(stack), {})[name] = (int(match.group(5)), int(match.group(3)))
            elif text.startswith(('(SAIFILE', '(SAIFVERSION', '(DIRECTION', '(DESIGN', '(PROGRAM_NAME',
                                  '(DIVIDER', '(TIMESCALE', '(VENDOR', '(VERSION', '(DATE')):
                continue
            else:
                raise InputError(f'{path}:{number}: line not understood: {text[:80]}')
    if duration is None or duration <= 0:
        raise InputError(f'{path} gives no duration')
    return scopes, duration


def pin_activity(netlist, scopes, duration_ps, out):
    """Activity of every instance pin and input port, the mean over the given scopes."""
    seconds = duration_ps * 1e-12
    nets = {}
    for scope in scopes:
        for name, (toggles, high) in scope.items():
            density, duty = nets.get(name, (0.0, 0.0))
            nets[name] = (density + toggles / seconds / len(scopes), duty + high / duration_ps / len(scopes))
    for scope in scopes:
        if set(scope) != set(scopes[0]):
            raise InputError('the partition instances hold different nets')
    missing = set()
    lines = []
    for port, direction in netlist.ports.items():
        if direction == 'input':
            if port not in nets:
                missing.add(port)
                continue
            lines.append(f'{port}\t{nets[port][0]:.6g}\t{nets[port][1]:.6g}')
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            nets_of = net if isinstance(net, tuple) else (net,)
            for bit, part in enumerate(nets_of):
                pin_name = pin if len(nets_of) == 1 else f'{pin}[{len(nets_of) - 1 - bit}]'
                constant = re.fullmatch(r"1'b([01])", part)
                if constant:
                    lines.append(f'{name}.{pin_name}\t0\t{constant.group(1)}')
                elif part in nets:
                    lines.append(f'{name}.{pin_name}\t{nets[part][0]:.6g}\t{nets[part][1]:.6g}')
                else:
                    missing.add(part)
    if missing:
        raise InputError(f'{len(missing)} nets have no activity in the simulation, such as {sorted(missing)[:3]}')
    open(out, 'w').write('\n'.join(lines) + '\n')


def run_files(run):
    text = open(os.path.join(run, 'power', 'power.tcl')).read()
    libs = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', text)
    odb = re.search(r'set ::so::odb "([^"]*)"', text)
    spef = re.search(r'set ::so::spef "([^"]*)"', text)
    if not (libs and odb and spef):
        raise InputError(f'{run}/power/power.tcl does not name its libraries, database and parasitics')
    return dict(libs=re.findall(r'"([^"]*)"', libs.group(1)), odb=odb.group(1), spef=spef.group(1),
                ports=os.path.join(run, 'power', 'ports.sdc'))


def level_power(run, activity, out, log, timer):
    files = run_files(run)
    environment = dict(os.environ, POWER_LIBS=' '.join(files['libs']), POWER_ODB=files['odb'],
                       POWER_SPEF=files['spef'], POWER_PORTS=files['ports'], POWER_ACTIVITY=activity,
                       POWER_OUT=out)
    with open(log, 'w') as file:
        code = subprocess.call([timer, '-no_splash', '-no_init', '-threads', '1', '-exit',
                                os.path.join(ROOT, 'scripts', 'power_window.tcl')],
                               env=environment, stdout=file, stderr=subprocess.STDOUT,
                               cwd=os.path.dirname(out))
    text = open(log).read()
    total = re.search(r'^TOTAL_MW (\S+)$', text, re.M)
    if code != 0 or not total:
        raise InputError(f'the power run ended with {code} and no total, see {log}')
    return float(total.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--partition-run', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--label', default='')
    parser.add_argument('--simulate', default=os.path.join(ROOT, 'tools', 'power_activity.sh'),
                        help='command that writes the SAIF of the workload')
    parser.add_argument('--timer', default='openroad')
    parser.add_argument('--partition-power-mw', type=float, help='power_mw of a partition run without a report')
    parser.add_argument('--top-power-mw', type=float, help='power_mw of a top run without a report')
    parser.add_argument('--reuse', action='store_true', help='keep SAIF files already written')
    parser.add_argument('--tolerance', type=float, default=3.0,
                        help='largest difference (%%) from the sign-off runs\' power')
    args = parser.parse_args()
    try:
        result = measure(args)
    except (InputError, OSError, ValueError) as error:
        fail(error)
    worst = max(abs(result[level]['whole_vs_signoff_pct']) for level in ('cdu_partition', 'cdu_top'))
    verdict = 'PASS' if worst <= args.tolerance else 'FAIL'
    print(f'power_window: {verdict} (partition {result["cdu_partition"]["whole_mw"]:.3f} mW whole, '
          f'{result["cdu_partition"]["window_mw"]:.3f} mW in the window; top '
          f'{result["cdu_top"]["whole_mw"]:.3f} / {result["cdu_top"]["window_mw"]:.3f} mW; '
          f'largest difference from sign-off {worst:.2f}%, tables in {args.out})')
    sys.exit(0 if verdict == 'PASS' else 1)


def measure(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    runs = {'cdu_partition': os.path.abspath(args.partition_run), 'cdu_top': os.path.abspath(args.top_run)}
    reports = {}
    given = {'cdu_partition': args.partition_power_mw, 'cdu_top': args.top_power_mw}
    for level, run in runs.items():
        # A run that failed a check may have no report; its power figure is then given by hand.
        if given[level] is not None:
            reports[level] = dict(power_mw=given[level])
            continue
        report = json.load(open(os.path.join(run, 'report.json')))
        if report.get('top') != level:
            raise InputError(f'{run} is a run of {report.get("top")}, not {level}')
        if not isinstance(report.get('figures', {}).get('power_mw'), (int, float)):
            raise InputError(f'{run}/report.json has no figure power_mw')
        reports[level] = report['figures']

    start, end, hits, first, last = hit_window(os.path.join(ROOT, 'tests', 'cases', 'workload'),
                                               os.path.join(ROOT, 'tb', 'cdu_tb.sv'))
    netlists = {level: os.path.join(os.path.dirname(run_files(run)['odb']), 'final.v')
                for level, run in runs.items()}

    saifs = {'whole': os.path.join(out, 'whole.saif'), 'window': os.path.join(out, 'window.saif')}
    for span, saif in saifs.items():
        if args.reuse and os.path.exists(saif):
            continue
        command = [args.simulate, '--partition', netlists['cdu_partition'], '--top', netlists['cdu_top'],
                   '--out', saif]
        if span == 'window':
            command += ['--from', f'{start:.3f}', '--to', f'{end:.3f}']
        if subprocess.call(command, cwd=ROOT) != 0:
            raise InputError(f'the {span} simulation failed')

    result = dict(window_ns=[start, end], hits=hits, crossings=[first, last], label=args.label)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for span, saif in saifs.items():
            scopes, duration = read_saif(saif)
            result[f'{span}_ns'] = duration / 1000
            parts = [scopes.get(f'cdu_tb/dut/u_part{index}') for index in range(4)]
            if any(part is None for part in parts) or 'cdu_tb/dut' not in scopes:
                raise InputError(f'{saif} lacks the top or a partition scope')
            for level in runs:
                netlist = Netlist(netlists[level])
                activity = os.path.join(out, f'{level}.{span}.activity.tsv')
                pin_activity(netlist, parts if level == 'cdu_partition' else [scopes['cdu_tb/dut']],
                             duration, activity)
                instances = os.path.join(out, f'{level}.{span}.instances.tsv')
                jobs[(level, span)] = pool.submit(level_power, runs[level], activity, instances,
                                                  os.path.join(out, f'{level}.{span}.log'), args.timer)
        powers = {key: job.result() for key, job in jobs.items()}

    for level in runs:
        signoff = reports[level]['power_mw']
        own = {span: powers[(level, span)] for span in saifs}
        entry = dict(signoff_mw=signoff, own_whole_mw=own['whole'], own_window_mw=own['window'])
        if level == 'cdu_top':
            # The top's table holds the partitions as empty macros, so add four of ours.
            entry['whole_mw'] = own['whole'] + 4 * powers[('cdu_partition', 'whole')]
            entry['window_mw'] = own['window'] + 4 * powers[('cdu_partition', 'window')]
            entry['signoff_own_mw'] = signoff - 4 * reports['cdu_partition']['power_mw']
        else:
            entry['whole_mw'] = own['whole']
            entry['window_mw'] = own['window']
        entry['whole_vs_signoff_pct'] = 100 * (entry['whole_mw'] - signoff) / signoff
        entry['window_vs_whole_pct'] = 100 * (entry['window_mw'] - entry['whole_mw']) / entry['whole_mw']
        result[level] = entry
    json.dump(result, open(os.path.join(out, 'window.json'), 'w'), indent=1)

    source = ('.. Generated by scripts/power_window.py (make power-window) from a netlist simulation of the '
              f'workload and the layouts of the sign-off runs {args.label}. Do not edit.')
    rows = [source, '', f'.. csv-table:: Workload power, whole and over the hit-carrying window '
            f'({start:.1f} to {end:.1f} ns, {args.label})',
            '   :header: "Level", "Sign-off run, mW", "Whole workload, mW", "Difference", '
            '"Hit-carrying window, mW", "Window against whole"', '']
    names = {'cdu_partition': 'Partition', 'cdu_top': 'Block (top with four partitions)'}
    for level in runs:
        entry = result[level]
        rows.append(f'   "{names[level]}", "{entry["signoff_mw"]:.3f}", "{entry["whole_mw"]:.3f}", '
                    f'"{entry["whole_vs_signoff_pct"]:+.2f}%", "{entry["window_mw"]:.3f}", '
                    f'"{entry["window_vs_whole_pct"]:+.1f}%"')
    top = result['cdu_top']
    rows.append(f'   "Top\'s own cells and store macros", "{top["signoff_own_mw"]:.3f}", '
                f'"{top["own_whole_mw"]:.3f}", '
                f'"{100 * (top["own_whole_mw"] - top["signoff_own_mw"]) / top["signoff_own_mw"]:+.2f}%", '
                f'"{top["own_window_mw"]:.3f}", '
                f'"{100 * (top["own_window_mw"] - top["own_whole_mw"]) / top["own_whole_mw"]:+.1f}%"')
    open(os.path.join(out, 'window.rst'), 'w').write('\n'.join(rows) + '\n')
    return result


if __name__ == '__main__':
    main()
