import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'common'))
import gds_dates


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def shown(path, root):
    path = os.path.abspath(path)
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    for name in ('FLOW_HOME', 'PDK_ROOT'):
        prefix = os.environ.get(name)
        if prefix and path.startswith(prefix.rstrip('/') + '/'):
            return '$' + name + path[len(prefix.rstrip('/')):]
    return path


def load_config(path, root):
    with open(os.path.join(root, path), 'rb') as file:
        config = tomllib.load(file)
    includes = config.pop('include', [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for key, value in load_config(include, root).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            elif isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
            else:
                config.setdefault(key, value)
    return config


def read_gds(path):
    try:
        import klayout.db
    except ImportError:
        return None, 'the klayout module is missing'
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f'cannot be read ({error})'
    return layout, None


def empty_cells(path):
    layout, error = read_gds(path)
    if error:
        raise ValueError(f'{path} {error}')
    return {cell.name for cell in layout.each_cell() if cell.is_empty()}


# An empty cell is what the merge leaves where it found no GDS for a partition
# or macro. The kit's SRAM GDS has empty cells of its own, which the set lists.
def check_gds(path, top, instances, kit_empty):
    errors = []
    name = os.path.basename(path)
    with open(path, 'rb') as file:
        data = file.read()
    try:
        dated = [offset for offset in gds_dates.date_fields(data, name)
                 if any(data[offset:offset + gds_dates.DATES])]
    except ValueError as error:
        return [str(error)], ''
    if dated:
        errors.append(f'{name} carries the dates of its writing in {len(dated)} records')

    # partitions and macros by cell name
    layout, error = read_gds(path)
    if error:
        return errors + [f'{name} {error}'], ''
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        errors.append(f'{name} has the top cells {", ".join(tops[:5]) or "none"}, not {top} alone')
    if top not in tops:
        return errors, ''
    counts = {}
    for instance in layout.cell(top).each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    for cell, count in instances.items():
        if counts.get(cell, 0) != count:
            errors.append(f'{name} places {counts.get(cell, 0)} instances of {cell} in {top}, not {count}')
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [cell for cell in empty if cell not in kit_empty]
    if unexpected:
        errors.append(f'cells of {name} hold nothing: {", ".join(unexpected[:5])}')
    placed = ''.join(f', {count} {cell}' for cell, count in instances.items())
    allowed = f' but the {len(empty)} of the kit\'s GDS' if empty else ''
    return errors, f'{name} undated{placed}, no empty cell{allowed}'


# A key such as files.gds, macro.smmu_tu.lib.slow or corner.slow.lib, where
# the part after the name of an array picks its entry by name or role.
def lookup(config, key):
    parts = key.split('.')
    value = config
    if isinstance(config.get(parts[0]), list):
        entries = [entry for entry in config[parts[0]] if parts[1] in (entry.get('name'), entry.get('role'))]
        if len(entries) != 1:
            return None
        value, parts = entries[0], parts[2:]
    for part in parts:
        if not isinstance(value, dict) or part not in value:
            return None
        value = value[part]
    return value if isinstance(value, str) else None


def write(args):
    root = os.path.abspath(args.root)
    errors = []

    rows = []
    for record in args.file:
        path, step, scripts, sources, log, notes = record.split('|')
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f'{shown(path, root)} is missing or empty')
        rows.append([path, step, scripts.split('+'), sources.split('+'), log, [key for key in notes.split('+') if key]])
    names = [os.path.basename(row[0]) for row in rows]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            errors.append(f'{name} is handed over twice')

    # the layouts and views that the hand-off reads against those that sign-off reads
    config = load_config(args.config, root)
    for expect in args.expect:
        key, path = expect.split('|')
        read = lookup(config, key)
        if read is None:
            errors.append(f'{args.config} names no {key}')
        elif os.path.normpath(read) != shown(path, root):
            errors.append(f'{args.config} reads {read} as {key}, the hand-off {shown(path, root)}')

    instances = {}
    for record in args.instances:
        name, counts = record.split('|')
        if name not in names:
            errors.append(f'{name}, whose instances are counted, is not handed over')
        instances[name] = {cell: int(count) for cell, count in (entry.split('=') for entry in counts.split('+'))}
    kit_empty = set()
    for path in args.kit_gds:
        try:
            kit_empty |= empty_cells(path)
        except ValueError as error:
            errors.append(str(error))

    texts = dict(note.split('|', 1) for note in args.note)
    numbers = {}
    for row in rows:
        for key in row[5]:
            if key not in texts:
                errors.append(f'no text for note {key}')
            numbers.setdefault(key, len(numbers) + 1)
    if errors:
        print('\n'.join(f'handoff: {error}' for error in errors))
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    table = [['file', 'sha256', 'step', 'script', 'from', 'log', 'notes']]
    for row in rows:
        path, step, scripts, sources, log, notes = row
        name = os.path.basename(path)
        shutil.copyfile(path, os.path.join(args.out, name))
        table.append([name, digest(os.path.join(args.out, name)), step, ','.join(shown(script, root) for script in scripts),
                      ','.join(shown(source, root) for source in sources), shown(log, root) if log else '-',
                      ','.join(str(numbers[key]) for key in notes) or '-'])

    commit = subprocess.run(['git', '-C', root, 'describe', '--always', '--dirty'],
                            capture_output=True, text=True, check=True).stdout.strip()
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    lines = [f'{args.level} hand-off set of make {args.set}', f'commit {commit}',
             f'sign-off configuration {args.config}', '']
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += ['', 'written from']
    sources = [[shown(path, root), digest(path)] for path in args.source]
    width = max(len(source[0]) for source in sources)
    lines += [f'{path.ljust(width)}  {sha}' for path, sha in sources]
    for name, counts in instances.items():
        lines += ['', f'instances in {name}']
        width = max(len(cell) for cell in counts)
        lines += [f'{cell.ljust(width)}  {count}' for cell, count in counts.items()]
    if kit_empty:
        lines += ['', "empty in the kit's GDS"] + sorted(kit_empty)
    if numbers:
        lines += ['', 'notes']
        lines += [f'{number}. {texts[key]}' for key, number in numbers.items()]

    with open(os.path.join(args.out, 'MANIFEST.part'), 'w') as file:
        file.write('\n'.join(lines) + '\n')
    os.replace(os.path.join(args.out, 'MANIFEST.part'), os.path.join(args.out, 'MANIFEST'))
    return 0


def check(args):
    root = os.path.abspath(args.root)
    errors = []
    with open(os.path.join(args.folder, 'MANIFEST')) as file:
        lines = file.read().splitlines()
    header = [index for index, line in enumerate(lines) if line.split()[:2] == ['file', 'sha256']]
    written = [index for index, line in enumerate(lines) if line == 'written from']
    if len(header) != 1 or len(written) != 1:
        print(f'handoff: {args.folder}/MANIFEST has no table of files and sources')
        return 1

    files = {}
    for line in lines[header[0] + 1:]:
        if not line:
            break
        name, sha = line.split()[:2]
        files[name] = sha
    sources = {}
    for line in lines[written[0] + 1:]:
        if not line:
            break
        path, sha = line.split()
        sources[path] = sha
    if not files or not sources:
        print(f'handoff: {args.folder}/MANIFEST lists no files or no sources')
        return 1
    instances = {}
    kit_empty = set()
    for index, line in enumerate(lines):
        if line.startswith('instances in '):
            counts = instances.setdefault(line.split()[-1], {})
            for entry in lines[index + 1:]:
                if not entry:
                    break
                cell, count = entry.split()
                counts[cell] = int(count)
        elif line == "empty in the kit's GDS":
            for entry in lines[index + 1:]:
                if not entry:
                    break
                kit_empty.add(entry)

    present = set(os.listdir(args.folder)) - {'MANIFEST'}
    for name in sorted(present - set(files)):
        errors.append(f'{name} is not in the manifest')
    for name, sha in files.items():
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            errors.append(f'{name} is missing')
        elif digest(path) != sha:
            errors.append(f'{name} does not match its digest')
    for path, sha in sources.items():
        if not os.path.isfile(os.path.join(root, path)):
            errors.append(f'{path}, from which the set was written, is missing')
        elif digest(os.path.join(root, path)) != sha:
            errors.append(f'{path} has changed since the set was written from it')

    # every GDS of the set is the file that sign-off reads, written without dates
    level = os.path.basename(os.path.abspath(args.folder))
    gds_notes = []
    for name in sorted(name for name in files if name.endswith('.gds')):
        read = [path for path in sources if os.path.basename(path) == name]
        if len(read) != 1:
            errors.append(f'{name} is not among the layouts that the set was written from')
        elif sources[read[0]] != files[name]:
            errors.append(f'{name} differs from {read[0]}, which sign-off reads')
        if os.path.isfile(os.path.join(args.folder, name)):
            found, note = check_gds(os.path.join(args.folder, name), level, instances.get(name, {}), kit_empty)
            errors += found
            gds_notes.append(note)
    for name in sorted(set(instances) - set(files)):
        errors.append(f'{name}, whose instances are counted, is not in the set')

    # the digests of another build's set
    if args.against:
        with open(os.path.join(args.against, 'MANIFEST')) as file:
            other = {}
            table = False
            for line in file.read().splitlines():
                if line.split()[:2] == ['file', 'sha256']:
                    table = True
                elif table and not line:
                    break
                elif table:
                    other[line.split()[0]] = line.split()[1]
        for name in sorted(set(files) | set(other)):
            if files.get(name) != other.get(name):
                errors.append(f'{name} differs from that of {args.against}')

    if errors:
        print('\n'.join(f'handoff: {level}: {error}' for error in errors))
        return 1
    print(f'{level}: {len(files)} files and {len(sources)} sources match the manifest, {lines[1]}')
    for note in gds_notes:
        print(f'{level}: {note}')
    if args.against:
        print(f'{level}: every digest equals that of {args.against}')
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
writer = commands.add_parser('write')
writer.add_argument('--root', required=True)
writer.add_argument('--level', required=True)
writer.add_argument('--set', required=True)
writer.add_argument('--config', required=True)
writer.add_argument('--out', required=True)
writer.add_argument('--file', action='append', required=True, help='PATH|STEP|SCRIPT+SCRIPT|FROM+FROM|LOG|NOTE+NOTE')
writer.add_argument('--source', action='append', required=True)
writer.add_argument('--expect', action='append', default=[], help='KEY|PATH')
writer.add_argument('--note', action='append', default=[], help='KEY|TEXT')
writer.add_argument('--instances', action='append', default=[], help='NAME.gds|CELL=COUNT+CELL=COUNT')
writer.add_argument('--kit-gds', action='append', default=[], help="a kit's GDS whose empty cells are allowed")
checker = commands.add_parser('check')
checker.add_argument('--root', required=True)
checker.add_argument('folder')
checker.add_argument('--against', help="another build's set, whose digests must be the same")
args = parser.parse_args()
sys.exit(write(args) if args.command == 'write' else check(args))
