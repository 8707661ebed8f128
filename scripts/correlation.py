import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
OUTPUT_PIN = re.compile(r'/(Y|QN|Q|CON|SN|GCLK)$')
VIA = re.compile(r'^[Vv][Ii][Aa](\d)\d|^via(\d)_\d')
ROW = re.compile(r'^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)')


# PARSERS
def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF) and summed resistance (ohm)."""
    names, nets = {}, {}
    cscale, rscale = 1e3, 1.0
    net = section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cscale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                rscale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*D_NET'):
                key, total = line.split()[1:3]
                net = nets[names.get(key, key).replace('\\', '')] = [float(total) * cscale, 0.0, 0.0, 0.0]
                section = None
            elif net is None:
                if re.match(r'^\*\d+ ', line):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif line.startswith(('*CAP', '*RES', '*CONN')):
                section = line[1:4]
            elif line.startswith('*END'):
                net = None
            elif section == 'CAP':
                parts = line.split()
                net[len(parts) - 2] += float(parts[-1]) * cscale
            elif section == 'RES' and len(line.split()) == 4:
                net[3] += float(line.split()[3]) * rscale
    return nets


def read_def(path):
    """Per net: use, pins, routed length by metal (um) and via cuts."""
    nets = {}
    scale = 1000.0
    in_nets = reading = False
    net = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    scale = float(line.split()[3])
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = nets[text.split()[1].replace('\\', '')] = {
                    'use': 'SIGNAL', 'pins': [], 'length': collections.Counter(), 'vias': 0}
                reading = True
            if net is None:
                continue
            if reading:
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]):
                    net['pins'].append(pin if instance == 'PIN' else instance.replace('\\', '') + '/' + pin)
                reading = '+' not in text and not text.endswith(';')
            if '+ USE' in text:
                net['use'] = text.split('+ USE')[1].split()[0]
            for chunk in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
                tokens = chunk.replace('(', ' ( ').replace(')', ' ) ').split()
                if not tokens or 'RECT' in tokens or 'VIRTUAL' in tokens:
                    continue
                points, words, index = [], [], 1
                while index < len(tokens):
                    if tokens[index] == '(':
                        end = tokens.index(')', index)
                        points.append(tokens[index + 1:end])
                        index = end + 1
                    else:
                        words.append(tokens[index])
                        index += 1
                last = None
                for point in points:
                    x = last[0] if point[0] == '*' else float(point[0])
                    y = last[1] if point[1] == '*' else float(point[1])
                    if last is not None:
                        net['length'][tokens[0]] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
                net['vias'] += sum(1 for word in words if VIA.match(word))
    return nets


def read_layer_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r'set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)', line)
        if match:
            values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    return np.array([values[layer][0] for layer in LAYERS]), np.array([values[layer][1] for layer in LAYERS])


def read_paths(path):
    paths, current = {}, None
    for line in open(path):
        if line.startswith('PATH '):
            current = paths[int(line.split()[1])] = {'launch': [], 'capture': [], 'part': 'launch', 'slack': None}
        elif current is None:
            continue
        elif 'data arrival time' in line:
            current['part'] = 'capture'
        elif line.strip().endswith(('slack (VIOLATED)', 'slack (MET)')):
            current['slack'] = float(line.split()[0])
        else:
            match = ROW.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                current[current['part']].append(dict(fanout=fanout and int(fanout), cap=cap and float(cap),
                                                     slew=float(slew), delay=float(delay), time=float(time), pin=pin, cell=cell))
    return paths


def stages(path, start):
    rows = path['launch']
    at = next(i for i, row in enumerate(rows) if row['pin'] == start)
    pairs = [(rows[i], rows[i + 1]) for i in range(at, len(rows) - 1) if rows[i]['fanout'] is not None]
    return rows[at - 1]['time'], path['capture'][-1]['time'], pairs


# NET TABLE
def net_table(work, def_file, extracted):
    routes = read_def(def_file)
    ext = read_spef(extracted)
    est = read_spef(work + '/estimate.spef')
    length = [read_spef('%s/length_%s.spef' % (work, layer)) for layer in LAYERS]
    table = {}
    for name, e in ext.items():
        if name not in est or name not in routes:
            continue
        route = routes[name]
        table[name] = dict(use=route['use'], pins=route['pins'], fanout=len(route['pins']) - 1,
                           cext=e[0], couple=e[2], rext=e[3], cest=est[name][0], rest=est[name][3],
                           gr=np.array([layer.get(name, [0.0])[0] for layer in length]),
                           dr=np.array([route['length'].get(layer, 0.0) for layer in LAYERS]), vias=route['vias'])
    return table


def ratio_line(label, group, paths=None):
    if not group:
        return
    ce, cx = sum(t['cest'] for t in group), sum(t['cext'] for t in group)
    re_, rx = sum(t['rest'] for t in group), sum(t['rext'] for t in group)
    ge, dx = sum(t['gr'].sum() for t in group), sum(t['dr'].sum() for t in group)
    text = '%-16s %7d %7.1f %6.2f %6.2f %6.2f %5.0f%%' % (label, len(group), ge / len(group), dx / ge, cx / ce, rx / re_,
                                                         100 * sum(t['couple'] for t in group) / cx)
    if paths:
        wx, we = sum(p['wire'][0] for p in paths), sum(p['wire'][1] for p in paths)
        text += ' %6.1f %6.1f %+5.0f%%' % (wx / len(paths), we / len(paths), 100 * (wx / we - 1))
    print(text)


def breakdown(title, names, table, paths=None):
    head = '%-16s %7s %7s %6s %6s %6s %6s' % ('', 'nets', 'GR um', 'DR/GR', 'C x/e', 'R x/e', 'couple')
    print('\n' + title + '\n' + head + ('  wire delay ext/est (ps)' if paths else ''))
    groups = []
    for low, high in [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)]:
        groups.append(('%g-%g um' % (low, high), lambda t, low=low, high=high: low <= t['gr'].sum() < high))
    for low, high in [(1, 2), (2, 4), (4, 16), (16, 32), (32, 10000)]:
        groups.append(('fanout %d-%d' % (low, high - 1), lambda t, low=low, high=high: low <= t['fanout'] < high))
    for index, layer in enumerate(LAYERS):
        groups.append(('top ' + layer, lambda t, index=index: t['dr'].sum() > 0 and np.nonzero(t['dr'])[0].max() == index))
    for label, test in groups:
        chosen = [name for name in names if test(table[name])]
        ratio_line(label, [table[name] for name in chosen], paths and [paths[name] for name in chosen])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True, help='folder written by scripts/correlation.tcl')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True, help='extracted SPEF of the routed database')
    parser.add_argument('--layer-rc', required=True, help='set_layer_rc file that the estimate used')
    args = parser.parse_args()
    r_platform, c_platform = read_layer_rc(args.layer_rc)
    table = net_table(args.work, args.def_file, args.spef)
    if len(table) < 1000:
        sys.exit('correlation: only %d nets in both parasitics' % len(table))
    pin_net = {pin: name for name, t in table.items() for pin in t['pins']}
    signal = [name for name, t in table.items() if t['use'] == 'SIGNAL' and t['gr'].sum() > 0]

    # WHOLE DESIGN
    for use in ['SIGNAL', 'CLOCK']:
        group = [t for t in table.values() if t['use'] == use]
        print('%s nets %d: GR %.0f um, DR %.0f um, C ext %.0f fF (coupling %.0f), est %.0f fF, R ext %.0f kohm, est %.0f kohm' % (
            use.lower(), len(group), sum(t['gr'].sum() for t in group), sum(t['dr'].sum() for t in group),
            sum(t['cext'] for t in group), sum(t['couple'] for t in group), sum(t['cest'] for t in group),
            sum(t['rext'] for t in group) / 1e3, sum(t['rest'] for t in group) / 1e3))
    breakdown('SIGNAL NETS, EXTRACTED AGAINST ESTIMATE', signal, table)

    # LAYER VALUES OF THE EXTRACTION
    long_nets = [table[name] for name in signal if table[name]['gr'].sum() >= 20]
    a = np.array([t['dr'] for t in long_nets])
    c_fit = np.linalg.lstsq(np.hstack([a, [[len(t['pins'])] for t in long_nets]]), [t['cext'] for t in long_nets], rcond=None)[0]
    r_fit = np.linalg.lstsq(np.hstack([a, [[t['vias']] for t in long_nets]]), [t['rext'] for t in long_nets], rcond=None)[0]
    print('\nLAYER VALUES, extraction fitted on the routed length of %d signal nets of 20 um or more' % len(long_nets))
    print('%-6s %12s %12s %12s %12s' % ('layer', 'C ext fF/um', 'C platform', 'R ext ohm/um', 'R platform'))
    for index, layer in enumerate(LAYERS):
        print('%-6s %12.3f %12.3f %12.1f %12.1f' % (layer, c_fit[index], c_platform[index], r_fit[index], r_platform[index]))
    print('per via %.1f ohm, per pin %.3f fF' % (r_fit[-1], c_fit[-1]))
    ratios = np.array([t['cext'] / t['cest'] for t in long_nets])
    print('wire C ext/est of those nets: median %.2f, p95 %.2f, p99 %.2f' % tuple(np.percentile(ratios, [50, 95, 99])))

    # WORST PATHS
    listed = []
    for line in open(args.work + '/paths.txt'):
        index, slack, rest = line.split(' ', 2)
        listed.append((int(index), [token.strip('{}') for token in re.findall(r'\{[^{}]*\}|\S+', rest.strip()[1:-1])]))
    ext, est = read_paths(args.work + '/paths_ext.rpt'), read_paths(args.work + '/paths_est.rpt')
    gaps = collections.defaultdict(list)
    path_nets = {}
    for index, pins in listed:
        launch_x, capture_x, pairs_x = stages(ext[index], pins[0])
        launch_e, capture_e, pairs_e = stages(est[index], pins[0])
        gaps['slack'].append(est[index]['slack'] - ext[index]['slack'])
        gaps['launch'].append(launch_x - launch_e)
        gaps['capture'].append(capture_x - capture_e)
        gaps['cell'].append(sum(d['delay'] for d, _ in pairs_x) - sum(d['delay'] for d, _ in pairs_e))
        gaps['wire'].append(sum(l['delay'] for _, l in pairs_x) - sum(l['delay'] for _, l in pairs_e))
        for (driver, load_x), (_, load_e) in zip(pairs_x, pairs_e):
            name = pin_net.get(driver['pin'])
            if name in table and load_x['delay'] >= path_nets.get(name, {'wire': (-1, 0)})['wire'][0]:
                path_nets[name] = {'wire': (load_x['delay'], load_e['delay'])}
    print('\nWORST %d PATHS, extracted minus estimate (ps)' % len(listed))
    for key in ['launch', 'capture', 'cell', 'wire']:
        print('%-8s mean %+6.1f  range %+6.1f to %+6.1f' % (key, np.mean(gaps[key]), min(gaps[key]), max(gaps[key])))
    print('slack estimate minus extracted: mean %+.1f, range %+.1f to %+.1f' % (np.mean(gaps['slack']), min(gaps['slack']), max(gaps['slack'])))
    breakdown('NETS OF THE WORST PATHS', list(path_nets), table, path_nets)

    # SLEW NETS
    slews = {}
    for tag in ['ext', 'est']:
        for line in open('%s/slews_%s.txt' % (args.work, tag)):
            match = re.match(r'^(\S+) ([\d.]+) ', line)
            if match:
                slews.setdefault(match.group(1), {})[tag] = float(match.group(2))
    print('\nSLEW PINS\n%-14s %-14s %4s %6s %6s %-16s %6s %6s %6s %6s %5s' % (
        'pin', 'driver', 'fo', 'GR um', 'DR um', 'layers', 'C est', 'C ext', 'sl est', 'sl ext', 'ratio'))
    for pin in sorted(slews, key=lambda pin: -slews[pin]['ext']):
        t = table[pin_net[pin]]
        layers = '/'.join(layer for layer, value in zip(LAYERS, t['dr']) if value > 0.5)
        driver = next((p for p in t['pins'] if OUTPUT_PIN.search(p)), '?')
        print('%-14s %-14s %4d %6.1f %6.1f %-16s %6.1f %6.1f %6.1f %6.1f %5.2f' % (pin, driver, t['fanout'], t['gr'].sum(),
              t['dr'].sum(), layers, t['cest'], t['cext'], slews[pin]['est'], slews[pin]['ext'], slews[pin]['ext'] / slews[pin]['est']))


if __name__ == '__main__':
    main()
