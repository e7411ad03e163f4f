#!/usr/bin/env python3
# ============================================================================
# reset_coupling.py  Coupling share of the nets ahead of set and reset pins
# ============================================================================
#
# Joins the list of reset_nets.tcl with an extraction (SPEF) and prints, for
# each net, its total and coupling capacitance and their ratio, the largest
# single neighbour's share, driver and length, worst share first. The ratio
# bounds the step that neighbours switching together can put on a net whose
# driver does not hold it; the driver's holding current, timing windows and
# the neighbours' slews are left out. This is a report, not a noise check.

import argparse
import re
import sys


def read_spef(path, wanted):
    names = {}
    nets = {}
    current = None
    in_caps = False
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                entry = re.match(r'^(\*\d+) (\S+)', line)
                if entry:
                    names[entry.group(1)] = entry.group(2).replace('\\', '')
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if name in wanted else None
                if current:
                    nets[current] = {'total': float(fields[2]), 'coupling': 0.0, 'neighbours': {}}
                in_caps = False
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                in_caps = True
            elif line.startswith('*RES'):
                in_caps = False
            elif line.startswith('*END'):
                current = None
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(':')[0]
                    value = float(fields[3])
                    nets[current]['coupling'] += value
                    neighbours = nets[current]['neighbours']
                    neighbours[other] = neighbours.get(other, 0.0) + value
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('nets')
    parser.add_argument('spef')
    parser.add_argument('--top', type=int, default=20)
    args = parser.parse_args()

    rows = {}
    with open(args.nets) as listing:
        header = listing.readline().split()
        if header[:2] != ['net', 'driver']:
            sys.exit(f'reset coupling: {args.nets} has no header line')
        for line in listing:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f'reset coupling: unparsed line in {args.nets}: {line.strip()}')
            rows[fields[0]] = fields
    if not rows:
        sys.exit(f'reset coupling: no nets in {args.nets}')

    nets = read_spef(args.spef, set(rows))
    missing = sorted(set(rows) - set(nets))
    if missing:
        sys.exit(f'reset coupling: {len(missing)} nets not in {args.spef}, first {missing[0]}')

    table = []
    for name, figures in nets.items():
        total = figures['total']
        largest = max(figures['neighbours'].values(), default=0.0)
        table.append((figures['coupling'] / total, largest / total, name, total, figures['coupling'], rows[name]))
    table.sort(reverse=True)

    print(f'reset coupling: {len(table)} nets ahead of set or reset pins, extraction {args.spef}')
    print(f"{'net':48s} {'driver cell':14s} {'loads':>5s} {'length um':>9s} {'total pF':>8s} "
          f"{'coupling':>8s} {'share':>5s} {'one':>5s}")
    for share, one, name, total, coupling, row in table[:args.top]:
        master = row[2].replace('sky130_fd_sc_hd__', '')
        print(f'{name:48s} {master:14s} {int(row[3]):5d} {float(row[5]):9.1f} {total:8.4f} '
              f'{coupling:8.4f} {share:5.2f} {one:5.2f}')


if __name__ == '__main__':
    main()
