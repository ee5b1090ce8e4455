#!/usr/bin/env python3
import re
import sys


def pending_items(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                items.append(line.split()[0])
    return items


def listed(items, level, check):
    return any(item == f'{level}:{check}' or item.startswith(f'{level}:{check}:') for item in items)


# A slack figure of the flow's summary is excused only by a row of its own check, mode and corner: the sign-off
# command's row, such as rach_part:slack:setup/func/SS, or the project's own row for the flow's figure alone, such
# as route-rach_part-setup-SS. The flow times the functional mode.
def slack_row(items, level, kind, corner):
    for row in (f'{level}:slack:{kind}/func/{corner}', f'route-{level}-{kind}-{corner}'):
        if row in items:
            return row
    return None


def main(argv):
    if len(argv) not in (3, 4):
        print('usage: check_route.py LEVEL SUMMARY [PENDING]')
        return 2
    level, summary = argv[1], argv[2]
    pending = argv[3] if len(argv) == 4 else 'signoff/pending'
    fields = {}
    patterns = {
        'setup': r'^setup_worst_(\S+)\s+(-?[0-9.]+)\s*$',
        'hold': r'^hold_worst_(\S+)\s+(-?[0-9.]+)\s*$',
        'drc': r'^router_drc_markers()\s+([0-9]+)\s*$',
    }
    corners = {}
    try:
        text = open(summary).read()
    except OSError as error:
        print(f'FAIL  {level} summary: {error}')
        return 1
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if match is None:
            print(f'FAIL  {level} {name}: no such line in {summary}')
            return 1
        corners[name] = match.group(1)
        fields[name] = float(match.group(2))
    items = pending_items(pending)

    failed = False
    for name, unit in (('setup', 'ps'), ('hold', 'ps'), ('drc', 'violations')):
        value = fields[name]
        bad = value > 0 if name == 'drc' else value < 0
        shown = f'{value:g} {unit}'
        if name == 'drc':
            row = f'{level}:drc'
            excused = listed(items, level, 'drc')
        else:
            row = slack_row(items, level, name, corners[name])
            excused = row is not None
        if not bad:
            print(f'PASS  {level} {name} {shown}')
        elif excused:
            print(f'LISTED {level} {name} {shown} (signoff/pending has {row})')
        else:
            print(f'FAIL  {level} {name} {shown}, not listed in signoff/pending')
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
