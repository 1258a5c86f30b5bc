#!/usr/bin/env python3
"""Power of a sign-off run by kind, class, unit, register group and macro clock pin.

usage: power_table.py RUN_DIR NETLIST.v [--groups clock_gates.json] [--title TEXT] [--out FILE.rst]

RUN_DIR is a sign-off output folder with power/instances.tsv, activity/activity.tcl and
power/macro*.lib. Cells without a unit in their name (synthesis and repair cells) are counted with
the unit of the first named register or macro that their output reaches; clock buffers form their
own rows by clock.
"""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)')
CLOCK_BUFFER = re.compile(r'^(clkbuf|clkload|cts_|clknet)')


def fail(message):
    print(f'power table: FAIL, {message}')
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[row['instance']] = (row['cell'], float(row['internal_w']), float(row['switching_w']),
                                     float(row['leakage_w']), float(row['total_w']))
    if not rows:
        fail(f'{path} holds no instance')
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f'no activity in {path}')
    return activity


def clock_pin_energy(libs):
    """energy per transition at each clock pin of each macro, in joules"""
    energy = {}
    for lib in libs:
        text = open(lib).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, position = 1, match.end()
            while depth and position < len(text):
                depth += {'{': 1, '}': -1}.get(text[position], 0)
                position += 1
            body = text[match.end():position]
            if not re.search(r'\bclock\s*:\s*true', body):
                continue
            values = re.findall(r'rise_power[^{]*\{[^}]*values\s*\(\s*"([^"]*)"', body)
            if values:
                energy[(cell, match.group(1))] = float(values[0].split(',')[0]) * 1e-12
    return energy


def read_netlist(path):
    """instance -> (cell, {pin: net}), one flat module as written from the database"""
    opener = gzip.open if str(path).endswith('.gz') else open
    text = opener(path, 'rt').read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin_match in pin.finditer(body):
            net = (pin_match.group(2) or '').strip()
            pins[pin_match.group(1)] = net.lstrip('\\').replace(' ', '')
        instances[name.lstrip('\\')] = (cell, pins)
    if not instances:
        fail(f'no instance read from {path}')
    return instances


def unit_of(name):
    return name.split('.')[0] if '.' in name else None


