#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


def groups(text):
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}', text):
        if match.group(0) == '}':
            kind, name, start = stack.pop()
            yield kind, name, start, match.start(), len(stack)
        else:
            stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))


def attributes(body):
    found = {}
    for name, value in re.findall(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', body, re.M):
        found[name] = value
    return found


def numbers(text):
    return [float(word) for word in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def read_model(path):
    text = open(path).read()
    templates = {}
    arcs = {}
    capacitance = {}
    open_groups = []
    for kind, name, start, end, _ in groups(text):
        body = text[start:end]
        if kind == 'lu_table_template':
            indices = dict(re.findall(r'(index_\d)\s*\("([^"]*)"\)', body))
            templates[name] = [numbers(indices.get('index_1', '')), numbers(indices.get('index_2', ''))]
        elif kind == 'pin':
            own = re.sub(r'\w+\s*\([^()]*\)\s*\{.*\}', '', body, flags=re.S)
            words = attributes(own)
            if 'capacitance' in words:
                capacitance[name] = float(words['capacitance'])
            # a second group of the same kind is told apart by its count
            for arc, table in open_groups:
                key = (name,) + arc
                while key in arcs:
                    key = key[:4] + (key[4] + '+',)
                arcs[key] = table
            open_groups = []
        elif kind == 'timing':
            words = attributes(re.sub(r'\w+\s*\([^()]*\)\s*\{[^{}]*\}', '', body))
            # the early arcs are the groups with an sdf_cond
            key = (words.get('related_pin', ''), words.get('timing_type', 'combinational'),
                   'early' if 'sdf_cond' in words else 'late')
            for table, template, inner in re.findall(r'(\w+)\s*\(([^()]*)\)\s*\{([^{}]*)\}', body):
                indices = list(templates.get(template.strip(), [[], []]))
                for number, index in re.findall(r'index_(\d)\s*\("([^"]*)"\)', inner):
                    indices[int(number) - 1] = numbers(index)
                values = numbers(re.search(r'values\s*\((.*?)\)', inner, re.S).group(1))
                open_groups.append((key + (table,), (indices[0], indices[1], values)))
    return arcs, capacitance


def lookup(table, first, second):
    index_1, index_2, values = table

    def weights(index, value):
        if len(index) < 2:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

    columns = max(len(index_2), 1)
    low, high, share = weights(index_1, first)
    left, right, part = weights(index_2, second)
    cell = lambda row, column: values[row * columns + column]
    near = cell(low, left) + (cell(low, right) - cell(low, left)) * part
    far = cell(high, left) + (cell(high, right) - cell(high, left)) * part
    return near + (far - near) * share


def compare(old_path, new_path, skip):
    old, old_caps = read_model(old_path)
    new, new_caps = read_model(new_path)
    kept = lambda key: not re.match(skip, key[0]) if skip else True
    only_old = [key for key in old if key not in new and kept(key)]
    only_new = [key for key in new if key not in old and kept(key)]
    worst = (0.0, None)
    moved = 0
    compared = 0
    for key in old:
        if key not in new or not kept(key):
            continue
        compared += 1
        a, b = old[key], new[key]
        if a[0] != b[0] or a[1] != b[1] or len(a[2]) != len(b[2]):
            moved += 1
            continue
        difference = max(abs(x - y) for x, y in zip(a[2], b[2]))
        if difference > worst[0]:
            worst = (difference, key)
    capacitance = max((abs(old_caps[pin] - new_caps[pin]) for pin in old_caps if pin in new_caps), default=0.0)
    print(f'{old_path} against {new_path}')
    print(f'  arcs compared {compared}, with other indices {moved}, only in the first {len(only_old)}, only in the second {len(only_new)}')
    print(f'  largest table difference {worst[0]:.3f} ps at {worst[1]}')
    print(f'  largest pin capacitance difference {capacitance:.4f} fF')
    for key in only_old[:10]:
        print('  only in the first:', key)
    for key in only_new[:10]:
        print('  only in the second:', key)
    return compared, moved, only_old, only_new, worst[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('models', nargs='+')
    parser.add_argument('--compare', action='store_true', help='two models: compare their common arcs')
    parser.add_argument('--skip', default='', help='pins left out of the comparison (regular expression)')
    parser.add_argument('--pins', default='scan_', help='pins whose arcs are listed (regular expression)')
    parser.add_argument('--slew', type=float, default=20.0)
    parser.add_argument('--load', type=float, default=5.0)
    options = parser.parse_args()
    if options.compare:
        compare(*options.models, options.skip)
        return
    for path in options.models:
        arcs, _ = read_model(path)
        for key in sorted(arcs):
            if not re.match(options.pins, key[0]):
                continue
            pin, related, kind, side, table = key
            if table.endswith('transition'):
                continue
            second = options.load if 'cell_' in table else options.slew
            value = lookup(arcs[key], options.slew, second)
            print(f'{path}\t{pin}\t{related}\t{kind}\t{side}\t{table}\t{value:.1f}')


if __name__ == '__main__':
    sys.exit(main())
