# DEF to GDS in KLayout, with the cells' own layouts kept as instances; tools/pnr.mk passes the -rd values

import re
import sys

import pya


def macro_names(lef_files):
    names = set()
    for lef in lef_files:
        with open(lef) as source:
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The LEF views of cells give way to their layouts, read in by name
macros = macro_names(lef_files)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
for gds in cell_files:
    layout.read(gds)

used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not (empty_allowed and empty_allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# No dates in the library and cell headers, and the design's own library
# name in place of the last cell library read, so that the same DEF always
# streams the same bytes
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
save.gds2_libname = top.name
layout.write(out, save)
print("stream: wrote %s with %d cells under %s" % (out, len(used), top.name))
