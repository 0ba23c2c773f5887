#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import sys
from pathlib import Path


class KitError(Exception):
    pass


# liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse_group(items, position):
    # attributes, child groups and the position after the closing brace
    attributes = {}
    children = []
    while position < len(items):
        name = items[position]
        if name == '}':
            return attributes, children, position + 1
        following = items[position + 1]
        if following == ':':
            end = position + 2
            while items[end] not in (';', '}'):
                end += 1
            attributes[name] = ' '.join(unquote(item) for item in items[position + 2:end])
            position = end + 1 if items[end] == ';' else end
            continue
        if following != '(':
            raise KitError(f'unexpected token {name!r} {following!r}')
        end = position + 2
        depth = 1
        while depth:
            if items[end] == '(':
                depth += 1
            elif items[end] == ')':
                depth -= 1
            end += 1
        arguments = [unquote(item) for item in items[position + 2:end - 1] if item != ',']
        if end < len(items) and items[end] == '{':
            group_attributes, group_children, end = parse_group(items, end + 1)
            children.append((name, arguments, group_attributes, group_children))
        else:
            attributes.setdefault(name, []).append(arguments)
            if end < len(items) and items[end] == ';':
                end += 1
        position = end
    return attributes, children, position


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != 'library':
        raise KitError(f'{path}: not a Liberty library')
    attributes, children, _ = parse_group(items, items.index('{') + 1)
    return attributes, children


# boolean functions

def parse_function(text):
    text = text.strip()
    position = 0

    def peek():
        nonlocal position
        while position < len(text) and text[position] == ' ':
            position += 1
        return text[position] if position < len(text) else ''

    def either():
        nonlocal position
        node = exclusive()
        while peek() in ('+', '|'):
            position += 1
            node = ('or', node, exclusive())
        return node

    def exclusive():
        nonlocal position
        node = conjunction()
        while peek() == '^':
            position += 1
            node = ('xor', node, conjunction())
        return node

    def conjunction():
        nonlocal position
        node = factor()
        while True:
            following = peek()
            if following in ('*', '&'):
                position += 1
                node = ('and', node, factor())
            elif following and (following.isalnum() or following in '(!_'):
                node = ('and', node, factor())
            else:
                return node

    def factor():
        nonlocal position
        following = peek()
        if following == '!':
            position += 1
            node = ('not', factor())
        elif following == '(':
            position += 1
            node = either()
            if peek() != ')':
                raise KitError(f'unbalanced function {text!r}')
            position += 1
        else:
            match = re.compile(r'[A-Za-z0-9_\[\]]+').match(text, position)
            if not match:
                raise KitError(f'cannot read function {text!r}')
            position = match.end()
            word = match.group(0)
            node = ('const', word == '1') if word in ('0', '1') else ('pin', word)
        while peek() == "'":
            position += 1
            node = ('not', node)
        return node

    tree = either()
    if peek():
        raise KitError(f'cannot read function {text!r}')
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left and right
    if kind == 'or':
        return left or right
    return left != right


def truth_table(tree, inputs):
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table.append(evaluate(tree, dict(zip(inputs, bits))))
    return tuple(table)


def and_or_invert_tables(count):
    # every inverted sum of products in which each input appears once, with
    # at least two products and at least one of two or more inputs
    tables = set()
    for labels in itertools.product(range(count), repeat=count):
        groups = [[index for index in range(count) if labels[index] == group] for group in set(labels)]
        if len(groups) < 2 or max(len(group) for group in groups) < 2:
            continue
        table = []
        for bits in itertools.product((False, True), repeat=count):
            table.append(not any(all(bits[index] for index in group) for group in groups))
        tables.add(tuple(table))
    return tables


# timing tables

def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def lookup(table, slew, load):
    rows = numbers(table['index_1'][0][0])
    columns = numbers(table['index_2'][0][0])
    values = [numbers(row) for row in table['values'][0]]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    row_low, row_high, row_share = bracket(rows, slew)
    column_low, column_high, column_share = bracket(columns, load)

    def at(row):
        low = values[row][column_low]
        high = values[row][column_high]
        return low + (high - low) * column_share

    return at(row_low) + (at(row_high) - at(row_low)) * row_share


