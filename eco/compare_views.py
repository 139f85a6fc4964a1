#!/usr/bin/env python3
# Liberty view comparison

import re
import sys

TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')


def read_arcs(path):
    arcs = {}
    pin = related = kind = table = None
    with open(path) as view:
        for line in view:
            match = re.match(r'\s*(?:pin|bus)\s*\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.search(r'related_pin\s*:\s*"?([^";]+)', line)
            if match:
                related = match.group(1)
            match = re.search(r'timing_type\s*:\s*"?([^";]+)', line)
            if match:
                kind = match.group(1)
            match = re.match(r'\s*(\w+)\s*\(\s*\w*\s*\)\s*\{', line)
            if match and match.group(1) in TABLES:
                table = match.group(1)
            match = re.search(r'values\("([^"]+)"', line)
            if match and pin:
                values = [float(value) for value in match.group(1).split(',')]
                arcs.setdefault((pin, related, kind, table), []).extend(values)
    if not arcs:
        sys.exit(f'compare views: no timing tables in {path}')
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: compare_views.py OLD.lib NEW.lib LIMIT_PS')
    old, new, limit = read_arcs(sys.argv[1]), read_arcs(sys.argv[2]), float(sys.argv[3])
    print(f'compare views: {len(old)} and {len(new)} tables in {sys.argv[1]} and {sys.argv[2]}')

    # List tables that appear in one view only, then those that moved by more than the limit
    moved = []
    for key in sorted(set(old) | set(new), key=str):
        if key not in old or key not in new:
            print(f'compare views: only in {"the new" if key in new else "the old"} view: {key}')
            continue
        shift = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if shift > limit:
            moved.append((shift, key))
    for shift, (pin, related, kind, table) in sorted(moved, reverse=True):
        print(f'compare views: {pin} against {related}, {kind} {table}: up to {shift:.1f} ps')
    print(f'compare views: {len(moved)} tables moved by more than {limit:g} ps')


if __name__ == '__main__':
    main()
