#!/usr/bin/env python3
# ============================================================================
# idle_power_saif.py  Pin activity over the window from net activity
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r'^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)$')
DURATION = re.compile(r'^\(DURATION (\d+)\)$')
TIMESCALE = re.compile(r'^\(TIMESCALE (\S+)\)$')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;')


def fail(message):
    print(f'FAIL saif: {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '').strip()


def saif_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# ----------------------------------------------------------------------------
# Net activity by scope
# ----------------------------------------------------------------------------
# Verilator writes every traced signal of a scope as one entry. The file
# opened at the window start holds only the edges into the first values.
def read_activity(start_path, window_path):
    activity = {}
    groups = []
    from_time = to_time = timescale = None
    with open(start_path) as start, open(window_path) as window:
        for number, (first, line) in enumerate(zip(start, window), 1):
            text = line.strip()
            if text == '(SAIFILE' or text == '(NET':
                groups.append(None)
            elif text == ')':
                groups.pop()
            elif INSTANCE.match(line):
                groups.append(INSTANCE.match(line).group(1))
            elif DURATION.match(line):
                from_time = int(DURATION.match(first).group(1))
                to_time = int(DURATION.match(line).group(1))
            elif TIMESCALE.match(line):
                timescale = TIMESCALE.match(line).group(1)
            elif ENTRY.match(line):
                entry = ENTRY.match(line)
                before = ENTRY.match(first)
                if before is None or before.group(1) != entry.group(1) or before.group(2) != '0':
                    fail(f'line {number} does not match between the files')
                scope = '/'.join(group for group in groups if group is not None)
                edges = int(entry.group(3)) - int(before.group(3))
                activity.setdefault(scope, {})[plain(entry.group(1))] = (int(entry.group(2)), edges)
    if from_time is None or timescale is None:
        fail('no DURATION or TIMESCALE')
    return activity, to_time - from_time, timescale


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Each module keeps its ports and, for every instance, its master and its
# pin connections. Connections to modules of the netlists are not needed.
def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        statement = ''
        with open(path) as stream:
            for line in stream:
                statement += line
                if not line.rstrip().endswith(';') and not line.startswith('endmodule'):
                    continue
                text = statement.strip()
                statement = ''
                if text.startswith('module '):
                    module = {'ports': [], 'instances': []}
                    modules[text.split()[1].split('(')[0]] = module
                elif text.startswith('endmodule'):
                    module = None
                elif module is None:
                    continue
                elif DECLARATION.match(text):
                    match = DECLARATION.match(text)
                    name = plain(match.group(5))
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            module['ports'].append(f'{name}[{bit}]')
                    else:
                        module['ports'].append(name)
                elif text.startswith(('wire ', 'assign ')):
                    continue
                else:
                    head = re.match(r'^(\S+)\s+(\\\S+|\S+)\s*\(', text)
                    if head is None:
                        fail(f'{path}: statement not understood ({text[:60]})')
                    body = text[head.end():]
                    pins = [(pin, net) for pin, net in CONNECTION.findall(body)]
                    module['instances'].append((head.group(1), plain(head.group(2)), pins))
    return modules


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
def entry(name, high, edges, duration):
    return f'({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {edges}))'


def write_scope(output, modules, module_name, scope, nets_by_scope, duration, counts, ports):
    module = modules[module_name]
    nets = nets_by_scope.get(scope)
    if nets is None:
        fail(f'no activity for scope {scope}')

    def value(net):
        if net in ("1'b0", "1'h0"):
            return (0, 0)
        if net in ("1'b1", "1'h1"):
            return (duration, 0)
        return nets.get(plain(net))

    if ports:
        lines = []
        for port in module['ports']:
            activity = nets.get(port)
            if activity is None:
                counts['missing'] += 1
                continue
            lines.append(' ' + entry(port, *activity, duration))
            counts['pins'] += 1
        if lines:
            output.write(' (NET\n' + '\n'.join(lines) + '\n )\n')

    for master, name, pins in module['instances']:
        if master in modules:
            output.write(f'(INSTANCE {name}\n')
            write_scope(output, modules, master, f'{scope}/{name}', nets_by_scope, duration, counts, False)
            output.write(')\n')
            continue
        lines = []
        for pin, net in pins:
            if not net:
                counts['open'] += 1
                continue
            activity = value(net)
            if activity is None:
                counts['missing'] += 1
                if len(counts['examples']) < 5:
                    counts['examples'].append(f'{scope}/{name}/{pin} on {net}')
                continue
            lines.append(' ' + entry(pin, *activity, duration))
            counts['pins'] += 1
        if lines:
            output.write(f'(INSTANCE {name}\n (NET\n' + '\n'.join(lines) + '\n )\n)\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='file opened and closed at the window start')
    parser.add_argument('--window', required=True, help='file over the window')
    parser.add_argument('--scope', required=True, help='instance path of the design, with /')
    parser.add_argument('--top', required=True, help='top module of the netlists')
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    nets_by_scope, duration, timescale = read_activity(arguments.start, arguments.window)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f'module {arguments.top} not in the netlists')

    counts = {'pins': 0, 'missing': 0, 'open': 0, 'examples': []}
    with open(arguments.output, 'w') as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n'
                     '(PROGRAM_NAME "idle_power_saif.py")\n(DIVIDER / )\n'
                     f'(TIMESCALE {timescale})\n(DURATION {duration})\n(INSTANCE dut\n')
        write_scope(output, modules, arguments.top, arguments.scope, nets_by_scope, duration, counts, True)
        output.write(')\n)\n')

    print(f"saif: {counts['pins']} pins written, {counts['missing']} without a traced net, "
          f"{counts['open']} open, window {duration} ({timescale})")
    for example in counts['examples']:
        print(f'saif: no activity for {example}')


if __name__ == '__main__':
    main()
