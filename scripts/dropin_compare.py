#!/usr/bin/env python3
# ============================================================================
# dropin_compare.py
# Die, pins, macros and abstract against a released block
# ============================================================================

import argparse
import collections
import decimal
import fnmatch
import re
import sys

DETAIL_LIMIT = 20


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Only the header, COMPONENTS and PINS are read. Every other section is passed
# over up to its END line, so routing of any size costs one scan.
SECTION = re.compile(r'^([A-Z]+)\s+(\d+)\s*;$')

PIN_ATTRIBUTES = ('NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY')


def coordinate(word, where):
    if not re.fullmatch(r'-?\d+', word):
        raise ParseError(f'{where}: coordinate expected, found {word!r}')
    return int(word)


def point(words, index, where):
    if index + 3 >= len(words) or words[index] != '(' or words[index + 3] != ')':
        raise ParseError(f'{where}: point expected at {" ".join(words[index:index + 4])!r}')
    return (coordinate(words[index + 1], where), coordinate(words[index + 2], where))


def split_items(words):
    items = []
    for word in words:
        if word == '+':
            items.append([])
        elif not items:
            raise ParseError('record does not continue with +')
        else:
            items[-1].append(word)
    return items


def record_words(text, where):
    words = text.split()
    if len(words) < 4 or words[0] != '-' or words[-1] != ';':
        raise ParseError(f'{where}: unparsed record {text[:80]!r}')
    return words[:-1]


def parse_pin(text, where):
    words = record_words(text, where)
    name = words[1]
    where = f'{where} (pin {name})'
    pin = {'name': name, 'direction': None, 'use': None, 'extra': [], 'ports': []}
    port = None

    def current_port():
        nonlocal port
        if port is None:
            port = {'shapes': [], 'status': None, 'place': None, 'orient': None}
            pin['ports'].append(port)
        return port

    try:
        items = split_items(words[2:])
    except ParseError as error:
        raise ParseError(f'{where}: {error}')
    for item in items:
        if not item:
            raise ParseError(f'{where}: empty + item')
        key = item[0]
        if key == 'NET' and len(item) == 2:
            pin['net'] = item[1]
        elif key == 'SPECIAL' and len(item) == 1:
            pin['special'] = True
        elif key == 'DIRECTION' and len(item) == 2:
            pin['direction'] = item[1]
        elif key == 'USE' and len(item) == 2:
            pin['use'] = item[1]
        elif key == 'PORT' and len(item) == 1:
            port = None
            current_port()
        elif key == 'LAYER' and len(item) >= 10:
            options = tuple(item[2:-8])
            first = point(item, len(item) - 8, where)
            second = point(item, len(item) - 4, where)
            current_port()['shapes'].append(('LAYER', item[1]) + options + first + second)
        elif key == 'POLYGON' and len(item) >= 2:
            current_port()['shapes'].append(tuple(item))
        elif key == 'VIA' and len(item) >= 6:
            current_port()['shapes'].append(('VIA',) + tuple(item[1:-4]) + point(item, len(item) - 4, where))
        elif key in ('PLACED', 'FIXED', 'COVER') and len(item) == 6:
            target = current_port()
            target['status'] = key
            target['place'] = point(item, 1, where)
            target['orient'] = item[5]
        elif key == 'UNPLACED' and len(item) == 1:
            current_port()['status'] = key
        elif key in PIN_ATTRIBUTES or key.startswith('ANTENNA'):
            pin['extra'].append(tuple(item))
        else:
            raise ParseError(f'{where}: unparsed item + {" ".join(item)}')
    return pin


def parse_component(words, where):
    component = {'name': words[1], 'master': words[2], 'status': None, 'place': None, 'orient': None}
    try:
        items = split_items(words[3:])
    except ParseError as error:
        raise ParseError(f'{where}: {error}')
    for item in items:
        if not item:
            raise ParseError(f'{where}: empty + item')
        if item[0] in ('PLACED', 'FIXED', 'COVER'):
            if len(item) != 6:
                raise ParseError(f'{where}: unparsed item + {" ".join(item)}')
            component['status'] = item[0]
            component['place'] = point(item, 1, where)
            component['orient'] = item[5]
        elif item[0] == 'UNPLACED' and len(item) == 1:
            component['status'] = 'UNPLACED'
    return component