class Cell:
    def __init__(self, name, attributes, children):
        self.name = name
        self.area = float(attributes.get('area', '0'))
        self.dont_use = attributes.get('dont_use', 'false') == 'true'
        self.sequential = any(child[0] in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank')
                              for child in children) or 'clock_gating_integrated_cell' in attributes
        self.inputs = []
        self.outputs = []
        self.capacitance = {}
        self.arcs = {}
        self.function = None
        for kind, arguments, pin_attributes, pin_children in children:
            if kind != 'pin':
                continue
            pin = arguments[0]
            direction = pin_attributes.get('direction')
            if direction == 'input':
                self.inputs.append(pin)
                self.capacitance[pin] = float(pin_attributes.get('capacitance', '0'))
            elif direction == 'output':
                self.outputs.append(pin)
                if 'function' in pin_attributes:
                    self.function = pin_attributes['function']
                for timing_kind, _, timing_attributes, timing_children in pin_children:
                    if timing_kind != 'timing':
                        continue
                    tables = {child[0]: child[2] for child in timing_children}
                    self.arcs[timing_attributes.get('related_pin')] = tables
        self.table = None
        if self.function is not None and len(self.outputs) == 1 and not self.sequential:
            self.table = truth_table(parse_function(self.function), self.inputs)

    def delay(self, slew, load):
        # mean of rise and fall over the arcs from every input
        delays = []
        for tables in self.arcs.values():
            for kind in ('cell_rise', 'cell_fall'):
                if kind in tables:
                    delays.append(lookup(tables[kind], slew, load))
        if not delays:
            raise KitError(f'{self.name}: no delay tables')
        return sum(delays) / len(delays)

    def resistance(self, slew, loads):
        # slope of delay over load, by least squares
        delays = [self.delay(slew, load) for load in loads]
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(delays) / len(delays)
        numerator = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays))
        denominator = sum((load - mean_load) ** 2 for load in loads)
        return numerator / denominator


def library_cells(path):
    attributes, children = read_liberty(path)
    if attributes.get('time_unit') != '1ns':
        raise KitError(f'{path}: time_unit is {attributes.get("time_unit")}, expected 1ns')
    load_unit = attributes.get('capacitive_load_unit', [[]])[0]
    if load_unit != ['1', 'pf']:
        raise KitError(f'{path}: capacitive_load_unit is {load_unit}, expected 1 pf')
    cells = {}
    for kind, arguments, cell_attributes, cell_children in children:
        if kind == 'cell':
            cells[arguments[0]] = Cell(arguments[0], cell_attributes, cell_children)
    if not cells:
        raise KitError(f'{path}: no cells')
    return cells


# banned cells of one library

REFERENCE_SLEW = 0.1
LOADS = [0.005, 0.01, 0.02, 0.04]


def classify(cells, dont_use, delay_ratio):
    buffers = [cell for cell in cells.values()
               if cell.table == (False, True) and len(cell.inputs) == 1 and cell.arcs]
    inverters = [cell for cell in cells.values()
                 if cell.table == (True, False) and len(cell.inputs) == 1 and cell.arcs]
    if not buffers or not inverters:
        raise KitError('no buffer or no inverter by function')

    intrinsic = {cell.name: cell.delay(REFERENCE_SLEW, LOADS[0]) for cell in buffers}
    fastest = min(intrinsic.values())
    delay_cells = sorted(name for name, value in intrinsic.items() if value > delay_ratio * fastest)

    # Drive counts in powers of two of the weakest plain cell of the same
    # function, because the output stages of buffers and inverters differ.
    resistance = {cell.name: cell.resistance(REFERENCE_SLEW, LOADS) for cell in buffers + inverters}
    drive = {}
    for family in ([cell.name for cell in buffers if cell.name not in delay_cells],
                   [cell.name for cell in inverters]):
        weakest = max(resistance[name] for name in family)
        for name in family:
            drive[name] = 2 ** round(math.log2(weakest / resistance[name]))
    weak_buffers = sorted(cell.name for cell in buffers if drive.get(cell.name) == 1)
    weak_inverters = sorted(cell.name for cell in inverters if drive[cell.name] == 1)

    aoi_tables = and_or_invert_tables(4)
    four_input_aoi = sorted(cell.name for cell in cells.values()
                            if cell.table is not None and len(cell.inputs) == 4 and cell.table in aoi_tables)

    groups = {
        'delay': delay_cells,
        'and_or_invert_4': four_input_aoi,
        'buffer_drive_1': weak_buffers,
        'inverter_drive_1': weak_inverters,
    }
    legal = {name: cell for name, cell in cells.items()
             if not cell.dont_use and name not in dont_use
             and not any(name in members for members in groups.values())}
    return groups, legal, intrinsic, drive, resistance


def chain_stages(cells, delay_cell, chain_buffer):
    # enough stages to keep the delay cell's delay into one stage's load
    load = cells[chain_buffer].capacitance[cells[chain_buffer].inputs[0]]
    ratio = cells[delay_cell].delay(REFERENCE_SLEW, load) / cells[chain_buffer].delay(REFERENCE_SLEW, load)
    return max(1, math.ceil(ratio))


