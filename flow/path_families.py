"""The worst setup path of each family of paths, from several runs of flow/worst_paths.tcl side by side.

usage: python3 flow/path_families.py LABEL=FOLDER... [--below SLACK] --out FILE

A family gathers the region pairs of flow/worst_paths.py by where the paths start and end: the
rate loop, the cost evaluator, the packer, the line buffer's read chain, the rate buffer's
pointers, the bounded crossings between the clocks, and the ports. For each family and run the
table gives the worst slack with its path, its stages, data delay, wire delay and largest net load, and the number of
paths below SLACK when it is given. Writes reStructuredText. A family with no path in a run, or a
path of the other regions, is named as such rather than left out.
"""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import parse_report, region  # noqa: E402

PORTS = {'link_ready port', 'video ports', 'status ports', 'link ports'}
FAMILIES = [
    ('rate loop', lambda clock, start, end: clock != 'crossings' and end == 'rate loop'),
    ('cost evaluator', lambda clock, start, end: clock != 'crossings' and end == 'rate evaluator'),
    ('packer', lambda clock, start, end: clock != 'crossings' and end.startswith('packer')),
    ('line-buffer read chain', lambda clock, start, end: start == 'line buffer SRAM' and end == 'line buffer read chain'),
    ('rate-buffer pointers', lambda clock, start, end: clock == 'clk' and start == end == 'rate buffer pointers'),
    ('crossings', lambda clock, start, end: clock == 'crossings'),
    ('ports', lambda clock, start, end: clock != 'crossings' and (start in PORTS or end in PORTS)),
]


def family(clock, start, end):
    for name, test in FAMILIES:
        if test(clock, start, end):
            return name
    return None


def read_run(folder):
    rows = list(csv.DictReader(open(os.path.join(folder, 'places.tsv')), delimiter='\t'))
    if not rows:
        raise SystemExit(f'path families: {folder}/places.tsv holds no path')
    reports = {clock: parse_report(os.path.join(folder, f'paths_{clock}.rpt')) for clock in {row['clock'] for row in rows}}
    members = {}
    for row in rows:
        name = family(row['clock'], region(row['start']), region(row['end']))
        if name is None:
            continue
        figures = reports[row['clock']].get(row['end'])
        if figures is None:
            raise SystemExit(f"path families: the report of {row['clock']} in {folder} lacks the path to {row['end']}")
        members.setdefault(name, []).append((float(row['slack']), row, figures))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='LABEL=FOLDER')
    parser.add_argument('--below', type=float)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    runs = []
    for entry in args.runs:
        label, _, folder = entry.partition('=')
        if not folder:
            raise SystemExit(f'path families: {entry} is not LABEL=FOLDER')
        runs.append((label, read_run(folder)))

    heads = ['Family', 'Run', 'Worst (ns)'] + (['Paths below %+.2f ns' % args.below] if args.below is not None else []) + \
        ['Worst path', 'Stages', 'Data delay (ns)', 'Wire delay (ns)', 'Largest load (fF)']
    lines = ['.. list-table::', '   :header-rows: 1', '', '   * - ' + '\n     - '.join(heads)]
    for name, _ in FAMILIES:
        for label, members in runs:
            paths = sorted(members.get(name, []), key=lambda member: member[0])
            if not paths:
                cells = [name, label, 'no path among those read'] + (['0'] if args.below is not None else []) + ['', '', '', '', '']
            else:
                slack, row, figures = paths[0]
                cells = [name, label, f'{slack:+.3f}']
                if args.below is not None:
                    cells.append(str(sum(1 for member in paths if member[0] < args.below)))
                cells += [f"``{row['start']}`` to ``{row['end']}``", str(figures['stages']), f"{figures['data']:.2f}",
                          f"{figures['wire']:.2f}", f"{figures['max_cap'][0]:.0f}"]
            lines.append('   * - ' + '\n     - '.join(cells))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'path families: wrote {args.out}')


if __name__ == '__main__':
    main()