def read_def(path, macro_patterns):
    design = {'path': path, 'design': None, 'units': None, 'diearea': None,
              'pins': None, 'pin_count': None, 'macros': {}, 'component_count': None}
    section = None
    statement = []
    record = []
    record_line = 0
    records = 0
    ended = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith('#'):
                continue

            # Sections passed over
            if section == 'EXT':
                if stripped.startswith('ENDEXT'):
                    section = None
                continue
            if section not in (None, 'PINS', 'COMPONENTS'):
                if stripped.startswith('END ') and stripped.split()[1] == section:
                    section = None
                continue
            where = f'{path}:{number}'

            # Header statements
            if section is None:
                if ended:
                    raise ParseError(f'{where}: text after END DESIGN')
                if not statement:
                    match = SECTION.match(stripped)
                    if match:
                        section = match.group(1)
                        records = 0
                        if section == 'PINS':
                            if design['pins'] is not None:
                                raise ParseError(f'{where}: second PINS section')
                            design['pins'] = []
                            design['pin_count'] = int(match.group(2))
                        elif section == 'COMPONENTS':
                            design['component_count'] = int(match.group(2))
                        continue
                    if stripped == 'PROPERTYDEFINITIONS':
                        section = stripped
                        continue
                    if stripped.startswith('BEGINEXT'):
                        section = 'EXT'
                        continue
                    if stripped == 'END DESIGN':
                        ended = True
                        continue
                    if not re.match(r'[A-Z]+\b', stripped):
                        raise ParseError(f'{where}: unparsed line {stripped[:80]!r}')
                statement.append(stripped)
                if not stripped.endswith(';'):
                    continue
                words = ' '.join(statement).split()
                statement = []
                if words[0] == 'DESIGN':
                    design['design'] = words[1]
                elif words[0] == 'UNITS':
                    if len(words) != 5 or words[1:3] != ['DISTANCE', 'MICRONS']:
                        raise ParseError(f'{where}: unparsed UNITS {" ".join(words)!r}')
                    design['units'] = coordinate(words[3], where)
                elif words[0] == 'DIEAREA':
                    if design['diearea'] is not None:
                        raise ParseError(f'{where}: second DIEAREA')
                    body = words[1:-1]
                    if len(body) < 8 or len(body) % 4:
                        raise ParseError(f'{where}: unparsed DIEAREA {" ".join(words)!r}')
                    design['diearea'] = tuple(point(body, index, where) for index in range(0, len(body), 4))
                continue

            # Records of PINS and COMPONENTS
            if stripped.startswith('END '):
                if stripped.split()[1:] != [section] or record:
                    raise ParseError(f'{where}: unexpected {stripped!r} in {section}')
                declared = design['pin_count'] if section == 'PINS' else design['component_count']
                if records != declared:
                    raise ParseError(f'{where}: {section} declares {declared} records, holds {records}')
                section = None
                continue
            if not record:
                record_line = number
                if not stripped.startswith('- '):
                    raise ParseError(f'{where}: unparsed line {stripped[:80]!r}')
            record.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(record)
            record = []
            records += 1
            record_where = f'{path}:{record_line}'
            if section == 'PINS':
                design['pins'].append(parse_pin(text, record_where))
                continue
            words = record_words(text, record_where)
            if any(fnmatch.fnmatchcase(words[2], pattern) for pattern in macro_patterns):
                component = parse_component(words, record_where)
                design['macros'][component['name']] = component

    if section is not None or statement or record:
        raise ParseError(f'{path}: ends inside {section or "a statement"}')
    if not ended:
        raise ParseError(f'{path}: no END DESIGN, the file is cut short')
    for key in ('design', 'units', 'diearea'):
        if design[key] is None:
            raise ParseError(f'{path}: no {key.upper()} statement')
    if not design['pins']:
        raise ParseError(f'{path}: the PINS section is missing or empty')
    if design['component_count'] is None:
        raise ParseError(f'{path}: no COMPONENTS section')
    return design


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
NUMBER = re.compile(r'-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?')
HEADER_STATEMENTS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE',
                     'NOWIREEXTENSIONATPIN', 'MANUFACTURINGGRID', 'CLEARANCEMEASURE',
                     'USEMINSPACING', 'FIXEDMASK')
