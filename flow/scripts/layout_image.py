# Placed layout picture, run as klayout -zz -rd def=... -rd lefs=... -rd png=... -r layout_image.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
width = 1200
view.save_image(png, width, max(100, int(width * box.height() / box.width())))
