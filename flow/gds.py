# =============================================================================
# gds.py: routed DEF merged with the cell layouts into GDS
# =============================================================================

# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G
#   -rd tech_file=LYT -rd lef_files="A B" -rd cell_gds="C D" -rd abstract=REGEX

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "gds_file", "tech_file", "lef_files", "cell_gds", "abstract"):
    if name not in globals():
        fail(f"no value for {name} (-rd {name}=...)")

# Layer map and reader settings of the platform. Its LEF paths count from the
# DEF's folder, so they are replaced by absolute ones.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cells keep their layouts from the kit's files and stay instances
cell_layouts = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell of the libraries, but the abstracts, must have a layout
# of its own
macros = set()
for path in config.lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
drawn = set()
for library in cell_layouts:
    for cell in library.each_cell():
        drawn.add(cell.name)
missing = set()
placed = 0
for instance in top.each_inst():
    placed += 1
    master = instance.cell.name
    if master in macros and master not in drawn and not re.fullmatch(abstract, master):
        missing.add(master)
if missing:
    fail(f"no layout for {len(missing)} masters, such as {sorted(missing)[:5]}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"gds: {top.name} with {placed} instances written to {gds_file}")
