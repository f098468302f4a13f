import pya

# Run as: klayout -zz -rd box_file=BOXES -rd png_file=OUT.png -r flow/layout_image.py
# where each line of BOXES is "kind x1 y1 x2 y2" in um, as place.tcl writes it.
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("lse")
kinds = ["die", "cell", "tap", "macro", "blockage", "pin", "spare"]
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(kinds)}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {
    "die": ("#000000", "#ffffff", 1),
    "cell": ("#5a7fa8", "#9cb8d8", 0),
    "tap": ("#8a8a8a", "#c8c8c8", 0),
    "macro": ("#7a3b00", "#e0a060", 0),
    "blockage": ("#2a8a2a", "#9ad89a", 0),
    "pin": ("#b00000", "#ff3030", 0),
    "spare": ("#c00060", "#ff40a0", 0),
}
for key, (frame, fill, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = picture.get_info(layers[key]).to_s() + "@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern if key != "die" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1100)