def stand_ins(cells, groups, legal, drive):
    rules = {}
    legal_buffers = [name for name, cell in legal.items()
                     if cell.table == (False, True) and len(cell.inputs) == 1 and name in drive]
    legal_inverters = [name for name, cell in legal.items()
                       if cell.table == (True, False) and len(cell.inputs) == 1 and name in drive]

    def next_drive(candidates):
        stronger = [name for name in candidates if drive[name] >= 2]
        if not stronger:
            return None
        return min(stronger, key=lambda name: (drive[name], cells[name].area))

    for group, candidates in (('buffer_drive_1', legal_buffers), ('inverter_drive_1', legal_inverters)):
        for name in groups[group]:
            replacement = next_drive(candidates)
            if replacement is None:
                raise KitError(f'{name}: no legal cell of drive 2 or more with its function')
            if cells[replacement].inputs != cells[name].inputs or cells[replacement].outputs != cells[name].outputs:
                raise KitError(f'{name}: {replacement} has other pin names')
            rules[name] = ['swap', replacement]

    chain_buffer = next_drive(legal_buffers)
    if chain_buffer is None and groups['delay']:
        raise KitError('no legal buffer for delay chains')
    for name in groups['delay']:
        rules[name] = ['chain', chain_buffer, chain_stages(cells, name, chain_buffer),
                       cells[name].inputs[0], cells[name].outputs[0],
                       cells[chain_buffer].inputs[0], cells[chain_buffer].outputs[0]]

    for name in groups['and_or_invert_4']:
        rule = two_cell_form(cells[name], legal)
        if rule is None:
            raise KitError(f'{name}: no two legal cells give its function')
        rules[name] = rule
    return rules


def table_of(tree, assignment, inputs):
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table.append(evaluate(tree, assignment(dict(zip(inputs, bits)))))
    return tuple(table)


def two_cell_form(banned, legal):
    # An inner cell drives one input of an outer cell. Every placement of the
    # banned cell's inputs that works is kept, so that the ECO can give the
    # late inputs to the outer cell.
    logic = {name: cell for name, cell in legal.items()
             if cell.table is not None and len(cell.inputs) >= 2 and len(cell.outputs) == 1}
    forms = {}
    for outer_name, outer in logic.items():
        inner_size = len(banned.inputs) - len(outer.inputs) + 1
        if inner_size < 2:
            continue
        outer_tree = parse_function(outer.function)
        for inner_name, inner in logic.items():
            if len(inner.inputs) != inner_size:
                continue
            inner_tree = parse_function(inner.function)
            for joint in outer.inputs:
                outer_pins = [pin for pin in outer.inputs if pin != joint]
                for inner_order in itertools.permutations(banned.inputs, inner_size):
                    rest = [pin for pin in banned.inputs if pin not in inner_order]
                    for outer_order in itertools.permutations(rest):
                        def assignment(values):
                            inner_values = {pin: values[source] for pin, source in zip(inner.inputs, inner_order)}
                            outer_values = {pin: values[source] for pin, source in zip(outer_pins, outer_order)}
                            outer_values[joint] = evaluate(inner_tree, inner_values)
                            return outer_values
                        if table_of(outer_tree, assignment, banned.inputs) != banned.table:
                            continue
                        mapping = {source: ['inner', pin] for pin, source in zip(inner.inputs, inner_order)}
                        mapping.update({source: ['outer', pin] for pin, source in zip(outer_pins, outer_order)})
                        key = (outer_name, inner_name, joint)
                        placements = forms.setdefault(key, {})
                        placements.setdefault(frozenset(inner_order), mapping)
    if not forms:
        return None
    outer_name, inner_name, joint = min(forms, key=lambda key: (legal[key[0]].area + legal[key[1]].area, key))
    mappings = [forms[(outer_name, inner_name, joint)][group]
                for group in sorted(forms[(outer_name, inner_name, joint)], key=sorted)]
    return ['pair', outer_name, inner_name, legal[inner_name].outputs[0], joint, mappings,
            banned.outputs[0], legal[outer_name].outputs[0]]


# wire models

def routing_layers(lef_text):
    layers = []
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', lef_text, flags=re.M | re.S):
        if re.search(r'^\s*TYPE\s+ROUTING\s*;', match.group(2), flags=re.M):
            layers.append(match.group(1))
    return layers


def scaled(value, factor):
    return f'{float(value) * factor:.6g}'


