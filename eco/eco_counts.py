#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path


class CountError(Exception):
    pass


def read_components(path, text=None):
    if text is None:
        text = Path(path).read_text()
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, flags=re.M)
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, flags=re.M | re.S)
    if not units or not section:
        raise CountError(f'{path}: no UNITS or COMPONENTS section')
    scale = int(units.group(1))
    components = {}
    for statement in section.group(2).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)', statement, flags=re.S)
        if not match:
            raise CountError(f'{path}: cannot read component {statement[:80]!r}')
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        if not place:
            raise CountError(f'{path}: {name} is not placed')
        components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4),
                            place.group(1))
    if len(components) != int(section.group(1)):
        raise CountError(f'{path}: {len(components)} components read, {section.group(1)} declared')
    return components


def read_frame(path, text):
    # outline, rows and pins, with their spacing evened out
    die = re.search(r'^\s*DIEAREA\s+([^;]*);', text, flags=re.M)
    pins = re.search(r'^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS', text, flags=re.M | re.S)
    if not die or not pins:
        raise CountError(f'{path}: no DIEAREA or PINS section')
    rows = sorted(' '.join(row.split()) for row in re.findall(r'^\s*ROW\s[^;]*;', text, flags=re.M))
    return {'outline': ' '.join(die.group(1).split()), 'rows': rows, 'pins': ' '.join(pins.group(1).split())}


def read_rules(kit):
    banned = {}
    for line in (Path(kit) / 'banned.txt').read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise CountError(f'banned list: cannot read {line!r}')
        banned[fields[0]] = fields[1]
    rules = {}
    for line in (Path(kit) / 'standins.tcl').read_text().splitlines():
        match = re.match(r'dict set standins (\S+) \{(\S+) (\S+)(.*)\}$', line)
        if match:
            rules[match.group(1)] = (match.group(2), match.group(3), match.group(4).split())
        elif line.strip() and not line.startswith('set standins'):
            raise CountError(f'stand-in rules: cannot read {line!r}')
    if not banned or set(banned) != set(rules):
        raise CountError('the banned list and the stand-in rules name other cells')
    return banned, rules


def expected_standins(name, rule):
    # the instances, by name, that stand in for one banned instance, with their cells
    kind, cell, rest = rule
    if kind == 'swap':
        return {name: cell}
    if kind == 'chain':
        stages = int(rest[0])
        return {name if stage == 0 else f'{name}_standin_{stage}': cell for stage in range(stages)}
    if kind == 'pair':
        return {name: cell, f'{name}_standin_1': rest[0]}
    raise CountError(f'unknown stand-in kind {kind}')