TECHNOLOGY_BLOCKS = ('SITE', 'LAYER', 'VIARULE', 'NONDEFAULTRULE')


def normal(word):
    # Numbers are compared by value, so 56.80 and 56.8 are the same edge.
    if NUMBER.fullmatch(word):
        value = decimal.Decimal(word)
        return '0' if value == 0 else format(value.normalize(), 'f')
    return word


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in TOKEN.findall(line):
                    if not word.startswith('#'):
                        self.items.append((word, number))
        self.index = 0

    def where(self):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        return f'{self.path}:{line}'

    def done(self):
        return self.index >= len(self.items)

    def next(self):
        if self.done():
            raise ParseError(f'{self.path}: the file ends inside a block')
        word, line = self.items[self.index]
        self.index += 1
        return word

    def line_rest(self):
        # Block headers (VIA name DEFAULT, MACRO name) end with their line.
        line = self.items[self.index - 1][1]
        words = []
        while not self.done() and self.items[self.index][1] == line:
            words.append(self.next())
        return words

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ';':
                return tuple(normal(word) for word in words)
            if word == 'END':
                raise ParseError(f'{self.where()}: statement {" ".join(words)[:60]!r} has no ;')
            words.append(word)


def read_geometry(tokens, where):
    shapes = []
    layer = None
    width = None
    while True:
        word = tokens.next()
        if word == 'END':
            return shapes
        statement = tokens.statement(word)
        if word == 'LAYER':
            layer = statement
            width = None
        elif word == 'WIDTH':
            width = statement
        elif word == 'CLASS':
            shapes.append(statement)
        elif word == 'VIA':
            shapes.append(statement)
        elif word in ('RECT', 'POLYGON', 'PATH'):
            if layer is None:
                raise ParseError(f'{tokens.where()}: {word} before any LAYER in {where}')
            shapes.append(layer + (width or ()) + statement)
        else:
            raise ParseError(f'{tokens.where()}: unparsed statement {" ".join(statement)[:60]!r} in {where}')


def read_macro(tokens, name):
    macro = {'name': name, 'size': None, 'class': None, 'other': [], 'pins': {}, 'obs': None}
    while True:
        word = tokens.next()
        if word == 'END':
            closing = tokens.next()
            if closing != name:
                raise ParseError(f'{tokens.where()}: END {closing} closes MACRO {name}')
            return macro
        if word == 'PIN':
            pin_name = tokens.next()
            tokens.line_rest()
            pin = {'attributes': [], 'ports': []}
            while True:
                inner = tokens.next()
                if inner == 'END':
                    closing = tokens.next()
                    if closing != pin_name:
                        raise ParseError(f'{tokens.where()}: END {closing} closes PIN {pin_name}')
                    break
                if inner == 'PORT':
                    pin['ports'].append(read_geometry(tokens, f'PIN {pin_name}'))
                else:
                    pin['attributes'].append(tokens.statement(inner))
            if pin_name in macro['pins']:
                raise ParseError(f'{tokens.where()}: PIN {pin_name} twice in MACRO {name}')
            macro['pins'][pin_name] = pin
        elif word == 'OBS':
            macro['obs'] = (macro['obs'] or []) + read_geometry(tokens, 'OBS')
        elif word == 'DENSITY':
            raise ParseError(f'{tokens.where()}: DENSITY blocks are not read')
        elif word == 'SIZE':
            macro['size'] = tokens.statement(word)
        elif word == 'CLASS':
            macro['class'] = tokens.statement(word)
        else:
            macro['other'].append(tokens.statement(word))


