#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f'unreadable Liberty at character {position}')
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield 'string', string[1:-1]
        elif punctuation:
            yield punctuation, punctuation
        elif word is not None:
            yield 'word', word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError('Liberty ends inside a group')
        kind, value = stream[index]
        if expected and kind != expected:
            raise ValueError(f'expected {expected!r} at token {index}, found {value!r}')
        index += 1
        return value

    def arguments():
        values = []
        take('(')
        while stream[index][0] != ')':
            kind, value = stream[index]
            if kind == ',':
                take(',')
                continue
            values.append(take())
        take(')')
        return values

    def body(group):
        take('{')
        while stream[index][0] != '}':
            name = take()
            if stream[index][0] == ':':
                take(':')
                value = take()
                group.attributes[name] = value
                if stream[index][0] == ';':
                    take(';')
            elif stream[index][0] == '(':
                args = arguments()
                if stream[index][0] == '{':
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
                    if stream[index][0] == ';':
                        take(';')
            else:
                raise ValueError(f'unexpected {stream[index][1]!r} after {name!r}')
        take('}')

    name = take('word')
    if name != 'library':
        raise ValueError('not a Liberty library')
    library = Group(name, arguments())
    body(library)
    if index != len(stream):
        raise ValueError('text after the library group')
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


def table_value(group, load):
    values = numbers(group.complex['values'][0])
    if len(values) == 1:
        return values[0]
    index = numbers(group.complex['index_1'][0])
    if len(index) != len(values):
        raise ValueError(f'table {group.kind} has {len(index)} indices and {len(values)} values')
    if not index[0] <= load <= index[-1]:
        raise ValueError(f'load {load} lies outside the table {index[0]} to {index[-1]}')
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_arcs(path, load):
    """(port, related pin, timing type, edge) -> value; tables at the given load"""
    with open(path) as file:
        library = parse(file.read())
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells in the model, expected one')
    arcs = {}
    clock_tree = 0
    quantities = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise', 'cell_fall': 'fall'}
    pins = [group for group in cells[0].groups if group.kind == 'pin']
    pins += [pin for bus in cells[0].groups if bus.kind == 'bus' for pin in bus.groups if pin.kind == 'pin']
    for pin in pins:
        port = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            kind = timing.attributes.get('timing_type')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                clock_tree += 1
                continue
            related = timing.attributes.get('related_pin')
            if not kind or not related:
                raise ValueError(f'arc of {port} without timing type or related pin')
            for table in timing.groups:
                if table.kind in quantities:
                    arcs[(port, related, kind, quantities[table.kind])] = table_value(table, load)
                elif table.kind not in ('rise_transition', 'fall_transition'):
                    raise ValueError(f'unknown table {table.kind} on {port}')
    return arcs, clock_tree


def full_timing(path):
    wanted = {}
    minimum = {}
    with open(path, newline='') as file:
        rows = list(csv.DictReader(file, delimiter='\t'))
    if not rows:
        raise ValueError(f'{path} holds no figures')
    for row in rows:
        if row['footing'] != 'model':
            continue
        kind, port, clock, edge = row['kind'], row['port'], row['clock'], row['edge']
        value = float(row['value'])
        if kind in ('setup', 'hold'):
            wanted[(port, clock, f'{kind}_rising', edge)] = (value, row['detail'])
        elif kind == 'clock_to_output_max':
            launch = row['detail'].split(',')[0]
            wanted[(port, clock, launch, edge)] = (value, row['detail'])
        elif kind == 'clock_to_output_min':
            launch = row['detail'].split(',')[0]
            minimum[(port, clock, launch, edge)] = value
        elif kind == 'forwarded_clock':
            # each edge of a forwarded clock at its pin, from the hold checks that take it
            launch = row['detail'].split(',')[0]
            wanted[(port, clock, launch, edge)] = (value, row['detail'])
        elif kind not in ('report_arrival_max', 'report_arrival_min'):
            raise ValueError(f'unknown figure {kind}')
    return wanted, minimum


def main():
    parser = argparse.ArgumentParser(description='arcs of the chip model against full timing of the layout at one corner')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--timing', required=True, help='figures from scripts/handoff_timing.tcl')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--load', type=float, default=10.0, help='board load in pF')
    parser.add_argument('--tolerance', type=float, default=0.010, help='ns')
    parser.add_argument('--unmodelled', action='append', default=[],
                        help='port pattern whose arcs the timer is known to leave out or misrelate')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        arcs, clock_tree = model_arcs(args.liberty, args.load)
        wanted, minimum = full_timing(args.timing)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'CHECK liberty_{args.corner}: FAIL cannot compare: {error}')
        return 1

    def listed(port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in args.unmodelled)

    lines = [f'corner {args.corner}, load {args.load} pF, tolerance {args.tolerance * 1000:.0f} ps',
             'port\trelated\tarc\tedge\tliberty\tfull timing\tdifference\tminimum\tnote']
    worst = 0.0
    compared = 0
    misses = []
    listed_misses = []
    seen = set()
    for (port, clock, kind, edge), (value, detail) in sorted(wanted.items()):
        key = (port, clock, kind, edge)
        model_key = key
        low = minimum.get(key)
        if model_key not in arcs:
            (listed_misses if listed(port) else misses).append(f'{port} {kind} {edge} from {clock}: no arc in the model')
            lines.append(f'{port}\t{clock}\t{kind}\t{edge}\tnone\t{value:.5f}\t-\t'
                         f'{"" if low is None else f"{low:.5f}"}\tmissing')
            continue
        seen.add(model_key)
        compared += 1
        difference = arcs[model_key] - value
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            misses.append(f'{port} {kind} {edge} from {clock}: {arcs[model_key]:.5f} against {value:.5f} ns')
        lines.append(f'{port}\t{clock}\t{kind}\t{edge}\t{arcs[model_key]:.5f}\t{value:.5f}\t{difference:+.5f}\t'
                     f'{"" if low is None else f"{low:.5f}"}\t')
    for key in sorted(set(arcs) - seen):
        port, related, kind, edge = key
        text = f'{port} {kind} {edge} from {related}: in the model, not in full timing'
        (listed_misses if listed(port) else misses).append(text)
        lines.append(f'{port}\t{related}\t{kind}\t{edge}\t{arcs[key]:.5f}\tnone\t-\t\textra')
    lines.append(f'{clock_tree} clock insertion arcs not compared')
    lines += [f'listed: {text}' for text in listed_misses]
    lines += [f'miss: {text}' for text in misses]
    with open(args.report, 'w') as file:
        file.write('\n'.join(lines) + '\n')

    summary = (f'{compared} arcs within {worst * 1000:.2f} ps of full timing at {args.load:g} pF; '
               f'{len(listed_misses)} listed gaps; {len(misses)} misses')
    if compared == 0:
        print(f'CHECK liberty_{args.corner}: FAIL no arc compared')
        return 1
    print(f'CHECK liberty_{args.corner}: {"FAIL" if misses else "PASS"} {summary}')
    for text in misses[:20]:
        print(f'  {text}')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
