#!/usr/bin/env python3
"""Reads the hand-off views against the design and the floorplan: the LEF (size, pins on their planned
edges at the pin-order view's layer and position, obstructions, supply pins on M9), the Liberty model of
each corner (its name and conditions, clock pins, an arc for every port, and at SS the setup at the basis
and receive inputs and the clock-to-output at the cancelled outputs against the port budgets), the
netlist (the one that the flow wrote and the latency check ran on) and the stream (top cell, SRAM cells
empty). Every figure read goes to the report; any mismatch, or a view that can't be read, fails."""
import argparse
import hashlib
import pathlib
import re
import sys

PERIOD = 941.0
BUDGETS = {'basis': ('input', 376.0), 'rx': ('input', 470.0), 'cancel': ('output', 424.0)}
CORNERS = {'ss': (0.63, 100.0), 'tt': (0.70, 25.0), 'ff': (0.77, 0.0)}
EDGES = [(r'^(basis_|rx_)', 'west'), (r'^cancel_', 'east'), (r'^ring_', 'north'),
         (r'^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)', 'south')]
CONSTANT_IN_VIEWS = {'scan_en', 'test_mode'}
CLOCKS = {'clk', 'ring_clk'}
LOAD_FF = 4.0
TOLERANCE = 0.002


class Failed(Exception):
    pass


def read_def_die(path):
    text = path.read_text(errors='replace')[:200000]
    units = re.search(r'UNITS DISTANCE MICRONS (\d+) ;', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text)
    if not units or not die:
        raise Failed('%s: no UNITS or DIEAREA' % path)
    scale = float(units.group(1))
    return [int(v) / scale for v in die.groups()]


def read_lef(path):
    text = path.read_text()
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', text, re.M)
    if not size:
        raise Failed('%s: no SIZE' % path)
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r'USE (\w+) ;', body)
        shapes = []
        layer = None
        for line in body.split('\n'):
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            rect = re.match(r'\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;', line)
            if rect:
                shapes.append((layer, [float(v) for v in rect.groups()]))
        pins[name] = (use.group(1) if use else None, shapes)
    obs = {}
    block = re.search(r'^  OBS\n(.*?)^  END\n', text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).split('\n'):
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            rect = re.match(r'\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;', line)
            if rect:
                obs.setdefault(layer, []).append([float(v) for v in rect.groups()])
    return [float(size.group(1)), float(size.group(2))], pins, obs


def read_pin_order(path):
    rows = {}
    lines = path.read_text().strip().split('\n')
    if not lines or not lines[0].split()[:2] == ['edge', 'pin']:
        raise Failed('%s: no header' % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise Failed('%s: unread line %r' % (path, line))
        edge, pin, layer, x, y = fields
        rows[pin] = (edge, layer, float(x), float(y))
    return rows


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0] + (values[1] - values[0]) * (at - index[0]) / (index[1] - index[0])
    for position in range(1, len(index)):
        if at <= index[position]:
            low, high = index[position - 1], index[position]
            return values[position - 1] + (values[position] - values[position - 1]) * (at - low) / (high - low)
    raise Failed('load %.2f fF beyond the table' % at)


def read_liberty(path):
    text = path.read_text()
    name = re.search(r'^library \((\S+)\)', text, re.M)
    voltage = re.search(r'nom_voltage\s*:\s*([\d.]+)', text)
    temperature = re.search(r'nom_temperature\s*:\s*(-?[\d.]+)', text)
    if not name or not voltage or not temperature:
        raise Failed('%s: no library name or nominal conditions' % path)
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{\n(.*?)\n    \}', text, re.M | re.S):
        pin, body = match.groups()
        arcs = []
        for arc in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            arc_body = arc.group(1)
            kind = re.search(r'timing_type : (\w+);', arc_body)
            related = re.search(r'related_pin : "([^"]+)";', arc_body)
            scalars = [float(v) for v in re.findall(r'constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\);', arc_body)]
            delays = []
            for table in re.finditer(r'cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', arc_body):
                index = [float(v) for v in table.group(2).split(',')]
                values = [float(v) for v in table.group(3).split(',')]
                delays.append(interpolate(index, values, LOAD_FF))
            arcs.append((kind.group(1) if kind else None, related.group(1) if related else None, scalars, delays))
        pins[pin] = {'clock': re.search(r'\bclock : true;', body) is not None,
                     'direction': (re.search(r'direction : (\w+);', body) or [None, None])[1], 'arcs': arcs}
    return name.group(1), float(voltage.group(1)), float(temperature.group(1)), pins


