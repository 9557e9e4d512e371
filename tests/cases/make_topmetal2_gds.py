#!/usr/bin/env python3
# usage: make_topmetal2_gds.py GDS
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('topmetal2_case')
straps = layout.create_cell('strap_cell')
memory = layout.create_cell('RM_IHPSG13_1P_512x64_c2_bm_bist')
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)
topmetal2_text = layout.layer(134, 25)

def box(left, bottom, right, top):
    return db.DBox(left, bottom, right, top)

# supply straps where they belong
top.shapes(topmetal1).insert(box(0, 0, 10, 300))
top.shapes(topmetal1).insert(box(40, 0, 50, 300))

# two wide TopMetal2 lines 3 um apart over 200 um, with a pin label
straps.shapes(topmetal2).insert(box(100, 0, 110, 200))
straps.shapes(topmetal2).insert(box(113, 0, 123, 200))
straps.shapes(topmetal2_text).insert(db.DText('VDD', db.DTrans(db.DVector(105, 100))))
top.insert(db.DCellInstArray(straps.cell_index(), db.DTrans(db.DVector(0, 50))))

# a stand-in memory abstract whose own TopMetal2 is left out of the count
memory.shapes(topmetal2).insert(box(0, 0, 20, 20))
top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(200, 0))))

layout.write(sys.argv[1])
