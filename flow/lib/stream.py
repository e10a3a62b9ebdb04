import pya

# The DEF is read with the LEFs named here by their full paths, so that no path counts from the DEF's folder.
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from their own GDS
# The cells that the DEF brings hold only their LEF view, so they are emptied and filled from the GDS files,
# which merge into cells of the same name. Vias that the DEF made keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only the top cell's tree is written, and every cell that the DEF places must have a layout. Some of the
# macros' own subcells are empty in their GDS.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
empty = [result.cell(index).name for index in result_top.each_child_cell() if result.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))
result.write(output)
print("wrote %s: %d cells, top cell %s" % (output, result.cells(), design))
