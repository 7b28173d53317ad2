"""Groups the worst setup paths that flow/worst_paths.tcl wrote, by start and end region.

usage: python3 flow/worst_paths.py FOLDER [--table FILE] [--below SLACK]

Reads FOLDER/places.tsv and FOLDER/paths_CLOCK.rpt. For each path it takes from the report the
largest net capacitance, the slowest edge, the number of stages, and how much of the data delay
lies in wires (the steps from a driver to the next input pin). Each path gets the region of its
start and of its end, and each pair of regions one row: paths, worst and median slack, and the
worst path's figures. A path whose start or end matches no region, or a report that does not
hold every path of places.tsv, stops the script.
"""
import argparse
import csv
import re
import statistics
import sys

# Regions of the block, first match wins. Patterns are matched against instance names.
REGIONS = [
    ('link_ready port', r'^link_ready$'),
    ('video ports', r'^vid_'),
    ('status ports', r'^status_'),
    ('link ports', r'^link_(data|valid)'),
    ('scan ports', r'^scan_'),
    ('reset ports', r'^(rst_n|link_rst_n)$'),
    ('reset synchronizers', r'^u_(core|link)_reset\.'),
    ('rate buffer SRAM', r'^u_buffer\.g_bank\[\d\]\.u_bank\.u_macro$'),
    ('line buffer SRAM', r'^u_front\.u_line_buffer\.g_macro\[\d\]\.u_macro\.u_macro$'),
    ('packer stage 3', r'^u_packer\.s3_'),
    ('packer pin-face chain', r'^u_packer\.stream_word'),
    ('packer', r'^u_packer\.'),
    ('link reader', r'^u_buffer\.u_reader\.'),
    ('rate buffer pointers', r'^u_buffer\.'),
    ('rate loop', r'^u_rate\.u_loop\.'),
    ('rate evaluator', r'^u_rate\.'),
    ('line buffer read chain', r'^u_front\.u_line_buffer\.read_chain'),
    ('line buffer write chain', r'^u_front\.u_line_buffer\.write_chain'),
    ('line buffer', r'^u_front\.u_line_buffer\.'),
    ('vertical Haar', r'^u_front\.u_haar\.'),
    ('front', r'^u_front\.'),
    ('wavelet', r'^u_wavelet\.'),
    ('coder', r'^u_coder\.'),
    ('spare cells', r'^spare_'),
]


def region(pin):
    inst = pin.rsplit('/', 1)[0] if '/' in pin else pin
    inst = re.sub(r'\$_[A-Z0-9_]+_$', '', inst)
    inst = re.sub(r'\[\d+\]$', '', inst)
    for name, pattern in REGIONS:
        if re.search(pattern, inst):
            return name
    raise SystemExit(f'worst_paths: no region for {pin}')


POINT = re.compile(r'^\s*(\d+)?\s+(-?[\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)')


def parse_report(path):
    """Returns, by endpoint pin, the figures of its path."""
    paths = {}
    text = open(path).read()
    for block in text.split('Startpoint: ')[1:]:
        end = re.search(r'^Endpoint: (\S+)', block, re.M)
        if not end:
            raise SystemExit(f'worst_paths: a path in {path} has no endpoint')
        lines = block.split('data arrival time')[0].splitlines()
        caps, slews, stages, wire = [], [], 0, 0.0
        previous = None
        first = None
        last_pin = None
        for line in lines:
            match = POINT.match(line)
            if not match:
                continue
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            time = float(time)
            if first is None:
                first = time
            if cap is not None:
                caps.append((float(cap) * 1000.0, pin, cell))
                stages += 1
            elif previous is not None:
                wire += float(delay)
            slews.append((float(slew), pin))
            previous = time
            last_pin = pin
        if not slews:
            raise SystemExit(f'worst_paths: no points read for the path to {end.group(1)} in {path}')
        paths[last_pin] = {
            'max_cap': max(caps) if caps else (0.0, '', ''),
            'max_slew': max(slews),
            'stages': stages,
            'wire': wire,
            'data': previous - first,
        }
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--table', help='also write the groups as a reStructuredText list table')
    parser.add_argument('--below', type=float, help='only the paths whose slack is below this, in ns')
    args = parser.parse_args()

    rows = list(csv.DictReader(open(f'{args.folder}/places.tsv'), delimiter='\t'))
    if args.below is not None:
        rows = [row for row in rows if float(row['slack']) < args.below]
    if not rows:
        raise SystemExit('worst_paths: places.tsv holds no path')
    reports = {}
    for clock in sorted({row['clock'] for row in rows}):
        reports[clock] = parse_report(f'{args.folder}/paths_{clock}.rpt')

    groups = {}
    for row in rows:
        figures = reports[row['clock']].get(row['end'])
        if figures is None:
            raise SystemExit(f"worst_paths: the report of {row['clock']} lacks the path to {row['end']}")
        key = (row['clock'], region(row['start']), region(row['end']))
        groups.setdefault(key, []).append((float(row['slack']), row, figures))

    out = []
    for key, members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort(key=lambda m: m[0])
        slack, row, figures = members[0]
        cap, cap_pin, cap_cell = figures['max_cap']
        out.append({
            'clock': key[0], 'start': key[1], 'end': key[2], 'paths': len(members),
            'worst': slack, 'median': statistics.median(m[0] for m in members),
            'path': f"{row['start']} -> {row['end']}",
            'from_to': f"({row['start_xy']}) -> ({row['end_xy']})",
            'stages': figures['stages'],
            'cap': f'{cap:.0f} fF on {cap_pin} ({cap_cell})',
            'slew': f"{figures['max_slew'][0]:.2f} ns at {figures['max_slew'][1]}",
            'wire': f"{figures['wire']:.2f} of {figures['data']:.2f} ns",
        })
    for group in out:
        print(f"{group['clock']:9s} {group['start']} -> {group['end']}: {group['paths']} paths, "
              f"worst {group['worst']:+.3f} ns, median {group['median']:+.3f} ns")
        print(f"    worst path {group['path']} {group['from_to']} um, {group['stages']} stages")
        print(f"    largest load {group['cap']}; slowest edge {group['slew']}; wires {group['wire']}")
    if args.table:
        with open(args.table, 'w') as table:
            table.write('.. list-table::\n   :header-rows: 1\n\n')
            heads = ['Clock', 'From', 'To', 'Paths', 'Worst (ns)', 'Median (ns)', 'Largest load',
                     'Slowest edge', 'Wire delay']
            table.write('   * - ' + '\n     - '.join(heads) + '\n')
            for group in out:
                cells = [group['clock'], group['start'], group['end'], str(group['paths']),
                         f"{group['worst']:+.3f}", f"{group['median']:+.3f}", group['cap'],
                         group['slew'], group['wire']]
                table.write('   * - ' + '\n     - '.join(cells) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