def read_lef(path):
    library = {'path': path, 'units': [], 'vias': {}, 'macros': {}}
    tokens = Tokens(path)
    ended = False
    while not tokens.done():
        word = tokens.next()
        if ended:
            raise ParseError(f'{tokens.where()}: text after END LIBRARY')
        if word in HEADER_STATEMENTS:
            tokens.statement(word)
        elif word == 'UNITS':
            while True:
                inner = tokens.next()
                if inner == 'END':
                    if tokens.next() != 'UNITS':
                        raise ParseError(f'{tokens.where()}: UNITS block not closed')
                    break
                library['units'].append(tokens.statement(inner))
        elif word == 'PROPERTYDEFINITIONS':
            while tokens.next() != 'END' or tokens.next() != 'PROPERTYDEFINITIONS':
                pass
        elif word == 'VIA':
            name = tokens.next()
            header = tuple(tokens.line_rest())
            body = []
            while True:
                inner = tokens.next()
                if inner == 'END':
                    if tokens.next() != name:
                        raise ParseError(f'{tokens.where()}: VIA {name} not closed')
                    break
                body.append(tokens.statement(inner))
            library['vias'][name] = (header, tuple(body))
        elif word in TECHNOLOGY_BLOCKS:
            name = tokens.next()
            while tokens.next() != 'END' or tokens.next() != name:
                pass
        elif word == 'MACRO':
            name = tokens.next()
            tokens.line_rest()
            if name in library['macros']:
                raise ParseError(f'{tokens.where()}: MACRO {name} twice')
            library['macros'][name] = read_macro(tokens, name)
        elif word == 'END':
            if tokens.next() != 'LIBRARY':
                raise ParseError(f'{tokens.where()}: stray END')
            ended = True
        else:
            raise ParseError(f'{tokens.where()}: unparsed statement starting {word!r}')
    if not ended:
        raise ParseError(f'{path}: no END LIBRARY, the file is cut short')
    if not library['macros']:
        raise ParseError(f'{path}: no MACRO')
    return library


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.differences = 0
        self.errors = 0

    def note(self, text):
        self.lines.append(text)

    def check(self, name, differences, summary, details=()):
        verdict = 'FAIL' if differences else 'PASS'
        self.lines.append(f'{verdict} {name:<18} {summary}')
        details = list(details)
        for detail in details[:DETAIL_LIMIT]:
            self.lines.append(f'    {detail}')
        if len(details) > DETAIL_LIMIT:
            self.lines.append(f'    ... {len(details) - DETAIL_LIMIT} more')
        self.differences += differences

    def error(self, name, text):
        self.lines.append(f'FAIL {name:<18} {text}')
        self.differences += 1
        self.errors += 1


def show_point(place):
    return f'( {place[0]} {place[1]} )' if place else 'none'


def show_shapes(shapes):
    return '; '.join(' '.join(str(word) for word in shape) for shape in shapes)


def counted_difference(reference, candidate):
    missing = collections.Counter(reference) - collections.Counter(candidate)
    extra = collections.Counter(candidate) - collections.Counter(reference)
    return sorted(missing.elements(), key=str), sorted(extra.elements(), key=str)


def shape_change(reference, candidate, limit=2):
    missing, extra = counted_difference(reference, candidate)
    text = ''
    if missing:
        text += f' lost {len(missing)} [{show_shapes(missing[:limit])}{" ..." if len(missing) > limit else ""}]'
    if extra:
        text += f' gained {len(extra)} [{show_shapes(extra[:limit])}{" ..." if len(extra) > limit else ""}]'
    return text


def name_sets(reference, candidate):
    missing = [name for name in reference if name not in candidate]
    extra = [name for name in candidate if name not in reference]
    return missing, extra


