#!/usr/bin/env python3
"""Find the loads of the tag entries' lock bits that the bank's forward masks.

Layout repair spreads the lock bit of each way's tag entry over gates that
serve both the hit way's lock bit, which the forward clears, and the ways'
locked flags, which choose the victim and must not change. No single net then
computes the hit way's lock bit, so the forward masks the lock bit at single
load pins. Every net that carries one way's lock bit (as the tag bypass or the
macro gives it, in either polarity) is a carrier, and each load of a carrier
that is not itself a carrier is a candidate. The A0 netlist and the forwarding
RTL's synthesized netlist are simulated from the same random register states
of two seeds, half of them set up for a forward. A candidate is chosen when
masking it alone brings the register inputs of both seeds closer to the
reference and no input further. While inputs still differ, the candidate whose
mask together with those chosen leaves the fewest differing samples is added.
The chosen set must make every register input, clock gate enable and macro
input equal to the reference's in every sample of both seeds. The forward's
own changes of the tag write buffer (entry 0 replaced, entry 1 kept empty) are
applied to the A0 values before they are compared.

The result is one Tcl line, appended to the file of find_nets.py, which the
ECO script sources: for each carrier, its polarity, its driver pin and the load
pins that take the masked bit.
"""
import argparse
import io
import random
import sys

import find_nets
from find_nets import MASK, WIDTH, invert, tcl_pin

# the register states of a forward: an acquire in stage M that is no held-only
# trial, behind an unlocked entry 0 of the tag write buffer
FORWARD_STATES = {
    'u_pipe.t_valid$': 1, 'u_pipe.t_lookup[2]$': 0, 'u_pipe.t_lookup[111]$': 1, 'u_pipe.t_lookup[110]$': 0,
    'u_pipe.t_held_only$': 0, 'u_tags.buffer_valid[0]$': 1, 'u_tags.g_buffer[0].data_q[21]$': 0,
}
BUFFER_ENABLES = ('u_tags.g_buffer[0].u_gate.u_icg/ENA', 'u_tags.g_buffer[1].u_gate.u_icg/ENA')
SECOND_VALID = 'u_tags.buffer_valid[1]$'


class Netlist(find_nets.Netlist):
    """A register or an input takes its random value from its name and the seed, so that two
    netlists with the same register names see the same states."""
    seed = 1

    def get_state(self, name, rng=None):
        if name not in self.state:
            self.state[name] = random.Random(f'{self.seed}:{name}').getrandbits(WIDTH)
        return self.state[name]

    def constant(self, net, rng=None):
        if net in ('scan_en', 'test_mode'):
            return 0
        if net == 'rst_n':
            return MASK
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return random.Random(f'{self.seed}:{net}').getrandbits(WIDTH)

    def net_value(self, net):
        return self.value[net] if net in self.value else self.constant(net)


def forward_states(netlist, seed):
    """The finder's random states, half of them set up for a forward, with an empty input
    register so that the input register's hold, which the forward also lifts, is the same in
    both netlists. Returns the samples that take the forward."""
    netlist.seed = seed
    netlist.state = {}
    rng = random.Random(seed)
    bias = rng.getrandbits(WIDTH)
    find_nets.bank(netlist, rng)
    put = lambda prefix, value: netlist.set_state(netlist.register(prefix), value)
    get = lambda prefix: netlist.get_state(netlist.register(prefix))
    put('u_pipe.x_valid$', 0)
    forward = MASK
    for prefix, level in FORWARD_STATES.items():
        put(prefix, (get(prefix) | bias) if level else (get(prefix) & invert(bias)))
        forward &= get(prefix) if level else invert(get(prefix))
    netlist.value = {}
    netlist.evaluate(None)
    return forward


