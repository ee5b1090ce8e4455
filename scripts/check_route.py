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


def main(argv):
    if len(argv) not in (3, 4):
        print('usage: check_route.py LEVEL SUMMARY [PENDING]')
        return 2
    level, summary = argv[1], argv[2]
    pending = argv[3] if len(argv) == 4 else 'signoff/pending'
    fields = {}
    patterns = {
        'setup': r'^setup_worst_\S+\s+(-?[0-9.]+)\s*$',
        'hold': r'^hold_worst_\S+\s+(-?[0-9.]+)\s*$',
        'drc': r'^router_drc_markers\s+([0-9]+)\s*$',
    }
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
        fields[name] = float(match.group(1))
    items = pending_items(pending)

    failed = False
    for name, unit, check in (('setup', 'ps', 'slack'), ('hold', 'ps', 'slack'), ('drc', 'violations', 'drc')):
        value = fields[name]
        bad = value > 0 if name == 'drc' else value < 0
        shown = f'{value:g} {unit}'
        if not bad:
            print(f'PASS  {level} {name} {shown}')
        elif listed(items, level, check):
            print(f'LISTED {level} {name} {shown} (signoff/pending has {level}:{check})')
        else:
            print(f'FAIL  {level} {name} {shown}, not listed in signoff/pending')
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
