#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--build', default='build/rcc')
parser.add_argument('--stage', default='5_1_grt')
parser.add_argument('--title', required=True)
parser.add_argument('--paths', type=int, default=6)
parser.add_argument('--signoff', help="a sign-off run's report.json, for its layout and timing checks")
parser.add_argument('output')
args = parser.parse_args()

reports = f'{args.build}/reports'
logs = f'{args.build}/logs'
lines = [f'{args.title} Written by scripts/report_excerpts.py.', '']


def section(title, text, count=None):
    body = text.splitlines()[:count] if count else text.splitlines()
    lines.append(title)
    lines.extend('    ' + line for line in body)
    lines.append('')


def after(text, marker, count):
    start = text.find(marker)
    if start < 0:
        sys.exit(f'report_excerpts: "{marker}" not found')
    return '\n'.join(text[start:].splitlines()[:count])


# TIMING
for mode in ('func', 'shift'):
    summary = f'{reports}/{args.stage}_{mode}_summary.txt'
    section(f'Stage summary, {mode} ({summary}):', open(summary).read())
    for kind in ('setup', 'hold'):
        path_file = f'{reports}/{args.stage}_{mode}_{kind}.txt'
        rows = []
        for path in open(path_file).read().split('Startpoint: ')[1:]:
            fields = [re.search(pattern, path) for pattern in
                      (r'Endpoint: (\S+)', r'Path Group: (\S+)', r'Corner: (\S+)', r'(-?[\d.]+)\s+slack')]
            if not all(fields):
                sys.exit(f'report_excerpts: unreadable path in {path_file}')
            endpoint, group, corner, slack = (field.group(1) for field in fields)
            rows.append(f'{slack:>8}  {corner:5} {group:12} {path.split()[0]} -> {endpoint}')
        section(f'Worst {kind} paths, {mode} (slack ps, corner, group, start -> end), from {path_file}:',
                '\n'.join(rows[:args.paths]))

# ROUTING
route_log = open(f'{logs}/5_1_grt.log').read()
section(f'Global routing congestion ({logs}/5_1_grt.log):',
        after(route_log, '[INFO GRT-0096] Final congestion report:', 12))
try:
    detail_log = open(f'{logs}/5_2_route.log').read()
except FileNotFoundError:
    detail_log = ''
counts = re.findall(r'\[INFO DRT-0199\]\s+Number of violations = \d+\.', detail_log)
for index, marker in enumerate(counts):
    section(f'Detailed routing, iteration {index} ({logs}/5_2_route.log):', after(detail_log, marker, 9))

# SIGN-OFF
if args.signoff:
    import json
    report = json.load(open(args.signoff))
    rows = [f"verdict {report['verdict']}"]
    for name in ('routing', 'antenna', 'drc', 'lvs', 'parasitics', 'slack', 'clocks', 'electrical', 'power', 'ir'):
        check = report['checks'].get(name)
        if check is None:
            sys.exit(f'report_excerpts: check {name} is missing from {args.signoff}')
        failed = [item for item in check['items'] if item['status'] != 'pass']
        rows.append(f"{name}: {check['status']}, {len(check['items']) - len(failed)} of {len(check['items'])} items passed")
        rows.extend(f"    {item['name']}: {item['text'][:150]}" for item in failed)
    section(f'Sign-off layout and timing checks ({args.signoff}):', '\n'.join(rows))

# Paths into the build folder are written as the project names them.
import os
text = '\n'.join(lines).replace(os.path.realpath('build') + '/', 'build/')
open(args.output, 'w').write(text)
