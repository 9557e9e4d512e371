"""Clock-tree wire length by routing rule and layer, from a routed DEF."""
import re
import sys
from collections import defaultdict

def nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for statement in body.split(';'):
        if '+ USE CLOCK' not in statement:
            continue
        yield statement, units

def segments(statement):
    for match in re.finditer(r'(?:ROUTED|NEW) (Metal\d|TopMetal\d)((?: \( [^)]*\))+)', statement):
        layer = match.group(1)
        points = re.findall(r'\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)', match.group(2))
        x = y = None
        previous = None
        for px, py in points:
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            if previous is not None:
                yield layer, abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)

def main():
    lengths = defaultdict(float)
    counts = defaultdict(int)
    for statement, units in nets(sys.argv[1]):
        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', statement)
        rule = rule.group(1) if rule else 'default'
        counts[rule] += 1
        for layer, length in segments(statement):
            lengths[rule, layer] += length / units
    layers = sorted({layer for _, layer in lengths})
    print('rule\tnets\t' + '\t'.join(layers) + '\ttotal')
    for rule in sorted(counts):
        row = [lengths[rule, layer] for layer in layers]
        print(f'{rule}\t{counts[rule]}\t' + '\t'.join(f'{value:.0f}' for value in row) + f'\t{sum(row):.0f}')

main()
