# Kluang-IFC GDS from the final DEF and the library layouts
# klayout -zz -r flow/stream.py -rd platform=PLATFORM_DIR -rd def_path=FINAL.def -rd gds_path=FINAL.gds

import glob
import os

import pya

lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Reader options and layer map from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is given by full path.
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Placement blockages are no mask layer.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != "kluang_ifc":
    raise RuntimeError("the DEF's top cell is %s" % top.name)

# Cells
# The DEF reader draws each master from its LEF. Those shapes give way to the library's layout,
# and the macros, which have none, stay empty as black boxes.
macro_names = set()
for path in lefs[1:]:
    with open(path) as lef:
        macro_names.update(line.split()[1] for line in lef if line.startswith("MACRO "))
masters = {layout.cell(index).name: index for index in top.each_child_cell() if layout.cell(index).name in macro_names}
for index in masters.values():
    layout.cell(index).clear()

library = pya.Layout()
for path in sorted(glob.glob(os.path.join(gds_dir, "asap7sc7p5t_28_[LR]_220121a.gds"))):
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    raise RuntimeError("the cell library's unit is %g um, the DEF's %g um" % (library.dbu, layout.dbu))

missing = []
for name, index in masters.items():
    if not library.has_cell(name):
        missing.append(name)
        continue
    source = library.cell(name)
    target = layout.cell(index)
    target.copy_tree(source)

black_boxes = [name for name in missing if name.startswith("fakeram")]
unknown = [name for name in missing if not name.startswith("fakeram")]
if unknown:
    raise RuntimeError("no layout for %s" % ", ".join(sorted(unknown)))
print("stream: %d cells from the library, black boxes %s" % (len(masters) - len(missing), ", ".join(sorted(black_boxes))))

# Only the design's own tree goes out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_path)
print("stream: wrote %s" % gds_path)
