# DEF to GDS with the cells' and macros' own layouts
import pya

def_file = globals()["def"]
lef_files = globals()["lefs"].split(",")
gds_files = globals()["gds"].split(",")
layer_map = globals()["map"]
out_file = globals()["out"]

# Read the cell and macro layouts that replace their LEF abstracts
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"def2gds: read {path}")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.macro_layouts = libraries
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# Fail on a cell that has no layout of its own
top = layout.top_cell()
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    raise SystemExit(f"def2gds: cells without a layout: {', '.join(empty[:10])}")

layout.write(out_file)
print(f"def2gds: wrote {out_file}")
