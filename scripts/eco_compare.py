#!/usr/bin/env python3
# ============================================================================
# eco_compare.py
# Cells, nets and masks changed between two DEFs
# ============================================================================

import argparse
import collections
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    special = {}
    pins = None
    section = None
    record = []
    header = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r'(COMPONENTS|NETS|SPECIALNETS|PINS)\s+\d+\s*;', stripped)
                if match:
                    section = match.group(1)
                    if section == 'PINS':
                        pins = []
                    continue
                if not stripped.startswith(('VERSION', 'DESIGN ', '#')):
                    header.append(stripped)
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            if section == 'PINS':
                pins.append(stripped)
                continue
            record.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(record)
            record = []
            words = text.split()
            if not words or words[0] != '-':
                raise ValueError(f'{path}: unparsed {section} record: {text[:80]}')
            name = words[1]
            if section == 'COMPONENTS':
                components[name] = ' '.join(words[2:])
            elif section == 'NETS':
                nets[name] = text
            else:
                special[name] = text
    return header, components, nets, special, pins


def net_parts(text):
    # Connections before the first '+', routing after it
    routing_at = text.find('+ ROUTED')
    connections = text[:routing_at] if routing_at >= 0 else text.split('+')[0]
    connections = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections))
    routing = text[routing_at:] if routing_at >= 0 else ''
    return connections, routing


def shapes_by_layer(routing):
    layers = collections.Counter()
    for segment in re.split(r'\b(?:ROUTED|NEW)\b', routing)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        via = [word for word in words if re.match(r'^[A-Za-z]\w*$', word) and word not in (layer, 'RECT', 'MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'SHAPE', 'USE', 'SIGNAL', 'CLOCK', 'POWER', 'GROUND', 'NONDEFAULTRULE', 'WEIGHT', 'SOURCE', 'TIMING', 'FIXED', 'COVER')]
        layers[layer] += 1
        for name in via:
            layers['via:' + name] += 1
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--out', required=True)
    parser.add_argument('--held', nargs='*', default=[], help='layers and vias that must not change')
    args = parser.parse_args()

    base = read_def(args.base)
    new = read_def(args.changed)
    lines = []
    status = 0

    # Cells
    added = sorted(set(new[1]) - set(base[1]))
    removed = sorted(set(base[1]) - set(new[1]))
    moved = []
    resized = []
    for name in sorted(set(base[1]) & set(new[1])):
        old_words = base[1][name].split()
        new_words = new[1][name].split()
        if old_words[0] != new_words[0]:
            resized.append(name)
        if old_words[1:] != new_words[1:]:
            moved.append(name)
    lines.append(f'cells_added {len(added)}')
    lines.append(f'cells_removed {len(removed)}')
    lines.append(f'cells_resized {len(resized)}')
    lines.append(f'cells_moved {len(moved)}')
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            lines.append(f'  {label} {name}')
    if added or removed or resized or moved:
        status = 1

    # Pins, header and special nets
    same_pins = base[4] == new[4]
    same_header = base[0] == new[0]
    same_special = base[3] == new[3]
    lines.append(f'pins {"unchanged" if same_pins else "changed"}')
    lines.append(f'die_rows_tracks {"unchanged" if same_header else "changed"}')
    lines.append(f'special_nets {"unchanged" if same_special else "changed"}')
    if not (same_pins and same_header and same_special):
        status = 1

    # Signal nets
    changed_layers = collections.Counter()
    rerouted = []
    reconnected = []
    for name in sorted(set(base[2]) | set(new[2])):
        old = base[2].get(name, '')
        now = new[2].get(name, '')
        if old == now:
            continue
        old_connections, old_routing = net_parts(old)
        new_connections, new_routing = net_parts(now)
        if old_connections != new_connections:
            reconnected.append(name)
        if old_routing != new_routing:
            rerouted.append(name)
            before = shapes_by_layer(old_routing)
            after = shapes_by_layer(new_routing)
            for layer in set(before) | set(after):
                if before[layer] != after[layer]:
                    changed_layers[layer] += 1
    lines.append(f'nets_reconnected {len(reconnected)}')
    lines.append(f'nets_rerouted {len(rerouted)}')
    for name in rerouted:
        lines.append(f'  rerouted {name}{" (pins changed)" if name in reconnected else ""}')
    lines.append('layers_changed ' + ' '.join(sorted(changed_layers)))
    # A via is held where its name starts with a held cut name (VIA45_1_2 under VIA45)
    held = [layer for layer in changed_layers
            if layer in args.held or any(layer.startswith('via:' + name) for name in args.held)]
    if held:
        lines.append('held layers changed: ' + ' '.join(sorted(held)))
        status = 1
    lines.append('eco_compare: ' + ('PASS' if status == 0 else 'FAIL'))

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return status


if __name__ == '__main__':
    sys.exit(main())
