#!/usr/bin/env python3
# usage: damage_views.py VIEWS CASES
# writes three bad sets of hand-off views under CASES: damaged/, with a renamed LEF pin,
# a GDS label moved to the far edge and a Liberty setup arc 0.5 ns longer, missing/,
# without its slow Liberty view, and slow_as_fast/, whose fast view holds the slow arcs
import os
import re
import shutil
import sys

import klayout.db as db

TOP = 'halftone_engine'
LIBERTY = 'halftone_engine_slow_1p08V_125C.lib'
TYPICAL = 'halftone_engine_typ_1p20V_25C.lib'
FAST = 'halftone_engine_fast_1p32V_m40C.lib'
RENAMED = 'm_axis_tlast'
MOVED = 's_axi_bvalid'
LONGER = 's_axis_tdata[0]'

views, cases = sys.argv[1], sys.argv[2]
damaged = os.path.join(cases, 'damaged')
missing = os.path.join(cases, 'missing')
swapped = os.path.join(cases, 'slow_as_fast')
for folder in (damaged, missing, swapped):
    os.makedirs(folder, exist_ok=True)
for folder in (damaged, missing):
    shutil.copy(os.path.join(views, TOP + '.v'), folder)
    for name in (TYPICAL, FAST):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
shutil.copy(os.path.join(views, TOP + '.lef'), missing)

# renamed pin
lef = open(os.path.join(views, TOP + '.lef')).read()
lef, count = re.subn(r'^(  (?:PIN|END) )%s$' % RENAMED, r'\g<1>%s_renamed' % RENAMED, lef, flags=re.M)
if count != 2:
    sys.exit('pin %s not found in the LEF' % RENAMED)
open(os.path.join(damaged, TOP + '.lef'), 'w').write(lef)

# moved label, to the same height on the opposite edge
layout = db.Layout()
layout.read(os.path.join(views, TOP + '.gds'))
top = layout.top_cell()
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if shape.text_string == MOVED:
            text = shape.text
            text.trans = db.Trans(top.bbox().right - text.trans.disp.x, text.trans.disp.y)
            shape.text = text
            moved += 1
if moved != 1:
    sys.exit('%d labels %s in the GDS' % (moved, MOVED))
layout.write(os.path.join(damaged, TOP + '.gds'))
os.symlink(os.path.abspath(os.path.join(views, TOP + '.gds')), os.path.join(missing, TOP + '.gds'))

# longer setup arc
liberty = open(os.path.join(views, LIBERTY)).read()
pin = liberty.index('pin("%s")' % LONGER)
setup = liberty.index('timing_type : setup_rising;', pin)
end = min(liberty.index('timing()', setup), liberty.index('pin(', setup))


def longer(match):
    return 'values(%s);' % ', \\\n '.join('"%s"' % ','.join('%.5f' % (float(value) + 0.5) for value in row.split(','))
                                         for row in re.findall(r'"([^"]*)"', match.group(1)))


arc = re.sub(r'values\((.*?)\);', longer, liberty[setup:end], flags=re.S)
open(os.path.join(damaged, LIBERTY), 'w').write(liberty[:setup] + arc + liberty[end:])

# slow arcs under the fast view's name and conditions
for name in (TOP + '.v', TOP + '.lef', TOP + '.gds', LIBERTY, TYPICAL):
    os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(swapped, name))
fast = open(os.path.join(views, FAST)).read()
header = fast[:fast.index('  lu_table_template(')]
open(os.path.join(swapped, FAST), 'w').write(header + liberty[liberty.index('  lu_table_template('):])
print('wrote %s (pin %s renamed, label %s moved, setup of %s 0.5 ns longer), %s (no slow Liberty) and %s (slow arcs in the fast view)'
      % (damaged, RENAMED, MOVED, LONGER, missing, swapped))
