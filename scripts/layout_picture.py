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
view.zoom_fit()

# save a picture of at most 1,200 pixels on its long side
box = view.box()
scale = 1200.0 / max(box.width(), box.height())
width = int(box.width() * scale) + 1
height = int(box.height() * scale) + 1
view.save_image(out, width, height)
print("layout_picture: wrote %s (%d x %d)" % (out, width, height))