def update_lef(text, layers, factor, report):
    def layer_block(match):
        name = match.group(1)
        if name not in layers:
            return match.group(0)
        block = match.group(0)
        changes = 0

        def capacitance(found):
            nonlocal changes
            changes += 1
            report.append(f'lef {name} {found.group(1).strip()} {found.group(2)} -> {scaled(found.group(2), factor)}')
            return f'{found.group(1)}{scaled(found.group(2), factor)}{found.group(3)}'

        block = re.sub(r'^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)', capacitance, block, flags=re.M)
        block = re.sub(r'^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;)', capacitance, block, flags=re.M)
        if changes != 2:
            raise KitError(f'technology LEF: {name} lacks CPERSQDIST or EDGECAPACITANCE')
        return block

    return re.sub(r'^\s*LAYER\s+(\S+)\s*\n.*?^\s*END\s+\1\b', layer_block, text, flags=re.M | re.S)


def update_rc_script(text, layers, factor, report):
    found = set()
    lines = []
    for line in text.splitlines():
        match = re.match(r'(\s*set_layer_rc\s+.*-layer\s+)(\S+)(.*-capacitance\s+)(\S+)(.*)', line)
        if match and match.group(2) in layers:
            found.add(match.group(2))
            report.append(f'set_layer_rc {match.group(2)} {match.group(4)} -> {scaled(match.group(4), factor)}')
            line = f'{match.group(1)}{match.group(2)}{match.group(3)}{scaled(match.group(4), factor)}{match.group(5)}'
        match = re.match(r'(\s*set_wire_rc\s+.*-capacitance\s+)(\S+)(.*)', line)
        if match:
            # the averages for unknown layers are fitted to Metal2 and above
            report.append(f'set_wire_rc {match.group(2)} -> {scaled(match.group(2), factor)}')
            line = f'{match.group(1)}{scaled(match.group(2), factor)}{match.group(3)}'
        lines.append(line)
    missing = sorted(set(layers) - found)
    if missing:
        raise KitError(f'RC script: no set_layer_rc for {" ".join(missing)}')
    return '\n'.join(lines) + '\n'


def update_rules(text, numbers_to_scale, factor, report):
    # Rows read distance, coupling, fringe and resistance. Resistance tables
    # hold widths and spacings in the first two columns, so they stay.
    lines = []
    layer = None
    rows = {}
    for line in text.splitlines():
        header = re.match(r'Metal\s+(\d+)\s+(\S+)', line)
        if header:
            layer = None if header.group(2) == 'RESOVER' else int(header.group(1))
        elif layer in numbers_to_scale and re.match(r'\s*[-0-9.eE+]+(\s+[-0-9.eE+]+){3}\s*$', line):
            fields = line.split()
            fields[1] = scaled(fields[1], factor)
            fields[2] = scaled(fields[2], factor)
            line = ' '.join(fields)
            rows[layer] = rows.get(layer, 0) + 1
        lines.append(line)
    missing = sorted(set(numbers_to_scale) - set(rows))
    if missing:
        raise KitError(f'extraction rules: no capacitance rows for layer numbers {missing}')
    for number in sorted(rows):
        report.append(f'rules Metal {number}: {rows[number]} rows scaled')
    return '\n'.join(lines) + '\n'


# liberty copies

def cell_spans(text):
    # start and end of every cell group at the library's level, with its name
    spans = []
    depth = 0
    position = 0
    length = len(text)
    header = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    start = None
    name = None
    while position < length:
        character = text[position]
        if text.startswith('/*', position):
            end = text.find('*/', position + 2)
            if end < 0:
                raise KitError('unterminated comment')
            position = end + 2
            continue
        if character == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == '\\' else 1
            if end >= length:
                raise KitError('unterminated string')
            position = end + 1
            continue
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth < 0:
                raise KitError('unbalanced braces')
            if depth == 1 and start is not None:
                spans.append((name, start, position + 1))
                start = None
        elif depth == 1 and start is None and character == 'c':
            match = header.match(text, position)
            if match and (position == 0 or not (text[position - 1].isalnum() or text[position - 1] == '_')):
                start = position
                name = match.group(1)
                position = match.end()
                depth += 1
                continue
        position += 1
    if depth != 0:
        raise KitError('unbalanced braces')
    return spans