def sinks(netlist):
    """Every register's data input, every clock gate's enable and every macro input."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith('fakeram'):
            found.update({f'{name}/{pin}': net for pin, net in pins if not pin.startswith('rd_out') and pin != 'clk'})
        elif master.startswith(('DFF', 'SDF', 'ICG')):
            found.update({f'{name}/{pin}': net for pin, net in pins if pin in ('D', 'ENA')})
    return found


def prepare(netlist, reference, seed):
    forward = forward_states(netlist, seed)
    if forward_states(reference, seed) != forward:
        sys.exit('find_lock_loads: the two netlists disagree on the forward samples')
    if bin(forward).count('1') < WIDTH // 4:
        sys.exit('find_lock_loads: too few forward samples')
    ours, theirs = sinks(netlist), sinks(reference)
    keys = sorted(set(ours) & set(theirs))
    if len(keys) != len(theirs):
        sys.exit(f'find_lock_loads: {len(set(theirs) - set(ours))} register inputs of the reference '
                 'are not in the netlist')
    second_valid = [key for key in keys if key.startswith(SECOND_VALID) and key.endswith('/D')]
    if len(second_valid) != 1 or any(key not in keys for key in BUFFER_ENABLES):
        sys.exit('find_lock_loads: no tag write buffer registers')
    wanted = {key: reference.net_value(theirs[key]) for key in keys}

    # the lock bit of each way's entry, from the bypass or the macro
    entries = []
    for w in range(4):
        macro = netlist.register(f'u_tags.g_way[{w}].u_tag.u_macro')
        bypass = netlist.get_state(netlist.register(f'u_tags.bypass_valid[{w}]$'))
        data = netlist.get_state(netlist.register(f'u_tags.bypass_data[{w}][21]$'))
        entries.append((bypass & data) | (invert(bypass) & netlist.get_state(f'{macro}/rd_out[21]')))
    carriers = {}
    for net, value in netlist.value.items():
        if net in netlist.driver and not netlist.sequential(netlist.cells[netlist.driver[net][0]][0]):
            for entry in entries:
                if value in (entry, invert(entry)):
                    carriers[net] = 'pos' if value == entry else 'neg'
    candidates = []
    for net in sorted(carriers):
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            outputs = [n for p, n in pins if p in netlist.functions.get(master, {})]
            if not outputs or not all(n in carriers for n in outputs):
                candidates.append((net, cell, pin))
    if not candidates:
        sys.exit("find_lock_loads: no net carries a way's lock bit")

    netlist.functions['eco_mask_pos'] = {'Y': 'A*!B'}
    netlist.functions['eco_mask_neg'] = {'Y': 'A+B'}
    netlist.cells['eco_forward'] = ('eco_forward', [('Q', 'eco_forward')])
    netlist.driver['eco_forward'] = ('eco_forward', 'Q')

    def mismatches(cuts):
        saved = {}
        for net, cell, pin in cuts:
            masked = 'eco_masked_' + net
            netlist.cells['eco_mask_' + net] = ('eco_mask_' + carriers[net],
                                                [('A', net), ('B', 'eco_forward'), ('Y', masked)])
            netlist.driver[masked] = ('eco_mask_' + net, 'Y')
            master, _ = saved.setdefault(cell, netlist.cells[cell])
            netlist.cells[cell] = (master, [(p, masked if p == pin else n) for p, n in netlist.cells[cell][1]])
        netlist.state['eco_forward'] = forward
        netlist.value = {}
        netlist.evaluate(None)
        netlist.cells.update(saved)
        got = {key: netlist.net_value(ours[key]) for key in keys}
        # the forward's own changes of the tag write buffer
        got[BUFFER_ENABLES[0]] |= got[BUFFER_ENABLES[1]] & forward
        got[BUFFER_ENABLES[1]] &= invert(forward)
        got[second_valid[0]] &= invert(forward)
        return {key: bin(got[key] ^ wanted[key]).count('1') for key in keys if got[key] != wanted[key]}

    return candidates, carriers, mismatches


def choose(setups):
    """Loads chosen on the samples of every seed together."""
    candidates = setups[0][0]

    def differ(cuts):
        total = {}
        for index, (_, _, mismatches) in enumerate(setups):
            for key, count in mismatches(cuts).items():
                total[(index, key)] = count
        return total

    before = differ([])
    chosen = []
    for candidate in candidates:
        after = differ([candidate])
        if sum(after.values()) < sum(before.values()) and all(after[key] <= before.get(key, 0) for key in after):
            chosen.append(candidate)
    left = differ(chosen)
    while left:
        best = None
        for candidate in candidates:
            if candidate in chosen:
                continue
            after = differ(chosen + [candidate])
            if sum(after.values()) < sum(left.values()) and (best is None or sum(after.values()) < best[0]):
                best = (sum(after.values()), candidate, after)
        if best is None:
            break
        chosen.append(best[1])
        left = best[2]
    if left:
        keys = sorted({key for _, key in left})
        sys.exit(f'find_lock_loads: masking {len(chosen)} of {len(candidates)} lock-bit loads leaves {len(keys)} '
                 f'register inputs unequal to the reference, such as {" ".join(keys[:4])}')
    if not chosen:
        sys.exit('find_lock_loads: the forward changes no register input')
    return before, chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='the A0 netlist')
    parser.add_argument('reference', help="the forwarding RTL's synthesized netlist")
    parser.add_argument('output', help='Tcl file, appended to')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    functions = find_nets.read_functions(args.liberty)
    # Each seed simulates its own copies of both netlists.
    setups = []
    for seed in (args.seed, args.seed + 1000):
        netlist = Netlist(args.netlist, functions)
        setups.append(prepare(netlist, Netlist(args.reference, functions), seed))
    if setups[0][0] != setups[1][0]:
        sys.exit('find_lock_loads: the two seeds give different candidates')
    before, chosen = choose(setups)
    for index, seed in enumerate((args.seed, args.seed + 1000)):
        count = sum(value for (which, _), value in before.items() if which == index)
        sys.stderr.write(f'find_lock_loads: seed {seed}: {count} register input samples differ from the reference '
                         f'without the mask, none with {len(chosen)} of {len(setups[0][0])} loads masked\n')
    carriers = setups[0][1]
    groups = {}
    for net, cell, pin in chosen:
        groups.setdefault(net, []).append((cell, pin))
    cuts = [(carriers[net], netlist.driver[net], loads) for net, loads in sorted(groups.items())]
    entries = ' '.join('[list {} {} [list {}]]'.format(
        polarity, tcl_pin(driver), ' '.join('[list {}]'.format(tcl_pin(load)) for load in loads))
        for polarity, driver, loads in cuts)
    text = f'dict set found hit_lock_loads [list {entries}]\n'
    with open(args.output, 'a') as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
