# GDS merge

import re
import subprocess
import sys

import pya

# Take the kit's files from the flow settings
settings = subprocess.run(
    ["tclsh"],
    input="""source flow/settings.tcl
puts $platform
puts [join [concat [list $tech_lef] $cell_lefs] ,]
puts [join $macro_masters ,]
puts [join $cell_gds ,]
puts [join $gds_empty_cells |]
""",
    capture_output=True, text=True, check=True).stdout.splitlines()
platform, lefs, macros, cell_gds, empty_cells = settings
lefs = lefs.split(",") + [f"{platform}/lef/{macro}.lef" for macro in macros.split(",")]
allowed_empty = re.compile(f"^({empty_cells})$")

# Read the DEF with the kit's layer map, naming every LEF by its full path,
# because the technology file's own LEF path counts from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds_merge: read {def_file}, top cell {top.name}")

# Empty the cells that the LEFs define as macros, then fill them from the
# kit's layouts. Other cells below the top hold the vias of the routing.
macro_names = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro_names.add(words[1])
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split(","):
    layout.read(path, merge)
    print(f"gds_merge: read {path}")

# Keep only the cells that the top uses, and stop on any that is still empty
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used:
        layout.delete_cell(cell_index)
failures = 0
for cell in layout.each_cell():
    if cell.name not in macro_names or not cell.is_empty():
        continue
    if allowed_empty.match(cell.name):
        print(f"gds_merge: {cell.name} has no layout in the kit and stays empty")
    else:
        print(f"FAIL {cell.name} has no layout")
        failures += 1
if failures:
    print(f"gds_merge: {failures} cells without layout")
    sys.exit(1)

layout.write(gds_file)
print(f"gds_merge: wrote {gds_file}")
