# Routing usage picture from scripts/routing_usage.py: klayout -zz -r scripts/routing_usage_picture.py -rd tiles=X -rd png_file=Y
import pya

# Usage bands in percent of the busiest layer's tracks, light to dark
bands = [(20, 0xe8f4e8), (40, 0xa8d8a8), (55, 0xf0e060), (70, 0xf0a030), (85, 0xe05020), (1000, 0x900000)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("usage")
layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
outline = layout.layer(100, 0)

with open(tiles) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / int(fields[1])
            corners = [int(int(value) * scale) for value in fields[2:]]
            points = [pya.Point(corners[index], corners[index + 1]) for index in range(0, len(corners), 2)]
            top.shapes(outline).insert(pya.Path(points + [points[0]], 400))
            continue
        box = [int(int(value) * scale) for value in fields[1:5]]
        usage = float(fields[5])
        band = next(index for index, (limit, color) in enumerate(bands) if usage < limit)
        top.shapes(layers[band]).insert(pya.Box(*box))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (limit, color) in enumerate(bands):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
