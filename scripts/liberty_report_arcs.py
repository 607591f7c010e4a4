#!/usr/bin/env python3
"""The chip model with the report port's arcs from full timing.

write_timing_model writes no arc for rpt_valid and rpt_d, which a generated clock on an inner pin launches, and
relates rpt_clk's clock-to-output to rpt_clk itself. scripts/handoff_report_arcs.tcl measures these outputs in
the model's session at each load of the model's tables; this script replaces every timing group of each such
pin with arcs from those figures. The same figures for the outputs that the timer models (irq, spi_miso) are
held to the timer's own tables first, so that the method is seen to give what the timer gives.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_compare import numbers, parse  # noqa: E402

TEMPLATE = re.compile(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;'
                      r'\s*index_1\s*\(\s*"([^"]*)"\s*\)')
TABLES = {'rise': ('cell_rise', 'rise_transition'), 'fall': ('cell_fall', 'fall_transition')}


def closing(text, start):
    """index of the brace that closes the one at start"""
    depth = 0
    index = start
    while index < len(text):
        if text.startswith('/*', index):
            index = text.index('*/', index) + 2
            continue
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError('unbalanced braces')


def pin_span(text, port):
    """start of the body and index of the closing brace of the pin group of port"""
    matches = list(re.finditer(r'pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text))
    if len(matches) != 1:
        raise ValueError(f'{len(matches)} pin groups for {port} in the model')
    brace = matches[0].end() - 1
    return brace + 1, closing(text, brace)


def without_timing(body):
    """the pin body less its timing groups, and how many there were"""
    removed = 0
    while True:
        match = re.search(r'\n[ \t]*timing\s*\(\s*\)\s*\{', body)
        if not match:
            return body, removed
        end = closing(body, match.end() - 1)
        body = body[:match.start()] + body[end + 1:]
        removed += 1


def read_figures(path):
    """(use, port, related, timing type) -> edge -> load -> (delay, transition, detail)"""
    arcs = {}
    with open(path, newline='') as file:
        for row in csv.DictReader(file, delimiter='\t'):
            key = (row['use'], row['port'], row['related'], row['timing_type'])
            arcs.setdefault(key, {}).setdefault(row['edge'], {})[float(row['load'])] = \
                (float(row['delay']), float(row['transition']), row['detail'])
    if not arcs:
        raise ValueError(f'{path} holds no figures')
    return arcs


def model_tables(library):
    """(port, related, timing type) -> table kind -> values, for every timing group with tables"""
    cell = next(group for group in library.groups if group.kind == 'cell')
    pins = [group for group in cell.groups if group.kind == 'pin']
    pins += [pin for bus in cell.groups if bus.kind == 'bus' for pin in bus.groups if pin.kind == 'pin']
    tables = {}
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            key = (pin.args[0], timing.attributes.get('related_pin'), timing.attributes.get('timing_type'))
            for table in timing.groups:
                tables.setdefault(key, {})[table.kind] = numbers(table.complex['values'][0])
    return tables


def timing_group(related, kind, edges, template, index, loads, indent):
    pad = ' ' * indent
    lines = [f'{pad}timing() {{',
             f'{pad}  /* from full timing of the layout: scripts/handoff_report_arcs.tcl, scripts/liberty_report_arcs.py */',
             f'{pad}  related_pin : "{related}";',
             f'{pad}  timing_type : {kind};']
    for edge in ('rise', 'fall'):
        if edge not in edges:
            continue
        for table, column in zip(TABLES[edge], (0, 1)):
            values = ','.join(f'{edges[edge][load][column]:.5f}' for load in loads)
            lines += [f'{pad}  {table}({template}) {{',
                      f'{pad}    index_1("{index}");',
                      f'{pad}    values("{values}");',
                      f'{pad}  }}']
    lines.append(f'{pad}}}')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='the chip model with the report port arcs from full timing')
    parser.add_argument('--liberty', required=True, help="the timer's model")
    parser.add_argument('--figures', required=True, help='figures from scripts/handoff_report_arcs.tcl')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tolerance', type=float, default=0.001,
                        help="ns, for the method against the timer's own tables")
    args = parser.parse_args()

    try:
        with open(args.liberty) as file:
            text = file.read()
        templates = TEMPLATE.findall(text)
        if len({index for _, index in templates}) != 1:
            raise ValueError(f'{len(templates)} load templates in the model, expected one index')
        template, index = templates[0]
        loads = [float(value) for value in index.split(',')]
        figures = read_figures(args.figures)
        for key, edges in figures.items():
            for edge, values in edges.items():
                if sorted(values) != loads:
                    raise ValueError(f'{key[1]} {edge} measured at {sorted(values)}, the model has {loads}')

        # the method against the timer's own arcs of the other outputs
        timer = model_tables(parse(text))
        worst = {'delay': 0.0, 'transition': 0.0}
        checked = []
        misses = []
        for (use, port, related, kind), edges in sorted(figures.items()):
            if use != 'check':
                continue
            tables = timer.get((port, related, kind))
            if tables is None:
                misses.append(f'{port} {kind} from {related}: measured, the timer wrote no such arc')
                continue
            checked.append(port)
            for edge, values in edges.items():
                for table, column, what in zip(TABLES[edge], (0, 1), ('delay', 'transition')):
                    measured = [values[load][column] for load in loads]
                    difference = max(abs(a - b) for a, b in zip(tables.get(table, []), measured)) \
                        if len(tables.get(table, [])) == len(measured) else float('inf')
                    worst[what] = max(worst[what], difference)
                    if difference > args.tolerance:
                        misses.append(f'{port} {table} from {related}: {tables.get(table)} in the timer\'s model, '
                                      f'{measured} measured')
        if misses:
            print('liberty_report_arcs: FAIL the measurement does not give the timer\'s own arcs')
            for miss in misses[:20]:
                print(f'  {miss}')
            return 1
        if not checked:
            raise ValueError('no arc of the timer to hold the measurement to')

        # the report outputs' pins, with every timing group replaced
        written = 0
        removed = 0
        ports = sorted({key[1] for key in figures if key[0] == 'arc'})
        for port in ports:
            start, end = pin_span(text, port)
            body, count = without_timing(text[start:end])
            removed += count
            indent = len(text[:end]) - len(text[:end].rstrip(' ')) + 2
            groups = ''.join(timing_group(related, kind, edges, template, index, loads, indent)
                             for (use, name, related, kind), edges in sorted(figures.items())
                             if use == 'arc' and name == port)
            written += sum(1 for key in figures if key[0] == 'arc' and key[1] == port)
            text = text[:start] + body.rstrip(' ') + groups + ' ' * (indent - 2) + text[end:]

        # the result reads as Liberty and holds exactly the new arcs on these pins
        tables = model_tables(parse(text))
        for port in ports:
            kept = {key for key in tables if key[0] == port}
            wanted = {(port, related, kind) for (use, name, related, kind) in figures if use == 'arc' and name == port}
            if kept != wanted:
                raise ValueError(f'{port} has arcs {sorted(kept)} after writing, expected {sorted(wanted)}')
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f'liberty_report_arcs: FAIL {error}')
        return 1

    with open(args.out, 'w') as file:
        file.write(text)
    print(f'liberty_report_arcs: {written} arcs on {len(ports)} report outputs from full timing at {len(loads)} loads, '
          f'{removed} timing groups of the timer replaced; the same measurement gives the timer\'s arcs of '
          f'{", ".join(sorted(set(checked)))} within {worst["delay"] * 1000:.3f} ps (delay) and '
          f'{worst["transition"] * 1000:.3f} ps (transition)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
