#!/usr/bin/env python3
# usage: damage_views.py VIEWS CASES
# writes two bad sets of hand-off views under CASES: damaged/, with a renamed LEF pin,
# a GDS label moved to the far edge and a Liberty setup arc 0.5 ns longer, and
# missing/, without its Liberty view
import os
import re
import shutil
import sys

import klayout.db as db

TOP = 'halftone_engine'
LIBERTY = 'halftone_engine_slow_1p08V_125C.lib'
RENAMED = 'm_axis_tlast'
MOVED = 's_axi_bvalid'
LONGER = 's_axis_tdata[0]'

views, cases = sys.argv[1], sys.argv[2]
damaged = os.path.join(cases, 'damaged')
missing = os.path.join(cases, 'missing')
for folder in (damaged, missing):
    os.makedirs(folder, exist_ok=True)
for folder in (damaged, missing):
    shutil.copy(os.path.join(views, TOP + '.v'), folder)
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
print('wrote %s (pin %s renamed, label %s moved, setup of %s 0.5 ns longer) and %s (no Liberty)'
      % (damaged, RENAMED, MOVED, LONGER, missing))