def order_change(reference_names, candidate_names):
    common = set(reference_names) & set(candidate_names)
    reference_order = [name for name in reference_names if name in common]
    candidate_order = [name for name in candidate_names if name in common]
    for index, (first, second) in enumerate(zip(reference_order, candidate_order)):
        if first != second:
            return len(common), [f'first change at position {index}: {first} in the reference, {second} in the candidate']
    return len(common), []


# ----------------------------------------------------------------------------
# DEF checks
# ----------------------------------------------------------------------------
def pin_change(reference, candidate):
    changes = []
    for field in ('direction', 'use'):
        if reference[field] != candidate[field]:
            changes.append(f'{field} {reference[field]} -> {candidate[field]}')
    if reference['extra'] != candidate['extra']:
        changes.append('attributes differ')
    if len(reference['ports']) != len(candidate['ports']):
        changes.append(f'ports {len(reference["ports"])} -> {len(candidate["ports"])}')
        return changes
    for index, (old, new) in enumerate(zip(reference['ports'], candidate['ports'])):
        label = f'port {index} ' if len(reference['ports']) > 1 else ''
        if sorted(old['shapes'], key=str) != sorted(new['shapes'], key=str):
            changes.append(f'{label}shapes{shape_change(old["shapes"], new["shapes"])}')
        if old['place'] != new['place'] or old['orient'] != new['orient']:
            moved = ''
            if old['place'] and new['place']:
                moved = f' (moved {new["place"][0] - old["place"][0]} {new["place"][1] - old["place"][1]})'
            changes.append(f'{label}place {show_point(old["place"])} {old["orient"]} -> '
                           f'{show_point(new["place"])} {new["orient"]}{moved}')
    return changes


def compare_def(report, reference, candidate, patterns, macro_count):
    for key, label in (('design', 'def_design'), ('units', 'def_units')):
        same = reference[key] == candidate[key]
        report.check(label, 0 if same else 1,
                     f'{reference[key]}' if same else f'{reference[key]} -> {candidate[key]}')
    die = ' '.join(show_point(place) for place in reference['diearea'])
    if reference['diearea'] == candidate['diearea']:
        report.check('def_diearea', 0, die)
    else:
        report.check('def_diearea', 1, f'{die} -> {" ".join(show_point(place) for place in candidate["diearea"])}')

    # Pins
    reference_pins = dict((pin['name'], pin) for pin in reference['pins'])
    candidate_pins = dict((pin['name'], pin) for pin in candidate['pins'])
    details = []
    for label, pins in (('reference', reference), ('candidate', candidate)):
        repeated = [name for name, count in collections.Counter(pin['name'] for pin in pins['pins']).items() if count > 1]
        details += [f'{name}: listed twice in the {label}' for name in repeated]
    missing, extra = name_sets(reference_pins, candidate_pins)
    details += [f'{name}: missing from the candidate' for name in missing]
    details += [f'{name}: not in the reference' for name in extra]
    changed = 0
    for name, pin in reference_pins.items():
        if name in candidate_pins:
            changes = pin_change(pin, candidate_pins[name])
            if changes:
                changed += 1
                details.append(f'{name}: ' + ', '.join(changes))
    count = len(details)
    report.check('def_pins', count,
                 f'{len(reference_pins) - len(missing) - changed} of {len(reference_pins)} equal, '
                 f'{changed} changed, {len(missing)} missing, {len(extra)} extra', details)
    common, details = order_change(list(reference_pins), list(candidate_pins))
    report.check('def_pin_order', len(details), f'{common} common pins, {"same" if not details else "different"} order', details)

    # Macros
    reference_macros = reference['macros']
    candidate_macros = candidate['macros']
    missing, extra = name_sets(reference_macros, candidate_macros)
    details = [f'{name}: missing from the candidate' for name in missing]
    details += [f'{name}: not in the reference' for name in extra]
    changed = 0
    for name, macro in reference_macros.items():
        other = candidate_macros.get(name)
        if other is None:
            continue
        changes = []
        for field in ('master', 'status', 'orient'):
            if macro[field] != other[field]:
                changes.append(f'{field} {macro[field]} -> {other[field]}')
        if macro['place'] != other['place']:
            changes.append(f'place {show_point(macro["place"])} -> {show_point(other["place"])}')
        if changes:
            changed += 1
            details.append(f'{name}: ' + ', '.join(changes))
    report.check('def_macros', len(details),
                 f'{len(reference_macros) - len(missing) - changed} of {len(reference_macros)} equal, '
                 f'{changed} changed, {len(missing)} missing, {len(extra)} extra ({" ".join(patterns)})', details)
    if macro_count is not None:
        counts = (len(reference_macros), len(candidate_macros))
        wrong = sum(1 for value in counts if value != macro_count)
        report.check('def_macro_count', wrong,
                     f'expected {macro_count}, reference {counts[0]}, candidate {counts[1]}')


