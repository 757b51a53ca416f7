import collections
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
build = root / 'build'
top_def = build / 'flow_top/final/tywyn_l1.def'
bank_def = build / 'flow_bank/final/tywyn_bank.def'
bank_lef = build / 'flow_bank/views/tywyn_bank.lef'
period = 851.0
uncertainty = 26.0

repeater_names = re.compile(r'(rebuffer|load_slew|wire|split|max_length|repeater|input|output|port_buffer)\d')
buffer_cells = re.compile(r'(BUF|HB|INV)')
register_cells = re.compile(r'(SDF|DFF|ASYNC|ICG)')
cell_outputs = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


# layout
class Layout:
    def __init__(self, path):
        self.masters, self.places, self.nets, self.ports = {}, {}, {}, {}
        self.unit = 1000.0
        section, net, port = None, None, None
        point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
        connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')

        def route(text):
            words = text.split()
            if not words:
                return
            if words[0] == 'MASK':
                words = words[2:]
            layer, body = words[0], ' '.join(words[1:])
            body = re.sub(r'(RECT|VIRTUAL)\s*\([^)]*\)', '', body)
            last, length = None, 0
            for x, y in point.findall(body):
                if last is not None:
                    x = last[0] if x == '*' else int(x)
                    y = last[1] if y == '*' else int(y)
                    length += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                else:
                    last = (int(x), int(y))
            if length:
                net['layers'][layer] = net['layers'].get(layer, 0.0) + length / self.unit

        with open(path) as text:
            for line in text:
                line = line.strip()
                if line.startswith('UNITS DISTANCE MICRONS'):
                    self.unit = float(line.split()[3])
                elif line.startswith(('COMPONENTS ', 'PINS ', 'NETS ')):
                    section = line.split()[0]
                elif line.startswith('END '):
                    section = None
                elif section == 'COMPONENTS' and line.startswith('- '):
                    words = line.split()
                    name = words[1].replace('\\', '')
                    self.masters[name] = words[2]
                    place = re.search(r'(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
                    if place:
                        self.places[name] = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit,
                                             place.group(4))
                elif section == 'PINS':
                    if line.startswith('- '):
                        port = line.split()[1].replace('\\', '')
                    direction = re.search(r'DIRECTION (\w+)', line)
                    if direction:
                        self.ports[port] = direction.group(1)
                elif section == 'NETS':
                    head = line.startswith('(')
                    if line.startswith('- '):
                        words = line.split(None, 2)
                        net = {'pins': [], 'layers': {}}
                        self.nets[words[1].replace('\\', '')] = net
                        line = words[2] if len(words) > 2 else ''
                        head = True
                    if net is None:
                        continue
                    _, _, routed = line.partition('+ ROUTED')
                    if head:
                        for inst, pin in connection.findall(line.split('+')[0]):
                            net['pins'].append((inst.replace('\\', ''), pin.replace('\\', '')))
                    if routed:
                        route(routed.rstrip(';'))
                    elif line.startswith('NEW'):
                        route(line[3:].rstrip(';'))
                    if line.endswith(';'):
                        net = None

    def layers(self, net):
        entry = self.nets.get(net.replace('\\', ''))
        return entry['layers'] if entry else {}


def bank_pins():
    text = bank_lef.read_text()
    height = float(re.search(r'SIZE \S+ BY (\S+) ;', text).group(1))
    pins, outputs = {}, set()
    for block in re.finditer(r'PIN (\S+)\n(.*?)END \1\n', text, re.S):
        rect = re.search(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', block.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[block.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
        if 'DIRECTION OUTPUT' in block.group(2):
            outputs.add(re.sub(r'\[.*', '', block.group(1)))
    return pins, outputs, height


# timing reports
row_pattern = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)')