def register_base(name):
    """u_lms.acc[3]$_DFFE_PP_ -> u_lms.acc"""
    base = name.split('$')[0]
    return re.sub(r'(\[\d+\])+$', '', base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run')
    parser.add_argument('netlist')
    parser.add_argument('--groups')
    parser.add_argument('--title', default='power')
    parser.add_argument('--out')
    args = parser.parse_args()
    run = Path(args.run)

    instances = read_instances(run / 'power' / 'instances.tsv')
    activity = read_activity(run / 'activity' / 'activity.tcl')
    energy = clock_pin_energy(sorted((run / 'power').glob('macro*.lib')))
    report = json.load(open(run / 'report.json'))
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        fail('the run has no power_mw figure')
    netlist = read_netlist(args.netlist)
    missing = [name for name in instances if name not in netlist and instances[name][4] > 0]
    if missing:
        fail(f'{len(missing)} instances with power are not in the netlist, first {missing[0]}')

    # clock of each sequential cell and clock buffer, by the rate at its clock pin
    rates = {}
    for name, (cell, *_rest) in instances.items():
        for pin in ('CLK', 'A', 'clk', 'wclk', 'rclk'):
            key = f'{name}.{pin}'
            if key in activity and activity[key][0] > 0:
                rates[name] = activity[key][0]
                break
    clock_rates = {name: activity[name][0] for name in ('tx_clk', 'fb_clk', 'hclk', 'scan_clk') if name in activity}

    # a rate far from every clock's is a gated clock's
    def clock_name(rate):
        if not rate:
            return 'stopped'
        nearest = min(clock_rates, key=lambda clock: abs(clock_rates[clock] - rate) / clock_rates[clock])
        if abs(clock_rates[nearest] - rate) / clock_rates[nearest] > 0.3:
            return 'gated'
        return nearest

    # unit of every cell: its own name, else the first named register or macro its output reaches
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ('Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L') or pin.endswith('_out') or pin == 'rdata':
                drives[name].append(net)
            else:
                loads[net].append(name)
    unit = {}
    for name in instances:
        if unit_of(name):
            unit[name] = unit_of(name)
    for name in instances:
        if name in unit:
            continue
        if CLOCK_BUFFER.match(name):
            unit[name] = 'clock tree'
            continue
        seen, frontier, found = {name}, [name], None
        while frontier and not found and len(seen) < 5000:
            following = []
            for current in frontier:
                for net in drives.get(current, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(load):
                            found = unit_of(load)
                            break
                        following.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = following
        unit[name] = found or '(no unit: fill, taps, ties, port buffers)'

    lines = []
    milli = 1e3

    def table(title, header, rows):
        lines.append(title)
        lines.append('-' * len(title))
        lines.append('')
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = ' '.join('=' * width for width in widths)
        lines.append(rule)
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append('')

    total = figures['power_mw']
    table(f'{args.title}, sign-off figures', ['figure', 'mW'],
          [[key, f'{figures[key]:.3f}'] for key in ('power_mw', 'internal_power_mw', 'switching_power_mw',
                                                    'leakage_power_mw', 'clock_power_mw', 'sequential_power_mw',
                                                    'combinational_power_mw', 'macro_power_mw') if key in figures])

    # by unit and kind
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if cell.startswith('fake'):
            key = 'macros (models, without the counted macro power)'
        elif CLOCK_BUFFER.match(name) or cell.startswith('ICG'):
            key = f'clock tree and gates, {clock_name(rates.get(name))}'
        else:
            key = unit[name]
        entry = by_unit[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
    rows = [[key, entry[0], f'{entry[1] * milli:.3f}', f'{entry[2] * milli:.3f}', f'{entry[3] * milli:.4f}',
             f'{entry[4] * milli:.3f}'] for key, entry in sorted(by_unit.items(), key=lambda item: -item[1][4])]
    counted = sum(entry[4] for entry in by_unit.values()) * milli
    rows.append(['sum of instances', sum(entry[0] for entry in by_unit.values()), '', '', '', f'{counted:.3f}'])
    rows.append(['counted macro power (the specification)', '', '', '', '', f'{total - counted:.3f}'])
    table(f'{args.title}, by unit',
          ['unit', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW'], rows)

    # by macro clock pin
    gate_list = json.load(open(args.groups)) if args.groups else {}
    rows = []
    for name, (cell, *_rest) in sorted(instances.items()):
        if not cell.startswith('fake'):
            continue
        for (macro, pin), joules in sorted(energy.items()):
            if macro != cell:
                continue
            rate = activity.get(f'{name}.{pin}', (0.0, 0.0))[0]
            enable_pin = {'wclk': 'wen_in', 'rclk': 'ren_in', 'clk': 'ce_in'}.get(pin)
            duty = activity.get(f'{name}.{enable_pin}', (0.0, 0.0))[1]
            clock = clock_name(rate)
            for macro_gate in gate_list.get('macros', []):
                if (name.startswith(macro_gate['gate'].rsplit('.', 1)[0] + '.') and macro_gate.get('pin') == pin
                        and f"{macro_gate['gate']}.CLK" in activity):
                    clock = clock_name(activity.get(f"{macro_gate['gate']}.CLK", (0.0, 0.0))[0]) + ', gated'
            rows.append([name, pin, clock, f'{rate / 1e9:.3f}', f'{duty * 100:.2f}',
                         f'{joules * rate * milli:.3f}'])
    table(f'{args.title}, by macro clock pin (estimates on the macro models)',
          ['macro', 'pin', 'clock', 'transitions/ns', 'enable high %', 'mW'], rows)

    # by register group
    if args.groups:
        manifest = json.load(open(args.groups))
        registers = collections.defaultdict(list)
        for name, (cell, *_rest) in instances.items():
            if SEQUENTIAL.match(cell) and not cell.startswith('ICG'):
                registers[register_base(name)].append(name)
        tree_power = collections.Counter()
        sinks = collections.Counter()
        for name, (cell, internal, switching, leakage, power) in instances.items():
            if CLOCK_BUFFER.match(name):
                tree_power[clock_name(rates.get(name))] += power
            elif SEQUENTIAL.match(cell) and not cell.startswith('ICG'):
                sinks[clock_name(rates.get(name))] += 1
        rows = []
        for group in manifest.get('groups', []):
            flops = [flop for register in group['registers'] for flop in registers.get(register, [])]
            unmatched = [register for register in group['registers'] if register not in registers]
            gate_rate = activity.get(f"{group['gate']}.CLK", (0.0, 0.0))[0]
            clock = clock_name(gate_rate) if gate_rate else (clock_name(rates.get(flops[0])) if flops else 'none')
            own = sum(instances[flop][4] for flop in flops)
            # a free group's flops share their clock's tree by count; a gated group's subtree is counted
            # with its gate, in the clock tree rows above
            free = flops and clock_name(rates.get(flops[0])) == clock
            share = tree_power[clock] / sinks[clock] * len(flops) if free and sinks[clock] else 0.0
            gate = instances[group['gate']][4] if group['gate'] in instances else 0.0
            rows.append([group['name'], clock, len(flops), f'{own * milli:.3f}', f'{share * milli:.3f}',
                         f'{gate * milli:.4f}', f'{(own + share + gate) * milli:.3f}', len(unmatched)])
        table(f'{args.title}, by register group (flops, their tree share by sink count where free, and the gate)',
              ['group', 'clock', 'flops', 'flops mW', 'tree share mW', 'gate mW', 'total mW', 'registers not found'],
              rows)

    text = '\n'.join(lines)
    if args.out:
        Path(args.out).write_text(text)
    print(text)


if __name__ == '__main__':
    main()
