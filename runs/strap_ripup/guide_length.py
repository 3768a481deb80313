#!/usr/bin/env python3
"""Rough length of the global-route guides of the nets in a stage's reroute list

usage: guide_length.py GUIDE_FILE ECO_REROUTE_TXT

Adds, over each listed net's guide boxes above M1, the box's longer side less
one gcell, so overlapping boxes count twice and the figure is rough. Prints
the total and the ten longest nets. Stops on an unparsed guide line, and on a
listed net that has no guide.
"""

import sys

GCELL = 570  # database units, the lane's gcell


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.splitlines()[2])
    guide_path, list_path = sys.argv[1:]
    with open(list_path) as handle:
        listed = {line.split('\t')[0] for line in handle if line.strip()}
    lengths = {}
    name = None
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if fields in (['('], [')']):
                continue
            if len(fields) == 1:
                name = fields[0]
                continue
            if len(fields) != 5:
                raise SystemExit(f'guide_length: unparsed line: {line.strip()}')
            if name in listed and fields[4] != 'M1':
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                lengths[name] = lengths.get(name, 0) + (max(x1 - x0, y1 - y0) - GCELL) / 1000
    missing = listed - set(lengths)
    if missing:
        raise SystemExit(f'guide_length: {len(missing)} listed nets have no guide, such as {sorted(missing)[0]}')
    print(f'guide_length: {len(lengths)} nets, {sum(lengths.values()):.0f} um of guides')
    for net, length in sorted(lengths.items(), key=lambda item: -item[1])[:10]:
        print(f'{length:8.1f} um  {net}')


if __name__ == '__main__':
    main()
