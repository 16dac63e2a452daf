#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_window.py
# Router violations inside a window, by type and layer
# ----------------------------------------------------------------------------
"""Count the violations of a detailed router report whose centre lies inside
a window, by type and layer, and those outside it."""

import argparse
import collections
import re
import sys

BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - '
                 r'\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('box', nargs=4, type=float, metavar='X0 Y0 X1 Y1')
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box

    with open(args.report) as handle:
        text = handle.read()
    entries = text.split('violation type:')[1:]
    if not entries and text.strip():
        sys.exit(f'{args.report}: no violation entry could be read')

    inside = collections.Counter()
    outside = 0
    for number, entry in enumerate(entries, 1):
        kind = entry.split('\n')[0].strip()
        match = BOX.search(entry)
        if not kind or not match:
            sys.exit(f'{args.report}: entry {number} not understood')
        xa, ya, xb, yb = map(float, match.group(1, 2, 3, 4))
        centre_x, centre_y = (xa + xb) / 2, (ya + yb) / 2
        if x0 <= centre_x <= x1 and y0 <= centre_y <= y1:
            inside[(kind, match.group(5))] += 1
        else:
            outside += 1

    print(f'{sum(inside.values())} violations inside, {outside} outside')
    for (kind, layer), count in inside.most_common():
        print(f'  {kind:28s} {layer:4s} {count:6d}')


if __name__ == '__main__':
    main()
