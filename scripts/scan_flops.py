#!/usr/bin/env python3
# ============================================================================
# scan_flops.py : scan flops of a netlist expected in its chains
# ============================================================================

import re
import sys

SCAN_FLOP = re.compile(r'sg13g2_sdf\w+$')
SPARE = re.compile(r'spare_\d+_')
SPARE_TIE = re.compile(r'spare_\d+_tie\d+$')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def fail(message):
    print(f'scan_flops.py: {message}', file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail('usage: scan_flops.py NETLIST')
netlist = sys.argv[1]
try:
    with open(netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(str(error))
text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
if not re.search(r'^\s*module\s', text, flags=re.M):
    fail(f'{netlist}: no module')

# instances with their pin connections, unconnected pins left out
instances = []
for statement in text.split(';'):
    match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, flags=re.S)
    if not match or match.group(1) in KEYWORDS:
        continue
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body)}
    instances.append((master, name.lstrip('\\').strip(), {pin: net for pin, net in pins.items() if net}))

# every scan flop line of the netlist must have been read as one instance
lines = len(re.findall(r'^\s*sg13g2_sdf\w+\s', text, flags=re.M))
flops = [(name, pins) for master, name, pins in instances if SCAN_FLOP.match(master)]
if len(flops) != lines:
    fail(f'{netlist}: {lines} scan flop lines, {len(flops)} read')

# A spare flop is free while every pin it has connected is on a net of the
# spare tie cells. Once a metal-only ECO has moved one, it is in use and
# belongs in a chain.
tie_nets = {net for master, name, pins in instances if SPARE_TIE.match(name) for net in pins.values()}
counted = 0
free = 0
in_use = []
for name, pins in flops:
    if not SPARE.match(name):
        counted += 1
    elif not pins:
        fail(f'{netlist}: spare flop {name} without a connection')
    elif all(net in tie_nets for net in pins.values()):
        free += 1
    else:
        counted += 1
        in_use.append(name)

print(counted, free, *in_use)
