#!/usr/bin/env python3
# usage: tie_gate_enable.py NETLIST COPY GATE [VALUE]
# ties the GATE pin of one clock gate cell to VALUE (1 by default): at 1 its bank
# loads at every edge, at 0 it never loads
import re
import sys

netlist, copy, gate = sys.argv[1], sys.argv[2], sys.argv[3]
value = sys.argv[4] if len(sys.argv) > 4 else '1'
if value not in ('0', '1'):
    sys.exit('FAIL the GATE pin can be tied to 0 or 1, not %s' % value)
text = open(netlist).read()

name = gate if re.fullmatch(r'[A-Za-z_]\w*', gate) else '\\' + gate
cells = [match for match in re.finditer(r'sg13g2_slgcp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S)
         if match.group(1) == name]
if len(cells) != 1:
    sys.exit('FAIL %d clock gate cells named %s in %s' % (len(cells), gate, netlist))

start, end = cells[0].span(2)
body, count = re.subn(r'\.GATE\(\s*(\\\S+\s|[^()]*?)\s*\)', ".GATE(1'b%s)" % value, text[start:end])
if count != 1:
    sys.exit('FAIL %s has %d GATE pins' % (gate, count))
open(copy, 'w').write(text[:start] + body + text[end:])
print('tied the GATE pin of %s %s' % (gate, 'high' if value == '1' else 'low'))
