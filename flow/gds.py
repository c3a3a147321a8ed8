import os
import re
import sys
import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS"]
top_name = os.environ["TOP"]

# the platform's layer map and stream options, with the lef files named in full
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]

layout = pya.Layout()
layout.read(f"{results}/final.def", options)
top_index = layout.cell(top_name).cell_index()

# cell views from the lef are replaced by the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in os.environ["GDS_FILES"].split():
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"{cell.name}: no layout, left as a black box")
        else:
            print(f"{cell.name}: no layout", file=sys.stderr)
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"{cell.name}: not placed in {top_name}", file=sys.stderr)
        errors += 1

merged.write(f"{results}/final.gds")
print(f"{results}/final.gds: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