# ----------------------------------------------------------------------------
# LEF checks
# ----------------------------------------------------------------------------
def flatten(ports):
    return [shape for port in ports for shape in port]


def lef_pin_change(reference, candidate):
    changes = []
    if sorted(reference['attributes']) != sorted(candidate['attributes']):
        missing, extra = counted_difference(reference['attributes'], candidate['attributes'])
        changes.append('attributes ' + show_shapes(missing) + ' -> ' + show_shapes(extra))
    # Shapes within a port, and ports within a pin, carry no order.
    reference_ports = sorted(tuple(sorted(port)) for port in reference['ports'])
    candidate_ports = sorted(tuple(sorted(port)) for port in candidate['ports'])
    if reference_ports != candidate_ports:
        text = f'ports {len(reference_ports)} -> {len(candidate_ports)}, ' if len(reference_ports) != len(candidate_ports) else ''
        change = shape_change(flatten(reference['ports']), flatten(candidate['ports']))
        changes.append(f'{text}shapes{change or " regrouped between ports"}')
    return changes


def compare_lef(report, reference, candidate):
    same = reference['units'] == candidate['units']
    report.check('lef_units', 0 if same else 1,
                 show_shapes(reference['units']) if same else f'{show_shapes(reference["units"])} -> {show_shapes(candidate["units"])}')

    missing, extra = name_sets(reference['macros'], candidate['macros'])
    details = [f'{name}: missing from the candidate' for name in missing]
    details += [f'{name}: not in the reference' for name in extra]
    report.check('lef_macro', len(details), ' '.join(reference['macros']), details)
    pairs = [(macro, candidate['macros'][name]) for name, macro in reference['macros'].items()
             if name in candidate['macros']]

    # Outline and class
    for key, label in (('size', 'lef_size'), ('class', 'lef_class')):
        details = [f'{old["name"]}: {show_shapes([old[key] or ()])} -> {show_shapes([new[key] or ()])}'
                   for old, new in pairs if old[key] != new[key]]
        summary = '; '.join(f'{old["name"]} {" ".join(old[key] or ("none",))}' for old, _ in pairs)
        report.check(label, len(details), summary, details)
    details = [f'{old["name"]}: {show_shapes(old["other"])} -> {show_shapes(new["other"])}'
               for old, new in pairs if sorted(old['other']) != sorted(new['other'])]
    report.check('lef_statements', len(details),
                 f'{sum(len(old["other"]) for old, _ in pairs)} other MACRO statements', details)

    # Pins
    details = []
    total = changed = lost = gained = common = 0
    order_details = []
    for old, new in pairs:
        missing, extra = name_sets(old['pins'], new['pins'])
        lost += len(missing)
        gained += len(extra)
        total += len(old['pins'])
        details += [f'{name}: missing from the candidate' for name in missing]
        details += [f'{name}: not in the reference' for name in extra]
        for name, pin in old['pins'].items():
            if name in new['pins']:
                changes = lef_pin_change(pin, new['pins'][name])
                if changes:
                    changed += 1
                    details.append(f'{name}: ' + ', '.join(changes))
        shared, order = order_change(list(old['pins']), list(new['pins']))
        common += shared
        order_details += order
    report.check('lef_pins', len(details),
                 f'{total - lost - changed} of {total} equal, {changed} changed, {lost} missing, {gained} extra', details)
    report.check('lef_pin_order', len(order_details),
                 f'{common} common pins, {"same" if not order_details else "different"} order', order_details)

    # Obstructions
    details = []
    shapes = 0
    for old, new in pairs:
        shapes += len(old['obs'] or [])
        if (old['obs'] is None) != (new['obs'] is None):
            details.append(f'{old["name"]}: OBS {"only in the reference" if new["obs"] is None else "only in the candidate"}')
        elif old['obs'] is not None and sorted(old['obs']) != sorted(new['obs']):
            details.append(f'{old["name"]}: OBS{shape_change(old["obs"], new["obs"])}')
    report.check('lef_obs', len(details), f'{shapes} shapes', details)

    # Vias named by the pins and obstructions
    used = set()
    for old, new in pairs:
        for macro in (old, new):
            for pin in macro['pins'].values():
                used.update(shape[-1] for shape in flatten(pin['ports']) if shape[0] == 'VIA')
            used.update(shape[-1] for shape in macro['obs'] or [] if shape[0] == 'VIA')
    # A via defined in neither file comes from the technology LEF, so only its
    # name is compared.
    details = []
    technology = []
    for name in sorted(used):
        old = reference['vias'].get(name)
        new = candidate['vias'].get(name)
        if old is None and new is None:
            technology.append(name)
        elif old != new:
            details.append(f'{name}: ' + ('missing from the candidate' if new is None else
                                          'not in the reference' if old is None else 'definition differs'))
    summary = f'{len(used)} vias used, {len(used) - len(technology)} defined in the files'
    if technology:
        summary += f', {len(technology)} from the technology LEF ({" ".join(technology)})'
    report.check('lef_vias', len(details), summary, details)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def load(report, reader, name, path, *extra):
    try:
        return reader(path, *extra)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        report.error(name, f'cannot read: {error}')
    except (ValueError, IndexError, decimal.InvalidOperation) as error:
        report.error(name, f'cannot read: {path}: unparsed input ({error})')
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_files', nargs=2, metavar=('REFERENCE', 'CANDIDATE'))
    parser.add_argument('--lef', dest='lef_files', nargs=2, metavar=('REFERENCE', 'CANDIDATE'))
    parser.add_argument('--macros', nargs='+', default=['fakeram_*', 'dmp_part'])
    parser.add_argument('--macro-count', type=int)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if not args.def_files and not args.lef_files:
        parser.error('give --def, --lef or both')

    report = Report()
    if args.def_files:
        report.note(f'def reference  {args.def_files[0]}')
        report.note(f'def candidate  {args.def_files[1]}')
        reference = load(report, read_def, 'def_reference', args.def_files[0], args.macros)
        candidate = load(report, read_def, 'def_candidate', args.def_files[1], args.macros)
        if reference and candidate:
            compare_def(report, reference, candidate, args.macros, args.macro_count)
    if args.lef_files:
        report.note(f'lef reference  {args.lef_files[0]}')
        report.note(f'lef candidate  {args.lef_files[1]}')
        reference = load(report, read_lef, 'lef_reference', args.lef_files[0])
        candidate = load(report, read_lef, 'lef_candidate', args.lef_files[1])
        if reference and candidate:
            compare_lef(report, reference, candidate)

    if report.differences:
        report.note(f'dropin_compare: FAIL {report.differences} differences')
    else:
        report.note('dropin_compare: PASS')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(report.lines) + '\n')
    print('\n'.join(report.lines))

    # An input that cannot be read exits 2, apart from a plain difference.
    if report.errors:
        return 2
    return 0 if report.differences == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
