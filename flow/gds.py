import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# cell layouts from the kit, by name
cell_layouts = []
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds") for memory in memories]:
    cells = pya.Layout()
    cells.read(path)
    cell_layouts.append(cells)

# the routed DEF on the kit's layer map: wires on datatype 0, pins on 2, their labels on 25
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [memory + ".lef" for memory in memories]]
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
if top.name != "halftone_engine":
    raise SystemExit("top cell is %s" % top.name)

# every instance must have found its layout
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    raise SystemExit("cells without a layout: %s" % " ".join(sorted(ghosts)[:20]))

layout.write(target)
print("wrote %s: top %s, %d cells" % (target, top.name, layout.cells()))
