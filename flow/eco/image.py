# Layout picture of the ECO with its cells and nets marked, run as:
# klayout -b -r flow/eco/image.py -rd layout=X.def -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
#     -rd layers=X.lyp -rd cells=CELLS.txt [-rd nets=NETS.txt] -rd image=X.png [-rd zoom=1]
# The lists name a cell or net as the first word of each line.
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.instance_property_name = "NAME"
options.lefdef_config.net_property_name = "NET"

view = lay.LayoutView()
index = view.load_layout(layout, options, True)
view.load_layer_props(layers)
layout_object = view.cellview(index).layout()
top = layout_object.top_cell()

# Each patch cell gets a square mark on a layer of its own, large enough to see
# at the picture's scale
names = {line.split()[0].replace("\\", "") for line in open(cells) if line.strip()}
mark_layer = layout_object.layer(db.LayerInfo(999, 0, "eco"))
mark_um = float(globals().get("mark", "24"))
marked = db.DBox()
for instance in top.each_inst():
    name = instance.property("NAME")
    if name is None or str(name).replace("\\", "") not in names:
        continue
    centre = instance.dbbox().center()
    box = db.DBox(centre.x - mark_um / 2, centre.y - mark_um / 2, centre.x + mark_um / 2, centre.y + mark_um / 2)
    top.shapes(mark_layer).insert(box)
    marked += box
# Each rerouted net's wires are copied onto a layer of their own
net_names = set()
if globals().get("nets"):
    net_names = {line.split()[0].replace("\\", "") for line in open(nets) if line.strip()}
net_layer = layout_object.layer(db.LayerInfo(998, 0, "eco nets"))
for layer_index in layout_object.layer_indexes():
    if layer_index in (mark_layer, net_layer):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("NET")
        if net is not None and str(net).replace("\\", "") in net_names:
            top.shapes(net_layer).insert(shape.dbox.enlarged(1.5, 1.5) if shape.is_box() else shape)
wires = lay.LayerPropertiesNode()
wires.source = "998/0@1"
wires.fill_color = 0x0060ff
wires.frame_color = 0x0060ff
wires.dither_pattern = 0
wires.name = "ECO nets"
view.insert_layer(view.end_layers(), wires)

properties = lay.LayerPropertiesNode()
properties.source = "999/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
properties.name = "ECO cells"
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

box = top.dbbox() if globals().get("zoom", "0") != "1" or marked.empty() else marked.enlarged(60, 60)
width = 1600
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
print(f"image: {image}, {len(names)} cells and {len(net_names)} nets listed")
