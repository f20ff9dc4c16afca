# GDS stream of a level
#
# Usage: python3 gds.py TECHNOLOGY_TCL PLAN_TCL DEF GDS
import re
import sys
import tkinter

import klayout.db as db

setup, plan, def_file, out_file = sys.argv[1:5]

# Read the set-up and the level's plan
tcl = tkinter.Tcl()
tcl.eval("source {%s}" % setup)
tcl.eval("source {%s}" % plan)


def setting(name, default=None):
    if default is not None and tcl.eval("info exists %s" % name) == "0":
        return default
    return list(tcl.splitlist(tcl.eval("set %s" % name)))


design = re.search(r"^DESIGN (\S+) ;", open(def_file).read(4096), re.M).group(1)
lefs = setting("tech(tech_lef)") + setting("tech(cell_lefs)") + setting("plan(macro_lefs)")
streams = setting("tech(gds_files)") + setting("plan(macro_gds)", [])
allow_empty = re.compile(setting("tech(gds_allow_empty)", [""])[0] or "^$")
print("stream: %s from %s" % (design, def_file))

# Read the DEF with the platform's layer map and every LEF by its full path, because the
# technology file's own LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(setting("tech(klayout_tech)")[0])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Empty the cells that LEF drew, keeping vias, and fill them from the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    print("stream: reading %s" % stream)
    layout.read(stream)

# Copy the design's tree alone into the result
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Fail on a cell with no layout, unless the platform allows it, and on stray top cells
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("stream: %s has no layout, which the platform allows" % cell.name)
        else:
            print("stream: ERROR %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("stream: ERROR stray top cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# Name the format, since the stream is written under a temporary name
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
print("stream: wrote %s with %d cells" % (out_file, result.cells()))
