#!/usr/bin/env python3
# ==========================================================================
# power_sources.py  Supply feed points of a sign-off configuration
# ==========================================================================
"""Compares the [power] sources of a sign-off configuration with the feed
points that the power grid stage wrote, or writes them into it."""

import argparse
import re
import sys
import tomllib


def read_generated(path):
    points = {}
    for line in open(path):
        match = re.match(r'\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$', line)
        if match:
            points[match.group(1)] = tomllib.loads('p = ' + match.group(2))['p']
    if not points:
        sys.exit(f'power_sources: no sources in {path}')
    return points


def format_block(net, points):
    lines = [f'sources.{net} = [']
    for start in range(0, len(points), 5):
        row = ', '.join(f'["{layer}", {x:8.3f}, {y:8.3f}]' for layer, x, y in points[start:start + 5])
        lines.append(f'    {row},')
    lines.append(']')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('config')
    parser.add_argument('generated')
    parser.add_argument('--write', action='store_true')
    args = parser.parse_args()

    generated = read_generated(args.generated)
    text = open(args.config).read()

    # Write
    if args.write:
        for net, points in generated.items():
            block = format_block(net, points)
            pattern = re.compile(r'^sources\.%s = \[.*?^\]' % net, re.S | re.M)
            if pattern.search(text):
                text = pattern.sub(lambda _: block, text, count=1)
            else:
                text = re.sub(r'^(\[power\]\n(?:[^\[\n].*\n)*)', lambda m: m.group(1) + block + '\n', text, count=1, flags=re.M)
        open(args.config, 'w').write(text)

    # Compare
    committed = tomllib.loads(open(args.config).read()).get('power', {}).get('sources', {})
    failed = False
    for net, points in generated.items():
        have = committed.get(net)
        if have is None:
            print(f'power_sources: FAIL {args.config} has no sources.{net}')
            failed = True
            continue
        same = len(have) == len(points) and all(
            a[0] == b[0] and abs(a[1] - b[1]) < 5e-4 and abs(a[2] - b[2]) < 5e-4 for a, b in zip(have, points))
        if not same:
            print(f'power_sources: FAIL sources.{net} of {args.config} differ from {args.generated} '
                  f'({len(have)} against {len(points)} points); rewrite them with --write')
            failed = True
        else:
            print(f'power_sources: sources.{net} of {args.config} match ({len(points)} points)')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
