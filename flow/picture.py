# Layout picture from flow/picture.tcl's boxes: klayout -zz -r flow/picture.py -rd boxes=X -rd png_file=Y
import pya

colors = {
    "macro": 0x404040, "gen_bank": 0x2f7fd0, "u_bank_xbar": 0x17becf, "u_flow_sched": 0x2ca02c,
    "u_class_sched": 0x98df8a, "u_pacer": 0xbcbd22, "u_config": 0x9467bd, "u_update": 0xff7f0e,
    "u_rx": 0xd62728, "u_status_fifo": 0xe377c2, "u_credit_out": 0x8c564b, "u_init": 0x7f7f7f,
    "u_reset": 0x7f7f7f, "other": 0xc7c7c7, "eco": 0xe41a1c,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(colors)}
outline = layout.layer(100, 0)

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / int(fields[1])
            corners = [int(int(value) * scale) for value in fields[2:]]
            points = [pya.Point(corners[index], corners[index + 1]) for index in range(0, len(corners), 2)]
            top.shapes(outline).insert(pya.Path(points + [points[0]], 400))
            continue
        box = [int(int(value) * scale) for value in fields[1:5]]
        top.shapes(layers[fields[0]]).insert(pya.Box(*box))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for group, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(group) + 1}/0"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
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
view.save_image(png_file, 800, 420)
