#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def group_of(endpoint, end_kind, start_kind):
    # registers by their top-level module, the rest by the kinds of both ends
    if end_kind == 'register':
        return f'{endpoint.split(".")[0]} registers from {start_kind}'
    return f'{end_kind} pins from {start_kind}'


def read_ends(path):
    ends = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f'{path}:{number}: cannot read {line!r}')
        scene, endpoint, end_kind, slack, _, _, start_kind = fields
        ends[(scene, endpoint)] = (float(slack), end_kind, start_kind)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--buffers', required=True, help='hold_buffers.txt of the trace')
    parser.add_argument('--ends', nargs='+', required=True, metavar='NAME=FILE', help='ends table of each session')
    args = parser.parse_args()

    buffers = defaultdict(set)
    for line in Path(args.buffers).read_text().splitlines():
        name, _, _, endpoint = line.split()
        buffers[endpoint].add(name)
    if not buffers:
        sys.exit(f'{args.buffers}: no hold buffers')
    sessions = [item.split('=', 1) for item in args.ends]
    tables = {name: read_ends(path) for name, path in sessions}
    # scenes that every session timed
    scenes = sorted(set.intersection(*({scene for scene, _ in table} for table in tables.values())))
    if not scenes:
        sys.exit('the sessions share no scene')

    for scene in scenes:
        groups = defaultdict(list)
        for endpoint in buffers:
            timed = [table[(scene, endpoint)] for table in tables.values() if (scene, endpoint) in table]
            if len(timed) != len(tables):
                sys.exit(f'{endpoint} is not timed in every session of scene {scene}')
            groups[group_of(endpoint, timed[0][1], timed[0][2])].append(endpoint)
        print(f'{scene}: worst and median hold slack (ns) of the padded ends')
        print(f'{"group":44} {"ends":>5} {"buffers":>7}  ' + '  '.join(f'{name:>15}' for name, _ in sessions))
        for group, endpoints in sorted(groups.items(), key=lambda item: -len(item[1])):
            count = len(set().union(*(buffers[endpoint] for endpoint in endpoints)))
            figures = []
            for name, _ in sessions:
                slacks = [tables[name][(scene, endpoint)][0] for endpoint in endpoints]
                figures.append(f'{min(slacks):+.3f}/{statistics.median(slacks):+.3f}')
            print(f'{group:44} {len(endpoints):5d} {count:7d}  ' + '  '.join(f'{figure:>15}' for figure in figures))
        print()


if __name__ == '__main__':
    main()
