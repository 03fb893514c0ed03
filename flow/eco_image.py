# ECO layout picture

import re
import subprocess

import pya

# Read the kit's cell sizes from the LEFs that the flow names
settings = subprocess.run(
    ["tclsh"],
    input="""source flow/settings.tcl
puts [join $cell_lefs ,]
puts [join [lmap macro $macro_masters {string cat $platform/lef/$macro.lef}] ,]
""",
    capture_output=True, text=True, check=True)
if settings.stderr.strip():
    raise SystemExit(f"eco_image: reading the flow's settings failed: {settings.stderr.strip()}")
cell_lefs, macro_lefs = settings.stdout.splitlines()
sizes = {}
for path in cell_lefs.split(",") + macro_lefs.split(","):
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
macros = {name for name in sizes if name.startswith("fake")}

# List the ECO's new cells from its manifests
names = subprocess.run(
    ["tclsh"],
    input=f"""source {marked}
foreach manifest [glob -nocomplain [file dirname {marked}]/eco_changes_*.tcl] {{
  source $manifest
}}
puts [join $eco_new_insts \\n]
""",
    capture_output=True, text=True, check=True).stdout.split()
new_cells = {name.replace("\\", "") for name in names}

# Draw the die, the cells, the macros and the new cells, the last as
# markers large enough to be seen at the block's scale
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "macro", "new"], 1)}
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
marker = 1400
found = 0
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            x, y = int(x), int(y)
            if master.startswith("FILLER") or master.startswith("TAPCELL"):
                continue
            width, height = sizes.get(master, (0.27, 0.27))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(x, y, x + int(width * 1000), y + int(height * 1000))
            if name.replace("\\", "") in new_cells:
                found += 1
                centre = box.center()
                top.shapes(layers["new"]).insert(pya.Box(centre.x - marker, centre.y - marker,
                                                         centre.x + marker, centre.y + marker))
            elif master in macros:
                top.shapes(layers["macro"]).insert(box)
            else:
                top.shapes(layers["cell"]).insert(box)
if found != len(new_cells):
    raise SystemExit(f"eco_image: found {found} of the {len(new_cells)} new cells in {def_file}")

# Render the layers in fixed colours, new cells on top
view = pya.LayoutView()
cell_view = view.create_layout(False)
view.cellview(cell_view).layout().assign(layout)
view.select_cell(view.cellview(cell_view).layout().cell("eco").cell_index(), cell_view)
colours = {"die": 0x808080, "cell": 0x5a5a5a, "macro": 0x3c78b4, "new": 0xff3020}
for kind in ["die", "cell", "macro", "new"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{cell_view + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 1000)
print(f"eco_image: marked {found} new cells, wrote {png}")
