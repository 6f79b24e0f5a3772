#!/usr/bin/env python3
"""Setup of a routed release layout at another clock period, at the slow corner.

Times a build of a release (its flow results and sign-off folder) twice in openroad, side by
side: once at the period of the functional constraints as committed, which must give the
sign-off report's setup slack within 0.05 ps, and once with only the period changed. Prints the
summary, the failing endpoints by unit and the worst paths of the second session, and keeps the
sessions' tables in the work folder.

    python3 scripts/period_estimate.py --release build/release --period 666 --work build/period-estimate
"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import hold_causes  # noqa: E402


def flow_settings(flow_home, work):
    config = os.path.join(ROOT, 'flow', 'config.mk')
    names = ['CELL_LIBS', 'DRIVER_LIBS', 'TECH_LEF', 'SC_LEFS', 'MACRO_LEFS', 'MACROS']
    recipe = 'print:\n' + ''.join(f'\t@echo "{n}=$({n})"\n' for n in names)
    result = subprocess.run(['make', '-s', '-f', config, '-f', '-', f'FLOW_HOME={flow_home}', 'print'],
                            input=recipe, text=True, capture_output=True, check=True)
    return {n: v.split() for n, _, v in (line.partition('=') for line in result.stdout.splitlines())}


def follow(process, record, name):
    for line in process.stdout:
        record.write(line)
        if line.startswith('period estimate:') or 'ERROR' in line:
            print(f'{name}: {line.rstrip()}', file=sys.stderr, flush=True)
    record.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--release', required=True, help='build folder holding flow/ and signoff/')
    parser.add_argument('--period', type=float, required=True, help='new period in ps')
    parser.add_argument('--work', required=True)
    parser.add_argument('--paths', type=int, default=30)
    parser.add_argument('--listed', type=int, default=30, help='paths printed in full')
    parser.add_argument('--threads', type=int, default=8)
    parser.add_argument('--sdc', default=os.path.join(ROOT, 'constraints', 'goppingen_amc_func.sdc'))
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    settings = flow_settings(args.flow_home, args.work)
    results = os.path.join(args.release, 'flow', 'results')
    signoff = os.path.join(args.release, 'signoff', 'goppingen_amc')
    libs = []
    for lib in settings['CELL_LIBS'] + settings['DRIVER_LIBS']:
        copy = os.path.join(signoff, 'liberty', lib.lstrip('/'))
        libs.append(copy if os.path.exists(copy) else lib)
    libs += [os.path.join(args.release, 'flow', 'lib', f'{m}.lib') for m in settings['MACROS']]
    lefs = settings['TECH_LEF'] + settings['SC_LEFS'] + settings['MACRO_LEFS']
    layout = os.path.join(results, 'final.def')
    spef = os.path.join(signoff, 'parasitics', 'SS.spef')
    report = os.path.join(signoff, 'report.json')
    missing = [p for p in libs + lefs + [layout, spef, report, args.sdc] if not os.path.exists(p)]
    if missing:
        for path in missing:
            print(f'period estimate: missing input {path}', file=sys.stderr)
        return 2
    signed = json.load(open(report))['figures'].get('setup_slack_func_SS_ns')
    if signed is None:
        print('period estimate: the sign-off report has no setup_slack_func_SS_ns', file=sys.stderr)
        return 2

    text = open(args.sdc).read()
    found = re.search(r'^set period (\S+)$', text, re.M)
    if not found:
        print(f'period estimate: no "set period" line in {args.sdc}', file=sys.stderr)
        return 2
    committed = float(found.group(1))
    sessions = {}
    for name, period in (('committed', committed), ('new', args.period)):
        sdc = os.path.join(args.work, f'{name}.sdc')
        with open(sdc, 'w') as out:
            out.write(text[:found.start()] + f'set period {period:g}' + text[found.end():])
        sessions[name] = dict(os.environ, EST_LEFS=' '.join(lefs), EST_LIBS=' '.join(libs), EST_DEF=layout,
                              EST_SPEF=spef, EST_SDC=sdc, EST_OUT=os.path.join(args.work, f'{name}.tsv'),
                              EST_PATHS=str(args.paths), EST_THREADS=str(max(1, args.threads // 2)))
    running = {}
    for name, env in sessions.items():
        if os.path.exists(env['EST_OUT']):
            os.remove(env['EST_OUT'])
        log = os.path.join(args.work, f'{name}.log')
        command = ['openroad', '-no_splash', '-no_init', '-threads', env['EST_THREADS'], '-exit',
                   os.path.join(HERE, 'period_estimate.tcl')]
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        reader = threading.Thread(target=follow, args=(process, open(log, 'w'), name))
        reader.start()
        running[name] = (process, reader)
    if not hold_causes.finish(running):
        return 1

    tables = {}
    for name, env in sessions.items():
        if not os.path.exists(env['EST_OUT']):
            print(f'period estimate: the {name} session wrote no table', file=sys.stderr)
            return 1
        tables[name] = [line.rstrip('\n').split('\t') for line in open(env['EST_OUT'])]
    summary = {name: dict(zip(rows[0][1::2], rows[0][2::2])) for name, rows in tables.items()}
    ours = float(summary['committed']['wns'])
    if abs(ours - signed * 1000) > 0.05:
        print(f'period estimate: at {committed:g} ps this session reads {ours:.2f} ps, the sign-off '
              f'{signed * 1000:.2f} ps', file=sys.stderr)
        return 1
    print(f'at {committed:g} ps: worst setup {ours:.2f} ps (sign-off {signed * 1000:.2f} ps)')
    new = summary['new']
    print(f'at {args.period:g} ps: worst setup {new["wns"]} ps, total {new["tns"]} ps, '
          f'{new["failing"]} failing endpoints; cells {new["cells"]}, ' +
          ', '.join(f'{k} {new[k]}' for k in new if k not in ('wns', 'tns', 'failing', 'cells')))
    print('\nfailing endpoints by unit (start, end, count, worst ps, total ps)')
    for row in sorted((r for r in tables['new'] if r[0] == 'unit'), key=lambda r: float(r[5])):
        print('  ' + '  '.join(row[1:]))
    paths = [r for r in tables['new'] if r[0] == 'path']
    print(f'\nhold buffers on the {len(paths)} worst setup paths: {sum(int(r[8]) for r in paths)}, '
          f'on {sum(1 for r in paths if int(r[8]))} paths')
    print('\nworst paths (slack, depth, data, cells, wires, start pin arrival, capture clock, hold buffers, '
          'start unit, end unit, start, end)')
    for row in paths[:args.listed]:
        print('  ' + '  '.join(row[1:13]))
        print('    ' + row[13])
    return 0


if __name__ == '__main__':
    sys.exit(main())
