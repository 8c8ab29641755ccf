#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import glob
import json
import os
import re
import subprocess
import sys
import time

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
GROUPS = ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ')
CELL = re.compile(r'^\s*(\w+_ASAP7_75t_(R|L|SL))\s', re.M)
PHYSICAL = re.compile(r'(TAPCELL|FILLER|DECAP)')
ABOVE_LIMIT = 1
MEASURE_FAILED = 2


class MeasureFailed(Exception):
    pass


def liberty_files(flavour):
    library = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lib', 'NLDM')
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(library, 'asap7sc7p5t_%s_%s_TT_nldm_*.lib*' % (group, flavour))))
        if not found:
            raise MeasureFailed('no %s Liberty for %s' % (group, flavour))
        files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def block(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError('unbalanced group at %d' % start)


def cells(text, wanted):
    for match in re.finditer(r'\bcell\s*\(([^)]*)\)\s*\{', text):
        name = match.group(1).strip()
        if name in wanted:
            yield name, block(text, match.start())


def attribute(text, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, text)
    return match.group(1).strip() if match else None


def own_groups(text, kind):
    # pins of a cell only, not the timing groups nested in them
    body = text[text.index('{') + 1:]
    depth = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif depth == 0:
            match = re.match(r'%s\s*\(([^)]*)\)\s*\{' % kind, body[position:])
            if match and (position == 0 or not (body[position - 1].isalnum() or body[position - 1] == '_')):
                group = block(body, position)
                yield match.group(1).strip(), group
                position += len(group)
                continue
        position += 1


# Liberty precedence, tightest first: ! and ', ^, * & or a space, + |
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def either():
        terms = [both()]
        while peek() in ('+', '|'):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else '(%s)' % ' | '.join(terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(%s)' % ' & '.join(terms)

    def exclusive():
        terms = [unary()]
        while peek() == '^':
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else '(%s)' % ' ^ '.join(terms)

    def unary():
        if peek() == '!':
            take()
            return '(~%s)' % unary()
        value = primary()
        while peek() == "'":
            take()
            value = '(~%s)' % value
        return value

    def primary():
        token = take()
        if token == '(':
            value = either()
            if take() != ')':
                raise ValueError('unbalanced function: %s' % text)
            return value
        if token in ('0', '1'):
            return "1'b" + token
        return token

    value = either()
    if peek() is not None:
        raise ValueError('unread function: %s' % text)
    return value


def cell_model(name, text, gate_model):
    if attribute(text, 'clock_gating_integrated_cell'):
        return gate_model.replace('module ICGx1_ASAP7_75t_R', 'module ' + name)

    pins = dict(own_groups(text, 'pin'))
    ports = []
    body = []
    for pin, group in pins.items():
        direction = attribute(group, 'direction')
        if direction in ('input', 'output'):
            ports.append('  %s logic %s' % (direction, pin))

    for (state, complement), group in ((tuple(n.split(',')), g) for n, g in own_groups(text, 'ff')):
        state, complement = state.strip(), complement.strip()
        clock = attribute(group, 'clocked_on')
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        body += ['  logic %s;' % state,
                 '  logic %s;' % complement,
                 '',
                 '  always_ff @(%s %s) begin' % (edge, clock.lstrip('!').strip()),
                 '    %s <= %s;' % (state, expression(attribute(group, 'next_state'))),
                 '  end',
                 '',
                 '  assign %s = ~%s;' % (complement, state)]

    for (state, complement), group in ((tuple(n.split(',')), g) for n, g in own_groups(text, 'latch')):
        state, complement = state.strip(), complement.strip()
        body += ['  logic %s;' % state,
                 '  logic %s;' % complement,
                 '',
                 '  always_latch begin',
                 '    if (%s) begin' % expression(attribute(group, 'enable')),
                 '      %s = %s;' % (state, expression(attribute(group, 'data_in'))),
                 '    end',
                 '  end',
                 '',
                 '  assign %s = ~%s;' % (complement, state)]

    for pin, group in pins.items():
        function = attribute(group, 'function')
        if attribute(group, 'direction') == 'output' and function:
            body.append('  assign %s = %s;' % (pin, expression(function)))

    return 'module %s (\n%s\n);\n\n%s\n\nendmodule\n' % (name, ',\n'.join(ports), '\n'.join(body))


def write_models(netlist, path, gate_model):
    with open(netlist) as handle:
        used = {}
        for match in CELL.finditer(handle.read()):
            used[match.group(1)] = match.group(2)

    models = []
    for suffix in sorted(set(used.values())):
        wanted = {name for name, flavour in used.items() if flavour == suffix}
        for library in liberty_files(FLAVOURS[suffix]):
            text = read_text(library)
            for name, group in cells(text, set(wanted)):
                models.append(cell_model(name, group, gate_model))
                wanted.discard(name)
        # taps and fillers have no function and no Liberty
        for name in sorted(wanted):
            if PHYSICAL.match(name):
                models.append('module %s;\nendmodule\n' % name)
                wanted.discard(name)
        if wanted:
            raise MeasureFailed('no Liberty model for %s' % ' '.join(sorted(wanted)))

    with open(path, 'w') as handle:
        handle.write('\n'.join(models))
    return len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--limit', type=int, required=True)
    parser.add_argument('--latency', type=int, default=16, help='the fixed latency of the specification')
    parser.add_argument('--period', type=float, default=0.941)
    parser.add_argument('--runs', nargs='+')
    parser.add_argument('--jobs', type=int, default=3)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        print('netlist %s is missing' % arguments.netlist)
        return MEASURE_FAILED

    # cell models
    with open('tb/models/ICGx1_ASAP7_75t_R.sv') as handle:
        gate_model = handle.read()
    models = os.path.join(arguments.out, 'cells.sv')
    try:
        count = write_models(arguments.netlist, models, gate_model)
    except MeasureFailed as error:
        print(error)
        return MEASURE_FAILED
    print('%d cell types modelled from Liberty' % count)

    # bench on the netlist
    with open('design.json') as handle:
        bench = json.load(handle)['bench']
    if arguments.runs:
        runs = ['+test=' + name for name in arguments.runs]
    else:
        runs = bench['plusargs']
    objects = os.path.join(arguments.out, 'obj')
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-j', str(arguments.jobs),
               '--timescale', bench.get('timescale', '1ns/1ps'), '--top-module', bench['top'],
               '--output-split-cfuncs', '1000', '-MAKEFLAGS', 'OPT_FAST=-O1 OPT_GLOBAL=-O1',
               '-Mdir', objects, arguments.netlist, models, 'tb/models/fakeram_256x64.sv'] + bench['files']
    with open(os.path.join(arguments.out, 'build.log'), 'w') as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print('bench build failed, see %s' % os.path.join(arguments.out, 'build.log'))
        return MEASURE_FAILED
    print('models and build took %.0f s' % (time.time() - started))

    # runs and their latency figures
    def measure(plusargs):
        name = re.search(r'\+test=(\S+)', plusargs).group(1)
        begun = time.time()
        run = subprocess.run([os.path.join(objects, 'V' + bench['top'])] + plusargs.split() +
                             ['+period_ns=%g' % arguments.period], capture_output=True, text=True)
        with open(os.path.join(arguments.out, name + '.log'), 'w') as log:
            log.write(run.stdout + run.stderr)
        figures = re.findall(r'^FIGURE latency_cycles (\d+)$', run.stdout, re.M)
        passed = run.returncode == 0 and re.search(r'^BENCH PASS$', run.stdout, re.M) is not None
        if not figures:
            verdict = 'no latency line'
        elif int(figures[-1]) > arguments.limit:
            verdict = 'above the limit'
        elif int(figures[-1]) != arguments.latency:
            verdict = 'not %d cycles' % arguments.latency
        elif not passed:
            verdict = 'bench failed'
        else:
            verdict = 'pass'
        return name, figures[-1] if figures else '-', verdict, time.time() - begun

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        rows = list(pool.map(measure, runs))
    status = 0
    for row in rows:
        if row[2] == 'above the limit' or row[2].startswith('not '):
            status = max(status, ABOVE_LIMIT)
        elif row[2] != 'pass':
            status = MEASURE_FAILED

    print('%-10s %8s %6s %-16s %7s' % ('run', 'latency', 'limit', 'result', 'seconds'))
    for name, latency, verdict, seconds in rows:
        print('%-10s %8s %6d %-16s %7.0f' % (name, latency, arguments.limit, verdict, seconds))
    print('netlist latency %s on %s in %.0f s' % ('PASS' if status == 0 else 'FAIL', arguments.netlist,
                                                 time.time() - started))
    return status


if __name__ == '__main__':
    # an error of the script itself must not pass for a latency above the limit
    try:
        sys.exit(main())
    except Exception as error:
        print('netlist latency not measured: %r' % error)
        sys.exit(MEASURE_FAILED)
