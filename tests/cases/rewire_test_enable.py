#!/usr/bin/env python3
# usage: rewire_test_enable.py NETLIST COPY GATE NET
# moves the SCE pin of one clock gate cell onto NET, a net or port of the
# netlist (scan_en, say) or a constant (1'b0)
import re
import sys

netlist, copy, gate, net = sys.argv[1:5]
text = open(netlist).read()

if not re.fullmatch(r"1'b[01]", net):
    declared = r'(?:input|output|wire)\s+(?:\[[^\]]*\]\s*)?%s\s*[;,)]' % re.escape(net)
    if not re.search(declared, text):
        sys.exit('FAIL no net %s in %s' % (net, netlist))

name = gate if re.fullmatch(r'[A-Za-z_]\w*', gate) else '\\' + gate
cells = [match for match in re.finditer(r'sg13g2_slgcp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S)
         if match.group(1) == name]
if len(cells) != 1:
    sys.exit('FAIL %d clock gate cells named %s in %s' % (len(cells), gate, netlist))

start, end = cells[0].span(2)
old = re.search(r'\.SCE\(\s*(\\\S+\s|[^()]*?)\s*\)', text[start:end])
body, count = re.subn(r'\.SCE\(\s*(\\\S+\s|[^()]*?)\s*\)', '.SCE(%s)' % net, text[start:end])
if count != 1:
    sys.exit('FAIL %s has %d SCE pins' % (gate, count))
open(copy, 'w').write(text[:start] + body + text[end:])
print('moved the SCE pin of %s from %s to %s' % (gate, old.group(1).strip(), net))
