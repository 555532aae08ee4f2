# klayout -zz -r image.py -rd boxes=BOXES.txt -rd png=OUT.png: draws what image.tcl wrote
# (OpenROAD's own image export fails without a display here)
import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x000000, "partition": 0x9db4d0, "sram": 0xe0b060, "fence": 0xd00000, "pin": 0x000000, "tap": 0xc8c8c8,
    "cell:g_bank": 0x2e7d32, "cell:u_broadcast": 0x6a1b9a, "cell:u_pass_through": 0xc62828, "cell:u_sequencer": 0x1565c0,
    "cell:g_cmd": 0x00838f, "cell:u_lsu": 0xef6c00, "cell:u_drain": 0x8d6e63, "cell:u_issue": 0x5d4037,
    "cell:u_completion": 0x455a64, "cell:u_apb": 0xad1457, "cell:u_apb_gclk": 0xad1457, "cell:u_resets": 0x000000,
    "cell:g_lane": 0x2e7d32, "cell:u_collector": 0x6a1b9a, "cell:u_banks": 0xef6c00, "cell:u_operand": 0x1565c0,
    "cell:u_result": 0xc62828, "cell:u_command": 0x00838f,
}
other = 0x707070

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
order = []
with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))
            order.append(kind)
        box = db.DBox(*map(float, numbers))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
ranking = ["partition", "sram", "tap"]
drawn = sorted(order, key=lambda kind: (ranking.index(kind) if kind in ranking else 3 + (kind in ("fence", "pin", "die"))))
for kind in drawn:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    colour = colours.get(kind, other)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if kind in ("die", "fence") else 0
    props.width = 3 if kind == "fence" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
image_width = int(globals().get("width", 2480))
view.save_image_with_options(png, image_width, image_width * 1552 // 2480, 0, 0, 0, db.DBox(), False)
