#!/usr/bin/env python3
"""Break down the hold buffers of a routed netlist by path class, mode and unit.

Reads a flat gate-level netlist (the flow's 6_final.v) and takes every instance whose name
starts with 'hold' or 'eco_hold' as a buffer that hold repair or the ECO stage inserted. Each buffer is followed forward
through further hold buffers to the pins that the chain ends at, and is counted once, in
the class of those pins:

  scan shift    the SI pin of a scan flop (Q to SI, timed in shift mode)
  scan enable   the SE pin of a scan flop or clock gate (the scan_en tree, shift mode)
  scan out      a scan_out port
  macro pins    an input pin of a register file or template RAM (functional)
  functional    any other cell input or output port (functional mode)

A chain whose ends fall in more than one class is counted as 'mixed'. The unit is the
top-level unit (a lane counts as 'lane') of the instance at the chain's end. Writes a
table in reStructuredText to stdout, followed by the placed cells by origin, read from the
names that synthesis and each repair give them (fill, taps and macros left out); exits 1 if the netlist holds no hold buffer or a
buffer has no output net, or with --max-shift if the scan shift, scan enable and scan out
classes together hold more buffers than it gives.
"""
import argparse
import collections
import re
import sys

INST = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
MACROS = ('fakeregfile_128x64', 'fakeram_256x64')
HOLD_PREFIXES = ('hold', 'eco_hold')


