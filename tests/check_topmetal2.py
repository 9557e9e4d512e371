#!/usr/bin/env python3
# usage: check_topmetal2.py GDS [TOP]
import glob
import os
import sys

import klayout.db as db

TOPMETAL1 = 126
TOPMETAL2 = 134
# the kit's names for the layer's datatypes
PURPOSES = {0: 'drawing', 1: 'label', 2: 'pin', 3: 'net', 4: 'boundary', 20: 'mask',
            22: 'filler', 23: 'nofill', 24: 'slit', 25: 'text'}
# TM2.bR: lines wider than 5 um running side by side for over 50 um stand 5 um apart
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
SHOWN = 10


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit('usage: check_topmetal2.py GDS [TOP]')
    path = sys.argv[1]
    if not os.path.isfile(path):
        print('FAIL no GDS at %s' % path)
        sys.exit(1)
    memories = {os.path.basename(name)[:-4]
                for name in glob.glob(os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram/gds/*.gds'))}
    if not memories:
        print('FAIL no SRAM views in the kit under $PDK_ROOT')
        sys.exit(1)

    layout = db.Layout()
    layout.read(path)
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            print('FAIL no cell %s in %s' % (sys.argv[2], path))
            sys.exit(1)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print('FAIL %s has %d top cells; name one' % (path, len(tops)))
            sys.exit(1)
        top = tops[0]
    print('gds %s, top cell %s, %d cells' % (path, top.name, layout.cells()))
    if top.name in memories:
        print('NOTE the top cell is the kit macro %s, so all of it is checked' % top.name)

    # the macros below the top keep their own abstracts, so their subtrees are looked at apart
    below = set(top.each_child_cell()) | {top.cell_index()}
    for index in list(below):
        below |= set(layout.cell(index).called_cells())
    macros = [index for index in below if layout.cell(index).name in memories and index != top.cell_index()]
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == TOPMETAL2]

    failures = 0
    found = db.Region()
    for index in layers:
        datatype = layout.get_info(index).datatype
        purpose = PURPOSES.get(datatype, 'datatype %d' % datatype)
        walk = top.begin_shapes_rec(index)
        walk.unselect_cells(macros)
        count = 0
        while not walk.at_end():
            shape = walk.shape()
            count += 1
            if count <= SHOWN:
                box = shape.bbox().transformed(walk.trans()).to_dtype(layout.dbu)
                text = ' "%s"' % shape.text_string if shape.is_text() else ''
                print('FAIL TopMetal2 %s%s in %s at %s' % (purpose, text, walk.cell().name, box))
            if datatype == 0 and (shape.is_polygon() or shape.is_box() or shape.is_path()):
                found.insert(shape.polygon.transformed(walk.trans()))
            walk.next()
        if count > SHOWN:
            print('FAIL %d more TopMetal2 %s shapes' % (count - SHOWN, purpose))
        if count:
            failures += 1
            print('TopMetal2 %s (%d/%d): %d shapes' % (purpose, TOPMETAL2, datatype, count))

    # what the macros draw there themselves
    for index in sorted(set(macros)):
        count = sum(1 for layer in layers for _ in iterate(layout.cell(index), layer))
        print('NOTE macro %s draws %s on TopMetal2' % (layout.cell(index).name, '%d shapes' % count if count else 'nothing'))

    # TM2.bR only has lines to measure where TopMetal2 was drawn
    if not found.is_empty():
        found.merge()
        step = int(round(WIDE / 2 / layout.dbu))
        wide = found.sized(-step).sized(step)
        close = [pair for pair in found.space_check(int(round(SPACE / layout.dbu)), min_projection=int(round(RUN / layout.dbu)) + 1).each()
                 if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty()]
        print('TM2.bR: %d places under %.1f um between TopMetal2 lines, one over %.1f um wide, side by side for over %.1f um'
              % (len(close), SPACE, WIDE, RUN))
        for pair in close[:SHOWN]:
            print('FAIL TM2.bR %.3f um at %s' % (pair.distance() * layout.dbu, pair.bbox().to_dtype(layout.dbu)))

    straps = sum(1 for index in layout.layer_indexes() if layout.get_info(index).layer == TOPMETAL1
                 for _ in iterate(top, index))
    print('TopMetal1 shapes under the top cell: %d' % straps)

    if failures:
        print('topmetal2 check fails: %d TopMetal2 datatypes drawn' % failures)
        sys.exit(1)
    print('topmetal2 check passes: nothing on TopMetal2 outside the memories')


def iterate(cell, layer):
    walk = cell.begin_shapes_rec(layer)
    while not walk.at_end():
        yield walk.shape()
        walk.next()


if __name__ == '__main__':
    main()
