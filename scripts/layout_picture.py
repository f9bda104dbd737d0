# Layout picture of a placed or routed level
#
# klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=A.lef,B.lef -rd out=PNG
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
# no pin and net labels, which would cover the edges
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

# load the design with its cells' abstracts
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# frame the die area of the DEF, so that pin shapes and their text outside
# it (drawn as dark marks beside a lane's edges) stay out of the picture
import re
units = None
die = None
with open(design) as handle:
    for line in handle:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
if units is None or die is None:
    raise SystemExit("layout_picture: no UNITS or two-point DIEAREA in %s" % design)
box = pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
view.zoom_box(box)

# save a picture of at most 1,200 pixels on its long side
scale = 1200.0 / max(box.width(), box.height())
width = int(box.width() * scale) + 1
height = int(box.height() * scale) + 1
view.save_image(out, width, height)
print("layout_picture: wrote %s (%d x %d)" % (out, width, height))
