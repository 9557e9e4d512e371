#!/usr/bin/env python3
# usage: damage_views.py VIEWS CASES [NAME]
# writes three bad sets of hand-off views under CASES: damaged/, with a renamed LEF pin,
# a GDS label moved to the far edge, a Liberty setup arc 0.5 ns longer and a shift-mode
# clock-to-output arc 50 ps longer, missing/, without its slow Liberty view, and
# slow_as_fast/, whose fast view holds the slow arcs; the Liberty views are those of the
# speed grade that NAME names
import os
import re
import shutil
import sys

import klayout.db as db

TOP = 'halftone_engine'
GRADE = sys.argv[3] if len(sys.argv) > 3 else TOP
LIBERTY = GRADE + '_slow_1p08V_125C.lib'
TYPICAL = GRADE + '_typ_1p20V_25C.lib'
FAST = GRADE + '_fast_1p32V_m40C.lib'
SHIFT = [GRADE + '_shift_%s.lib' % corner for corner in ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')]
SHIFTED = GRADE + '_shift_typ_1p20V_25C.lib'
RENAMED = 'm_axis_tlast'
MOVED = 's_axi_bvalid'
LONGER = 's_axis_tdata[0]'
LATER = 'scan_out[7]'

views, cases = sys.argv[1], sys.argv[2]
damaged = os.path.join(cases, 'damaged')
missing = os.path.join(cases, 'missing')
swapped = os.path.join(cases, 'slow_as_fast')
for folder in (damaged, missing, swapped):
    os.makedirs(folder, exist_ok=True)
for folder in (damaged, missing):
    shutil.copy(os.path.join(views, TOP + '.v'), folder)
    for name in [TYPICAL, FAST] + [name for name in SHIFT if folder != damaged or name != SHIFTED]:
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


def added(offset):
    """For re.sub: the matched table with offset added to every value."""
    def values(match):
        rows = re.findall(r'"([^"]*)"', match.group(2))
        return match.group(1) + 'values(%s);' % ', \\\n '.join(
            '"%s"' % ','.join('%.5f' % (float(value) + offset) for value in row.split(',')) for row in rows)
    return values


# longer setup arc
liberty = open(os.path.join(views, LIBERTY)).read()
pin = liberty.index('pin("%s")' % LONGER)
setup = liberty.index('timing_type : setup_rising;', pin)
end = min(liberty.index('timing()', setup), liberty.index('pin(', setup))
arc = re.sub(r'()values\((.*?)\);', added(0.5), liberty[setup:end], flags=re.S)
open(os.path.join(damaged, LIBERTY), 'w').write(liberty[:setup] + arc + liberty[end:])

# later clock-to-output arc in shift mode, in the late group, the one without an sdf_cond
shift_view = open(os.path.join(views, SHIFTED)).read()
pin = shift_view.index('pin("%s")' % LATER)
following = shift_view.find('pin(', pin + 1)
groups = [group for group in re.finditer(r'      timing\(\) \{\n.*?\n      \}\n', shift_view[pin:following if following > 0 else None], re.S)
          if 'timing_type : rising_edge;' in group.group(0) and 'sdf_cond' not in group.group(0)]
if len(groups) != 1:
    sys.exit('%d late clock-to-output groups at pin %s' % (len(groups), LATER))
start, end = pin + groups[0].start(), pin + groups[0].end()
arc = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*)values\((.*?)\);', added(0.05), shift_view[start:end], flags=re.S)
open(os.path.join(damaged, SHIFTED), 'w').write(shift_view[:start] + arc + shift_view[end:])

# slow arcs under the fast view's name and conditions
for name in [TOP + '.v', TOP + '.lef', TOP + '.gds', LIBERTY, TYPICAL] + SHIFT:
    os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(swapped, name))
fast = open(os.path.join(views, FAST)).read()
header = fast[:fast.index('  lu_table_template(')]
open(os.path.join(swapped, FAST), 'w').write(header + liberty[liberty.index('  lu_table_template('):])
print('wrote %s (pin %s renamed, label %s moved, setup of %s 0.5 ns longer, late shift-mode arc of %s 50 ps longer), '
      '%s (no slow Liberty) and %s (slow arcs in the fast view)' % (damaged, RENAMED, MOVED, LONGER, LATER, missing, swapped))
