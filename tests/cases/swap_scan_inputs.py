#!/usr/bin/env python3
# usage: swap_scan_inputs.py NETLIST COPY CHAIN DEPTH
# swaps the SCD nets of two neighbouring flops DEPTH cells ahead of scan_out[CHAIN]
import re
import sys

netlist, copy, chain, depth = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
text = open(netlist).read()

cells = {}
for match in re.finditer(r'(sg13g2_sdf\w+|sg13g2_buf_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
by_output = {}
for name, (master, pins, start, end) in cells.items():
    for pin in ('Q', 'X'):
        if pin in pins:
            by_output[pins[pin]] = name

# back from the chain's output buffer, through buffers, to the flop DEPTH cells ahead
name = 'scan_out_buffer_%d' % chain
flops = []
while len(flops) < depth + 2:
    master, pins, start, end = cells[name]
    name = by_output[pins['A'] if 'A' in pins else pins['SCD']]
    if cells[name][0].startswith('sg13g2_sdf'):
        flops.append(name)
later, earlier = flops[depth], flops[depth + 1]

def rewire(text, name, net):
    master, pins, start, end = cells[name]
    body = re.sub(r'\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)', lambda m: '.SCD(%s%s)' % (net, ' ' if net.startswith('\\') else ''), text[start:end])
    return text[:start] + body + text[end:]

first, second = sorted([later, earlier], key=lambda name: cells[name][2], reverse=True)
nets = {later: cells[earlier][1]['SCD'], earlier: cells[later][1]['SCD']}
for name in (first, second):
    text = rewire(text, name, nets[name])
open(copy, 'w').write(text)
print('swapped the scan inputs of %s and %s on chain %d' % (earlier.strip(), later.strip(), chain))
