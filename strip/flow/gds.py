# ----------------------------------------------------------------------------
# gds.py : GDS of the strip with kit cells and block
# ----------------------------------------------------------------------------

import hashlib
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
block_gds = os.environ["BLOCK_GDS"]
block_lef = os.environ["BLOCK_LEF"]
top_name = "noc_strip"
block_name = "noc_router"

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             block_lef]
cell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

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
if layout.cell(block_name) is None or not layout.cell(block_name).is_empty():
    sys.exit("the DEF reader left no empty cell %s to fill" % block_name)

# ============================================================================
# Block and cell layouts
# ============================================================================

# The block's GDS goes in first and fills the block's cell, the kit cells
# that the block uses and its SRAMs. Kit cells that the block lacks are then
# copied from the kit, so that no cell gets its shapes twice.
# The DEF reader's own via cells carry names that the block's GDS uses too,
# so they are renamed first, or the block's vias would merge into them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.is_empty():
        cell.name = top_name + "_" + cell.name
layout.read(block_gds)

kit_layout = pya.Layout()
kit_layout.read(cell_gds)
copied = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    source = kit_layout.cell(cell.name)
    if source is None:
        continue
    for layer in kit_layout.layer_indexes():
        shapes = source.shapes(layer)
        if shapes.size():
            cell.shapes(layout.layer(kit_layout.get_info(layer))).insert(shapes)
    copied += 1

# Some bit-cell kit cells inside the SRAM layouts are empty in the kit.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(("VIA_", "RM_IHPSG13_2P_BITKIT_")):
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: %s" % ", ".join(sorted(empty)[:10]))

# ============================================================================
# Output
# ============================================================================

out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(top)
# Without time stamps the same DEF gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
out.write(gds_file, save_options)

# ============================================================================
# The block in the written GDS is the released one
# ============================================================================

# Each cell of the block's tree is reduced to a digest of its shapes by
# layer and its instances, in the released GDS and in the written one.
def tree_digests(path):
    tree = pya.Layout()
    tree.read(path)
    root = tree.cell(block_name)
    if root is None:
        sys.exit("no cell %s in %s" % (block_name, path))
    digests = {}
    for index in [root.cell_index()] + list(root.called_cells()):
        cell = tree.cell(index)
        items = []
        for layer in tree.layer_indexes():
            info = tree.get_info(layer)
            for shape in cell.shapes(layer).each():
                items.append("%d/%d %s" % (info.layer, info.datatype, shape.to_s()))
        for inst in cell.each_inst():
            items.append("inst %s %s %s %s %d %d" % (inst.cell.name, inst.cplx_trans, inst.a, inst.b, inst.na, inst.nb))
        digests[cell.name] = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
    return digests

released = tree_digests(block_gds)
written = tree_digests(gds_file)
differing = sorted(name for name in released if written.get(name) != released[name])
extra = sorted(set(written) - set(released))
if differing or extra:
    os.remove(gds_file)
    sys.exit("block %s differs from the released GDS in cells %s" % (block_name, ", ".join((differing + extra)[:10])))

print("block %s: %d cells, each equal to the released GDS" % (block_name, len(released)))
print("kit cells copied beside the block's: %d" % copied)
print("wrote %s: %d instances, %d cell kinds" % (gds_file, sum(1 for _ in top.each_inst()),
                                                len(list(top.called_cells()))))