def netlist_ports(path):
    text = path.read_text()
    start = re.search(r'^module pimc \(', text, re.M)
    if not start:
        raise Failed('%s: no module pimc' % path)
    ports = []
    for line in text[start.end():].split('\n')[1:]:
        found = re.match(r'^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);\s*$', line)
        if found:
            direction, high, low, name = found.groups()
            if high is None:
                ports.append(name)
            else:
                ports += ['%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1)]
        elif ports and line.strip():
            break
    if not ports:
        raise Failed('%s: no ports' % path)
    return ports


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--build', type=pathlib.Path, required=True)
    parser.add_argument('--views', type=pathlib.Path)
    parser.add_argument('--netlist-checked', type=pathlib.Path,
                        help='the netlist that make netlist-latency ran on')
    parser.add_argument('--out', type=pathlib.Path)
    arguments = parser.parse_args()
    views = arguments.views or arguments.build / 'views'
    lines, failures = [], []

    def fail(text):
        failures.append(text)

    for name in ['pimc.lef', 'pimc.gds', 'pimc.v', 'pimc.spef', 'pimc_func.sdc', 'pimc_shift.sdc', 'pimc_pins.txt',
                 'pimc_ss.lib', 'pimc_tt.lib', 'pimc_ff.lib']:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            raise Failed('view %s missing or empty' % (views / name))
    die = read_def_die(arguments.build / 'final.def')
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append('die from final.def: %.3f x %.3f um' % (width, height))

    # LEF
    size, pins, obs = read_lef(views / 'pimc.lef')
    lines.append('LEF size %.3f x %.3f um' % tuple(size))
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        fail('LEF size %.3f x %.3f is not the die %.3f x %.3f' % (size[0], size[1], width, height))
    order = read_pin_order(views / 'pimc_pins.txt')
    signals = {n: p for n, p in pins.items() if p[0] == 'SIGNAL'}
    supplies = {n: p for n, p in pins.items() if p[0] in ('POWER', 'GROUND')}
    edges_seen = {}
    for name, (use, shapes) in sorted(signals.items()):
        if len(shapes) != 1:
            fail('pin %s has %d shapes' % (name, len(shapes)))
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        touching = [edge for edge, hit in (('west', x1 <= TOLERANCE), ('east', x2 >= width - TOLERANCE),
                                           ('south', y1 <= TOLERANCE), ('north', y2 >= height - TOLERANCE)) if hit]
        planned = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if not touching:
            fail('pin %s is not on the die edge' % name)
        elif planned not in touching:
            fail('pin %s is on the %s edge, planned %s' % (name, touching[0], planned))
        edges_seen.setdefault(planned, []).append(layer)
        if name not in order:
            fail('pin %s is not in the pin-order view' % name)
            continue
        edge, order_layer, x, y = order[name]
        if order_layer != layer or edge not in touching:
            fail('pin %s is %s on %s in the LEF, %s on %s in the pin-order view' % (name, layer, touching, order_layer, edge))
        if abs((x1 + x2) / 2 - x) > 0.01 or abs((y1 + y2) / 2 - y) > 0.01:
            fail('pin %s centre %.3f %.3f in the LEF, %.3f %.3f in the pin-order view' % (name, (x1 + x2) / 2, (y1 + y2) / 2, x, y))
    missing = sorted(set(order) - set(pins))
    if missing:
        fail('pins of the pin-order view not in the LEF: %s' % ', '.join(missing[:5]))
    for edge in ('west', 'east', 'north', 'south'):
        layers = sorted(set(edges_seen.get(edge, [])))
        lines.append('LEF %s edge: %d pins on %s' % (edge, len(edges_seen.get(edge, [])), ', '.join(layers) or '-'))
    for name in ('VDD', 'VSS'):
        if name not in supplies:
            fail('no supply pin %s' % name)
            continue
        layers = sorted({layer for layer, _ in supplies[name][1]})
        lines.append('LEF supply %s: %d shapes on %s' % (name, len(supplies[name][1]), ', '.join(layers)))
        if layers != ['M9']:
            fail('supply %s is on %s, not M9 alone' % (name, ', '.join(layers)))
    for layer in ['M%d' % n for n in range(1, 8)]:
        covered = any(r[0] <= TOLERANCE and r[1] <= TOLERANCE and r[2] >= width - TOLERANCE and r[3] >= height - TOLERANCE
                      for r in obs.get(layer, []))
        if not covered:
            fail('the obstruction does not cover the die on %s' % layer)
    lines.append('LEF obstructions over the whole die on: %s' % ', '.join(
        layer for layer in sorted(obs, key=lambda l: (not l.startswith('M'), int(l[1:]) if l[1:].isdigit() else 0, l))
        if any(r[0] <= TOLERANCE and r[1] <= TOLERANCE and r[2] >= width - TOLERANCE and r[3] >= height - TOLERANCE for r in obs[layer])))

    # Liberty
    ports = netlist_ports(views / 'pimc.v')
    lines.append('netlist ports: %d' % len(ports))
    for corner, (volts, celsius) in CORNERS.items():
        name, voltage, temperature, lib_pins = read_liberty(views / ('pimc_%s.lib' % corner))
        lines.append('%s Liberty: library %s, %.2f V, %.0f C, %d pins' % (corner.upper(), name, voltage, temperature, len(lib_pins)))
        if name != 'pimc_%s' % corner or abs(voltage - volts) > 1e-6 or abs(temperature - celsius) > 1e-6:
            fail('%s Liberty is %s at %.2f V %.0f C' % (corner, name, voltage, temperature))
        for clock in CLOCKS:
            if clock not in lib_pins or not lib_pins[clock]['clock']:
                fail('%s Liberty: %s is not a clock pin' % (corner, clock))
        for port in ports:
            if port not in lib_pins:
                fail('%s Liberty: no pin %s' % (corner, port))
                continue
            kinds = {arc[0] for arc in lib_pins[port]['arcs']}
            if port in CLOCKS or port in CONSTANT_IN_VIEWS:
                continue
            wanted = {'setup_rising', 'hold_rising'} if lib_pins[port]['direction'] == 'input' else {'rising_edge'}
            if not wanted <= kinds:
                fail('%s Liberty: %s has %s, not %s' % (corner, port, sorted(kinds), sorted(wanted)))
        for port in sorted(CONSTANT_IN_VIEWS):
            if port in lib_pins and lib_pins[port]['arcs']:
                fail('%s Liberty: %s has arcs, though the views hold it constant' % (corner, port))
        if corner != 'ss':
            continue
        # the budgets count from the mean arrival of the clock at the block's flops (constraints/pimc.sdc)
        metrics = (arguments.build / 'reports' / 'metrics.txt').read_text()
        mean = re.search(r'^ss clk(?: flop)?: .*mean ([\d.]+) ps', metrics, re.M)
        if not mean:
            raise Failed('no SS mean clk arrival in reports/metrics.txt')
        mean = float(mean.group(1))
        lines.append('SS mean clk arrival at the flops %.1f ps after the clk pin (make metrics)' % mean)
        for group, (direction, budget) in BUDGETS.items():
            members = [p for p in ports if p.startswith(group + '_')]
            if direction == 'input':
                setups = [max(arc[2]) for p in members for arc in lib_pins[p]['arcs'] if arc[0] == 'setup_rising']
                if len(setups) != len(members):
                    fail('SS Liberty: %s inputs without a setup arc' % group)
                    continue
                worst = max(setups)
                room = PERIOD - worst - mean
                lines.append('SS %s_* inputs (%d): worst setup %.1f ps at the pin from the clk pin, so an input launched '
                             'at the mean arrival may take %.1f ps outside; budget %.0f ps' % (group, len(members), worst, room, budget))
            else:
                delays = [max(arc[3]) for p in members for arc in lib_pins[p]['arcs'] if arc[0] == 'rising_edge']
                if len(delays) != len(members):
                    fail('SS Liberty: %s outputs without a clock-to-output arc' % group)
                    continue
                worst = max(delays)
                room = PERIOD + mean - worst
                lines.append('SS %s_* outputs (%d): worst clk-to-output %.1f ps at %.0f fF from the clk pin, so an output '
                             'captured at the mean arrival may take %.1f ps outside; budget %.0f ps' % (group, len(members), worst, LOAD_FF, room, budget))
            if room < budget:
                fail('SS Liberty: %s leaves %.1f ps, under its budget of %.0f ps' % (group, room, budget))

    # netlist
    view_digest = digest(views / 'pimc.v')
    lines.append('netlist view sha256 %s' % view_digest[:16])
    if digest(arguments.build / 'final.v') != view_digest:
        fail('the netlist view is not final.v')
    if arguments.netlist_checked:
        if digest(arguments.netlist_checked) != view_digest:
            fail('the netlist view is not the one that the latency check ran on')
        else:
            lines.append('netlist view equals %s, which make netlist-latency ran on' % arguments.netlist_checked)
    text = (views / 'pimc.v').read_text()
    physical = len(re.findall(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s', text, re.M))
    lines.append('physical-only cells in the netlist view: %d' % physical)
    if physical:
        fail('the netlist view holds %d physical-only cells' % physical)

    # stream
    try:
        import klayout.db as db
    except ImportError as error:
        raise Failed('klayout module missing: %s' % error)
    layout = db.Layout()
    layout.read(str(views / 'pimc.gds'))
    tops = [cell.name for cell in layout.top_cells()]
    lines.append('GDS top cells: %s' % ', '.join(tops))
    if tops != ['pimc']:
        fail('GDS top cells are %s, not pimc alone' % tops)
    sram = layout.cell('fakeram_256x64')
    if sram is None:
        fail('GDS has no fakeram_256x64 cell')
    else:
        shapes = sum(sram.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == 'fakeram_256x64') if tops else 0
        lines.append('GDS fakeram_256x64: %d instances in pimc, %d shapes in the cell' % (instances, shapes))
        if instances != 6 or shapes != 0:
            fail('GDS fakeram_256x64: %d instances, %d shapes; 6 empty instances expected' % (instances, shapes))

    lines += ['FAIL %s' % text for text in failures]
    lines.append('VIEWS FAIL' if failures else 'VIEWS PASS')
    report = '\n'.join(lines) + '\n'
    print(report, end='')
    if arguments.out:
        arguments.out.write_text(report)
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Failed, OSError, ValueError) as error:
        print('views not read: %s' % error)
        sys.exit(2)