def unit_of(name, core=''):
    name = name.replace('\\', '')
    if core and name.startswith(core + '.'):
        name = name[len(core) + 1:]
    m = re.match(r'^g_lane\[\d+\]\.', name)
    if m:
        return 'lane'
    m = re.match(r'^(u_\w+)\.', name)
    return m.group(1) if m else 'top'


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('netlist')
    ap.add_argument('--list', help='write each hold buffer with its master, class and unit to this file')
    ap.add_argument('--max-total', type=int, help='fail if the hold buffers number more than this')
    ap.add_argument('--core', default='', help='instance whose units are counted, where the top is a wrapper')
    ap.add_argument('--share', help='HOLDS/FLOPS of a reference layout: list each unit against that share of its flops')
    ap.add_argument('--max-shift', type=int,
                    help='fail when the scan shift, scan enable and scan out classes hold more buffers')
    args = ap.parse_args()
    text = open(args.netlist).read()
    body = text[text.index(');') + 2:]
    outputs = set(re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M))
    out_ports = set()
    for group in outputs:
        out_ports.update(n.strip() for n in group.split(','))

    masters, pins = {}, {}
    loads = collections.defaultdict(list)
    for master, name, conns in INST.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.strip()
        masters[name] = master
        pins[name] = {}
        for pin, nets in CONN.findall(conns):
            if nets.startswith('{'):
                for bit, net in enumerate(nets[1:-1].split(',')):
                    pins[name][f'{pin}[{bit}]'] = net.strip()
            else:
                pins[name][pin] = nets.strip()
    holds = [n for n in masters if n.startswith(HOLD_PREFIXES)]
    if not holds:
        print('no hold buffers found in', args.netlist, file=sys.stderr)
        return 1
    output_pin = {}
    for name, conns in pins.items():
        for pin, net in conns.items():
            if pin in ('Y', 'QN', 'Q', 'GCLK') or (masters[name] in MACROS and pin.startswith('rd_out')):
                if name.startswith(HOLD_PREFIXES) and pin == 'Y':
                    output_pin[name] = net
                continue
            loads[net].append((name, pin))
    port_nets = {}
    for port in out_ports:
        port_nets.setdefault(port.split('[')[0], port)

    def ends(buffer, seen=None):
        net = output_pin.get(buffer)
        if net is None:
            raise SystemExit(f'hold buffer {buffer} has no output net')
        found = []
        for inst, pin in loads.get(net, []):
            if inst.startswith(HOLD_PREFIXES):
                found += ends(inst)
            else:
                found.append((inst, pin))
        base = net.lstrip('\\').split('[')[0]
        if not found or base in port_nets:
            if re.match(r'scan_out', net.lstrip('\\')):
                found.append(('port', 'scan_out'))
            elif not found:
                found.append(('port', net))
        return found

    def klass(inst, pin):
        if inst == 'port':
            return 'scan out' if pin == 'scan_out' else 'functional'
        master = masters[inst]
        if master in MACROS:
            return 'macro pins'
        if pin == 'SI':
            return 'scan shift'
        if pin == 'SE':
            return 'scan enable'
        return 'functional'

    modes = {'scan shift': 'shift', 'scan enable': 'shift', 'scan out': 'shift',
             'macro pins': 'func', 'functional': 'func', 'mixed': 'both'}
    count = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    drive = collections.Counter()
    listing = []
    for buffer in holds:
        found = ends(buffer)
        classes = {klass(i, p) for i, p in found}
        cls = classes.pop() if len(classes) == 1 else 'mixed'
        units = {unit_of(i, args.core) for i, p in found if i != 'port'} or {'ports'}
        unit = units.pop() if len(units) == 1 else 'several'
        count[cls] += 1
        by_unit[unit][cls] += 1
        drive[masters[buffer]] += 1
        listing.append((buffer, masters[buffer], cls, unit))
    if args.list:
        with open(args.list, 'w') as out:
            out.write('buffer\tmaster\tclass\tunit\n')
            for row in listing:
                out.write('\t'.join(row) + '\n')
    classes = ['scan shift', 'scan enable', 'scan out', 'functional', 'macro pins', 'mixed']
    classes = [c for c in classes if count[c]]
    print(f'Hold buffers in {args.netlist}: {len(holds)} of {len(masters)} instances\n')
    width = max(12, *(len(c) for c in classes))
    rule = '  '.join(['=' * 14] + ['=' * width] * (len(classes) + 1))
    print(rule)
    print('  '.join(['Unit'.ljust(14)] + [c.ljust(width) for c in classes] + ['Total'.ljust(width)]))
    print('  '.join(['(mode)'.ljust(14)] + [modes[c].ljust(width) for c in classes] + [''.ljust(width)]))
    print(rule)
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        print('  '.join([unit.ljust(14)] + [str(row[c]).ljust(width) for c in classes]
                        + [str(sum(row.values())).ljust(width)]))
    print('  '.join(['total'.ljust(14)] + [str(count[c]).ljust(width) for c in classes]
                    + [str(len(holds)).ljust(width)]))
    print(rule)
    print('\nMasters: ' + ', '.join(f'{m} {n}' for m, n in drive.most_common()))

    # Compare each unit with the reference share of its flops
    if args.share:
        holds_ref, flops_ref = (int(v) for v in args.share.split('/'))
        flops = collections.Counter(unit_of(n, args.core) for n, m in masters.items()
                                    if m.startswith(('SDF', 'DFF')) and not n.startswith('spare_'))
        print(f'\nHold buffers against the share of {holds_ref} in {flops_ref} flops\n')
        rule = '  '.join(['=' * 14, '=' * 7, '=' * 13, '=' * 9, '=' * 8])
        print(rule)
        print('  '.join(['Unit'.ljust(14), 'Flops'.ljust(7), 'Hold buffers'.ljust(13), 'At share'.ljust(9), 'Verdict']))
        print(rule)
        for unit in sorted(set(flops) | set(by_unit), key=lambda u: -flops[u]):
            allowed = flops[unit] * holds_ref / flops_ref
            held = sum(by_unit[unit].values())
            verdict = 'above' if held > allowed else 'within'
            print('  '.join([unit.ljust(14), str(flops[unit]).ljust(7), str(held).ljust(13),
                             f'{allowed:.1f}'.ljust(9), verdict]))
        print(rule)

    origins = [('synthesis, in the units', lambda n: '.' in n),
               ('synthesis, at the top level', lambda n: re.match(r'^_\d+_$', n)),
               ('hold repair (hold*, eco_hold*)', lambda n: n.startswith(HOLD_PREFIXES)),
               ('timing and design repair, buffers (rebuffer*, split*)', lambda n: n.startswith(('rebuffer', 'split'))),
               ('timing repair, gates named remap*', lambda n: n.startswith('remap')),
               ('clock tree (clkbuf*, clkload*, macro clock buffers)',
                lambda n: n.startswith(('clkbuf', 'clkload', 'macro_clock_'))),
               ('port buffers (input*, output*)', lambda n: re.match(r'^(input|output)\d+$', n)),
               ('electrical repair (load_slew*, max_cap*, wire*)',
                lambda n: n.startswith(('load_slew', 'max_cap', 'max_length', 'wire', 'fanout')))]
    physical = re.compile(r'^(FILLER|DECAP|TAPCELL)')
    tally = collections.Counter()
    for name, master in masters.items():
        if physical.match(master) or master in MACROS:
            continue
        plain = name.replace('\\', '')
        for label, test in origins:
            if test(plain):
                tally[label] += 1
                break
        else:
            tally['other names'] += 1
    print('\nPlaced cells by origin (fill, taps and macros left out)\n')
    width = max(len(label) for label, _ in origins) + 2
    print('=' * width + '  ' + '=' * 8)
    print('Origin'.ljust(width) + '  ' + 'Cells')
    print('=' * width + '  ' + '=' * 8)
    for label, _ in origins + [('other names', None)]:
        if tally[label]:
            print(label.ljust(width) + '  ' + f'{tally[label]:,}')
    print('total'.ljust(width) + '  ' + f'{sum(tally.values()):,}')
    print('=' * width + '  ' + '=' * 8)

    # Judge the shift mode's buffers and all of them against their limits
    failed = False
    if args.max_shift is not None:
        shift = count['scan shift'] + count['scan enable'] + count['scan out']
        verdict = 'PASS' if shift <= args.max_shift else 'FAIL'
        print(f'\nshift hold buffers: {verdict}, {shift} in the scan shift, scan enable and scan out '
              f'classes, limit {args.max_shift}')
        failed |= verdict == 'FAIL'
    if args.max_total is not None:
        total = sum(count.values())
        verdict = 'PASS' if total <= args.max_total else 'FAIL'
        print(f'hold buffers: {verdict}, {total} in all, limit {args.max_total}')
        failed |= verdict == 'FAIL'
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
