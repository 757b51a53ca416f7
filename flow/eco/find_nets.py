#!/usr/bin/env python3
"""Find the nets that an ECO script reconnects, by their logic function.

The flat netlist keeps names on registers and macros alone, so each net that a
change needs is found by simulating the netlist with random register states and
comparing every net with the function that the RTL gives it. The result is a
Tcl file of driver and load pins, which the ECO script sources.
"""
import argparse
import glob
import gzip
import io
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def invert(value):
    return ~value & MASK


# liberty functions of the cells
def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith('.gz') else open
            cell = pin = None
            with opener(path, 'rt') as handle:
                for line in handle:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                    if match and cell and pin:
                        functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', text).strip()
    return compile(text, 'function', 'eval')


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        for master, name, body in re.findall(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.S | re.M):
            if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            name = name.lstrip('\\')
            pins = []
            for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
                net = net.strip()
                if net.startswith('{'):
                    parts = [part.strip() for part in net.strip('{}').split(',')]
                    for index, part in enumerate(parts):
                        pins.append((f'{pin}[{len(parts) - 1 - index}]', part.lstrip('\\')))
                elif net:
                    pins.append((pin, net.lstrip('\\')))
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins:
                if pin in outputs or pin.startswith('rd_out') or pin in ('QN', 'Q', 'GCLK'):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.state = {}
        self.value = {}
        self.compiled = {}

    def sequential(self, master):
        return master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL')) or master.startswith('fakeram') \
            or master not in self.functions

    def register(self, prefix):
        names = [name for name in self.cells if name.startswith(prefix)]
        if len(names) != 1:
            sys.exit(f'find_nets: {len(names)} registers match {prefix}')
        return names[0]

    def set_state(self, name, value):
        self.state[name] = value & MASK

    def get_state(self, name, rng):
        if name not in self.state:
            self.state[name] = rng.getrandbits(WIDTH)
        return self.state[name]

    def evaluate(self, rng):
        self.value = {}
        order = []
        for net in self.driver:
            if net in self.value:
                continue
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if current in self.value:
                    continue
                if current not in self.driver:
                    self.value[current] = self.constant(current, rng)
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if self.sequential(master):
                    state = self.get_state(name + ('' if pin in ('QN', 'Q') else '/' + pin), rng)
                    self.value[current] = invert(state) if pin == 'QN' else state
                    continue
                inputs = [n for p, n in pins if p not in self.functions[master]]
                if ready:
                    values = {p: self.value[n] for p, n in pins if p not in self.functions[master]}
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(self.functions[master][pin])
                    self.value[current] = eval(self.compiled[key], {}, {'v': values}) & MASK
                else:
                    stack.append((current, True))
                    stack.extend((n, False) for n in inputs if n not in self.value)

    def constant(self, net, rng):
        if re.fullmatch(r"1'b0|1'h0", net):
            return 0
        if re.fullmatch(r"1'b1|1'h1", net):
            return MASK
        return rng.getrandbits(WIDTH)

    def depth(self, net):
        """Gate levels from the registers to a net."""
        if not hasattr(self, 'depths'):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if current not in self.driver or self.sequential(self.cells[self.driver[current][0]][0]):
                self.depths[current] = 0
                stack.pop()
                continue
            name, _ = self.driver[current]
            master, pins = self.cells[name]
            inputs = [n for p, n in pins if p not in self.functions[master]]
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                stack.extend(missing)
            else:
                self.depths[current] = 1 + max([self.depths[n] for n in inputs] or [0])
                stack.pop()
        return self.depths[net]

    def fanin_nets(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if not self.sequential(master):
                stack.extend(n for p, n in pins if p not in self.functions[master])
        seen.discard(net)
        return seen


# nets of a function in each polarity, the fewest gate levels first
def matches(netlist, function):
    order = lambda nets: sorted(nets, key=lambda net: (netlist.depth(net), net))
    positive = [net for net, value in netlist.value.items() if net in netlist.driver and value == function]
    negative = [net for net, value in netlist.value.items()
                if net in netlist.driver and value == invert(function)]
    return order(positive), order(negative)


def roots(netlist, nets):
    group = set(nets)
    return [net for net in nets if not (netlist.fanin_nets(net) & group)]


def tcl_pin(pin):
    name, terminal = pin
    return '{' + name + '} ' + terminal


# bank: stage-M forwarding
def bank(netlist, rng):
    state = lambda prefix: netlist.get_state(netlist.register(prefix), rng)
    put = lambda prefix, value: netlist.set_state(netlist.register(prefix), value)
    fresh = lambda: rng.getrandbits(WIDTH)

    # bit places: t_lookup line 30:4, fill 2, op 111:110; the input registers line 26:0, op 107:106
    t_line = [state(f'u_pipe.t_lookup[{4 + k}]$') for k in range(27)]
    for prefix in ('u_pipe.x_input', 'u_pipe.skid_input'):
        same_set, same_tag, flip = fresh(), fresh(), fresh() & fresh() & fresh()
        for k in range(27):
            same = same_set if k < 6 else same_tag
            bit = (t_line[k] & same) | (fresh() & invert(same))
            put(f'{prefix}[{k}]$', bit ^ (flip & fresh() & fresh() & fresh()))
    macros = {w: netlist.register(f'u_tags.g_way[{w}].u_tag.u_macro') for w in range(4)}
    for w in range(4):
        hit = fresh()
        for k in range(21):
            netlist.set_state(f'{macros[w]}/rd_out[{k}]', (t_line[6 + k] & hit) | (fresh() & invert(hit)))
            put(f'u_tags.bypass_data[{w}][{k}]$', (t_line[6 + k] & hit) | (fresh() & invert(hit)))
    for s in range(64):
        for w in range(4):
            put(f'u_tags.valid_bits[{s}][{w}]$', fresh() | fresh())

    netlist.evaluate(rng)

    t = lambda k: state(f'u_pipe.t_lookup[{k}]$')
    x = lambda k: state(f'u_pipe.x_input[{k}]$')
    t_valid = state('u_pipe.t_valid$')
    tag_writer = state('u_pipe.t_tag_writer$')
    lock_change = state('u_pipe.t_lock_change$')
    valid = [state(f'u_tags.buffer_valid[{b}]$') for b in range(2)]
    same = lambda a, b: invert(a ^ b)
    set_equal = MASK
    tag_equal = MASK
    for k in range(27):
        if k < 6:
            set_equal &= same(t(4 + k), x(k))
        else:
            tag_equal &= same(t(4 + k), x(k))

    # tag entry of each way as stage M sees it
    def entry(w, k):
        bypass = state(f'u_tags.bypass_valid[{w}]$')
        data = state(f'u_tags.bypass_data[{w}][{k}]$')
        return (bypass & data) | (invert(bypass) & netlist.get_state(f'{macros[w]}/rd_out[{k}]', rng))

    stage_set = [t(4 + k) for k in range(6)]
    pending_same = MASK
    for k in range(6):
        pending_same &= same(stage_set[k], state(f'u_tags.pending_set[{k}]$'))
    pending_way = [state(f'u_tags.pending_valid_way[{k}]$') for k in range(2)]
    override_all = pending_same & state('u_tags.pending_valid_write$')
    way_hit = []
    for w in range(4):
        bits = MASK
        selected = 0
        for s in range(64):
            match = MASK
            for k in range(6):
                match &= stage_set[k] if (s >> k) & 1 else invert(stage_set[k])
            selected |= match & state(f'u_tags.valid_bits[{s}][{w}]$')
        way_select = (pending_way[0] if w & 1 else invert(pending_way[0])) & \
                     (pending_way[1] if w & 2 else invert(pending_way[1]))
        override = override_all & way_select
        selected = (override & state('u_tags.pending_valid_value$')) | (invert(override) & selected)
        for k in range(21):
            bits &= same(entry(w, k), t(10 + k))
        way_hit.append(selected & bits)

    # the holds of the input register that a forward lifts, with its own
    # emptiness, as one net
    x_acquire = x(107) & invert(x(106))
    x_release = x(107) & x(106)
    x_idle = invert(state('u_pipe.x_valid$')) | state('u_pipe.x_vacate$')
    hazard = t_valid & lock_change & ((x_release & set_equal & tag_equal) | (invert(x_release) & set_equal))
    busy = valid[0] | valid[1] | tag_writer

    functions = {
        't_release': t_valid & invert(t(2)) & t(111) & t(110),
        't_acquire': t_valid & invert(t(2)) & t(111) & invert(t(110)),
        'line_equal': set_equal & tag_equal,
        'x_acquire': x_acquire,
        'input_idle': x_idle,
        'input_hold': x_idle | (busy & x_acquire) | hazard,
        'hit_locked': 0,
    }
    functions['hit_way_locked'] = [way_hit[w] & entry(w, 21) for w in range(4)]
    for w in range(4):
        functions['hit_locked'] |= functions['hit_way_locked'][w]
    return functions


# Repair may merge the lock bit of the hit way into later logic in pieces, one
# way or a few ways at a time. Every net that computes such a piece, in either
# polarity, is a candidate, and the pieces whose loads go on to other logic cut
# the lock bits off from the rest of the bank.
def lock_pieces(netlist, ways):
    pieces = {}
    for subset in range(1, 16):
        value = 0
        for w in range(4):
            if (subset >> w) & 1:
                value |= ways[w]
        pieces[value] = 'pos'
        pieces.setdefault(invert(value), 'neg')
    found = {net: pieces[value] for net, value in netlist.value.items()
             if net in netlist.driver and value in pieces
             and not netlist.sequential(netlist.cells[netlist.driver[net][0]][0])}
    frontier = []
    for net in found:
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            outputs = [n for p, n in pins if p in netlist.functions.get(master, {})]
            if netlist.sequential(master) or cell.startswith('spare_') or not all(n in found for n in outputs):
                frontier.append(net)
                break
    cut = roots(netlist, frontier)

    # A piece with several loads is cut at the pieces that its gate combines
    # instead, so that each spare drives a single gate.
    lighter = []
    for net in cut:
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        inputs = [n for p, n in pins if p not in netlist.functions[master]]
        if len(netlist.loads.get(net, [])) > 2 and all(n in found and len(netlist.loads.get(n, [])) == 1
                                                       for n in inputs):
            lighter += inputs
        else:
            lighter.append(net)
    return found, roots(netlist, sorted(set(lighter)))


def bank_report(netlist, functions, out):
    lines = []
    # the net of fewest gate levels, which a positive one wins at a tie
    for key in ('t_release', 't_acquire', 'line_equal', 'x_acquire', 'input_idle'):
        positive, negative = matches(netlist, functions[key])
        if not positive and not negative:
            sys.exit(f'find_nets: no net computes {key}')
        if positive and (not negative or netlist.depth(positive[0]) <= netlist.depth(negative[0])):
            lines.append(f'dict set found {key} [list pos {tcl_pin(netlist.driver[positive[0]])}]')
        else:
            lines.append(f'dict set found {key} [list neg {tcl_pin(netlist.driver[negative[0]])}]')
    pieces, cut = lock_pieces(netlist, functions['hit_way_locked'])
    if not cut:
        sys.exit('find_nets: no net computes hit_locked or a piece of it')
    entries = ' '.join('[list {} {}]'.format(pieces[net], tcl_pin(netlist.driver[net])) for net in sorted(cut))
    lines.append(f'dict set found hit_locked [list {entries}]')

    # The hold must be one net, which the forward lifts at its driver.
    positive, negative = matches(netlist, functions['input_hold'])
    found = roots(netlist, positive + negative)
    if len(found) != 1:
        sys.exit(f'find_nets: {len(found)} separate nets compute input_hold: {" ".join(sorted(found)) or "none"}')
    polarity = 'pos' if found[0] in positive else 'neg'
    lines.append(f'dict set found input_hold [list {polarity} {tcl_pin(netlist.driver[found[0]])}]')

    # The forward is complete only if the cut stops every path from the tag
    # entries' lock bits to the lock buffer's entries.
    stops = {netlist.driver[net][0] for net in cut}
    lines.append(f'dict set found leaks {len(leaks(netlist, stops))}')
    out.write('\n'.join(lines) + '\n')


def leaks(netlist, stops):
    sources = []
    for name, (master, pins) in netlist.cells.items():
        if name.startswith('u_tags.g_way') and master.startswith('fakeram'):
            sources += [net for pin, net in pins
                        if pin == 'rd_out[21]']
        if re.match(r'u_tags\.bypass_data\[\d\]\[21\]', name):
            sources += [net for pin, net in pins if pin == 'QN']
    targets = set()
    for name, (master, pins) in netlist.cells.items():
        if re.match(r'u_lock_buffer\.(g_entry\[\d+\]\.u_gate|entry_valid)', name):
            targets |= {net for pin, net in pins if pin in ('ENA', 'D')}
    seen = set(sources)
    frontier = list(sources)
    while frontier:
        following = []
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[name]
                if netlist.sequential(master) or name in stops or name.startswith('spare_'):
                    continue
                for output_pin, output in pins:
                    if output_pin in netlist.functions[master] and output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return sorted(targets & seen)


# top: refusal bit of the error register
def top(netlist, rng):
    state = lambda prefix: netlist.get_state(netlist.register(prefix), rng)
    put = lambda prefix, value: netlist.set_state(netlist.register(prefix), value)
    fresh = lambda: rng.getrandbits(WIDTH)
    mostly = lambda: fresh() | fresh() | fresh()

    # a crossing access to the error register in most samples
    error_word = mostly()
    put('u_ahb_regs.word[0]$', error_word | fresh())
    for k in range(1, 10):
        put(f'u_ahb_regs.word[{k}]$', fresh() & invert(error_word))
    for prefix in ('u_ahb_regs.u_request_sync.stage[1]$', 'u_ahb_regs.armed$', 'u_ahb_regs.write$',
                   'u_reset_sync.west_rst_n$', 'u_ahb_regs.u_hresetn_sync.stage[1]$'):
        put(prefix, mostly())
    put('u_ahb_regs.acknowledge$', fresh() & fresh())

    netlist.evaluate(rng)

    word = [state(f'u_ahb_regs.word[{k}]$') for k in range(10)]
    is_error = word[0]
    for k in range(1, 10):
        is_error &= invert(word[k])
    # the core-domain reset is left out, because it gates the whole next state of the bit
    access = state('u_ahb_regs.u_request_sync.stage[1]$') & state('u_ahb_regs.armed$') & \
        invert(state('u_ahb_regs.acknowledge$')) & state('u_ahb_regs.u_hresetn_sync.stage[1]$')
    return {
        'error_word': is_error,
        'error_write': access & state('u_ahb_regs.write$') & is_error,
    }


def top_report(netlist, functions, out):
    lines = []
    for key in ('error_word', 'error_write'):
        positive, negative = matches(netlist, functions[key])
        found = roots(netlist, positive + negative)
        if len(found) != 1:
            sys.exit(f'find_nets: {len(found)} independent nets compute {key}')
        polarity = 'pos' if found[0] in positive else 'neg'
        lines.append(f'dict set found {key} [list {polarity} {tcl_pin(netlist.driver[found[0]])}]')
    out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['bank', 'top'])
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    build, report = (bank, bank_report) if args.level == 'bank' else (top, top_report)

    # Two runs from different seeds must agree, so that a net matching by chance is not taken.
    results = []
    for seed in (args.seed, args.seed + 1000):
        netlist.state = {}
        rng = random.Random(seed)
        functions_of_run = build(netlist, rng)
        text = io.StringIO()
        report(netlist, functions_of_run, text)
        results.append(text.getvalue())
    if results[0] != results[1]:
        sys.exit('find_nets: the two runs disagree:\n' + results[0] + '\n' + results[1])
    with open(args.output, 'w') as out:
        out.write(results[0])
    sys.stdout.write(results[0])


if __name__ == '__main__':
    main()
