#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : worst paths from the sign-off command's timing reports
# ============================================================================
#
# python3 scripts/path_excerpt.py SIGNOFF_OUT TITLE MODE/CORNER/KIND ...
#   SIGNOFF_OUT  a sign-off run's folder (build/signoff/NAME)
#   TITLE        the first lines of the excerpt
#   MODE/CORNER/KIND, e.g. func/SS/setup: the worst path of that report
# Writes the excerpt to standard output.

import re
import sys


def slack(path):
    found = re.search(r'(-?[\d.]+)\s+slack', path)
    if not found:
        sys.exit(f'path_excerpt: a path without a slack line:\n{path[:200]}')
    return float(found.group(1))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__ or 'usage: path_excerpt.py SIGNOFF_OUT TITLE MODE/CORNER/KIND ...')
    out, title, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(title)
    for report in reports:
        mode, corner, kind = report.split('/')
        with open(f'{out}/timing/{mode}/{corner}/{kind}.rpt') as stream:
            text = stream.read()
        paths = [p for p in re.split(r'\n(?=Startpoint:)', text) if 'slack' in p]
        if not paths:
            sys.exit(f'path_excerpt: no path in {report}')
        worst = min(paths, key=slack)
        print(f'\n==== {mode} {corner} {kind}: worst slack {1000 * slack(worst):.1f} ps ====\n')
        print(worst.strip())


if __name__ == '__main__':
    main()
