#!/usr/bin/env python3
# ============================================================================
# idle_power_models.py  Cell models for netlist simulation from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
# Only the attributes that give a cell's logic are kept. Liberty puts one
# statement on a line in every file of the kit, which the scan relies on.
def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    depth = 0
    cell = None
    group = None
    with opener(path, 'rt') as stream:
        for line in stream:
            match = GROUP.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip()
                if kind == 'cell' and depth == 1:
                    cell = {'pins': {}, 'ff': None, 'latch': None, 'statetable': False, 'icg': None}
                    cells[argument] = cell
                    group = None
                elif cell is not None and depth == 2:
                    if kind == 'pin':
                        group = cell['pins'].setdefault(argument, {})
                    elif kind in ('ff', 'latch'):
                        group = {'vars': [name.strip() for name in argument.split(',')]}
                        cell[kind] = group
                    elif kind == 'statetable':
                        cell['statetable'] = True
                        group = None
            elif cell is not None and depth in (2, 3):
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and name == 'clock_gating_integrated_cell':
                        cell['icg'] = value
                    elif depth == 3 and group is not None:
                        group[name] = value
            depth += line.count('{') - line.count('}')
            if depth <= 1:
                cell = None
                group = None
            elif depth == 2 and not match:
                group = None


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
def verilog_expression(function, names, cell_name):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for token in re.findall(r"[A-Za-z_]\w*|\d+|'", text):
        if token == "'":
            sys.exit(f'FAIL models: postfix negation in {cell_name} is not handled')
        if token.isdigit():
            continue
        if token not in names:
            sys.exit(f'FAIL models: {cell_name} function names {token}')
    text = re.sub(r'(?<![\w\'])([01])(?![\w\'])', r"1'b\1", text)
    return text


# ----------------------------------------------------------------------------
# Model text
# ----------------------------------------------------------------------------
def model(name, cell):
    pins = cell['pins']
    inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
    outputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'output']
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f'  input  {pin};' for pin in inputs]
    lines += [f'  output {pin};' for pin in outputs]

    if cell['icg']:
        role = {}
        for pin, attributes in pins.items():
            for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin',
                        'clock_gate_test_pin', 'clock_gate_out_pin'):
                if attributes.get(key) == 'true':
                    role[key] = pin
        if cell['icg'] != 'latch_posedge_precontrol' or len(role) != 4:
            sys.exit(f'FAIL models: clock gate {name} is not a plain latch gate')
        clock = role['clock_gate_clock_pin']
        enable = role['clock_gate_enable_pin']
        test = role['clock_gate_test_pin']
        lines += ['  reg enable_latch;',
                  f'  always @({clock} or {enable} or {test})',
                  f'    if (!{clock}) enable_latch = {enable} | {test};',
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
                  'endmodule', '']
        return lines
    if cell['statetable']:
        sys.exit(f'FAIL models: {name} has a state table and no model')

    names = set(inputs)
    storage = cell['ff'] or cell['latch']
    if storage:
        state, inverse = storage['vars']
        names |= {state, inverse}
        lines += [f'  reg {state};', f'  wire {inverse} = ~{state};']
    if cell['ff']:
        ff = cell['ff']
        clock = ff['clocked_on'].strip()
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        clock = clock.lstrip('!').strip('() ')
        if clock not in inputs:
            sys.exit(f'FAIL models: {name} is clocked on {ff["clocked_on"]}')
        next_state = verilog_expression(ff['next_state'], names, name)
        events = [f'{edge} {clock}']
        body = []
        if 'clear' in ff:
            lines.append(f"  wire clear = {verilog_expression(ff['clear'], names, name)};")
            events.append('posedge clear')
            body.append(f"if (clear) {state} <= 1'b0;")
        if 'preset' in ff:
            lines.append(f"  wire preset = {verilog_expression(ff['preset'], names, name)};")
            events.append('posedge preset')
            body.append(f"if (preset) {state} <= 1'b1;")
        body.append(f'{state} <= {next_state};')
        lines.append(f"  always @({' or '.join(events)})")
        lines.append('    ' + '\n    else '.join(body))
    elif cell['latch']:
        latch = cell['latch']
        enable = verilog_expression(latch['enable'], names, name)
        data = verilog_expression(latch['data_in'], names, name)
        if 'clear' in latch or 'preset' in latch:
            sys.exit(f'FAIL models: latch {name} with clear or preset has no model')
        lines += ['  always_latch', f'    if ({enable}) {state} = {data};']

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            sys.exit(f'FAIL models: output {name}/{pin} has no function')
        lines.append(f'  assign {pin} = {verilog_expression(function, names, name)};')
    lines += ['endmodule', '']
    return lines


# ----------------------------------------------------------------------------
# Cells the netlists use
# ----------------------------------------------------------------------------
def netlist_masters(paths):
    defined = set()
    used = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if line.startswith('module '):
                    defined.add(line.split()[1].split('(')[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used - defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--given', nargs='*', default=[], help='modules modelled elsewhere')
    parser.add_argument('--skip', default='^(FILLER|TAPCELL|DECAP)', help='physical cells left out')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    masters = netlist_masters(arguments.netlist) - set(arguments.given)
    masters = {name for name in masters if not re.match(arguments.skip, name)}
    missing = sorted(name for name in masters if name not in cells)
    if missing:
        sys.exit(f"FAIL models: no Liberty cell for {' '.join(missing)}")

    text = ['// Generated by scripts/idle_power_models.py from the kit\'s Liberty', '',
            '`timescale 1ns / 1ps', '', '// verilator lint_off UNOPTFLAT', '']
    for name in sorted(masters):
        text += model(name, cells[name])
    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(text))
    print(f'models: {len(masters)} cells written to {arguments.output}')


if __name__ == '__main__':
    main()
