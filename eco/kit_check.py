#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path


def read_cells(path):
    cells = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f'{path}:{number}: cannot read {line!r}')
        cells[fields[0]].add(fields[1])
    if not cells:
        raise ValueError(f'{path}: no cells')
    return cells


def main():
    parser = argparse.ArgumentParser(description='Check that each derived library lost exactly the banned cells.')
    parser.add_argument('--banned', required=True, help='banned list of the kit update')
    parser.add_argument('--kit-cells', required=True, help='cells of the kit libraries, as the timer read them')
    parser.add_argument('--copy-cells', required=True, help='cells of the derived libraries, as the timer read them')
    arguments = parser.parse_args()

    try:
        banned = {line.split()[0] for line in Path(arguments.banned).read_text().splitlines() if line.strip()}
        kit = read_cells(arguments.kit_cells)
        copies = read_cells(arguments.copy_cells)
    except (OSError, ValueError, IndexError) as error:
        print(f'KIT CHECK FAIL: {error}')
        return 1
    if not banned:
        print('KIT CHECK FAIL: the banned list is empty')
        return 1

    failures = []
    if set(kit) != set(copies):
        failures.append(f'libraries differ: kit {sorted(kit)}, copies {sorted(copies)}')
    for library in sorted(set(kit) & set(copies)):
        lost = kit[library] - copies[library]
        gained = copies[library] - kit[library]
        print(f'{library}: {len(copies[library])} of {len(kit[library])} cells, lost {" ".join(sorted(lost))}')
        if lost != banned:
            failures.append(f'{library} lost {sorted(lost)}, not the banned {sorted(banned)}')
        if gained:
            failures.append(f'{library} has cells that the kit lacks: {sorted(gained)}')
    for failure in failures:
        print(f'KIT CHECK FAIL: {failure}')
    if failures:
        return 1
    print(f'KIT CHECK PASS: {len(copies)} libraries, each without exactly the {len(banned)} banned cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