def read_report(path):
    paths = {}
    for block in Path(path).read_text().split('=== ')[1:]:
        name = block.split()[0]
        if 'Startpoint: ' not in block:
            continue
        body = block.split('Startpoint: ', 1)[1]
        start = body.split()[0]
        end = re.search(r'Endpoint: (\S+)', body).group(1)
        launch, capture = body.split('-' * 85)[1].split('data arrival time', 1)
        slack = float(re.search(r'(-?[\d.]+)\s+slack', body).group(1))
        paths[name] = {'start': start, 'end': end, 'launch': rows(launch), 'capture': rows(capture),
                       'capture_text': capture, 'slack': slack}
    return paths


def rows(section):
    found, net = [], None
    for line in section.splitlines():
        match = row_pattern.match(line)
        if match:
            fanout, _, _, delay, time, _, pin, cell = match.groups()
            found.append({'output': fanout is not None, 'pin': pin, 'cell': cell,
                          'delay': float(delay), 'time': float(time), 'net': net})
        elif line.endswith(' (net)'):
            net = line.split()[0]
    return found


def owner(pin):
    return pin.rsplit('/', 1)[0]


def level(pin):
    match = re.match(r'(u_bank\d)/', pin)
    return match.group(1) if match else 'top'


def is_repeater(row):
    return repeater_names.match(owner(row['pin']).split('/')[-1]) and buffer_cells.match(row['cell'])


def vt(cell):
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[cell.rsplit('_', 1)[1]]


def figure(text, name):
    return float(re.search(r'(-?[\d.]+)\s+(-?[\d.]+)\s+' + name, text).group(1))


def launch_index(path):
    return next(k for k, row in enumerate(path['launch']) if owner(row['pin']) == path['start'] and not row['output'])


def clock_at(path, side):
    if side == 'launch':
        return path['launch'][launch_index(path)]['time']
    end = path['end']
    return next(row['time'] for row in path['capture'] if owner(row['pin']) == end) - period


def top_breakdown(path, layout):
    data = path['launch']
    at = launch_index(path)
    parts = collections.Counter()
    repeaters = collections.Counter()
    wires = collections.Counter()
    nets = []
    for row in data[at + 2:]:
        if row['output']:
            kind = 'repeaters' if is_repeater(row) else 'logic'
            if kind == 'repeaters':
                repeaters[row['cell']] += 1
            else:
                parts['logic gates'] += 1
            parts[kind] += row['delay']
        else:
            parts['wire'] += row['delay']
            if row['net'] not in nets:
                nets.append(row['net'])
    for net in nets:
        for layer, length in layout.layers(net).items():
            wires[layer] += length
    return {'clock': data[at]['time'], 'arc': data[at + 1]['delay'], 'arc_cell': data[at + 1]['cell'],
            'parts': parts, 'repeaters': repeaters, 'wires': wires, 'nets': nets,
            'arrival': data[-1]['time'], 'end_pin': data[-1]['pin'],
            'capture': clock_at(path, 'capture'),
            'crpr': figure(path['capture_text'], 'clock reconvergence pessimism'),
            'setup': -figure(path['capture_text'], 'library setup time'),
            'required': float(re.search(r'(-?[\d.]+)\s+data required time', path['capture_text']).group(1))}


def inside_bank(flat):
    data = flat['launch']
    at = launch_index(flat)
    parts = collections.Counter()
    for row in data[at + 2:]:
        if level(row['pin']) != 'top' and level(row['pin']) != level(flat['start']):
            parts['wire' if not row['output'] else 'repeaters' if is_repeater(row) else 'logic'] += row['delay']
    return parts


# positions
class Places:
    def __init__(self, layout):
        self.layout = layout
        self.pins, _, self.height = bank_pins()

    def __call__(self, pin):
        inst, name = pin.rsplit('/', 1)
        x, y, orient = self.layout.places[inst]
        if self.layout.masters[inst] == 'tywyn_bank':
            px, py = self.pins[name]
            return x + px, y + (self.height - py if orient in ('FS', 'MX') else py)
        return x, y


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def repeated_runs(path, where):
    data = path['launch'][launch_index(path) + 1:]
    runs, current = [], None
    for row in data:
        if row['output'] and not is_repeater(row):
            if current and current['cells']:
                runs.append(current)
            current = {'from': row['pin'], 'delay': 0.0, 'cells': []}
        elif row['output']:
            current['delay'] += row['delay']
            current['cells'].append(row['cell'])
        else:
            current['delay'] += row['delay']
            current['to'] = row['pin']
    if current and current['cells']:
        runs.append(current)
    for run in runs:
        run['span'] = manhattan(where(run['from']), where(run['to']))
    return runs