def main():
    parser = argparse.ArgumentParser(description='Count banned and changed instances of an ECO against its frozen layout.')
    parser.add_argument('--level', required=True)
    parser.add_argument('--frozen', required=True, help='DEF of the frozen layout')
    parser.add_argument('--eco', required=True, help='DEF after the ECO')
    parser.add_argument('--kit', required=True, help='folder of the derived kit update')
    parser.add_argument('--ignore', nargs='*', default=[], help='cells left out of all counts, such as fillers')
    parser.add_argument('--limit-pct', type=float, required=True, help='largest share of other changes')
    parser.add_argument('--reach-um', type=float, required=True, help='farthest that a stand-in may lie from its place')
    parser.add_argument('--cell-prefix', default='sg13g2_', help='name prefix of the standard cells')
    parser.add_argument('--require-blocks', action='store_true', help='the level holds macros or partitions')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        banned, rules = read_rules(arguments.kit)
        frozen_text = Path(arguments.frozen).read_text()
        eco_text = Path(arguments.eco).read_text()
        frozen = read_components(arguments.frozen, frozen_text)
        eco = read_components(arguments.eco, eco_text)
        frozen_frame = read_frame(arguments.frozen, frozen_text)
        eco_frame = read_frame(arguments.eco, eco_text)
    except (CountError, OSError) as error:
        print(f'{arguments.level}: {error}', file=sys.stderr)
        return 1

    def counted(components):
        return {name: value for name, value in components.items()
                if not any(fnmatch.fnmatchcase(value[0], pattern) for pattern in arguments.ignore)}

    # Outline, rows, pins and every block that is not a standard cell (macros
    # and partitions) must stay as they were.
    frame_changes = [part for part in ('outline', 'rows', 'pins') if frozen_frame[part] != eco_frame[part]]
    blocks = sorted(name for name, value in frozen.items() if not value[0].startswith(arguments.cell_prefix))
    moved_blocks = [name for name in blocks if eco.get(name) != frozen[name]]

    frozen = counted(frozen)
    eco = counted(eco)
    if not frozen or not eco:
        print(f'{arguments.level}: no instances to count', file=sys.stderr)
        return 1

    banned_before = Counter(value[0] for value in frozen.values() if value[0] in banned)
    banned_after = Counter(value[0] for value in eco.values() if value[0] in banned)

    # Stand-ins at the place of each banned instance. One that lies farther
    # off counts as an ordinary change.
    replaced = Counter()
    standin_names = set()
    displaced = 0
    farthest = 0.0
    for name, (master, x, y, *_) in frozen.items():
        if master not in banned:
            continue
        expected = expected_standins(name, rules[master])
        if not all(eco.get(part, (None,))[0] == cell for part, cell in expected.items()):
            continue
        reach = max(abs(eco[part][1] - x) + abs(eco[part][2] - y) for part in expected)
        farthest = max(farthest, reach)
        if reach > arguments.reach_um:
            displaced += 1
            continue
        replaced[master] += 1
        standin_names.update(expected)

    # every other instance that was added, removed or resized
    added = sorted(name for name in eco if name not in frozen and name not in standin_names)
    removed = sorted(name for name in frozen if name not in eco)
    resized = sorted(name for name in frozen if name in eco and name not in standin_names
                     and frozen[name][0] != eco[name][0])
    moved = sum(1 for name in frozen if name in eco and name not in standin_names
                and frozen[name][1:3] != eco[name][1:3])
    changes = len(added) + len(removed) + len(resized)
    share = 100.0 * changes / len(frozen)
    added_kinds = Counter(eco[name][0] for name in added)

    lines = [
        f'level {arguments.level}',
        f'instances_frozen {len(frozen)}',
        f'instances_eco {len(eco)}',
        f'banned_before {sum(banned_before.values())}',
        *(f'banned_before_{master} {banned_before[master]}' for master in sorted(banned_before)),
        f'banned_after {sum(banned_after.values())}',
        *(f'banned_after_{master} {banned_after[master]}' for master in sorted(banned_after)),
        f'replaced {sum(replaced.values())}',
        *(f'replaced_{master} {replaced[master]}' for master in sorted(replaced)),
        f'standin_instances {len(standin_names)}',
        f'standins_beyond_reach {displaced}',
        f'standin_farthest_um {farthest:.2f}',
        f'added {len(added)}',
        *(f'added_{master} {added_kinds[master]}' for master in sorted(added_kinds)),
        f'removed {len(removed)}',
        f'resized {len(resized)}',
        f'moved {moved}',
        f'changed {changes}',
        f'changed_pct {share:.2f}',
        f'changed_limit_pct {arguments.limit_pct:.2f}',
        f'outline_rows_pins_changed {len(frame_changes)}',
        f'blocks {len(blocks)}',
        f'blocks_changed {len(moved_blocks)}',
    ]
    failures = []
    if frame_changes:
        failures.append(f'{" and ".join(frame_changes)} differ from the frozen layout')
    if moved_blocks:
        failures.append(f'{len(moved_blocks)} macros or partitions changed, such as {moved_blocks[0]}')
    if not blocks and arguments.require_blocks:
        failures.append('the frozen layout has no macro or partition')
    if sum(banned_after.values()):
        failures.append(f'{sum(banned_after.values())} banned instances remain')
    if share > arguments.limit_pct:
        failures.append(f'{share:.2f}% of instances changed, over {arguments.limit_pct:.2f}%')
    lines.append(f'result {"FAIL" if failures else "PASS"}')
    Path(arguments.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    with open(Path(arguments.out).with_suffix('.names'), 'w') as handle:
        for kind, names in (('added', added), ('removed', removed), ('resized', resized)):
            for name in names:
                handle.write(f'{kind} {name}\n')
    for failure in failures:
        print(f'{arguments.level}: {failure}', file=sys.stderr)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
