#!/usr/bin/env python3
# Hold buffers of the routed block by cause

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CLOCK_GATES = re.compile(r'^ICG')
CAUSES = [
    ('skew', '(a) skew'),
    ('macro', '(b) macro pin'),
    ('short', '(c) short path'),
    ('port', '(d) data port'),
    ('scan_en', '(d) scan_en'),
    ('spare', '(e) not needed'),
    ('other', '(e) other'),
]
PARTS = ['short', 'nominal', 'derate']


def flow_settings(flow_home, commit, work, block):
    """Expand the layout's flow settings with make, from config.mk and the block's settings
    (where the commit has them) as they stood at the commit."""
    config = os.path.join(work, 'config.mk')
    with open(config, 'w') as out:
        out.write(subprocess.run(['git', '-C', ROOT, 'show', f'{commit}:flow/config.mk'], text=True,
                                 capture_output=True, check=True).stdout)
        own = subprocess.run(['git', '-C', ROOT, 'show', f'{commit}:flow/{block}.mk'], text=True,
                             capture_output=True)
        if own.returncode == 0:
            out.write(own.stdout)
    names = ['FAST_CELL_LIBS', 'TECH_LEF', 'SC_LEFS', 'MACRO_LEFS', 'MACROS', 'HOLD_MARGIN',
             'ECO_HOLD_MARGIN', 'CLOCK_CLUSTER_DIAMETER', 'CLOCK_WIRE_LAYER', 'PLATFORM_DIR',
             'CORE_INSTANCE']
    recipe = 'print:\n' + ''.join(f'\t@echo "{n}=$({n})"\n' for n in names)
    result = subprocess.run(['make', '-s', '-f', config, '-f', '-',
                             f'FLOW_HOME={flow_home}', 'print'], input=recipe, text=True,
                            capture_output=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('=')
        settings[name] = value.split()
    return settings


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    outputs = set()
    for group in re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        outputs.update(n.strip() for n in group.split(','))
    masters, pins = {}, {}
    for master, name, conns in hold_buffers.INST.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.strip().lstrip('\\')
        masters[name] = master
        pins[name] = {}
        for pin, nets in hold_buffers.CONN.findall(conns):
            if nets.startswith('{'):
                for bit, net in enumerate(nets[1:-1].split(',')):
                    pins[name][f'{pin}[{bit}]'] = net.strip()
            else:
                pins[name][pin] = nets.strip()
    return masters, pins, outputs


def classify_buffers(masters, pins, out_ports, core=''):
    """Class and unit of each hold buffer's chain ends, by the rules of hold_buffers.py."""
    loads = collections.defaultdict(list)
    output_net = {}
    for name, conns in pins.items():
        for pin, net in conns.items():
            if pin in ('Y', 'QN', 'Q', 'GCLK') or (masters[name] in hold_buffers.MACROS
                                                   and pin.startswith('rd_out')):
                if name.startswith(hold_buffers.HOLD_PREFIXES) and pin == 'Y':
                    output_net[name] = net
                continue
            loads[net].append((name, pin))
    port_bases = {port.split('[')[0] for port in out_ports}

    def ends(buffer):
        net = output_net.get(buffer)
        if net is None:
            raise SystemExit(f'hold causes: hold buffer {buffer} has no output net')
        found = []
        for inst, pin in loads.get(net, []):
            if inst.startswith(hold_buffers.HOLD_PREFIXES):
                found += ends(inst)
            else:
                found.append((inst, pin))
        base = net.lstrip('\\').split('[')[0]
        if not found or base in port_bases:
            if re.match(r'scan_out', net.lstrip('\\')):
                found.append(('port', 'scan_out'))
            elif not found:
                found.append(('port', net))
        return found

    def klass(inst, pin):
        if inst == 'port':
            return 'scan out' if pin == 'scan_out' else 'functional'
        if masters[inst] in hold_buffers.MACROS:
            return 'macro pins'
        if pin == 'SI':
            return 'scan shift'
        if pin == 'SE':
            return 'scan enable'
        return 'functional'

    result = {}
    for buffer in (n for n in masters if n.startswith(hold_buffers.HOLD_PREFIXES)):
        found = ends(buffer)
        classes = {klass(i, p) for i, p in found}
        cls = classes.pop() if len(classes) == 1 else 'mixed'
        units = {hold_buffers.unit_of(i, core) for i, p in found if i != 'port'} or {'ports'}
        unit = units.pop() if len(units) == 1 else 'several'
        result[buffer] = (cls, unit)
    return result


def cts_buffers(def_path):
    """Names of the hold buffers already placed by the clock tree stage."""
    names = set()
    inside = False
    for line in open(def_path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'^\s*-\s+(hold\d+)\s', line)
            if match:
                names.add(match.group(1))
    return names


def group_of(pin):
    """A register or pin name with its bit and lane indices taken out."""
    name = pin.replace('\\', '')
    name = re.sub(r'\$\S*?(?=/|$)', '', name)
    name = re.sub(r'\[\d+\]', '[*]', name)
    if '/' in name:
        inst, _, pin_name = name.rpartition('/')
        if pin_name in ('CLK', 'QN', 'Q', 'D', 'SI', 'SE', 'A', 'B', 'Y'):
            return inst
        return f'{inst}/{pin_name}'
    return name


def number(text):
    return float(text) if text not in ('', None) else None


def distance(a, b):
    if not a or not b:
        return None
    (x1, y1), (x2, y2) = (map(float, a.split(',')), map(float, b.split(',')))
    return abs(x1 - x2) + abs(y1 - y2)


def analyse(row, masters, uncertainty, margins):
    start, end = row['start'], row['end']
    start_inst = start.rpartition('/')[0] if '/' in start else ''
    end_inst = end.rpartition('/')[0] if '/' in end else ''
    slack = float(row['slack'])
    delay = float(row['buffer_delay'])
    launch = float(row['launch_early'])
    capture = float(row['capture_late'])
    crpr = float(row['crpr'])
    hold = float(row['library_hold'])
    skew = capture - crpr - launch
    mids = number(row['launch_mid']), number(row['capture_mid'])
    nominal = mids[1] - mids[0] if None not in mids else None
    bare = float(row['arrival']) - launch - delay
    margin = margins['eco' if row['buffer'].startswith('eco_hold') else 'flow']
    slack_bare = slack - delay
    launch_tree = row['launch_tree'].split(',') if row['launch_tree'] else []
    capture_tree = row['capture_tree'].split(',') if row['capture_tree'] else []
    common = 0
    while common < min(len(launch_tree), len(capture_tree)) and \
            launch_tree[-1 - common] == capture_tree[-1 - common]:
        common += 1
    below = (len(launch_tree) - common, len(capture_tree) - common)
    short_by = hold + uncertainty + margin - bare
    parts = {'short': short_by, 'nominal': nominal or 0.0, 'derate': skew - nominal if nominal is not None else 0.0}
    dominant = max(PARTS, key=parts.get)
    if slack_bare >= margin:
        cause = 'spare'
    elif start == 'scan_en':
        cause = 'scan_en'
    elif not start_inst or not end_inst:
        cause = 'port'
    elif masters.get(end_inst) in hold_buffers.MACROS:
        cause = 'macro'
    elif masters.get(start_inst) in hold_buffers.MACROS or CLOCK_GATES.match(masters.get(end_inst, '')):
        cause = 'other'
    elif dominant == 'short':
        cause = 'short'
    else:
        cause = 'skew'
    if not launch_tree or not capture_tree:
        leaves = 'port'
    elif launch_tree[0] == capture_tree[0]:
        leaves = 'same leaf'
    elif common and below == (1, 1):
        leaves = 'sibling leaves'
    else:
        leaves = 'distant leaves'
    return {
        'cause': cause, 'skew': skew, 'nominal': nominal,
        'ocv': skew - nominal if nominal is not None else None,
        'bare': bare, 'slack_bare': slack_bare, 'need': margin - slack_bare, 'hold': hold,
        'short_by': short_by, 'dominant': dominant, 'macro': masters.get(end_inst, ''),
        'margin': margin, 'nominal_fails': nominal is not None and
        bare - nominal - hold - uncertainty < margin,
        'leaves': leaves, 'below': below, 'distance': distance(row['launch_xy'], row['capture_xy']),
        'launch_leaf': launch_tree[0] if launch_tree else '',
        'capture_leaf': capture_tree[0] if capture_tree else '',
        'launch_group': group_of(start), 'capture_group': group_of(end),
    }


def start(env, log, stage, threads):
    command = ['openroad', '-no_splash', '-no_init', '-threads', str(threads), '-exit',
               os.path.join(HERE, 'hold_causes.tcl')]
    record = open(log, 'w')
    process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    reader = threading.Thread(target=follow, args=(process, record, stage))
    reader.start()
    print(f'hold causes: {stage} session started, log in {log}', file=sys.stderr)
    return process, reader


def finish(running):
    """Wait for the sessions, and stop the others as soon as one fails."""
    failed = None
    while failed is None and any(process.poll() is None for process, _ in running.values()):
        failed = next((stage for stage, (process, _) in running.items() if process.poll()), None)
        time.sleep(1)
    failed = failed or next((stage for stage, (process, _) in running.items() if process.poll()), None)
    if failed:
        print(f'hold causes: the {failed} session ended with status {running[failed][0].returncode}',
              file=sys.stderr)
        for process, _ in running.values():
            if process.poll() is None:
                process.terminate()
    for process, reader in running.values():
        process.wait()
        reader.join()
    return failed is None


def follow(process, record, stage):
    for line in process.stdout:
        record.write(line)
        if line.startswith('hold causes:') or 'ERROR' in line:
            print(f'{stage}: {line.rstrip()}', file=sys.stderr, flush=True)
    record.close()


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def mean(values):
    values = [v for v in values if v is not None]
    return statistics.mean(values) if values else None


def fmt(value, digits=1):
    return '' if value is None else f'{value:.{digits}f}'


def main():
    parser = argparse.ArgumentParser(description='Break the functional and macro-pin hold buffers '
                                     'of a routed layout down by cause, at the fast corner.')
    parser.add_argument('--release', required=True,
                        help='folder with the build (flow/ for the base block) and signoff/BLOCK')
    parser.add_argument('--block', default='goppingen_amc', help='block, whose settings are flow/BLOCK.mk')
    parser.add_argument('--build', default='flow', help='build folder of the block inside --release')
    parser.add_argument('--spef', help='parasitics (default: the sign-off FF extraction)')
    parser.add_argument('--report', help='sign-off hold report at FF to agree with '
                        '(default: the functional one of the sign-off run)')
    parser.add_argument('--commit', default='ce629fd', help='commit whose flow settings built the layout')
    parser.add_argument('--flow-home', default='/opt/orfs/flow')
    parser.add_argument('--work', default='build/hold-causes')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--reuse', action='store_true',
                        help='read the timing of an earlier run in --work where it exists')
    parser.add_argument('--clusters', type=int, default=10)
    args = parser.parse_args()

    results = os.path.join(args.release, args.build, 'results')
    signoff = os.path.join(args.release, 'signoff', args.block)
    os.makedirs(args.work, exist_ok=True)
    settings = flow_settings(args.flow_home, args.commit, args.work, args.block)
    core = (settings.get('CORE_INSTANCE') or [''])[0]
    spef = args.spef or os.path.join(signoff, 'parasitics', 'FF.spef')
    sdc = os.path.join(ROOT, 'constraints', 'goppingen_amc_func.sdc')
    libs = []
    for lib in settings['FAST_CELL_LIBS']:
        copy = os.path.join(signoff, 'liberty', lib.lstrip('/'))
        libs.append(copy if os.path.exists(copy) else lib)
    libs += [os.path.join(args.release, args.build, 'lib', f'{m}.lib') for m in settings['MACROS']]
    lefs = settings['TECH_LEF'] + settings['SC_LEFS'] + settings['MACRO_LEFS']
    netlist = os.path.join(results, '6_final.v')
    layout = os.path.join(results, 'final.def')
    cts_def = os.path.join(results, '4_cts.def')
    report = args.report or os.path.join(signoff, 'timing', 'func', 'FF', 'hold.rpt')
    inputs = [netlist, layout, cts_def, spef, sdc, report, os.path.join(HERE, 'hold_causes.tcl'),
              os.path.join(settings['PLATFORM_DIR'][0], 'setRC.tcl')]
    missing = [path for path in inputs + libs + lefs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f'hold causes: missing input {path}', file=sys.stderr)
        return 2
    theirs = re.search(r'^\s*(-?[\d.]+)\s+slack', open(report).read(), re.M)
    if not theirs:
        print(f'hold causes: no slack in {report}', file=sys.stderr)
        return 1
    signed = float(theirs.group(1)) * 1000
    uncertainty = float(re.search(r'set_clock_uncertainty\s+-hold\s+([\d.]+)', open(sdc).read()).group(1))
    margins = {'flow': float(settings['HOLD_MARGIN'][0]), 'eco': float(settings['ECO_HOLD_MARGIN'][0])}

    # Classify the buffers by their chain ends
    print(f'hold causes: reading {netlist}', file=sys.stderr)
    masters, pins, out_ports = read_netlist(netlist)
    classes = classify_buffers(masters, pins, out_ports, core)
    chosen = {b: unit for b, (cls, unit) in classes.items() if cls in ('functional', 'macro pins')}
    counts = collections.Counter(cls for cls, unit in classes.values())
    print(f'hold causes: {len(classes)} hold buffers, {counts["functional"]} functional, '
          f'{counts["macro pins"]} on macro pins', file=sys.stderr)
    early = cts_buffers(cts_def)
    buffer_list = os.path.join(args.work, 'buffers.tsv')
    with open(buffer_list, 'w') as out:
        for buffer in sorted(chosen):
            out.write(f'{buffer}\t{classes[buffer][0]}\t{chosen[buffer]}\n')

    # Trace each buffer's worst hold path in openroad, on the final layout with the sign-off wires
    # and on the clock tree stage's layout with estimated wires, in two sessions side by side
    cts_list = os.path.join(args.work, 'cts_buffers.tsv')
    with open(cts_list, 'w') as out:
        for buffer in sorted(b for b in chosen if b in early):
            out.write(f'{buffer}\n')
    files = {stage: {'paths': os.path.join(args.work, f'{stage}_paths.tsv'),
                     'log': os.path.join(args.work, f'{stage}_openroad.log')} for stage in ('final', 'cts')}
    macros_file = os.path.join(args.work, 'macros.tsv')
    common = dict(os.environ, HOLD_LEFS=' '.join(lefs), HOLD_LIBS=' '.join(libs), HOLD_SDC=sdc,
                  HOLD_UNCERTAINTY=str(uncertainty), HOLD_MACRO_MASTERS=' '.join(settings['MACROS']))
    jobs = {'final': dict(HOLD_STAGE='final', HOLD_DEF=layout, HOLD_SPEF=spef, HOLD_BUFFERS=buffer_list,
                          HOLD_MACROS=macros_file, HOLD_EXPECT_PS=f'{signed:.3f}'),
            'cts': dict(HOLD_STAGE='cts', HOLD_DEF=cts_def, HOLD_BUFFERS=cts_list,
                        HOLD_RC=os.path.join(settings['PLATFORM_DIR'][0], 'setRC.tcl'),
                        HOLD_CLOCK_LAYER=settings['CLOCK_WIRE_LAYER'][0])}
    if not args.reuse:
        threads = max(1, args.threads // len(jobs))
        for stage in jobs:
            for stale in (files[stage]['paths'], macros_file):
                if os.path.exists(stale):
                    os.remove(stale)
        running = {stage: start(dict(common, HOLD_PATHS=files[stage]['paths'], **extra), files[stage]['log'],
                                stage, threads) for stage, extra in jobs.items()}
        if not finish(running):
            return 1
    for path in (files['final']['paths'], files['cts']['paths'], macros_file):
        if not os.path.exists(path):
            print(f'hold causes: openroad wrote no {path}', file=sys.stderr)
            return 1
    paths = files['final']['paths']
    log = files['final']['log']

    # Check the timing against the sign-off report
    ours = re.search(r'hold causes: worst hold (-?[\d.]+) ps', open(log).read())
    if not ours:
        print(f'hold causes: no worst hold slack in {log}', file=sys.stderr)
        return 1
    worst = float(ours.group(1))
    print(f'hold causes: worst hold {worst:.2f} ps here, {signed:.2f} ps in {report}', file=sys.stderr)
    if abs(worst - signed) > 0.5:
        print('hold causes: the timing here differs from the sign-off run by more than 0.5 ps',
              file=sys.stderr)
        return 1

    # Give each buffer the cause of its worst path, functional first, then with scan_en free
    lines = open(paths).read().splitlines()
    header = lines[0].split('\t')
    traced = collections.defaultdict(dict)
    for line in lines[1:]:
        row = dict(zip(header, line.split('\t')))
        row.update(analyse(row, masters, uncertainty, margins))
        traced[row['buffer']][row['mode']] = row
    records = []
    for buffer in sorted(chosen):
        modes = traced.get(buffer, {})
        if not modes:
            print(f'hold causes: no constrained path through {buffer} in either mode', file=sys.stderr)
            return 1
        func, free = modes.get('func'), modes.get('scan_en')
        if func and func['cause'] != 'spare':
            row = func
        elif free and free['cause'] != 'spare':
            row = free
        else:
            row = func or free
        row['unit'] = chosen[buffer]
        row['class'] = classes[buffer][0]
        row['stage'] = 'eco' if buffer.startswith('eco_hold') else 'cts' if buffer in early else 'route'
        records.append(row)
    print(f'hold causes: {len(records)} buffers given a cause, '
          f'{sum(1 for r in records if r["mode"] == "scan_en")} of them from the scan_en-free timing',
          file=sys.stderr)

    # Find the same buffers' paths as the clock tree stage left them
    at_cts = collections.defaultdict(dict)
    lines = open(files['cts']['paths']).read().splitlines()
    header = lines[0].split('\t')
    for line in lines[1:]:
        row = dict(zip(header, line.split('\t')))
        row.update(analyse(row, masters, uncertainty, margins))
        at_cts[row['buffer']][row['mode']] = row
    for r in records:
        r['cts'] = at_cts.get(r['buffer'], {}).get(r['mode'])
        if r['cts'] and (r['cts']['start'], r['cts']['end']) != (r['start'], r['end']):
            r['cts'] = None

    # Mark the buffers whose own worst path keeps its margin without them, the shortest first
    for r in records:
        delays = sorted((float(d), n) for n, d in (item.rsplit(':', 1) for item in r['path_buffers'].split(',')))
        room = float(r['slack']) - r['margin']
        removable = set()
        for delay, name in delays:
            if delay > room:
                break
            room -= delay
            removable.add(name)
        r['surplus'] = r['buffer'] in removable

    # Time the layout again without the buffers judged not needed, and without every surplus one
    check = os.path.join(args.work, 'check.tsv')
    zero = os.path.join(args.work, 'zero.tsv')
    with open(zero, 'w') as out:
        for r in records:
            if r['cause'] == 'spare':
                out.write(f'not needed\t{r["buffer"]}\n')
        for r in records:
            if r['surplus']:
                out.write(f'surplus\t{r["buffer"]}\n')
    if not args.reuse or not os.path.exists(check):
        if os.path.exists(check):
            os.remove(check)
        env = dict(common, HOLD_STAGE='check', HOLD_DEF=layout, HOLD_SPEF=spef, HOLD_ZERO=zero, HOLD_CHECK=check,
                   HOLD_MARGIN_PS=str(margins['flow']), HOLD_EXPECT_PS=f'{signed:.3f}')
        if not finish({'check': start(env, os.path.join(args.work, 'check_openroad.log'), 'check',
                                      args.threads)}):
            return 1
    if not os.path.exists(check):
        print(f'hold causes: openroad wrote no {check}', file=sys.stderr)
        return 1

    # Counts by cause and unit
    causes = [(key, label) for key, label in CAUSES if any(r['cause'] == key for r in records)]
    by_unit = collections.defaultdict(collections.Counter)
    for r in records:
        by_unit[r['unit']][r['cause']] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        rows.append([unit] + [by_unit[unit][k] for k, _ in causes] + [sum(by_unit[unit].values())])
    rows.append(['total'] + [sum(1 for r in records if r['cause'] == k) for k, _ in causes] + [len(records)])
    print('Buffers by cause and unit\n')
    print(table(['Unit'] + [label for _, label in causes] + ['Total'], rows))
    by_class = collections.Counter((r['class'], r['cause']) for r in records)
    print('\n' + table(['Class'] + [label for _, label in causes],
                       [[c] + [by_class[(c, k)] for k, _ in causes] for c in ('functional', 'macro pins')]))

    # Need of each cause, split into the path's own shortfall, the nominal skew and the derate
    print('\nFigures by cause (ps, means over buffers)\n')
    rows = []
    for key, label in causes:
        group = [r for r in records if r['cause'] == key]
        rows.append([label, len(group), len({(r['start'], r['end']) for r in group}),
                     fmt(mean(r['bare'] for r in group)), fmt(mean(r['hold'] for r in group)),
                     fmt(mean(r['short_by'] for r in group)), fmt(mean(r['nominal'] for r in group)),
                     fmt(mean(r['ocv'] for r in group)), fmt(mean(r['need'] for r in group)),
                     fmt(mean(float(r['buffer_delay']) for r in group)), fmt(mean(float(r['slack']) for r in group))])
    print(table(['Cause', 'Buffers', 'Paths', 'Path w/o buffers', 'Library hold', 'Short by', 'Nominal skew',
                 'Derate', 'Needed', 'Buffer delay', 'Slack now'], rows))

    # Macro pins by macro and the largest part of the need
    print('\nMacro-pin causes by macro and largest part (ps, means over buffers)\n')
    rows = []
    for master in settings['MACROS']:
        for part in PARTS:
            group = [r for r in records if r['cause'] == 'macro' and r['macro'] == master and r['dominant'] == part]
            if group:
                rows.append([master, part, len(group), fmt(mean(r['bare'] for r in group)),
                             fmt(mean(r['short_by'] for r in group)), fmt(mean(r['nominal'] for r in group)),
                             fmt(mean(r['ocv'] for r in group)), fmt(mean(r['need'] for r in group))])
    print(table(['Macro', 'Largest part', 'Buffers', 'Path w/o buffers', 'Short by', 'Nominal skew', 'Derate',
                 'Needed'], rows))

    # Skew causes by leaves and stage
    print('\nSkew-caused buffers between registers by leaves\n')
    skewed = [r for r in records if r['cause'] == 'skew']
    rows = []
    half = float(settings['CLOCK_CLUSTER_DIAMETER'][0]) / 2
    for leaves in ('same leaf', 'sibling leaves', 'distant leaves'):
        group = [r for r in skewed if r['leaves'] == leaves]
        if not group:
            continue
        near = sum(1 for r in group if r['distance'] is not None and r['distance'] <= half)
        rows.append([leaves, len(group), near, sum(1 for r in group if r['nominal_fails']),
                     fmt(mean(max(r['below']) for r in group)), fmt(mean(r['skew'] for r in group)),
                     fmt(mean(r['nominal'] for r in group)), fmt(mean(r['ocv'] for r in group)),
                     fmt(mean(r['distance'] for r in group))])
    print(table(['Leaves', 'Buffers', f'Within {half:g} um', 'Fail on nominal skew', 'Levels to common',
                 'Skew', 'Nominal', 'Derate', 'Distance (um)'], rows))
    stages = collections.Counter((r['cause'], r['stage']) for r in records)
    print('\nBuffers by cause and stage\n')
    print(table(['Cause', 'Clock tree', 'Route', 'ECO'],
                [[label] + [stages[(key, s)] for s in ('cts', 'route', 'eco')] for key, label in causes]))

    # Surplus and the clock tree stage's view
    print('\nBuffers that their own worst path could lose, and the same paths at the clock tree stage '
          '(ps, means over the clock tree stage\'s buffers whose worst path is the same there)\n')
    rows = []
    for key, label in causes:
        group = [r for r in records if r['cause'] == key]
        early_group = [r for r in group if r['cts']]
        rows.append([label, len(group), sum(1 for r in group if r['surplus']), len(early_group),
                     fmt(mean(float(r['cts']['slack']) for r in early_group)),
                     fmt(mean(float(r['cts']['buffer_delay']) for r in early_group)),
                     fmt(mean(float(r['buffer_delay']) for r in early_group)),
                     fmt(mean(float(r['slack']) for r in early_group)),
                     fmt(mean(r['cts']['bare'] for r in early_group)), fmt(mean(r['bare'] for r in early_group)),
                     fmt(mean(r['cts']['nominal'] for r in early_group)),
                     fmt(mean(r['nominal'] for r in early_group)),
                     fmt(mean(r['cts']['ocv'] for r in early_group)), fmt(mean(r['ocv'] for r in early_group))])
    print(table(['Cause', 'Buffers', 'Surplus', 'Same path at the tree stage', 'Slack, tree',
                 'Buffers, tree', 'Buffers, sign-off', 'Slack, sign-off',
                 'Path, tree', 'Path, sign-off', 'Skew, tree', 'Skew, sign-off', 'Derate, tree',
                 'Derate, sign-off'], rows))

    # Largest clusters
    print('\nLargest clusters (ps, means over buffers)\n')
    clusters = collections.defaultdict(list)
    for r in records:
        clusters[(r['cause'], r['launch_group'], r['capture_group'])].append(r)
    rows = []
    for (cause, launch, capture), group in sorted(clusters.items(), key=lambda i: -len(i[1]))[:args.clusters]:
        pairs = collections.Counter((r['launch_leaf'], r['capture_leaf']) for r in group)
        rows.append([cause, f'``{launch}``', f'``{capture}``', len(group),
                     len({(r['start'], r['end']) for r in group}), len(pairs),
                     fmt(mean(r['bare'] for r in group)), fmt(mean(r['short_by'] for r in group)),
                     fmt(mean(r['nominal'] for r in group)), fmt(mean(r['ocv'] for r in group)),
                     fmt(mean(r['need'] for r in group)), fmt(mean(float(r['slack']) for r in group))])
    print(table(['Cause', 'Launch', 'Capture', 'Buffers', 'Paths', 'Leaf pairs', 'Path w/o buffers',
                 'Short by', 'Nominal skew', 'Derate', 'Needed', 'Slack now'], rows))

    # Leaf pairs behind the skew-caused buffers
    print('\nLeaf pairs with the most skew-caused buffers\n')
    pairs = collections.defaultdict(list)
    for r in skewed:
        pairs[(r['launch_leaf'], r['capture_leaf'])].append(r)
    rows = []
    for (launch, capture), group in sorted(pairs.items(), key=lambda i: -len(i[1]))[:args.clusters]:
        rows.append([f'``{launch}``', f'``{capture}``', len(group),
                     fmt(mean(float(r['launch_leaf_mid']) for r in group if r['launch_leaf_mid'])),
                     fmt(mean(float(r['capture_leaf_mid']) for r in group if r['capture_leaf_mid'])),
                     fmt(mean(r['nominal'] for r in group)), fmt(mean(r['ocv'] for r in group)),
                     fmt(mean(r['distance'] for r in group))])
    print(table(['Launch leaf', 'Capture leaf', 'Buffers', 'Launch leaf out', 'Capture leaf out',
                 'Nominal skew', 'Derate', 'Distance (um)'], rows))

    # The check of the estimate
    print(f'\nHold at FF with the delay of the buffers taken out (margin {margins["flow"]:g} ps)\n')
    rows = [line.split('\t') for line in open(check).read().splitlines()[1:]]
    print(table(['Buffers taken out', 'Count', 'Mode', 'Worst hold', 'Under margin', 'Under 0', 'Worst start',
                 'Worst end'], [row[:6] + [f'``{row[6]}``', f'``{row[7]}``'] for row in rows]))

    # Macro clock pins against their drivers
    print('\nMacro clock pins at FF against the registers driving their inputs (ps, mid arrival)\n')
    macro_rows = [dict(zip(open(macros_file).readline().rstrip('\n').split('\t'), line.rstrip('\n').split('\t')))
                  for line in open(macros_file).readlines()[1:]]
    everyone = next((m for m in macro_rows if m['macro'] == 'registers'), None)
    at_pins = collections.Counter()
    for r in records:
        if r['class'] == 'macro pins':
            at_pins[r['end'].rpartition('/')[0]] += 1
    rows = []
    for m in macro_rows:
        if m['macro'] == 'registers':
            continue
        gap = float(m['mid']) - float(m['driver_mean']) if m['driver_mean'] else None
        rows.append([f'``{m["macro"]}``', m['clock_pin'], fmt(float(m['mid'])), m['drivers'],
                     fmt(number(m['driver_mean'])), fmt(gap), at_pins[m['macro']]])
    print(table(['Macro', 'Pin', 'Clock pin', 'Drivers', 'Driver mean', 'Macro later by', 'Hold buffers'], rows))
    if everyone:
        print(f'\nMean clock arrival over {everyone["drivers"]} register clock pins: '
              f'{float(everyone["driver_mean"]):.1f} ps ({everyone["driver_min"]} to {everyone["driver_max"]})')

    details = os.path.join(args.work, 'causes.tsv')
    keys = ['buffer', 'unit', 'class', 'stage', 'mode', 'cause', 'start', 'end', 'slack', 'buffer_delay', 'skew',
            'nominal', 'ocv', 'bare', 'hold', 'short_by', 'need', 'surplus', 'leaves', 'distance', 'launch_leaf',
            'capture_leaf']
    with open(details, 'w') as out:
        out.write('\t'.join(keys) + '\n')
        for r in records:
            out.write('\t'.join(fmt(r[k], 3) if isinstance(r[k], float) else str(r[k]) for k in keys) + '\n')
    print(f'hold causes: {len(records)} buffers, details in {details}', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
