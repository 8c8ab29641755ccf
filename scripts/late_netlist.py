#!/usr/bin/env python3
"""Deliberate test fault for the netlist latency check: a copy of the netlist whose cancelled outputs
(cancel_data, cancel_valid, cancel_tag) leave one clk cycle late. The block is renamed and wrapped in a
module of its own name that registers those outputs once more; every other port passes straight through."""
import argparse
import re
import sys

LATE = ('cancel_data', 'cancel_valid', 'cancel_tag')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--top', default='pimc')
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r'^module %s \((.*?)\);\n' % arguments.top, text, re.M | re.S)
    if not start:
        sys.exit('late_netlist: no module %s in %s' % (arguments.top, arguments.netlist))
    ports = []
    for line in text[start.end():].split('\n'):
        declaration = re.match(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);\s*$', line)
        if declaration:
            ports.append(declaration.groups())
        elif line.strip():
            break
    names = {name for _, _, name in ports}
    if not set(LATE) <= names or 'clk' not in names:
        sys.exit('late_netlist: ports %s or clk missing from %s' % (', '.join(LATE), arguments.top))
    inner = arguments.top + '_on_time'
    text = re.sub(r'^module %s \(' % arguments.top, 'module %s (' % inner, text, count=1, flags=re.M)
    lines = ['', '// deliberate test fault, written by scripts/late_netlist.py: cancelled outputs one cycle late',
             'module %s (%s);' % (arguments.top, ', '.join(name for _, _, name in ports))]
    for direction, width, name in ports:
        kind = ' reg' if name in LATE else ''
        lines.append('  %s%s %s%s;' % (direction, kind, width + ' ' if width else '', name))
    for direction, width, name in ports:
        if name in LATE:
            lines.append('  wire %s%s_on_time;' % (width + ' ' if width else '', name))
    connections = ['.%s(%s%s)' % (name, name, '_on_time' if name in LATE else '') for _, _, name in ports]
    lines.append('  %s u_on_time (%s);' % (inner, ', '.join(connections)))
    lines.append('  always @(posedge clk) begin')
    for name in LATE:
        lines.append('    %s <= %s_on_time;' % (name, name))
    lines.append('  end')
    lines.append('endmodule')
    with open(arguments.out, 'w') as handle:
        handle.write(text + '\n'.join(lines) + '\n')
    print('late_netlist: %s with %s one cycle late' % (arguments.out, ', '.join(LATE)))


if __name__ == '__main__':
    main()