def strip_cells(path, removed):
    # the library without the named cells, each taken out with its own line
    text = Path(path).read_text()
    try:
        spans = cell_spans(text)
    except KitError as error:
        raise KitError(f'{path}: {error}') from None
    found = {name for name, _, _ in spans}
    missing = sorted(set(removed) - found)
    if missing:
        raise KitError(f'{path}: no cell {" ".join(missing)}')
    pieces = []
    last = 0
    for name, start, end in spans:
        if name not in removed:
            continue
        line_start = text.rfind('\n', 0, start) + 1
        if text[line_start:start].strip():
            line_start = start
        line_end = text.find('\n', end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            line_end = end
        pieces.append(text[last:line_start])
        last = line_end
    pieces.append(text[last:])
    return ''.join(pieces), len(spans)


def tcl_list(value):
    if isinstance(value, dict):
        return '{' + ' '.join(f'{key} {tcl_list(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_list(item) for item in value) + '}'
    return str(value)


def main():
    parser = argparse.ArgumentParser(description='Derive the banned cells, their stand-ins, the updated wire models and the libraries without the banned cells.')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once for each')
    parser.add_argument('--dont-use', nargs='*', default=[], help='cells that the flow already bars')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--rc-script', required=True, help='the platform set_layer_rc script')
    parser.add_argument('--rules', required=True, help='the platform extraction rules')
    parser.add_argument('--layers', nargs='+', required=True, help='routing layers whose capacitance rises')
    parser.add_argument('--scale', type=float, required=True, help='factor on their unit capacitance')
    parser.add_argument('--delay-ratio', type=float, default=1.5,
                        help='a buffer slower than this many times the fastest is a delay cell')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)

    try:
        banned_by_library = {}
        results = None
        for path in arguments.lib:
            cells = library_cells(path)
            groups, legal, intrinsic, drive, resistance = classify(cells, set(arguments.dont_use),
                                                                   arguments.delay_ratio)
            for group, members in groups.items():
                if not members:
                    raise KitError(f'{path}: the rule for {group} matches no cell')
            banned_by_library[path] = groups
            rules = stand_ins(cells, groups, legal, drive)
            if results is None:
                results = rules
            else:
                # a chain takes the most stages that any corner asks for
                for name, rule in rules.items():
                    if rule[0] == 'chain':
                        results[name][2] = max(results[name][2], rule[2])
            print(f'{Path(path).name}:')
            for name in sorted(intrinsic):
                kind = 'delay cell' if name in groups['delay'] else f'drive {drive[name]}'
                print(f'  buffer {name}: {intrinsic[name]:.3f} ns unloaded, '
                      f'{resistance[name]:.2f} kohm, {kind}')
            for name in sorted(set(drive) - set(intrinsic)):
                print(f'  inverter {name}: {resistance[name]:.2f} kohm, drive {drive[name]}')
        first = banned_by_library[arguments.lib[0]]
        for path, groups in banned_by_library.items():
            if groups != first:
                raise KitError(f'{path} bans other cells than {arguments.lib[0]}')

        groups = first
        rules = results

        report = []
        lef_text = Path(arguments.tech_lef).read_text()
        layers = routing_layers(lef_text)
        missing = [layer for layer in arguments.layers if layer not in layers]
        if missing:
            raise KitError(f'technology LEF has no routing layer {" ".join(missing)}')
        # nothing is written until every part is derived
        files = {Path(arguments.tech_lef).name: update_lef(lef_text, arguments.layers, arguments.scale, report)}
        rc_text = Path(arguments.rc_script).read_text()
        files[Path(arguments.rc_script).name] = update_rc_script(rc_text, arguments.layers, arguments.scale, report)
        layer_numbers = [layers.index(layer) + 1 for layer in arguments.layers]
        rules_text = Path(arguments.rules).read_text()
        files['rcx_patterns.rules'] = update_rules(rules_text, layer_numbers, arguments.scale, report)

        # every corner's library without the banned cells, under the kit's file name
        removed = {name for members in groups.values() for name in members}
        for path in arguments.lib:
            text, count = strip_cells(path, removed)
            files[Path(path).name] = text
            report.append(f'{Path(path).name}: {count - len(removed)} of {count} cells kept')
    except (KitError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'kit update: {error}', file=sys.stderr)
        return 1

    banned = sorted((name, group) for group, members in groups.items() for name in members)
    files['banned.txt'] = ''.join(f'{name} {group}\n' for name, group in banned)
    files['standins.tcl'] = 'set standins [dict create]\n' + ''.join(
        f'dict set standins {name} {{{" ".join(tcl_list(item) for item in rule)}}}\n'
        for name, rule in sorted(rules.items()))
    out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (out / name).write_text(text)

    print('banned cells:')
    for name, group in banned:
        print(f'  {name} ({group}) -> {" ".join(tcl_list(item) for item in rules[name])}')
    print('wire models:')
    for line in report:
        print(f'  {line}')
    print(f'written to {out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