def rounded(values, total):
    # round each term to 0.1 so that the terms still add up to the rounded total
    tenths = [value * 10 for value in values]
    floors = [int(t // 1) for t in tenths]
    short = round(total * 10) - sum(floors)
    order = sorted(range(len(values)), key=lambda k: tenths[k] - floors[k], reverse=True)
    for k in order[:max(short, 0)]:
        floors[k] += 1
    return [f / 10 for f in floors]


def paths_report(top_report, flat_report):
    layout = Layout(top_def)
    bank_layout = Layout(bank_def)
    where = Places(layout)
    top = read_report(top_report)
    flat = read_report(flat_report)

    # well-repeated wire, from the long repeated net with the lowest delay per um
    runs = [run for path in top.values() for run in repeated_runs(path, where) if run['span'] >= 200]
    best = min(runs, key=lambda run: run['delay'] / run['span'])
    cost = best['delay'] / best['span']
    print('well-repeated wire: %s -> %s, %d repeaters (%s), %.1f ps over %.1f um, %.3f ps/um' % (
        best['from'], best['to'], len(best['cells']), ' '.join(best['cells']), best['delay'], best['span'], cost))
    print()

    for name, path in top.items():
        parts = top_breakdown(path, layout)
        bank_launch = path['start'].startswith('u_bank')
        bank_capture = parts['end_pin'].startswith('u_bank')
        inner_launch = clock_at(flat[name], 'launch') - parts['clock'] if bank_launch and name in flat else 0.0
        inner_capture = clock_at(flat[name], 'capture') - parts['capture'] if bank_capture and name in flat else 0.0
        launch_terms = [parts['clock'], inner_launch, parts['arc'] - inner_launch,
                        parts['parts']['wire'], parts['parts']['repeaters'], parts['parts']['logic']]
        capture_terms = [period, parts['capture'], inner_capture, -uncertainty, parts['crpr'],
                         -(parts['setup'] + inner_capture)]
        launch_terms = rounded(launch_terms, parts['arrival'])
        capture_terms = rounded(capture_terms, parts['required'])
        start = where(path['launch'][launch_index(path) + 1]['pin'])
        end = where(parts['end_pin'])
        distance = manhattan(start, end)
        points = [where(row['pin']) for row in path['launch'][launch_index(path) + 1:]]
        detour = max(manhattan(start, point) + manhattan(point, end) for point in points)
        fixed = launch_terms[2] + launch_terms[5] - capture_terms[5]
        print('==', name, '%s -> %s' % (path['launch'][launch_index(path) + 1]['pin'], parts['end_pin']))
        labels = ['launch clock at pin or register', 'inside the launching bank', 'clock to output',
                  'wire', 'repeaters', 'logic']
        for label, value in zip(labels, launch_terms):
            print('  %-34s %8.1f' % (label, value))
        print('  %-34s %8.1f' % ('arrival', parts['arrival']))
        labels = ['edge', 'capture clock at pin or register', 'inside the capturing bank', 'uncertainty',
                  'reconvergence', 'setup inside']
        for label, value in zip(labels, capture_terms):
            print('  %-34s %8.1f' % (label, value))
        print('  %-34s %8.1f' % ('required', parts['required']))
        print('  %-34s %8.1f' % ('slack', path['slack']))
        print('  logic gates %d, repeaters %s' % (parts['parts']['logic gates'], ', '.join(
            '%d %s' % (count, cell) for cell, count in sorted(parts['repeaters'].items()))))
        print('  wire um %s, total %.1f' % (', '.join('%s %.1f' % (layer, length) for layer, length in
                                                     sorted(parts['wires'].items())), sum(parts['wires'].values())))
        for net in parts['nets']:
            print('    %-14s %s' % (net, ' '.join('%s %.1f' % item for item in sorted(layout.layers(net).items()))))
        print('  from (%.1f, %.1f) to (%.1f, %.1f): %.1f um apart (straight line %.1f um)' % (
            *start, *end, distance, ((start[0] - end[0]) ** 2 + (start[1] - end[1]) ** 2) ** 0.5))
        print('  through the farthest cell of the path %.1f um' % detour)
        for length in (distance, detour):
            need = fixed + cost * length
            print('  with zero skew and %.1f um of repeated M6/M7: %.1f ps needed, %.1f ps left of %.1f' % (
                length, need, period - uncertainty - need, period - uncertainty))
        if name in flat:
            inside = inside_bank(flat[name])
            print('  flat: %s -> %s, slack %.1f, launch clock %.1f, capture clock %.1f, inside the capturing bank %s' % (
                flat[name]['start'], flat[name]['end'], flat[name]['slack'], clock_at(flat[name], 'launch'),
                clock_at(flat[name], 'capture'), ', '.join('%s %.1f' % item for item in sorted(inside.items()))))
        print()

    request = flat['request']
    data = request['launch']
    at = launch_index(request)
    parts = collections.Counter()
    cells = collections.Counter()
    wires = collections.Counter()
    seen = set()
    for row in data[at + 2:]:
        if row['output']:
            side = level(row['pin'])
            kind = 'repeaters' if is_repeater(row) else 'logic'
            cells[(side, kind, row['cell'])] += 1
        else:
            side = level(row['net'])
            kind = 'wire'
            if row['net'] not in seen:
                seen.add(row['net'])
                source = bank_layout if side != 'top' else layout
                for layer, length in source.layers(row['net'].split('/', 1)[-1]).items():
                    wires[(side, layer)] += length
        parts[(side, kind)] += row['delay']
    capture = clock_at(request, 'capture')
    first_bank = next(row['time'] for row in request['capture'] if level(row['pin']) != 'top') - period
    keys = sorted(parts)
    terms = rounded([clock_at(request, 'launch'), data[at + 1]['delay']] + [parts[key] for key in keys],
                    data[-1]['time'])
    print('== flat request %s -> %s' % (request['start'], request['end']))
    for label, value in zip(['launch clock at register', 'clock to output'] + ['%s %s' % key for key in keys], terms):
        print('  %-34s %8.1f' % (label, value))
    print('  %-34s %8.1f' % ('arrival', data[-1]['time']))
    required = float(re.search(r'(-?[\d.]+)\s+data required time', request['capture_text']).group(1))
    terms = rounded([period, first_bank, capture - first_bank, -uncertainty,
                     figure(request['capture_text'], 'clock reconvergence pessimism'),
                     figure(request['capture_text'], 'library setup time')], required)
    for label, value in zip(['edge', 'capture clock at the first bank clock buffer', 'inside the bank',
                             'uncertainty', 'reconvergence', 'setup'], terms):
        print('  %-34s %8.1f' % (label, value))
    print('  %-34s %8.1f' % ('required', required))
    print('  %-34s %8.1f' % ('slack', request['slack']))
    print('  cells', ', '.join('%d %s %s %s' % (count, *key) for key, count in sorted(cells.items())))
    print('  wire um', ', '.join('%s %s %.1f' % (*key, length) for key, length in sorted(wires.items())))


# hold buffers
def hold_report():
    layout = Layout(top_def)
    _, bank_outputs, _ = bank_pins()
    drivers, loads, at_pin = {}, collections.defaultdict(list), {}
    by_instance = collections.defaultdict(list)

    def is_output(inst, pin):
        if inst == 'PIN':
            return layout.ports.get(pin) == 'INPUT'
        if layout.masters.get(inst) == 'tywyn_bank':
            return re.sub(r'\[.*', '', pin) in bank_outputs
        return pin in cell_outputs

    for name, net in layout.nets.items():
        for inst, pin in net['pins']:
            at_pin[(inst, pin)] = name
            by_instance[inst].append((pin, name))
            if is_output(inst, pin):
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))

    def kind(inst, pin):
        if inst == 'PIN':
            return 'port:' + re.sub(r'\[.*', '', pin)
        master = layout.masters.get(inst, '')
        if master == 'tywyn_bank':
            return 'bank:' + re.sub(r'\[.*', '', pin)
        if register_cells.match(master):
            unit = re.sub(r'\[\d+\]', '', inst.split('.')[0]) if '.' in inst else 'top'
            return 'register:%s:%s' % (unit, pin)
        return None

    # through buffers and logic to the registers, ports and bank pins on either side
    def cone(net, forward):
        found, seen, todo = set(), set(), [net]
        while todo:
            net = todo.pop()
            pins = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
            for pin in pins:
                if pin in seen:
                    continue
                seen.add(pin)
                named = kind(*pin)
                if named:
                    found.add(named)
                    continue
                for other, next_net in by_instance[pin[0]]:
                    if is_output(pin[0], other) == forward:
                        todo.append(next_net)
        return found

    def classify(starts, ends):
        if any(end.endswith(':SI') or end in ('port:scan_out', 'bank:scan_in') for end in ends) or \
                any(start in ('port:scan_in', 'bank:scan_out') for start in starts):
            return 'scan chain'
        if any(start.startswith('port:mu_in') for start in starts):
            return 'mu_in_* into the merge'
        if any(start.startswith('port:core_') for start in starts):
            return 'core-port inputs'
        if any(start.startswith('port:') for start in starts):
            return 'other inputs'
        if any(start.startswith('bank:') for start in starts):
            return 'bank outputs into top registers'
        if any(end.startswith('bank:') for end in ends):
            return 'top registers into bank inputs'
        if any(end.startswith('port:') for end in ends):
            return 'top registers to outputs'
        return 'top register to top register'

    holds = sorted((int(re.match(r'hold(\d+)$', inst).group(1)), inst) for inst in layout.masters
                   if re.match(r'hold\d+$', inst))
    # each repair call numbers its buffers on from the last, so the widest gap parts the tree step from global route
    gap = max(range(len(holds) - 1), key=lambda k: holds[k + 1][0] - holds[k][0])
    counts = collections.Counter()
    units = collections.Counter()
    for k, (_, inst) in enumerate(holds):
        step = 'tree' if k <= gap else 'route'
        starts = cone(at_pin[(inst, 'A')], False)
        ends = cone(at_pin[(inst, 'Y')], True)
        name = classify(starts, ends)
        counts[(name, step)] += 1
        units[(name, ' '.join(sorted({re.sub(r':[A-Z]+$', '', s) for s in starts})[:3]),
               ' '.join(sorted({re.sub(r':[A-Z]+$', '', e) for e in ends})[:3]))] += 1
    names = sorted({name for name, _ in counts}, key=lambda name: -(counts[(name, 'tree')] + counts[(name, 'route')]))
    print('%-34s %8s %8s %8s' % ('class', 'tree', 'route', 'all'))
    for name in names:
        print('%-34s %8d %8d %8d' % (name, counts[(name, 'tree')], counts[(name, 'route')],
                                     counts[(name, 'tree')] + counts[(name, 'route')]))
    print('%-34s %8d %8d %8d' % ('all', gap + 1, len(holds) - gap - 1, len(holds)))
    print()
    for (name, starts, ends), count in units.most_common(25):
        print('%6d  %-32s %s -> %s' % (count, name, starts, ends))


if __name__ == '__main__':
    if sys.argv[1] == 'paths':
        paths_report(sys.argv[2], sys.argv[3])
    else:
        hold_report()
