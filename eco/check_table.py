#!/usr/bin/env python3
"""Tables of the crossing and clock pin skew sessions, and their verdict."""
import os, re, sys

# The 1.0 layout is expected to fail with the skew, so its sessions may end on slack alone. They
# must still run to the end: a crash, a missing report or any other failure fails the target.
kind, folder, table_file = sys.argv[1:4]
width = 8 if kind == 'crossing' else 10
sessions, broken = [], []
for name in sorted(sys.argv[4:]):
    layout, mode, corner = name.split('_')
    path = folder + '/' + name
    log = path + '.log'
    if not os.path.exists(log):
        broken.append(name + ': no log, the session did not start')
        continue
    status = open(path + '.status').read().strip() if os.path.exists(path + '.status') else 'none'
    report = open(path + '.rpt').read().splitlines() if os.path.exists(path + '.rpt') else []
    rows = [line.split('\t') for line in report]
    rows = [row for row in rows if len(row) == width and row[2] in ('setup', 'hold')]
    other = [line.rstrip() for line in open(log) if re.match(r'FAIL (?!setup |hold )|Error|\[ERROR', line)]
    finished = len(rows) > 0 and not other and status in ('0', '1') and (kind == 'crossing' or len(rows) == 2)
    if not finished or (layout != '1.0' and status != '0'):
        broken.append('%s: exit %s, %d lines of results' % (name, status, len(rows)))
        broken.extend('    ' + line for line in other)
    sessions.append((name, layout, mode, corner, status, finished, rows))
lines = []
if kind == 'crossing':
    slacks = {}
    checked = next((session[1] for session in sessions if session[1] != '1.0'), 'eco')
    for session in sessions:
        for row in session[-1]:
            key = (row[0], row[2], row[3], row[4])
            slacks.setdefault(key, {}).setdefault(session[1], []).append(row[7])
    form = '%-6s %-6s %-13s %-30s %9s %8s %8s %9s %9s'
    lines.append(form % ('mode', 'check', 'direction', 'unit', 'endpoints', 'worst', 'worst', 'negative', 'negative'))
    lines.append(form % ('', '', '', '', '', 'before', 'after', 'before', 'after'))
    for key in sorted(slacks, key=lambda key: (key[0], key[1] == 'hold', key[2], key[3])):
        found = [slacks[key].get(layout, []) for layout in ('1.0', checked)]
        counts = [str(len(slack)) for slack in found]
        worst = [min(slack, key=float) if slack else '-' for slack in found]
        negative = [str(sum(value.startswith('-') for value in slack)) if slack else '-' for slack in found]
        endpoints = counts[0] if counts[0] == counts[1] else '/'.join(counts)
        lines.append(form % (key + (endpoints,) + tuple(worst) + tuple(negative)))
else:
    form = '%-6s %-6s %-6s %-6s %10s %10s %10s %10s  %s'
    lines.append(form % ('layout', 'mode', 'corner', 'check', '+50 all', '+50 cross', '-50 all', '-50 cross', 'verdict'))
    evidence = []
    for name, layout, mode, corner, status, finished, rows in sessions:
        by_sign = {int(row[3]) > 0: row for row in rows}
        figures = [by_sign[sign][column] if sign in by_sign else '-' for sign in (True, False) for column in (4, 7)]
        verdict = 'PASS' if finished and status == '0' else 'FAIL' if finished else 'ERROR'
        lines.append(form % ((layout, mode, corner, rows[0][2] if rows else '-') + tuple(figures) + (verdict,)))
        for row in rows:
            if layout == '1.0' and corner == 'FF' and finished and row[7].startswith('-'):
                evidence.append('%s %s %+d ps: crossing hold %s ps, %s -> %s' % (layout, mode, int(row[3]), row[7], row[8], row[9]))
    if evidence:
        lines += ['', 'The 1.0 layout fails hold with the skew:'] + ['    ' + line for line in evidence]
    else:
        broken.append('the 1.0 layout fails no crossing hold check at FF, so the skew is not seen')
open(table_file, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
if broken:
    print('\nfailed:\n' + '\n'.join(broken))
sys.exit(1 if broken else 0)
