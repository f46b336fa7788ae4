# ----------------------------------------------------------------------------
# gds.py : GDS of the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = "noc_router"
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]

# Layer numbers of the kit
TOP_METAL2 = (134, 0)

# ============================================================================
# DEF with the platform's layer map
# ============================================================================

# The LEF and layer map paths are given in full, because the technology
# file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, def_file))

# ============================================================================
# Cell layouts
# ============================================================================

# The DEF reader leaves an empty cell for each macro with a FOREIGN name,
# which the kit's GDS then fills.
for path in gds_files:
    layout.read(path)

# Some bit-cell kit cells inside the SRAM layouts are empty in the kit.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(("VIA_", "RM_IHPSG13_2P_BITKIT_")):
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: %s" % ", ".join(sorted(empty)[:10]))

# ============================================================================
# Checks and output
# ============================================================================

top_metal2 = layout.find_layer(*TOP_METAL2)
if top_metal2 is not None:
    shapes = top.begin_shapes_rec(top_metal2)
    if not shapes.at_end():
        sys.exit("the layout holds shapes on TopMetal2")

# Only the top cell and what it calls are written.
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(top)
out.write(gds_file)

print("wrote %s: %d cells, %d cell kinds" % (gds_file, sum(1 for _ in top.each_inst()),
                                              len(list(top.called_cells()))))
