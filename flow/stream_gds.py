import argparse
import os
import sys
import tempfile

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEF beside the platform's")
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
parser.add_argument("--picture")
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The SRAM macros have no layout in the platform and stay empty, as black
# boxes with their LEF pins.
EMPTY_ALLOWED = ("fakeram7_", "fakeregfile_")

# READ THE DEF
# LEF paths are given whole. Relative paths in a .lyt count from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in cell_lefs + arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: {arguments.def_file} has no cell {arguments.top}")

# CELLS FROM THEIR LAYOUTS
# Every cell that the DEF reader drew from LEF is emptied and filled again
# from its GDS. A block's own vias and other inner cells are renamed first,
# so that they cannot replace the top's cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

overwrite = kdb.LoadLayoutOptions()
overwrite.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
with tempfile.TemporaryDirectory() as scratch:
    for index, block_gds in enumerate(arguments.block):
        block = kdb.Layout()
        block.read(block_gds)
        block_top = block.top_cell()
        for cell in block.each_cell():
            if cell.cell_index() != block_top.cell_index() and "_ASAP7_75t_" not in cell.name:
                cell.name = f"{block_top.name}_{cell.name}"
        renamed = os.path.join(scratch, f"block{index}.gds")
        block.write(renamed)
        layout.read(renamed, overwrite)
    for library in cell_gds:
        layout.read(library, overwrite)

# Only the top's tree is written, without the libraries' unused cells.
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(arguments.top)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != final_top.cell_index():
        if cell.name.startswith(EMPTY_ALLOWED):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1
for cell in final.top_cells():
    if cell.cell_index() != final_top.cell_index():
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, {arguments.gds_file} not written")

final.write(arguments.gds_file)
print(f"stream_gds: {arguments.gds_file} with {sum(1 for _ in final.each_cell())} cells")

# PICTURE
# Metal M1 to M7 over the cell outlines, small enough for a run record.
if arguments.picture:
    import klayout.lay as klay

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(final, False)
    view.clear_layers()
    colours = {"M1": 0x4a7ebb, "M2": 0xd98c26, "M3": 0x5aa55a, "M4": 0xc0504d,
               "M5": 0x8064a2, "M6": 0x2ab3b3, "M7": 0xb3b32a}
    numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
    for name, number in numbers.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    outline = klay.LayerPropertiesNode()
    outline.source = "235/0"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.max_hier()
    view.zoom_fit()
    box = final_top.dbbox()
    height = 480
    width = max(120, round(height * box.width() / box.height()))
    view.save_image(arguments.picture, width, height)
