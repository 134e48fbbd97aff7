# Layout picture of a placed or routed DEF, run as:
# klayout -b -r flow/common/layout_image.py -rd layout=X.def -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
#     -rd layers=X.lyp -rd image=X.png
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
