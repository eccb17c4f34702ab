#!/usr/bin/env python3
"""Figures of doc/integration.rst, written from one run's build folder."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BLOCK = 'sweetgum_sched'
CORNERS = {'ss': 'ss_100C_1v60', 'tt': 'tt_025C_1v80', 'ff': 'ff_n40C_1v95'}
FUNC_CLOCKS = ('clk_mc', 'clk_fab', 'clk_ring')
SRAM = 'sky130_sram_1kbyte_1rw1r_32x256_8'

# Reports and views, relative to the build folder
INPUTS = {
    'func_sdc': 'views/func.sdc',
    'shift_sdc': 'views/shift.sdc',
    'lef': f'views/{BLOCK}.lef',
    'pins': f'views/{BLOCK}.pins.txt',
    'chains': 'views/scan_chains.txt',
    'clock_tree': 'flow/clock_tree.report.txt',
    'check_views': 'checks/views/check_views.report.txt',
    'scan_shift': 'checks/scan_shift/run.log',
    'signoff': 'flow/signoff/report.json',
}

# Views that the notes list, which must exist in the build
VIEWS = [f'views/{BLOCK}.gds', f'views/{BLOCK}.lef', f'views/{BLOCK}.v', 'views/func.sdc', 'views/shift.sdc',
         f'views/{BLOCK}.pins.txt', 'views/scan_chains.txt'] + \
    [f'views/{BLOCK}_{corner}.{kind}' for corner in CORNERS.values() for kind in ('lib', 'spef')]

MARK = '.. integration_figures:'


class Unreadable(Exception):
    """A report, section or line that the notes need is missing or does not parse."""


def fail(source, text):
    raise Unreadable(f'{source}: {text}')


def number(source, text, what):
    try:
        value = float(text)
    except ValueError:
        fail(source, f'{what} is not a number: {text!r}')
    if not math.isfinite(value):
        fail(source, f'{what} is not finite: {text!r}')
    return value


class Build:
    def __init__(self, folder):
        self.folder = folder

    def path(self, key):
        return self.folder / INPUTS[key]

    def name(self, key):
        return INPUTS[key]

    def text(self, key):
        path = self.path(key)
        if not path.is_file():
            fail(INPUTS[key], f'missing ({path})')
        text = path.read_text(errors='replace')
        if not text.strip():
            fail(INPUTS[key], f'empty ({path})')
        return text


# Hand-off SDC: header means, derates and the DFI output delay
def sdc_header(build, key, clocks):
    source = build.name(key)
    lines = build.text(key).splitlines()
    header = []
    for line in lines:
        if not line.startswith('#'):
            break
        header.append(line)
    if not header:
        fail(source, 'no comment header')
    start = next((index for index, line in enumerate(header) if 'mean arrival at ss' in line), None)
    if start is None:
        fail(source, 'header does not state the mean arrival at ss')
    means = {}
    for line in header[start + 1:]:
        match = re.fullmatch(r'#\s+(\w+)\s+(\S+) ns', line)
        if not match:
            break
        means[match[1]] = number(source, match[2], f'mean arrival of {match[1]}')
    for clock in clocks:
        if clock not in means:
            fail(source, f'header gives no mean arrival for {clock}')
    return means, ' '.join(line.lstrip('#').strip() for line in header)


def func_sdc(build, limits):
    source = build.name('func_sdc')
    means, header = sdc_header(build, 'func_sdc', FUNC_CLOCKS)
    text = build.text('func_sdc')
    found = {}

    # SRAM factors at ss from the commands, at tt and ff from the header
    for kind in ('cell_delay', 'cell_check'):
        for side in ('late', 'early'):
            pattern = rf'^set_timing_derate -{kind} -{side} (\S+) \[get_lib_cells \{{[^}}]*/{SRAM}\}}\]$'
            match = re.search(pattern, text, re.M)
            if not match:
                fail(source, f'no -{kind} -{side} derate on {SRAM}')
            found[kind, side] = number(source, match[1], f'SRAM -{kind} -{side} derate')
    for side in ('late', 'early'):
        if found['cell_delay', side] != found['cell_check', side]:
            fail(source, f'SRAM -cell_check -{side} {found["cell_check", side]} differs from -cell_delay {found["cell_delay", side]}')
    sram = {'ss': (found['cell_delay', 'late'], found['cell_delay', 'early'])}
    match = re.search(r'At ff the SRAM takes (\S+) late and (\S+) early, and at tt (\S+) late and (\S+) early', header)
    if not match:
        fail(source, 'header does not give the SRAM derates at ff and tt')
    sram['ff'] = (number(source, match[1], 'SRAM late derate at ff'), number(source, match[2], 'SRAM early derate at ff'))
    sram['tt'] = (number(source, match[3], 'SRAM late derate at tt'), number(source, match[4], 'SRAM early derate at tt'))

    # design derates
    derates = {}
    for side in ('early', 'late'):
        match = re.search(rf'^set_timing_derate -{side} (\S+)$', text, re.M)
        if not match:
            fail(source, f'no design-wide -{side} derate')
        derates[side] = number(source, match[1], f'-{side} derate')

    # DFI output delays against the budget less the header's mean
    delays = {}
    for match in re.finditer(r'^set_output_delay (\S+) -clock \[get_clocks \{clk_mc\}\] (.*)\[get_ports \{([^}]*)\}\]$', text, re.M):
        if '-max' not in match[2].split() or '-reference_pin' in match[2]:
            continue
        for port in match[3].split():
            if port.startswith('dfi_'):
                delays[port] = number(source, match[1], f'output delay of {port}')
    if not delays:
        fail(source, 'no -max output delay on a dfi_ port against clk_mc')
    if max(delays.values()) - min(delays.values()) > 1e-4:
        fail(source, f'the DFI outputs have different output delays ({min(delays.values())} to {max(delays.values())} ns)')
    port = 'dfi_cs_n_p0' if 'dfi_cs_n_p0' in delays else sorted(delays)[0]
    budget = limits['dfi']
    if abs(budget - means['clk_mc'] - delays[port]) > 6e-4:
        fail(source, f'output delay {delays[port]} ns on {port} is not the {budget} ns budget less the header\'s clk_mc mean {means["clk_mc"]} ns')
    return {'means': means, 'sram': sram, 'derates': derates, 'dfi_port': port, 'dfi_delay': delays[port]}


def shift_sdc(build):
    means, _ = sdc_header(build, 'shift_sdc', ('scan_clk',))
    return {'means': means}


# Abstract: outline, pin layers and supply straps
def lef(build):
    source = build.name('lef')
    text = build.text('lef')
    macro = re.search(rf'^MACRO {BLOCK}\s*$(.*?)^END {BLOCK}\s*$', text, re.M | re.S)
    if not macro:
        fail(source, f'no MACRO {BLOCK}')
    body = macro[1]
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    if not size:
        fail(source, 'no SIZE')
    width, height = number(source, size[1], 'width'), number(source, size[2], 'height')
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin[2].splitlines():
            if found := re.match(r'\s*LAYER\s+(\S+)\s*;', line):
                layer = found[1]
            elif found := re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line):
                if layer is None:
                    fail(source, f'pin {pin[1]} has a RECT before any LAYER')
                shapes.append((layer, *(number(source, value, f'RECT of {pin[1]}') for value in found.groups())))
        use = re.search(r'^\s*USE (\w+) ;', pin[2], re.M)
        pins[pin[1].replace('\\', '')] = (use[1] if use else 'SIGNAL', shapes)
    if not pins:
        fail(source, 'no PIN')
    straps = {}
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        if net not in pins or pins[net][0] != use:
            fail(source, f'no {use} pin {net}')
        shapes = [shape for shape in pins[net][1] if shape[0] == 'met5']
        if len(shapes) < 2:
            fail(source, f'{net} has {len(shapes)} shapes on met5')
        across = [x2 - x1 >= y2 - y1 for _, x1, y1, x2, y2 in shapes]
        if not all(across) and any(across):
            fail(source, f'{net} straps on met5 run both ways')
        widths = sorted({round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in shapes})
        centres = sorted((y1 + y2) / 2 if across[0] else (x1 + x2) / 2 for _, x1, y1, x2, y2 in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        straps[net] = {'count': len(shapes), 'widths': widths, 'pitches': pitches,
                       'direction': 'east-west' if across[0] else 'north-south'}
    layers = {name: sorted({shape[0] for shape in shapes}) for name, (use, shapes) in pins.items() if use == 'SIGNAL'}
    for name, used in layers.items():
        if not used:
            fail(source, f'signal pin {name} has no shape')
    return {'width': width, 'height': height, 'straps': straps, 'layers': layers}


def pin_order(build):
    source = build.name('pins')
    edges = {}
    for line in build.text('pins').splitlines():
        if line.startswith('#') or not line.strip():
            continue
        match = re.fullmatch(r'(north|south|east|west)\s+(\S+)\s+(\S+)', line.strip())
        if not match:
            fail(source, f'unreadable line: {line!r}')
        name = match[3].replace('\\', '')
        edges.setdefault(match[1], []).append((number(source, match[2], f'position of {name}'), name))
    for edge in ('north', 'south', 'east', 'west'):
        if edge not in edges:
            fail(source, f'no pin on the {edge} edge')
    return edges


def scan_chains(build):
    source = build.name('chains')
    chains = []
    latches = None
    for line in build.text('chains').splitlines():
        if match := re.fullmatch(r'chain (\d+): (\d+) flops, domains ([\w ]+), first (\S+), last (\S+)', line.strip()):
            chains.append({'index': int(match[1]), 'flops': int(match[2]), 'domains': match[3].split(),
                           'first': match[4], 'last': match[5]})
        elif match := re.fullmatch(r'lockup latches: (\d+)', line.strip()):
            latches = int(match[1])
        elif line.strip():
            fail(source, f'unreadable line: {line!r}')
    if not chains:
        fail(source, 'no chain')
    if [chain['index'] for chain in chains] != list(range(len(chains))):
        fail(source, 'chains are not numbered from 0 in order')
    if latches is None:
        fail(source, 'no count of lockup latches')
    return {'chains': chains, 'latches': latches}


def scan_shift(build):
    source = build.name('scan_shift')
    text = build.text('scan_shift')
    results = {}
    for match in re.finditer(r'^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) wrong$', text, re.M):
        results[int(match[1])] = (int(match[2]), int(match[3]), int(match[4]))
    if not results:
        fail(source, 'no chain result')
    passed = re.search(r'^SCAN_SHIFT PASS', text, re.M) is not None
    failed = re.search(r'^SCAN_SHIFT FAIL', text, re.M) is not None
    if passed == failed:
        fail(source, 'neither SCAN_SHIFT PASS nor SCAN_SHIFT FAIL')
    return {'passed': passed, 'results': results}


# clk_mc tree per regional gate
def clock_tree(build):
    source = build.name('clock_tree')
    text = build.text('clock_tree')
    limits = re.search(r'^clk_mc at ss, .*limits (\S+) ns insertion and (\S+) ns skew$', text, re.M)
    if not limits:
        fail(source, 'no line with the insertion and skew limits')
    rows = {}
    columns = ('gates', 'sinks', 'gate_clk', 'min', 'max', 'skew', 'ss_setup', 'ss_hold', 'ff_setup', 'ff_hold')
    table = re.search(r'^\s+group\s+gates\s+sinks\s+gate clk\s+min\s+max\s+skew\s+ss setup\s+ss hold\s+ff setup\s+ff hold$', text, re.M)
    if not table:
        fail(source, 'no table heading')
    for line in text[table.end():].splitlines()[1:]:
        if not line.startswith('  ') or line.startswith('  gate clk is'):
            break
        words = line.split()
        if len(words) != 11:
            fail(source, f'unreadable row: {line!r}')
        row = {'group': words[0]}
        for column, word in zip(columns, words[1:]):
            if word == '-' and column in ('gate_clk', 'ss_setup', 'ss_hold', 'ff_setup', 'ff_hold'):
                row[column] = None
            elif column in ('gates', 'sinks'):
                if not word.isdigit():
                    fail(source, f'{column} of {words[0]} is not a count: {word!r}')
                row[column] = int(word)
            else:
                row[column] = number(source, word, f'{column} of {words[0]}')
        rows[words[0]] = row
    for group in [f'bank{bank}' for bank in range(8)] + ['spine']:
        if group not in rows:
            fail(source, f'no row for {group}')
        if any(rows[group][column] is None for column in columns):
            fail(source, f'row {group} lacks a figure')
    judged = re.findall(r'^(PASS|FAIL) (.*)$', text, re.M)
    if not judged:
        fail(source, 'no PASS or FAIL line')
    total = re.search(r'^(?:PASS|FAIL) clk_mc skew over all (\d+) sinks (\S+) ns within', text, re.M)
    if not total:
        fail(source, 'no skew over all sinks')
    failures = re.search(r'^clock_tree_report: (\d+) failures$', text, re.M)
    if not failures:
        fail(source, 'no count of failures (the report is cut short)')
    if int(failures[1]) != sum(status == 'FAIL' for status, _ in judged):
        fail(source, f'{failures[1]} failures counted, {sum(status == "FAIL" for status, _ in judged)} FAIL lines')
    return {'insertion_limit': number(source, limits[1], 'insertion limit'), 'skew_limit': number(source, limits[2], 'skew limit'),
            'rows': rows, 'judged': judged, 'sinks': int(total[1]), 'skew': number(source, total[2], 'skew over all sinks'),
            'failures': int(failures[1])}


# Liberty against flat timing
def check_views(build):
    source = build.name('check_views')
    text = build.text('check_views')
    rows = {}
    for kind in ('input_setup', 'input_hold', 'output_setup', 'output_hold'):
        match = re.search(rf'^{kind}\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(flat (\S+), macro (\S+)\)$', text, re.M)
        if not match:
            fail(source, f'no {kind} row with figures')
        rows[kind] = {'ports': int(match[1]), 'mean': number(source, match[2], f'{kind} mean'),
                      'min': number(source, match[3], f'{kind} min'), 'max': number(source, match[4], f'{kind} max'),
                      'worst': match[5]}
    failures = re.search(r'^check_views: (\d+) failures$', text, re.M)
    if not failures:
        fail(source, 'no count of failures (the report is cut short)')
    return {'rows': rows, 'failures': int(failures[1])}


# Sign-off's report
def signoff(build):
    source = build.name('signoff')
    try:
        report = json.loads(build.text('signoff'))
    except json.JSONDecodeError as error:
        fail(source, f'not JSON ({error})')
    for key in ('verdict', 'figures', 'checks'):
        if key not in report:
            fail(source, f'no "{key}"')
    if report.get('early') or report.get('not_run'):
        fail(source, 'a partial or early run, which does not judge the final layout')
    figures, checks = report['figures'], report['checks']

    def figure(name):
        if name not in figures:
            fail(source, f'no figure {name}')
        return number(source, str(figures[name]), name)

    def items(check):
        if check not in checks:
            fail(source, f'no check {check}')
        return {item['name']: item for item in checks[check]['items']}

    # IR drop per rail
    drops = {}
    for net in ('VDD', 'VSS'):
        item = items('ir').get(f'drop/{net}')
        if not item:
            fail(source, f'no IR drop item for {net}')
        match = re.fullmatch(r'(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)', item['text'])
        if not match:
            fail(source, f'unreadable IR drop of {net}: {item["text"]!r}')
        drops[net] = {'percent': number(source, match[1], f'IR drop of {net}'), 'limit': number(source, match[2], 'IR drop limit'),
                      'mv': number(source, match[3], f'IR drop of {net} in mV'), 'instance': match[4],
                      'x': number(source, match[5], 'x'), 'y': number(source, match[6], 'y'), 'status': item['status']}

    # port registers against the mean
    port_skew = {}
    clocks = items('clocks')
    for mode, clock in [('func', clock) for clock in FUNC_CLOCKS] + [('shift', 'scan_clk')]:
        name = f'port_skew/{mode}/{CORNERS["ss"]}/{clock}'
        if name not in clocks:
            fail(source, f'no item {name}')
        match = re.fullmatch(r'(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over', clocks[name]['text'])
        if not match:
            fail(source, f'unreadable {name}: {clocks[name]["text"]!r}')
        port_skew[clock] = {'off': number(source, match[1], name), 'limit': number(source, match[2], name), 'pin': match[3],
                            'arrival': number(source, match[4], name), 'mean': number(source, match[5], name),
                            'over': int(match[6]), 'registers': int(match[7])}

    means = {}
    for mode, clock in [('func', clock) for clock in FUNC_CLOCKS] + [('shift', 'scan_clk')]:
        for corner, full in CORNERS.items():
            means[clock, corner] = figure(f'clock_arrival_{clock}_{mode}_{full}_ns')

    statuses = {name: check['status'] for name, check in checks.items()}
    for name in ('bench', 'gatesim'):
        if name not in statuses:
            fail(source, f'no check {name}')
    return {'verdict': report['verdict'], 'statuses': statuses, 'drops': drops, 'port_skew': port_skew, 'means': means,
            'setup': figure('setup_slack_ns'), 'hold': figure('hold_slack_ns'),
            'column_rate': figure('bench_column_rate'), 'latency': figure('bench_latency_cycles'),
            'latency_critical': figure('bench_latency_critical_cycles')}


# Limits of the specification that the text compares with
def read_limits():
    path = ROOT / 'signoff' / f'{BLOCK}.limits.toml'
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(path.relative_to(ROOT)), f'unreadable ({error})')
    source = str(path.relative_to(ROOT))
    ports = {entry['name']: entry for entry in limits.get('timing', {}).get('port', [])}
    goals = {entry['figure']: entry for entry in limits.get('goal', [])}
    try:
        return {'dfi': ports['dfi_*']['output_ns'][1], 'ir_pct': limits['limits']['ir_drop_pct'],
                'sram_mw': limits['power']['macro_mw'][SRAM],
                'column_rate': goals['bench_column_rate']['min'], 'latency': goals['bench_latency_cycles']['max']}
    except (KeyError, IndexError) as error:
        fail(source, f'no limit {error}')


# Text of each marked block
def ns(value):
    return f'{value:.3f} ns'


def signed(value):
    return f'{value:+.3f} ns'


def listed(words):
    words = list(words)
    return words[0] if len(words) == 1 else ', '.join(words[:-1]) + ' and ' + words[-1]


def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = '  '.join('=' * width for width in widths)
    line = lambda row: '  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(heading), rule] + [line(row) for row in rows] + [rule]


def words(count):
    return ['no', 'one', 'two', 'three', 'four', 'five', 'six', 'seven', 'eight', 'nine', 'ten'][count] if count <= 10 else f'{count:,}'


# A figure keeps its unit on its line.
def wrap(text, width=95):
    text = re.sub(r'(\d) (ns|um|mV|mW|ps)\b', '\\1\x01\\2', text)
    lines, line = [], ''
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f'{line} {word}' if line else word
    lines = lines + [line] if line else lines
    return [line.replace('\x01', ' ') for line in lines]


def render(run, found, limits):
    sdc, shift, signed_off, tree, views = found['func_sdc'], found['shift_sdc'], found['signoff'], found['clock_tree'], found['check_views']
    blocks = {}

    # sign-off of the database
    missed = [f'{name} ({status})' for name, status in sorted(signed_off['statuses'].items()) if status in ('fail', 'error', 'open')]
    text = (f'The measured figures in this note are of the final database of run {run}, each written from that run\'s '
            'reports. '
            f'Sign-off of this database gave SIGNOFF {signed_off["verdict"]}, with setup slack {signed(signed_off["setup"])} and '
            f'hold slack {signed(signed_off["hold"])} over both modes and every corner.')
    if missed:
        noun = 'check' if len(missed) == 1 else 'checks'
        text += f' The {noun} {listed(missed)} did not pass, and ``signoff/pending`` gives each open item with its figure.'
    if tree['failures']:
        text += f' The clock tree report misses {words(tree["failures"])} of its limits (Clocks and resets).'
    blocks['status'] = wrap(text)

    # Liberty against flat timing
    # The notes' prose gives the 5% derates that the Liberty's input arcs carry.
    if (sdc['derates']['early'], sdc['derates']['late']) != (0.95, 1.05):
        fail(INPUTS['func_sdc'], f'derates are {sdc["derates"]["early"]} early and {sdc["derates"]["late"]} late, where the notes give 5%')
    rows = views['rows']
    agreement = max(max(abs(rows[kind]['min']), abs(rows[kind]['max'])) for kind in ('input_setup', 'input_hold', 'output_setup'))
    optimistic = max(rows['input_setup']['max'], rows['input_hold']['max'])
    hold = rows['output_hold']['max']
    text = (f'On run {run} (``make check-views``), the input setup and hold arcs and the output setup agree with flat timing '
            f'within {ns(agreement)} at ss, ')
    text += (f'and no input arc is more than {ns(optimistic)} optimistic. ' if optimistic > 0 else 'and no input arc is optimistic. ')
    if hold > 0:
        margin = math.ceil(round(hold * 100, 6)) / 100
        text += (f'Output hold reads up to {ns(hold)} optimistic (``{rows["output_hold"]["worst"]}``), so the top should keep '
                 f'{margin:.2f} ns of hold margin at the block\'s outputs.')
    else:
        text += 'Output hold is nowhere optimistic, so the outputs need no hold margin beyond the top\'s own.'
    blocks['liberty'] = wrap(text)

    # outline and pins
    abstract, edges = found['lef'], found['pins']
    for edge in edges.values():
        for _, pin in edge:
            if pin not in abstract['layers']:
                fail(INPUTS['pins'], f'pin {pin} is not a signal pin of {INPUTS["lef"]}')
    long_side = 'east-west' if abstract['width'] >= abstract['height'] else 'north-south'
    spans = [f'{min(edges[edge])[0]:.0f} to {max(edges[edge])[0]:.0f} um on the {edge} edge' for edge in ('north', 'south', 'east', 'west')]
    by_layer = {}
    for edge in ('north', 'south', 'east', 'west'):
        layers = sorted({layer for _, name in edges[edge] for layer in abstract['layers'][name]})
        by_layer.setdefault(' and '.join(layers), []).append(edge)
    layers = [f'the {listed(edge_names)} {"edge" if len(edge_names) == 1 else "edges"} are on {layer}'
              for layer, edge_names in by_layer.items()]
    text = (f'The block of run {run} is {abstract["width"]:g} by {abstract["height"]:g} um, long side {long_side}. Its pins '
            f'span {listed(spans)}. The pins on {", and those on ".join(layers)}.')
    blocks['outline'] = wrap(text)

    # supply straps and IR drop
    straps = abstract['straps']
    widths = sorted(set(straps['VDD']['widths'] + straps['VSS']['widths']))
    pitches = sorted(set(straps['VDD']['pitches'] + straps['VSS']['pitches']))
    width_text = f'{widths[0]:g} um wide' if len(widths) == 1 else f'{widths[0]:g} to {widths[-1]:g} um wide'
    pitch_text = f'a {pitches[0]:g} um pitch' if len(pitches) == 1 else f'pitches of {pitches[0]:g} to {pitches[-1]:g} um'
    drop_text = []
    for net in ('VDD', 'VSS'):
        drop = signed_off['drops'][net]
        place = re.fullmatch(r'bank\[(\d)\]\..*macro', drop['instance'])
        where = f'at the SRAM of bank {place[1]}' if place else f'at ``{drop["instance"]}``'
        drop_text.append(f'{drop["mv"]:.3g} mV on {net} ({drop["percent"]:.3f}%), {where} ({drop["x"]:.0f}, {drop["y"]:.0f} um)')
    text = (f'Run {run} has {straps["VDD"]["count"]} ``VDD`` and {straps["VSS"]["count"]} ``VSS`` straps on met5, '
            f'{width_text}, running {straps["VDD"]["direction"]} at {pitch_text} for each net. Sign-off\'s static IR drop '
            f'on that layout, at tt with {limits["sram_mw"]:g} mW taken for each SRAM and ideal supplies at the straps, is '
            f'{listed(drop_text)}.')
    blocks['supply'] = wrap(text)

    # mean register arrival
    means = dict(sdc['means'], **shift['means'])
    for clock, mean in means.items():
        if abs(signed_off['means'][clock, 'ss'] - mean) > 0.01:
            fail(INPUTS['signoff'], f'{clock} mean arrival at ss {signed_off["means"][clock, "ss"]:.4f} ns differs from the SDC header\'s '
                 f'{mean:.3f} ns by more than 0.01 ns, so the two do not measure the same layout')
    rows = [[clock, ns(means[clock]), ns(signed_off['means'][clock, 'tt']), ns(signed_off['means'][clock, 'ff'])]
            for clock in FUNC_CLOCKS + ('scan_clk',)]
    text = (f'On run {run} the PHY\'s clock must match {ns(means["clk_mc"])} at ss, '
            f'{ns(signed_off["means"]["clk_mc", "tt"])} at tt and {ns(signed_off["means"]["clk_mc", "ff"])} at ff. The table '
            'gives the mean of each clock at ss from the headers of the delivered SDCs, and at tt and ff as sign-off measured '
            'it with the block\'s constraints at that corner:')
    skew = signed_off['port_skew']['clk_mc']
    scan = signed_off['port_skew']['scan_clk']
    after = (f'The clk_mc registers at the ports lie within {ns(skew["off"])} of the mean at ss by sign-off\'s measure '
             f'(``{skew["pin"]}`` at {ns(skew["arrival"])}). In shift mode, the scan port register furthest from scan_clk\'s '
             f'mean at ss is ``{scan["pin"]}``, {ns(abs(scan["arrival"] - scan["mean"]))} '
             f'{"ahead of" if scan["arrival"] < scan["mean"] else "after"} it.')
    blocks['arrival'] = wrap(text) + [''] + table(['clock', 'ss', 'tt', 'ff'], rows) + [''] + wrap(after)

    # regional gates
    groups = sorted(tree['rows'], key=lambda name: (not name.startswith('bank'), name))
    spine = tree['rows']['spine']
    text = (f'Run {run}\'s report, with {spine["gates"]:,} spine gates, gives (in ns; gate CLK is the latest CLK arrival among '
            'the group\'s gates, and a setup or hold column the worst of its gates):')
    heading = ['group', 'gates', 'sinks', 'gate CLK', 'min', 'max', 'skew', 'ss setup', 'ss hold', 'ff setup', 'ff hold']
    cell = lambda value: '-' if value is None else f'{value:.3f}'
    rows = [[group, row['gates'], row['sinks'], cell(row['gate_clk']), cell(row['min']), cell(row['max']), cell(row['skew']),
             cell(row['ss_setup']), cell(row['ss_hold']), cell(row['ff_setup']), cell(row['ff_hold'])]
            for group, row in ((group, tree['rows'][group]) for group in groups)]
    enables = [text for status, text in tree['judged'] if ' enable ' in text]
    missed_enables = [text for status, text in tree['judged'] if ' enable ' in text and status == 'FAIL']
    if not enables:
        fail(INPUTS['clock_tree'], 'no enable slack line')
    summary = 'Every enable meets setup and hold at both corners.' if not missed_enables else \
        f'These enables miss: {listed(missed_enables)}.'
    name = lambda group: f'bank {group[4:]}' if group.startswith('bank') else f'the {group}'
    late = [f'{name(group)} by {tree["rows"][group]["max"] - tree["insertion_limit"]:.3f} ns'
            for group in groups if tree['rows'][group]['max'] > tree['insertion_limit']]
    wide = [f'{name(group)} ({tree["rows"][group]["skew"]:.3f} ns)' for group in groups if tree['rows'][group]['skew'] > tree['skew_limit']]
    if late:
        summary += f' Insertion misses the {tree["insertion_limit"]:g} ns target in {listed(late)}.'
    else:
        summary += f' Every group is within the {tree["insertion_limit"]:g} ns insertion target.'
    if wide:
        summary += f' Skew within a group misses {tree["skew_limit"]:g} ns in {listed(wide)}.'
    summary += f' The skew over all {tree["sinks"]:,} sinks is {ns(tree["skew"])} against {tree["skew_limit"]:g} ns.'
    slew = [(status, text) for status, text in tree['judged'] if text.startswith('clock-path slew')]
    if slew:
        summary += f' Clock-path slew: {slew[0][1]}{" (misses)" if slew[0][0] == "FAIL" else ""}.'
    blocks['clock_tree'] = wrap(text) + [''] + table(heading, rows) + [''] + wrap(summary)

    # delivered port delays
    text = (f'For example, the DFI budget of {limits["dfi"]:g} ns becomes an output delay of {ns(sdc["dfi_delay"])} on '
            f'``{sdc["dfi_port"]}`` in the ``func.sdc`` of run {run} ({limits["dfi"]:g} less {ns(means["clk_mc"])}).')
    blocks['port_delays'] = wrap(text)

    # scan chains
    chains = found['chains']
    order = []
    for chain in chains['chains']:
        for domain in chain['domains']:
            if domain not in order:
                order.append(domain)
    names = {'fab': 'clk_fab', 'mc': 'clk_mc', 'ring': 'clk_ring'}
    text = (f'The {words(len(chains["chains"]))} chains of run {run} take the '
            f'{", then ".join(names.get(domain, domain) for domain in order)} flops in that order, and meet across roots '
            f'through {words(chains["latches"])} lockup latches:')
    rows = [[chain['index'], f'{chain["flops"]:,}', ', '.join(chain['domains'])] for chain in chains['chains']]
    shifted = found['scan_shift']
    for chain in chains['chains']:
        if chain['index'] not in shifted['results']:
            fail(INPUTS['scan_shift'], f'no result for chain {chain["index"]}')
        if shifted['results'][chain['index']][0] != chain['flops']:
            fail(INPUTS['scan_shift'], f'chain {chain["index"]} shifted {shifted["results"][chain["index"]][0]} flops, and '
                 f'{INPUTS["chains"]} gives {chain["flops"]}')
    result = (f'Run {run}\'s scan shift simulation on the delivered netlist passed every chain.' if shifted['passed'] else
              f'Run {run}\'s scan shift simulation on the delivered netlist failed, with wrong bits in chains '
              f'{listed(str(index) for index, (_, _, wrong) in sorted(shifted["results"].items()) if wrong)}.')
    blocks['scan'] = wrap(text) + [''] + table(['chain', 'flops', 'clock roots'], rows) + [''] + wrap(result)

    # testbench figures
    statuses = signed_off['statuses']
    gate = 'passed every bench run' if statuses['gatesim'] == 'pass' else f'gave {statuses["gatesim"]}'
    text = (f'On run {run} the testbench gave these figures on the RTL, and sign-off\'s gate simulation of the final netlist '
            f'{gate}.')
    overdraft = ('none, every issue checked against the bench\'s own budget account' if statuses['bench'] == 'pass' else
                 f'not shown, since the bench check gave {statuses["bench"]}')
    rows = [['Column commands per cycle, all-row-hit reads over eight banks, budgets not binding',
             f'at least {limits["column_rate"]:g}', f'{signed_off["column_rate"]:.3f} (``workload``)'],
            ['RANK 0 row-hit read to an idle bank, FIFO output to DFI outputs', f'at most {limits["latency"]:g} cycles',
             f'{signed_off["latency"]:g}, and {signed_off["latency_critical"]:g} behind seven critical heads (``latency``)'],
            ['Commands charged beyond a requestor\'s budget', 'none', overdraft]]
    lines = wrap(text) + ['', '.. list-table::', '   :header-rows: 1', '']
    for row in [['Figure', 'Limit', 'Bench result']] + rows:
        lines += [f'   * - {row[0]}'] + [f'     - {cell}' for cell in row[1:]]
    blocks['performance'] = lines

    # SRAM margin
    sram = sdc['sram']
    text = (f'The delivered SDC of run {run} derates the SRAM by {sram["ss"][0]:g} late and {sram["ss"][1]:g} early at ss, on '
            f'its delays and its check arcs alike, and its header gives {sram["tt"][0]:g} late and {sram["tt"][1]:g} early at '
            f'tt and {sram["ff"][0]:g} late and {sram["ff"][1]:g} early at ff.')
    blocks['sram'] = wrap(text)
    return blocks


# Marked blocks of the document
def fill(document, blocks, run):
    source = str(document)
    if not document.is_file():
        fail(source, 'missing')
    lines = document.read_text().splitlines()
    output, seen, inside = [], [], None
    for number_, line in enumerate(lines, 1):
        match = re.fullmatch(re.escape(MARK) + r' (begin|end) (\w+)', line.strip())
        if inside is None:
            if match and match[1] == 'begin':
                if match[2] not in blocks:
                    fail(source, f'line {number_}: no figures are written for the block {match[2]}')
                if match[2] in seen:
                    fail(source, f'line {number_}: block {match[2]} is marked twice')
                inside = match[2]
                seen.append(inside)
                output += [line, ''] + blocks[inside] + ['']
            elif match:
                fail(source, f'line {number_}: end of block {match[2]} without its begin')
            elif line.startswith(MARK):
                fail(source, f'line {number_}: unreadable marker {line!r}')
            else:
                output.append(line)
        elif match and match[1] == 'end':
            if match[2] != inside:
                fail(source, f'line {number_}: end of {match[2]} inside block {inside}')
            output.append(line)
            inside = None
        elif match:
            fail(source, f'line {number_}: begin of {match[2]} inside block {inside}')
    if inside is not None:
        fail(source, f'block {inside} has no end marker')
    if missing := [name for name in blocks if name not in seen]:
        fail(source, f'no marked place for {listed(missing)}')
    header = [index for index, line in enumerate(output) if line.startswith('.. Generated')]
    if len(header) != 1:
        fail(source, 'no single ".. Generated" comment')
    end = header[0] + 1
    while end < len(output) and output[end].startswith('   '):
        end += 1
    output[header[0]:end] = ['.. Generated in part: the blocks between "integration_figures" markers are written by',
                             f'   scripts/integration_figures.py from the reports of run {run} (make integration-notes).']
    return '\n'.join(output) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Write the figures of the integration notes from a build folder.')
    parser.add_argument('build', nargs='?', type=Path, help='build folder of the run (holds flow/, views/ and checks/)')
    parser.add_argument('run', nargs='?', help='name of the run, as the notes give it (033)')
    parser.add_argument('--doc', type=Path, default=ROOT / 'doc' / 'integration.rst')
    parser.add_argument('--inputs', action='store_true', help='list the files read from the build folder, and stop')
    args = parser.parse_args()
    if args.inputs:
        print('\n'.join(sorted(set(INPUTS.values()) | set(VIEWS))))
        return 0
    if args.build is None or not args.run:
        parser.error('give the build folder and the run name')
    if not args.build.is_dir():
        print(f'integration_figures: ERROR {args.build} is not a folder', file=sys.stderr)
        return 1

    build = Build(args.build)
    found, errors = {}, []
    steps = [('limits', read_limits), ('func_sdc', lambda: func_sdc(build, found['limits'])), ('shift_sdc', lambda: shift_sdc(build)),
             ('lef', lambda: lef(build)), ('pins', lambda: pin_order(build)), ('chains', lambda: scan_chains(build)),
             ('scan_shift', lambda: scan_shift(build)), ('clock_tree', lambda: clock_tree(build)),
             ('check_views', lambda: check_views(build)), ('signoff', lambda: signoff(build))]
    needs = {'func_sdc': ['limits']}
    for view in [view for view in VIEWS if view not in INPUTS.values()]:
        if not (args.build / view).is_file() or (args.build / view).stat().st_size == 0:
            errors.append(f'{view}: missing or empty ({args.build / view})')
    for name, step in steps:
        if any(need not in found for need in needs.get(name, [])):
            continue
        try:
            found[name] = step()
        except Unreadable as error:
            errors.append(str(error))
        except (KeyError, IndexError, TypeError, AttributeError, ValueError) as error:
            errors.append(f'{INPUTS.get(name, name)}: unexpected content ({error!r})')
    if not errors:
        try:
            text = fill(args.doc, render(args.run, found, found['limits']), args.run)
        except Unreadable as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f'integration_figures: ERROR {error}', file=sys.stderr)
        print(f'integration_figures: {len(errors)} error{"s" if len(errors) > 1 else ""}, {args.doc} left as it was', file=sys.stderr)
        return 1
    args.doc.write_text(text)
    print(f'integration_figures: {args.doc} written from run {args.run} ({args.build})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
