#!/usr/bin/env python3
"""Late and early timing views of a partition, from write_timing_model's view and port figures."""

import argparse
import re
import sys

PIN = re.compile(r'(?ms)^    pin\("([^"]+)"\) \{\n.*?^    \}\n')
ARC = re.compile(r'(cell_(rise|fall))\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);')
CHECK = re.compile(r'(?ms)^      timing\(\) \{\n.*?^      \}\n')
SCALAR = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}')
TEMPLATE = 'view_check_transition'


def fail(message):
    print(f'view_bounds: FAIL {message}')
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(',')]


def read_figures(path):
    checks, arcs = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.replace('{', '').replace('}', '').split()
        if fields and fields[0] == 'input' and len(fields) in (4, 11):
            if len(fields) == 4 or 'NA' in fields:
                continue
            values = [float(value) for value in fields[3:]]
            points = checks.setdefault(fields[1], {'setup': {'rise': [], 'fall': []},
                                                   'hold': {'rise': [], 'fall': []}})
            for index, (check, edge) in enumerate([('setup', 'rise'), ('setup', 'fall'),
                                                   ('hold', 'rise'), ('hold', 'fall')]):
                points[check][edge].append((values[2 * index], values[2 * index + 1]))
        elif fields and fields[0] == 'output' and len(fields) == 6:
            if 'NA' in fields:
                continue
            early_rise, early_fall, late_rise, late_fall = (float(value) for value in fields[2:])
            arcs[fields[1]] = {'early': {'rise': early_rise, 'fall': early_fall},
                               'late': {'rise': late_rise, 'fall': late_fall}}
        else:
            fail(f'{path}:{number}: unreadable line: {line}')
    return checks, arcs


def at_load(index, values, load):
    i = 0
    while i < len(index) - 2 and index[i + 1] < load:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])


def check_table(points):
    # equal transitions keep the larger check
    by_slew = {}
    for slew, value in points:
        key = round(slew, 3)
        by_slew[key] = max(value, by_slew.get(key, value))
    slews = sorted(by_slew)
    if len(slews) < 2:
        return None
    return slews, [by_slew[slew] for slew in slews]


def bound_input(body, points, counts):
    def timing(group):
        text = group.group(0)
        kind = re.search(r'timing_type : (setup|hold)_rising;', text)
        if not kind:
            return text

        def table(scalar):
            edge = scalar.group(1)
            made = check_table(points[kind.group(1)][edge])
            if made is None:
                fail(f'fewer than two transitions for a {kind.group(1)} check')
            slews, values = made
            counts['checks'] += 1
            return (f'{edge}_constraint({TEMPLATE}) {{\n'
                    f'          index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");\n'
                    f'          values("{", ".join(f"{value:.5f}" for value in values)}");\n'
                    f'        }}')
        return SCALAR.sub(table, text)
    return CHECK.sub(timing, body)


def bound_output(body, arrival, load, counts):
    def arc(match):
        name, edge, template, index, values = match.groups()
        index_values, table = numbers(index), numbers(values)
        shift = arrival[edge] - at_load(index_values, table, load)
        counts['arcs'] += 1
        shifted = ', '.join(f'{value + shift:.5f}' for value in table)
        return f'{name}({template}) {{\n          index_1("{index}");\n          values("{shifted}");'
    return ARC.sub(arc, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True)
    parser.add_argument('--figures', required=True)
    parser.add_argument('--load', type=float, required=True, help='output load of the figures, fF')
    parser.add_argument('--late', required=True)
    parser.add_argument('--early', required=True)
    args = parser.parse_args()

    try:
        model = open(args.model).read()
    except OSError as error:
        fail(f'cannot read {args.model}: {error}')
    checks, arcs = read_figures(args.figures)

    header = re.search(r'(?m)^  lu_table_template\(', model)
    if not header:
        fail(f'{args.model} has no table template')
    template = (f'  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n'
                f'    index_1("1.00000, 2.00000");\n  }}\n')
    model = model[:header.start()] + template + model[header.start():]

    for kind in ('late', 'early'):
        counts = {'checks': 0, 'arcs': 0, 'inputs': 0, 'outputs': 0}
        missing = []

        def pin(match):
            name, body = match.group(1), match.group(0)
            if 'direction : input' in body and 'constraint(scalar)' in body:
                if name not in checks:
                    missing.append(name)
                    return body
                counts['inputs'] += 1
                return bound_input(body, checks[name], counts)
            if 'direction : output' in body and 'cell_rise' in body:
                if name not in arcs:
                    missing.append(name)
                    return body
                counts['outputs'] += 1
                return bound_output(body, arcs[name][kind], args.load, counts)
            return body
        text = PIN.sub(pin, model)
        if missing:
            fail(f'no figures for {len(missing)} timed pins of {args.model}, '
                 f'{", ".join(missing[:5])}')
        path = args.late if kind == 'late' else args.early
        with open(path, 'w') as stream:
            stream.write(text)
        print(f'view_bounds: {path}: {counts["inputs"]} inputs ({counts["checks"]} checks), '
              f'{counts["outputs"]} outputs ({counts["arcs"]} arcs)')


if __name__ == '__main__':
    main()
